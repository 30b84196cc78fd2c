# ============================================================================
# floorplan.tcl  Crossing bank buffer macros, keep-outs and scan swap
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

source $::env(GULCH_FLOW_DIR)/scan.tcl

# Router settings that the database keeps
if { [info exists ::env(PNR_SETUP_TCL)] } {
  source $::env(PNR_SETUP_TCL)
}

# ----------------------------------------------------------------------------
# Buffer macros by direction
# ----------------------------------------------------------------------------

# The write clock (clk0) names the direction: AB is written on clk_a and read
# on clk_b in the south half, BA the reverse.
set buffers [dict create clk_a {} clk_b {}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [$block getInsts]] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock [scan_clock_root [$inst findITerm clk0]]
  if { ![dict exists $buffers $clock] } {
    utl::error FLW 1010 "macro [$inst getName] is written on '$clock'"
  }
  dict lappend buffers $clock $inst
}
foreach clock { clk_a clk_b } {
  if { [llength [dict get $buffers $clock]] != 2 } {
    utl::error FLW 1011 "expected two buffer macros written on $clock"
  }
}

# ----------------------------------------------------------------------------
# Pin edge of the view
# ----------------------------------------------------------------------------

# Every pin lies on one edge of the view. Read the edge and which end of it
# holds the read port from the LEF, so the orientation follows the view.
set master [[lindex [dict get $buffers clk_a] 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set read_y {}
set write_y {}
set edge_x {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  set box [$mterm getBBox]
  lappend edge_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [string match dout1* [$mterm getName]] } {
    lappend read_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } elseif { [string match din0* [$mterm getName]] } {
    lappend write_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}
set pins_west [expr { [mean $edge_x] < $width / 2 }]
set read_low [expr { [mean $read_y] < [mean $write_y] }]
if { !$pins_west } {
  utl::error FLW 1012 "buffer view pins are expected on the west edge"
}

# Orientation for a pin edge facing east or west and the read port toward
# north or south
proc buffer_orient { face read_side read_low } {
  set flip [expr { ($read_side == "south") != $read_low }]
  if { $face == "west" } {
    return [expr { $flip ? "MX" : "R0" }]
  }
  return [expr { $flip ? "R180" : "MY" }]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each direction's pair faces one pin channel: [pins east | channel | pins west].
# In a row across the middle (the strip), the AB pair is flush with the west
# core edge and the BA pair with the east, so no row beside a macro is too
# short for a tap. Stacked (the vertical derivative), each pair spans the
# core's width, the AB pair flush with the south core edge and the BA pair
# BUFFER_BAND_GAP above it, and every read port faces north, toward the pin
# clusters.
set channel [expr { int($::env(BUFFER_PIN_CHANNEL) * $dbu) }]
set pair_width [expr { 2 * $width + $channel }]
if { $::env(BUFFER_ARRANGEMENT) == "row" } {
  set y [expr { ($core_y0 + $core_y1 - $height) / 2 }]
  set spots [list clk_a [list $core_x0 $y south] clk_b [list [expr { $core_x1 - $pair_width }] $y north]]
} elseif { $::env(BUFFER_ARRANGEMENT) == "stacked" } {
  if { $pair_width != $core_x1 - $core_x0 } {
    utl::error FLW 1014 "stacked pairs are [expr { $pair_width / double($dbu) }] um wide, the core [expr { ($core_x1 - $core_x0) / double($dbu) }] um"
  }
  set gap [expr { int($::env(BUFFER_BAND_GAP) * $dbu) }]
  set spots [list clk_a [list $core_x0 $core_y0 north] clk_b [list $core_x0 [expr { $core_y0 + $height + $gap }] north]]
} else {
  utl::error FLW 1015 "unknown buffer arrangement '$::env(BUFFER_ARRANGEMENT)'"
}

# Put the view's pins on M4 tracks
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [lindex [$track_grid getGridY] 0]
set track_pitch [expr { [lindex [$track_grid getGridY] 1] - $track_y }]

set channels {}
foreach clock { clk_a clk_b } {
  lassign [dict get $spots $clock] x0 y read_side
  set x $x0
  lassign [dict get $buffers $clock] first second
  foreach inst [list $first $second] face { east west } {
    set orient [buffer_orient $face $read_side $read_low]
    $inst setOrient $orient
    $inst setLocation $x $y
    set placed_pin [[$inst findITerm [[lindex [$master getMTerms] 0] getName]] getBBox]
    set pin_center [expr { ([$placed_pin yMin] + [$placed_pin yMax]) / 2 }]
    set shift [expr { ($track_y - $pin_center) % $track_pitch }]
    $inst setLocation $x [expr { $y + $shift }]
    $inst setPlacementStatus FIRM
    utl::info FLW 1013 "[$inst getName]: $orient at [expr { $x / double($dbu) }] [expr { ($y + $shift) / double($dbu) }], pins $face"
    set x [expr { $x + $width + $channel }]
  }
  lappend channels [list [expr { $x0 + $width }] $y [expr { $x0 + $width + $channel }] [expr { $y + $height }]]
}

# ----------------------------------------------------------------------------
# Soft blockages
# ----------------------------------------------------------------------------

# The pin channels keep room for the macros' hold buffers and registers:
# global placement leaves them free, and legalization and repair may use them.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

swap_scan_flops

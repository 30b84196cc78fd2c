# ============================================================================
# floorplan.tcl  Top banks, path tables, channels and scan swap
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

source $::env(GULCH_FLOW_DIR)/tracks.tcl

# ----------------------------------------------------------------------------
# Banks in one row
# ----------------------------------------------------------------------------

# Banks 0 and 1 west of the center, 2 and 3 east of it and mirrored (MY), so
# every bank's pin clusters face the center. Plain channels separate 0-1 and
# 2-3.
set banks [crossing_banks $block]

set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [expr { int($::env(BANK_CHANNEL) * $dbu) }]
set corridor [expr { int($::env(CORRIDOR_WIDTH) * $dbu) }]
set bank_y [expr { $core_y0 + $corridor - ($core_y0 - [[$block getDieArea] yMin]) }]
set positions [list \
  $core_x0 R0 \
  [expr { $core_x0 + $bank_width + $channel }] R0 \
  [expr { $core_x1 - 2 * $bank_width - $channel }] MY \
  [expr { $core_x1 - $bank_width }] MY]

set channels {}
foreach item $banks {x orient} $positions {
  set inst [lindex $item 1]
  $inst setOrient $orient
  $inst setLocation $x $bank_y
  snap_to_tracks $block $inst clk_a M5 x
  snap_to_tracks $block $inst {scan_in[0]} M4 y
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 1171 "[$inst getName]: $orient at [expr { $placed_x / double($dbu) }] [expr { $placed_y / double($dbu) }]"
}

# Plain channels between banks 0-1 and 2-3 hold no cells
foreach {left right} [list [lindex $banks 0 1] [lindex $banks 1 1] [lindex $banks 2 1] [lindex $banks 3 1]] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
}

# ----------------------------------------------------------------------------
# Path tables in the center
# ----------------------------------------------------------------------------

# The AB table (written on clk_a) lies by the north edge with its pins facing
# south (R90), the BA table by the south edge with its pins facing north (R270).
set center_x0 [[[lindex $banks 1 1] getBBox] xMax]
set center_x1 [[[lindex $banks 2 1] getBBox] xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_2048x39" } {
    continue
  }
  set clock [scan_clock_root [$inst findITerm clk]]
  set master [$inst getMaster]
  set length [$master getHeight]
  set depth [$master getWidth]
  set x [expr { ($center_x0 + $center_x1 - $length) / 2 }]
  if { $clock == "clk_a" } {
    $inst setOrient R90
    $inst setLocation $x [expr { $core_y1 - $depth }]
  } elseif { $clock == "clk_b" } {
    $inst setOrient R270
    $inst setLocation $x $core_y0
  } else {
    utl::error FLW 1172 "table [$inst getName] is clocked by '$clock'"
  }
  snap_to_tracks $block $inst {addr_in[0]} M5 x
  snap_to_tracks $block $inst {addr_in[0]} M4 y
  if { $clock == "clk_a" && [[$inst getBBox] yMax] > $core_y1 } {
    set pitch [track_pitch $block M4 y]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr { $y - $pitch }]
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 1173 "[$inst getName]: [$inst getOrient] at [expr { $placed_x / double($dbu) }] [expr { $placed_y / double($dbu) }]"
}

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

swap_scan_flops

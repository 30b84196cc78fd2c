# ============================================================================
# top_floorplan.tcl  Vertical top banks, path tables and channels
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

source $::env(GULCH_FLOW_DIR)/scan.tcl
source $::env(GULCH_FLOW_DIR)/tracks.tcl

# Router settings that the database keeps
if { [info exists ::env(PNR_SETUP_TCL)] } {
  source $::env(PNR_SETUP_TCL)
}

# ----------------------------------------------------------------------------
# Banks in one column
# ----------------------------------------------------------------------------

# Banks 0 and 1 south of the center, 2 and 3 north of it and mirrored (MX), so
# every bank's pin clusters face the center. The bank pitch is a multiple of
# 10.8 um, so the unmirrored banks' M6 supply rows and M4 pins keep one phase.
set banks [crossing_banks $block]

set bank_master [[lindex $banks 0 1] getMaster]
set bank_height [$bank_master getHeight]
set channel [expr { int($::env(BANK_CHANNEL) * $dbu) }]
set bank_pitch [expr { $bank_height + $channel }]
if { $bank_pitch % round(10.8 * $dbu) != 0 } {
  utl::error FLW 1174 "bank pitch [expr { $bank_pitch / double($dbu) }] um is not a multiple of 10.8 um"
}
set corridor [expr { int($::env(CORRIDOR_WIDTH) * $dbu) }]
set bank_x [expr { [[$block getDieArea] xMin] + $corridor }]

# Lowest VDD supply row of a placed bank and the rows' pitch
proc supply_rows { inst } {
  set rows {}
  foreach box [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach shape [$box getGeometry] {
      if { [[$shape getTechLayer] getName] == "M6" } {
        lappend rows [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      }
    }
  }
  set rows [lsort -integer $rows]
  set local [lindex $rows 0]
  if { [$inst getOrient] == "MX" } {
    set local [expr { [[$inst getMaster] getHeight] - [lindex $rows end] }]
  }
  return [list [expr { [lindex [$inst getLocation] 1] + $local }] [expr { [lindex $rows 1] - [lindex $rows 0] }]]
}

set positions [list \
  $core_y0 R0 \
  [expr { $core_y0 + $bank_pitch }] R0 \
  [expr { $core_y1 - $bank_height - $bank_pitch }] MX \
  [expr { $core_y1 - $bank_height }] MX]
set reference {}
foreach item $banks {y orient} $positions {
  set inst [lindex $item 1]
  $inst setOrient $orient
  $inst setLocation $bank_x $y

  # Mirrored banks move south until their VDD rows share the phase of bank
  # 0's, under the same M8 straps
  lassign [supply_rows $inst] row pitch
  if { $reference == "" } {
    set reference $row
  }
  set phase [expr { ($row - $reference) % $pitch }]
  if { $phase != 0 } {
    $inst setLocation $bank_x [expr { $y - $phase }]
  }

  snap_to_tracks $block $inst clk_a M4 y
  snap_to_tracks $block $inst {scan_in[0]} M5 x
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 1171 "[$inst getName]: $orient at [expr { $placed_x / double($dbu) }] [expr { $placed_y / double($dbu) }]"
}

# Plain channels between banks 0-1 and 2-3 hold no cells
foreach {lower upper} [list [lindex $banks 0 1] [lindex $banks 1 1] [lindex $banks 2 1] [lindex $banks 3 1]] {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]
}

# ----------------------------------------------------------------------------
# Path tables in the center
# ----------------------------------------------------------------------------

# The AB table (written on clk_a) lies by the west edge with its pins facing
# east (MY), the BA table by the east edge with its pins facing west (R0).
set center_y0 [[[lindex $banks 1 1] getBBox] yMax]
set center_y1 [[[lindex $banks 2 1] getBBox] yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_2048x39" } {
    continue
  }
  set clock [scan_clock_root [$inst findITerm clk]]
  set master [$inst getMaster]
  set y [expr { ($center_y0 + $center_y1 - [$master getHeight]) / 2 }]
  if { $clock == "clk_a" } {
    $inst setOrient MY
    $inst setLocation $core_x0 $y
  } elseif { $clock == "clk_b" } {
    $inst setOrient R0
    $inst setLocation [expr { $core_x1 - [$master getWidth] }] $y
  } else {
    utl::error FLW 1172 "table [$inst getName] is clocked by '$clock'"
  }
  snap_to_tracks $block $inst {addr_in[0]} M5 x
  snap_to_tracks $block $inst {addr_in[0]} M4 y
  if { [[$inst getBBox] xMax] > $core_x1 } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x - [track_pitch $block M5 x] }] $y
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 1173 "[$inst getName]: [$inst getOrient] at [expr { $placed_x / double($dbu) }] [expr { $placed_y / double($dbu) }]"
}

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

swap_scan_flops

# ============================================================================
# io.tcl  Top pin sides by interface
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

source $::env(GULCH_FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Domain A and domain B on the long edges, over the center
# ----------------------------------------------------------------------------

# The center lies between the inner banks, along the strip's long axis: x for
# domains on the north and south edges, y for domains on the west and east.
set along_x [expr { $::env(PINS_A_EDGE) == "top" || $::env(PINS_A_EDGE) == "bottom" }]
set bank_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "crossing_bank" } {
    set box [$inst getBBox]
    if { $along_x } {
      lappend bank_edges [list [$box xMin] [$box xMax]]
    } else {
      lappend bank_edges [list [$box yMin] [$box yMax]]
    }
  }
}
set bank_edges [lsort -integer -index 0 $bank_edges]
set center_0 [expr { [lindex $bank_edges 1 1] / double($dbu) + 2.0 }]
set center_1 [expr { [lindex $bank_edges 2 0] / double($dbu) - 2.0 }]
foreach {side prefix clock reset} [list $::env(PINS_A_EDGE) a_ clk_a rst_a_n $::env(PINS_B_EDGE) b_ clk_b rst_b_n] {
  set names [concat $clock $reset [ports_matching $block "${prefix}*"]]
  set_io_pin_constraint -region $side:$center_0-$center_1 -pin_names $names
  group_buses $names
}

# ----------------------------------------------------------------------------
# Ring, scan and configuration clock on a short edge
# ----------------------------------------------------------------------------

set names [concat clk_cfg rst_cfg_n [ports_matching $block ring_*] [ports_matching $block scan_*]]
set_io_pin_constraint -region $::env(PINS_OTHER_REGION) -pin_names $names

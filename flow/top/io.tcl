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
set center_0 [expr { [lindex $bank_edges 1 1] / double($dbu) + $::env(PINS_BANK_CLEARANCE) }]
set center_1 [expr { [lindex $bank_edges 2 0] / double($dbu) - $::env(PINS_BANK_CLEARANCE) }]

# With PINS_CLEAR_OF_TABLES, each domain's pins keep off the span of the
# tables, whose backs face the edge and block M1 to M4: the buses in name
# order fill the part of the center before the tables up to half the pins,
# and the rest go after them.
set spans [list [list $center_0 $center_1]]
if { $::env(PINS_CLEAR_OF_TABLES) } {
  set table_0 {}
  set table_1 {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeram7_2048x39" } {
      set box [$inst getBBox]
      set low [expr { ($along_x ? [$box xMin] : [$box yMin]) / double($dbu) - 2.0 }]
      set high [expr { ($along_x ? [$box xMax] : [$box yMax]) / double($dbu) + 2.0 }]
      if { $table_0 == "" || $low < $table_0 } { set table_0 $low }
      if { $table_1 == "" || $high > $table_1 } { set table_1 $high }
    }
  }
  set spans [list [list $center_0 $table_0] [list $table_1 $center_1]]
}

foreach {side prefix clock reset} [list $::env(PINS_A_EDGE) a_ clk_a rst_a_n $::env(PINS_B_EDGE) b_ clk_b rst_b_n] {
  set names [concat $clock $reset [ports_matching $block "${prefix}*"]]
  set parts [list $names]
  if { [llength $spans] == 2 } {
    set first {}
    set rest {}
    set group_of [dict create]
    foreach name $names {
      regsub {\[[0-9]+\]$} $name {} group
      dict lappend group_of $group $name
    }
    dict for {group bits} $group_of {
      if { [llength $first] < [llength $names] / 2 } {
        lappend first {*}$bits
      } else {
        lappend rest {*}$bits
      }
    }
    set parts [list $first $rest]
  }
  foreach part $parts span $spans {
    lassign $span low high
    set_io_pin_constraint -region $side:$low-$high -pin_names $part
    group_buses $part
  }
}

# ----------------------------------------------------------------------------
# Ring, scan and configuration clock on a short edge
# ----------------------------------------------------------------------------

set names [concat clk_cfg rst_cfg_n [ports_matching $block ring_*] [ports_matching $block scan_*]]
set_io_pin_constraint -region $::env(PINS_OTHER_REGION) -pin_names $names

# ============================================================================
# eco.tcl  First functional ECO on the routed top of release 1.1
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONE)
source $::env(GULCH_FLOW_DIR)/eco1/eco_procs.tcl

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

extract_routed_eco
set setup_start [sta::worst_slack -max]
set hold_start  [sta::worst_slack -min]
set paths_start [eco_register_slack $eco_registers]
utl::info FLW 970 "release: setup [format %.1f $setup_start] ps, hold [format %.1f $hold_start] ps"

# ----------------------------------------------------------------------------
# New cones in, dead gates out
# ----------------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
global_route -start_incremental

set nets    [eco_boundary_nets $block $eco_boundary]
set created [eco_create_cells $db $block $eco_prefix $eco_cells nets]
set touched [eco_connect_registers $block $eco_registers $nets]
foreach net [dict values $nets] {
  dict set touched [$net getName] $net
}
lassign [eco_remove_dead $block [dict values $touched]] removed touched
utl::info FLW 971 "cones: [llength $created] cells added, [llength $removed] removed"

set report [open $::env(ECO_REPORT_DIR)/eco1_removed.txt w]
foreach name $removed {
  puts $report $name
}
close $report

# ----------------------------------------------------------------------------
# Placement and global route of the new cells
# ----------------------------------------------------------------------------

# New cells start at the mean of the pins that they reach and are legalised
# into free sites, while every other cell is held where it is.
eco_seed_locations $block $created
eco_legalise $block $before $before
eco_check_unmoved $block $before

set rerouted [eco_touched_nets $block $before]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set rerouted $name $net
  }
}
eco_unroute [dict values $rerouted]
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The cones come from synthesis unsized. Cells of the release stay as they
# are; repair may size the new cells and buffer nets.
estimate_parasitics -global_routing
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  if { [dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Logic keeps its form; the router's own options come from its set-up.
set repair_args [list -skip_pin_swap]
if { [info exists ::env(PNR_ECO_TCL)] } {
  source $::env(PNR_ECO_TCL)
  set repair_args $::env(ECO_REPAIR_ARGS)
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$repair_args
eco_restore_places $block $before
eco_legalise $block $before $placed
eco_check_unmoved $block $before
set repaired [eco_touched_nets $block $placed]
eco_unroute [dict values $repaired]
global_route -end_incremental
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
set created_all {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend created_all $inst
  }
}
foreach name [dict keys $repaired] {
  dict set rerouted $name [dict get $repaired $name]
}
set live {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set live $name $net
  }
}
utl::info FLW 972 "[llength $created_all] cells added after repair, [dict size $live] nets rerouted"
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------

extract_routed_eco
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
utl::info FLW 973 "after the cones: setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
set paths_after [eco_register_slack $eco_registers]

set report [open $::env(ECO_REPORT_DIR)/eco1_paths.txt w]
puts $report [format "%-16s %10s %10s" "" "release" "eco"]
foreach key {setup hold} {
  puts $report [format "%-16s %10.1f %10.1f" "$key changed" [dict get $paths_start $key] [dict get $paths_after $key]]
}
puts $report [format "%-16s %10.1f %10.1f" "setup design" $setup_start $setup_after]
puts $report [format "%-16s %10.1f %10.1f" "hold design" $hold_start $hold_after]
puts $report "cells added   [llength $created_all]"
puts $report "cells removed [llength $removed]"
puts $report "nets rerouted [dict size $live]"
close $report

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

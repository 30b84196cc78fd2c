# ============================================================================
# eco.tcl  Timing ECO on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# Repair cells come from the approved list only
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The timer reads an extraction only through a parasitics file. Without the
# round trip the repair and both reports used estimated wires, which read the
# top's routed hold as -8.0 ps where the extracted wires give +7.6 ps.
proc extract_routed { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  read_spef $spef
}

extract_routed
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
utl::info FLW 1070 "routed: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only misses are mended: unchanged cells stay where they are, new and resized
# cells are legalised among them, and only the nets whose pins changed or
# moved lose their wires before the router takes them again. Slew and load
# are judged on the extracted wires, which read long nets slower than the
# global route did.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set changed [expr { [llength [$block getInsts]] != [dict size $before] }]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [$inst getMaster] } {
    set changed 1
    break
  }
}

# Hold is mended up to the level's routed aim, not only where it fails,
# because the placed repair aims lower and leaves extraction the rest.
set hold_aim $::env(ECO_HOLD_MARGIN)
if { $changed || $setup_before < 0 || $hold_before < $hold_aim } {
  if { $hold_before < $hold_aim } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  if { $setup_before < 0 } {
    repair_timing -setup -setup_margin 0
  }
  # Only cells that were merely placed are held for the legaliser and set
  # free again; taps and other fixed cells keep their status.
  set held {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] == [list [$inst getMaster] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1071 "[dict size $touched] nets rerouted after the repair"
  global_route -end_incremental

  if { [dict size $touched] > 0 } {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_routed
  utl::info FLW 1072 "after the ECO: setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps"
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

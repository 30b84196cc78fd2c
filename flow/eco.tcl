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
# The router's own extraction reads more wire capacitance than sign-off's
# (run r22). With ECO_OPEN_EXTRACTION set, the ECO times on OpenROAD's
# extraction of its DEF instead, as sign-off extracts (see extract_open.tcl).
proc extract_routed { } {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  if { [info exists ::env(ECO_OPEN_EXTRACTION)] && $::env(ECO_OPEN_EXTRACTION) } {
    set def $::env(RESULTS_DIR)/5_4_eco_extract.def
    write_def $def
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set log $::env(LOG_DIR)/5_4_eco_extract.log
    file delete $spef
    if { [catch { exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
                    $::env(OPEN_EXTRACTION_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit \
                    $::env(GULCH_FLOW_DIR)/extract_open.tcl >& $log } err] } {
      utl::error FLW 1073 "OpenROAD's extraction failed (see $log): $err"
    }
    set done [open $log]
    set finished [regexp {extract_open: wrote} [read $done]]
    close $done
    if { !$finished || ![file exists $spef] } {
      utl::error FLW 1074 "OpenROAD's extraction wrote no parasitics (see $log)"
    }
    file delete $def
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
}

extract_routed
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
utl::info FLW 1070 "routed: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# ----------------------------------------------------------------------------
# Legalisation and incremental routing of a round's changes
# ----------------------------------------------------------------------------

# Masters and places of every cell, before a round's edits
proc cell_snapshot { } {
  set snap {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snap [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  return $snap
}

# Whether a round's edits added or resized any cell
proc cells_changed { before } {
  set block [ord::get_db_block]
  if { [llength [$block getInsts]] != [dict size $before] } {
    return 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [$inst getMaster] } {
      return 1
    }
  }
  return 0
}

# Only cells that were merely placed are held for the legaliser and set free
# again; taps and other fixed cells keep their status. Only the nets whose
# pins changed or moved lose their wires before the router takes them again.
proc legalise_and_route { before stem } {
  set block [ord::get_db_block]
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

  # A repair that is taken back can still leave the nets that it tried
  # without wires, so every such net is routed as well.
  set unwired 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unwired
    }
  }
  utl::info FLW 1071 "$stem: [dict size $touched] nets rerouted, $unwired nets without wires"
  global_route -end_incremental
  if { [dict size $touched] > 0 || $unwired > 0 } {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_${stem}_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_routed
}

# Standard-cell area of the level's own cells: macros, partitions, fill and
# taps left out
proc logic_area { } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] != "CORE" } {
      continue
    }
    if { [regexp {^TAP} [$master getName]] } {
      continue
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

proc report_round { stem } {
  utl::info FLW 1072 "$stem: setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps, cell area [format %.1f [logic_area]] um2"
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only misses are mended, up to the level's routed hold aim, because the
# placed repair aims lower and leaves extraction the rest. Slew and load are
# judged on the extracted wires, which read long nets slower than the global
# route did.
set hold_aim $::env(ECO_HOLD_MARGIN)
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if { [cells_changed $before] || $setup_before < 0 || $hold_before < $hold_aim } {
  if { $hold_before < $hold_aim } {
    repair_timing -hold -hold_margin $hold_aim
  }
  if { $setup_before < 0 } {
    repair_timing -setup -setup_margin 0
  }
  legalise_and_route $before repair
  report_round repair
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
}

# ----------------------------------------------------------------------------
# Recovery round
# ----------------------------------------------------------------------------

# Cells on paths with setup slack take a higher threshold or a smaller size,
# on the extracted wires. The recovery keeps the setup aim; what it costs in
# hold is mended to the aim in the same round.
if { [info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER) > 0 } {
  report_round before_recovery
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -recover_power $::env(ECO_RECOVER) -setup_margin $::env(ECO_SETUP_AIM)
  repair_design -slew_margin 10 -cap_margin 10
  if { [sta::worst_slack -min] < $hold_aim } {
    repair_timing -hold -hold_margin $hold_aim
  }
  legalise_and_route $before recovery
  report_round recovery
  # The new wires of the rerouted nets cost some paths more than the
  # recovery allowed for: those under the setup aim are repaired back to it.
  # Smaller drivers on long nets can also break the slew limit (run r21:
  # 0.2524 ns against 0.25 at sign-off), so slew and load come first.
  # Each reroute moves wires again, so the repair is repeated on the new
  # extraction, up to three rounds (run r22: one round left -3.3 ps).
  set setup_aim $::env(ECO_SETUP_AIM)
  set round 0
  while { $round < 3 && ([sta::worst_slack -min] < $hold_aim || [sta::worst_slack -max] < $setup_aim) } {
    incr round
    remove_fillers
    set before [cell_snapshot]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    if { [sta::worst_slack -max] < $setup_aim } {
      repair_timing -setup -setup_margin $setup_aim
    }
    if { [sta::worst_slack -min] < $hold_aim } {
      repair_timing -hold -hold_margin $hold_aim
    }
    legalise_and_route $before after_recovery_$round
    report_round after_recovery_$round
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

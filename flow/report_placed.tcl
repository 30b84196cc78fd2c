# ============================================================================
# report_placed.tcl  Placed timing at the slow corner with OCV
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# On-chip variation and uncertainty come from the constraints
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
puts $report "level $::env(DESIGN_NAME), placed, corner slow, OCV and uncertainty of the constraints, placement parasitics"
puts $report [format "%-10s %10s %12s %10s %10s" clock worst_ns tns_ns failing endpoints]

set clocks {}
foreach clock_object [all_clocks] {
  lappend clocks [get_name $clock_object]
}
foreach clock [lsort $clocks] {
  set paths [find_timing_paths -path_group $clock -corner slow -sort_by_slack \
               -group_path_count 100000 -endpoint_path_count 1]
  set wns 1e30
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < $wns } {
      set wns $slack
    }
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  puts $report [format "%-10s %10.3f %12.3f %10d %10d" $clock [expr { $wns / 1000.0 }] \
                  [expr { $tns / 1000.0 }] $failing [llength $paths]]
}
close $report

report_design_area >> $::env(REPORT_FILE)

# Scan chains and the scan enable tree
source $::env(GULCH_FLOW_DIR)/scan.tcl
set faults [check_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_RESET_PINS) $::env(SCAN_KNOWN_INPUTS) $::env(SCAN_FEEDS)]
set fanout [report_scan_enable]
if { $faults > 0 } {
  utl::error FLW 1120 "placed scan chains have $faults faults"
}
if { $fanout > 32 } {
  utl::error FLW 1121 "scan_en drives $fanout pins from one net"
}

report_checks -corner slow -path_delay max -group_path_count 1 -format end >> $::env(REPORT_FILE)
foreach clock [lsort $clocks] {
  report_checks -corner slow -path_delay max -path_group $clock -group_path_count 3 \
    -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
}
report_checks -corner fast -path_delay min -group_path_count 1 -digits 1 >> $::env(REPORT_FILE)

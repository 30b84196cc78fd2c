# ============================================================================
# write_views.tcl  Timing view of a routed partition at one corner
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Scan inputs in functional terms, where the level asks for it
# The functional constraints cut the setup from the scan inputs, so the view
# would carry their hold alone, and the top could not time its scan links
# into the level. Lifting the cut adds their setup arcs and leaves every
# other arc as it was.
if { [info exists ::env(TIME_SCAN_PORTS)] && $::env(TIME_SCAN_PORTS) == 1 } {
  unset_path_exceptions -setup -from [get_ports scan_in*]
}
read_spef $::env(VIEW_SPEF)

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 5
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

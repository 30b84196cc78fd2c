# ============================================================================
# readback_netlist.tcl  Netlist linked, with its constraints and parasitics
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

read_verilog $::env(VIEW_FILE)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
puts "VIEW NETLIST $::env(DESIGN_NAME): [llength [$block getInsts]] instances linked at the $corner corner"

if { [info exists ::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
  puts "VIEW SPEF $::env(VIEW_SPEF) read"
}

# Constraints and the worst paths they give
if { [info exists ::env(VIEW_SDC)] } {
  read_sdc $::env(VIEW_SDC)
  check_setup -verbose
  report_checks -path_delay min_max -format end -group_path_count 3
  set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
  puts [format "VIEW SDC %s: clocks %s, setup WNS %.1f ps, hold WNS %.1f ps" $::env(VIEW_SDC) \
          $clocks [sta::worst_slack -max] [sta::worst_slack -min]]
}

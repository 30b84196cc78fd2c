# ============================================================================
# handoff_netlist.tcl  Final netlists and parasitics of a level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The plain netlist leaves out fill, decap, tap and endcap cells, as the
# flow's own final netlist does. The supply netlist keeps every cell, since
# those cells connect to the supplies too.
write_verilog -remove_cells [find_physical_only_masters] $view.v
write_verilog -include_pwr_gnd $view.supply.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's rules hold one extraction model, which serves every timing
# corner. A second model would need a file and a rule of its own, so the
# script stops rather than leave it out.
set rules [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s} [read $rules]]
close $rules
if { $models != 1 } {
  utl::error FLW 1090 "$::env(RCX_RULES) holds $models extraction models, not 1"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view.spef

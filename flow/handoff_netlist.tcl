# ============================================================================
# handoff_netlist.tcl  Final netlists of a level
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

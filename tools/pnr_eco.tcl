# ============================================================================
# pnr_eco.tcl  Router options of the functional ECO's repair
# ============================================================================

# Without -skip_cell_moves the repair also moves cells of the release off
# sagging rails and trims the clock tree, which the ECO must keep.
set ::env(ECO_REPAIR_ARGS) [list -skip_pin_swap -skip_cell_moves]

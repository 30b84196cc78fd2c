# ============================================================================
# repeaters.tcl  Long-wire repeaters of one chosen size before repair
# ============================================================================

# The stock repair buffers the strip's buses for slew with the smallest
# cells that pass, every 40 to 100 um, and setup repair then doubles them
# with inverter pairs. Nets longer than REPEATER_SPACING get one repeater
# size instead, spaced for the bus layers' wire (see the plan's repeater
# section), before the stock repair looks at what is left.
estimate_parasitics -placement

# The stage applies the approved list only after this hook, so the hook
# applies it first.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPEATER_BARRED_CELLS)
repair_design -max_wire_length $::env(REPEATER_SPACING) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
unset_dont_use $::env(REPEATER_BARRED_CELLS)

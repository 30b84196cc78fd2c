# ============================================================================
# place.tcl  Crossing bank scan stitching after global placement
# ============================================================================

source $::env(GULCH_FLOW_DIR)/scan.tcl

# Chains by clock: clk_a chain 0, clk_b chain 1
stitch_scan_chains $::env(SCAN_CHAINS) 5.4 $::env(SCAN_RESET_PINS) $::env(SCAN_KNOWN_INPUTS)

if { [check_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_RESET_PINS) $::env(SCAN_KNOWN_INPUTS)] > 0 } {
  utl::error FLW 1020 "scan chains are broken after stitching"
}

# ============================================================================
# place.tcl  Top scan stitching after global placement
# ============================================================================

source $::env(GULCH_FLOW_DIR)/scan.tcl

# Chains by clock: clk_a chain 8, clk_b chain 9, clk_cfg chain 10, and
# segments of clk_a and clk_b ahead of the banks' chains
stitch_scan_chains $::env(SCAN_CHAINS) 5.4 $::env(SCAN_RESET_PINS) $::env(SCAN_KNOWN_INPUTS) $::env(SCAN_FEEDS) $::env(SCAN_BLOCK_LENGTH)

if { [check_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_RESET_PINS) $::env(SCAN_KNOWN_INPUTS) $::env(SCAN_FEEDS)] > 0 } {
  utl::error FLW 1210 "scan chains are broken after stitching"
}

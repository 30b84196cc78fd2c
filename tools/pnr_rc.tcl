# ============================================================================
# pnr_rc.tcl  Wire estimates of the router from the extraction rules
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The router's estimates go by the platform's single average wire, 32 ohm/um,
# unless extraction rules are given. With the rules, a long bus is priced on
# the layers it will take (M4 at 20 and M6 at 12 ohm/um), as extraction will.
set_extraction_rules_file $::env(RCX_RULES)

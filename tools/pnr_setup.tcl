# ============================================================================
# pnr_setup.tcl  Router settings kept in the design database
# ============================================================================

# Noise cures off
# The router buffers nets into and over hardened blocks against crosstalk,
# which no limit of the specification asks for and sign-off does not judge.
# At the top that took about 13,700 buffers after global routing, against 7
# for slew and load alone.
set_signoff_parts -noise_cures 0

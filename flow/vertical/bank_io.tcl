# ============================================================================
# bank_io.tcl  Vertical crossing bank pin sides by interface
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

source $::env(GULCH_FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Clock domains: clk_a west, clk_b east
# ----------------------------------------------------------------------------

# Both clusters take the north part of their edge, clear of the macro bands.
# Banks 2 and 3 are mirrored north to south at the top, so every cluster
# faces the center of the strip.
set cluster_y0 $::env(PIN_CLUSTER_START)
set cluster_y1 $::env(PIN_CLUSTER_END)

foreach {side prefix clock} { left a_ clk_a right b_ clk_b } {
  set names [concat $clock [ports_matching $block "${prefix}*"]]
  set_io_pin_constraint -region $side:$cluster_y0-$cluster_y1 -pin_names $names
  group_buses $names
}

# ----------------------------------------------------------------------------
# Scan: south edge, over the pin channel
# ----------------------------------------------------------------------------

# The macros stand flush with the south core edge at both sides, so the scan
# pins keep to the channel between them.
set channel_x0 [expr { ($die_width - $::env(BUFFER_PIN_CHANNEL)) / 2 + 2.0 }]
set channel_x1 [expr { ($die_width + $::env(BUFFER_PIN_CHANNEL)) / 2 - 2.0 }]
set middle [expr { $die_width / 2 }]
set_io_pin_constraint -region bottom:$channel_x0-[expr { $middle - 1.0 }] \
  -pin_names {scan_en scan_mode scan_in[0] scan_out[0]}
set_io_pin_constraint -region bottom:[expr { $middle + 1.0 }]-$channel_x1 \
  -pin_names {scan_in[1] scan_out[1]}

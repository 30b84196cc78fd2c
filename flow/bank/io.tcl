# ============================================================================
# io.tcl  Crossing bank pin sides by interface
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

source $::env(GULCH_FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Clock domains: clk_a north, clk_b south
# ----------------------------------------------------------------------------

# Both clusters sit at the east end, which faces the center of the strip for
# banks 0 and 1; banks 2 and 3 are mirrored at the top. The cluster spans half
# the edge, about 0.18 um a pin for the 360 pins of a side.
set cluster_x0 [expr { $die_width * 0.5 }]
set cluster_x1 [expr { $die_width - 1.0 }]

foreach {side prefix clock} { top a_ clk_a bottom b_ clk_b } {
  set names [concat $clock [ports_matching $block "${prefix}*"]]
  set_io_pin_constraint -region $side:$cluster_x0-$cluster_x1 -pin_names $names
  group_buses $names
}

# ----------------------------------------------------------------------------
# Scan: west edge, clear of the macro row
# ----------------------------------------------------------------------------

set north_y0 [expr { $die_height * 0.70 }]
set north_y1 [expr { $die_height - 1.0 }]
set south_y0 1.0
set south_y1 [expr { $die_height * 0.30 }]
set_io_pin_constraint -region left:$north_y0-$north_y1 \
  -pin_names {scan_en scan_mode scan_in[0] scan_out[0]}
set_io_pin_constraint -region left:$south_y0-$south_y1 \
  -pin_names {scan_in[1] scan_out[1]}

# ============================================================================
# handoff_sdc.tcl  Mode constraints resolved on the final layout
# ============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# The port budgets count from the mean clock arrival of the routed tree,
# which the constraints measure only once the tree is marked as built. The
# file written holds the chosen reference pins and plain numbers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Library names
# ----------------------------------------------------------------------------

# The timer names the library of each cell it writes: the slow corner's for
# the driving cell, and the flow's own copy at each corner of the buffer
# memory's typical view for its derates. The hand-off names the cells alone,
# as the constraints do, so that it reads with any corner's libraries.
set stream [open $::env(VIEW_SDC)]
set text [read $stream]
close $stream
regsub -all -line { -library \S+} $text {} text
regsub -all -line {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text

set written {}
set lines {}
foreach line [split $text "\n"] {
  if { [string match set_timing_derate* $line] } {
    if { [dict exists $written $line] } {
      continue
    }
    dict set written $line 1
  }
  lappend lines $line
}
set stream [open $::env(VIEW_SDC) w]
puts -nonewline $stream [join $lines "\n"]
close $stream

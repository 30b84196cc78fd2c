# ============================================================================
# cts_pre.tcl  Clock wire model and memory clock pins before the tree
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19, so the tree builder is given M5.
set_wire_rc -clock -layer M5

# Tree options that only the router names
if { [info exists ::env(PNR_CTS_TCL)] } {
  source $::env(PNR_CTS_TCL)
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder puts memories on a macro tree of their own, clocked well
# ahead of the registers that face them. Their clock pins are taken off the
# clock nets here and hung on the register tree after it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach entry $::env(MEMORY_CLOCK_PINS) {
    lassign [split $entry /] memory pin
    if { $master != $memory } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName] $x $y]
    $iterm disconnect
  }
}
utl::info FLW 1060 "[llength $::memory_clock_pins] memory clock pins taken off for the tree"

# ============================================================================
# ci_checks.tcl  Constraints, macros and supplies after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set faults 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name in the constraints that matches nothing is only a warning of the
# timer; the make rule finds those in this log. check_setup writes nothing
# when the constraints are whole.
set setup_report $::env(LOG_DIR)/ci_check_setup.rpt
check_setup -verbose > $setup_report
set stream [open $setup_report]
set findings {}
foreach line [split [read $stream] "\n"] {
  # Library notes that the first timing update prints are not findings
  if { [string trim $line] != "" && ![string match {\[*} $line] } {
    lappend findings $line
  }
}
close $stream
set findings [join $findings "\n"]
if { $findings != "" } {
  puts $findings
  utl::warn FLW 1030 "check_setup finds gaps in the constraints"
  incr faults
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED FIXED COVER } } {
    utl::warn FLW 1031 "macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 1032 "macro $name lies outside the core"
    incr faults
  }
  foreach other $macros {
    lassign $other other_name other_box
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::warn FLW 1033 "macros $name and $other_name overlap"
      incr faults
    }
  }
  lappend macros [list $name $box]
}
utl::info FLW 1034 "[llength $macros] macros checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The grid itself is checked right after it is built (grid_check.tcl), since
# cells off their rows after global placement would show as open shapes.

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] == "NULL" } {
      utl::warn FLW 1035 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
  }
}
if { $faults > 0 } {
  utl::error FLW 1036 "$faults faults after global placement"
}
utl::info FLW 1037 "constraints, macros and supplies clean"

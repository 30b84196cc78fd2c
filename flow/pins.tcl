# ============================================================================
# pins.tcl  Port lists and bus grouping for the pin placer
# ============================================================================

proc ports_matching { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] == "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Keep each bus together and in bit order
proc group_buses { names } {
  set buses [dict create]
  foreach name $names {
    if { [regexp {^(.*)\[[0-9]+\]$} $name -> bus] } {
      dict lappend buses $bus $name
    }
  }
  dict for {bus bits} $buses {
    set_io_pin_constraint -group -order -pin_names $bits
  }
}

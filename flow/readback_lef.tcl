# ============================================================================
# readback_lef.tcl  Abstract of a level read back on the technology
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_FILE)

set name $::env(VIEW_CELL)
set master [[ord::get_db] findMaster $name]
if { $master == "NULL" } {
  utl::error FLW 1100 "$::env(VIEW_FILE) holds no macro $name"
}

# Signal pins, supply pins by layer, obstructions by layer
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    incr signals
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  dict set supplies $type "[$mterm getName] on [lsort -unique $layers]"
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -dictionary -unique $blocked]

if { $signals == 0 || ![dict exists $supplies POWER] || ![dict exists $supplies GROUND] || $blocked == {} } {
  utl::error FLW 1101 "$name lacks signal pins, a supply pin or obstructions"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "VIEW LEF %s %.2f x %.2f um: %d signal pins, power %s, ground %s, obstructions on %s" \
        $name [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }] \
        $signals [dict get $supplies POWER] [dict get $supplies GROUND] $blocked]

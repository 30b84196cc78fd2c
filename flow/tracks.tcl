# ============================================================================
# tracks.tcl  Banks, track pitch and pin snapping for macros
# ============================================================================

# Shift an instance so a pin lands on the given layer's tracks
proc snap_to_tracks { block inst pin_name layer_name axis } {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set origins [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set first [lindex $origins 0]
  set pitch [expr { [lindex $origins 1] - $first }]
  set box [[$inst findITerm $pin_name] getBBox]
  set center [expr { $axis == "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]
  set shift [expr { ($first - $center) % $pitch }]
  lassign [$inst getLocation] x y
  if { $axis == "x" } {
    $inst setLocation [expr { $x + $shift }] $y
  } else {
    $inst setLocation $x [expr { $y + $shift }]
  }
}

proc track_pitch { block layer_name axis } {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set origins [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  return [expr { [lindex $origins 1] - [lindex $origins 0] }]
}

# The four banks as name and instance pairs, by name
proc crossing_banks { block } {
  set banks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "crossing_bank" } {
      lappend banks [list [$inst getName] $inst]
    }
  }
  if { [llength $banks] != 4 } {
    utl::error FLW 1170 "expected four crossing banks, found [llength $banks]"
  }
  return [lsort -dictionary -index 0 $banks]
}

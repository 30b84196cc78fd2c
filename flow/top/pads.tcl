# ============================================================================
# pads.tcl  Top supply pins as bump pads on the M9 straps
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]

# Each rail's bumps stand 50 um apart along its M9 straps, which repeat every
# 50 um, and each pad covers 16 um of its bundle of straps. Sign-off feeds
# the grid only through these pads, as the bumps will.
set pad [expr { round(16.0 * $dbu) }]
set bump_pitch [expr { round(50.0 * $dbu) }]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set rows {}
for { set y [expr { $middle - $bump_pitch / 2 }] } { $y - $pad / 2 >= [$die yMin] } { incr y [expr { -$bump_pitch }] } {
  lappend rows $y
}
for { set y [expr { $middle + $bump_pitch / 2 }] } { $y + $pad / 2 <= [$die yMax] } { incr y $bump_pitch } {
  lappend rows $y
}

foreach {name type} { VDD POWER VSS GROUND } {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # One pad over each bundle of M9 straps. The deck allows no M9 shape wider
  # than 2 um, pin shapes included, so the pad is pinned on each of its straps.
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $m9 } {
        continue
      }
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
  set bundles {}
  foreach strap [lsort -integer -index 0 -unique $straps] {
    if { [llength $bundles] > 0 && [lindex $strap 0] - [lindex $bundles end 0 0] < $pad } {
      lset bundles end [concat [lindex $bundles end] [list $strap]]
    } else {
      lappend bundles [list $strap]
    }
  }

  set pads 0
  foreach bundle $bundles {
    set x [expr { ([lindex $bundle 0 0] + [lindex $bundle end 1]) / 2 }]
    if { $x - $pad / 2 < [$die xMin] || $x + $pad / 2 > [$die xMax] } {
      continue
    }
    foreach y $rows {
      foreach strap $bundle {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [lindex $strap 0] [expr { $y - $pad / 2 }] \
          [lindex $strap 1] [expr { $y + $pad / 2 }]
        $bpin setPlacementStatus FIRM
      }
      incr pads
    }
  }
  if { $pads == 0 } {
    utl::error FLW 1190 "no M9 strap of $name takes a bump pad"
  }
  utl::info FLW 1191 "$name: $pads bump pads on M9, rows at [lmap y $rows { expr { $y / double($dbu) } }]"
}

source $::env(GULCH_FLOW_DIR)/grid_check.tcl
source $::env(GULCH_FLOW_DIR)/top/grid_align.tcl

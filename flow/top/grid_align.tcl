# ============================================================================
# grid_align.tcl  Top M7 and M8 straps against the banks' supply pins
# ============================================================================

# Every bank's M6 supply row must lie under an M8 strap of its net, and the
# bank's middle under an M7 strap of each net within 1 um, where sign-off
# draws the bank's current.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round(1.0 * $dbu) }]
set misses 0
foreach net_name { VDD VSS } {
  set straps {M7 {} M8 {}}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { $layer == "M7" || $layer == "M8" } {
        dict lappend straps $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "crossing_bank" } {
      continue
    }
    set box [$inst getBBox]
    set middle_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set middle_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set near 0
    foreach strap [dict get $straps M7] {
      lassign $strap x0 y0 x1 y1
      if { $x0 - $reach <= $middle_x && $middle_x <= $x1 + $reach && $y0 <= $middle_y && $middle_y <= $y1 } {
        set near 1
      }
    }
    if { !$near } {
      utl::warn FLW 1180 "[$inst getName]: no $net_name M7 strap within 1 um of its middle"
      incr misses
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] != "POWER" && [$iterm getSigType] != "GROUND" } {
        continue
      }
      if { [[$iterm getMTerm] getName] != $net_name } {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer pin_box
        if { [$layer getName] != "M6" } {
          continue
        }
        set row [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
        set covered 0
        foreach strap [dict get $straps M8] {
          lassign $strap x0 y0 x1 y1
          if { $y0 <= $row && $row <= $y1 && $x0 <= $middle_x && $middle_x <= $x1 } {
            set covered 1
          }
        }
        if { !$covered } {
          utl::warn FLW 1181 "[$inst getName]: $net_name row at [expr { $row / double($dbu) }] um has no M8 strap over it"
          incr misses
        }
      }
    }
  }
}
if { $misses > 0 } {
  utl::error FLW 1182 "$misses bank supply rows or middles miss the top straps"
}

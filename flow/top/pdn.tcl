# ============================================================================
# pdn.tcl  Top power grid, M1 rails to an M8/M9 mesh
# ============================================================================

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ----------------------------------------------------------------------------
# Bank supply pins
# ----------------------------------------------------------------------------

# The grid is laid out around the banks' M6 supply pins, which carry each
# bank's 43 mW. Sign-off draws a bank's current at its middle, on every M6
# pin, so M8 lies right over the pins and M7 right beside the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set bank ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "crossing_bank" } {
    set bank $inst
    break
  }
}
if { $bank == "" } {
  utl::error FLW 1200 "no crossing_bank instance for the grid"
}
set bank_box [$bank getBBox]
set bank_y0 [$bank_box yMin]
set bank_width [expr { [$bank_box xMax] - [$bank_box xMin] }]
set pin_rows {}
foreach net_name { VDD VSS } {
  set rows {}
  foreach mpin [[[$bank getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] == "M6" } {
        lappend rows [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  dict set pin_rows $net_name [lsort -integer $rows]
}

proc micron { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}
set pin_pitch [expr { [lindex [dict get $pin_rows VDD] 1] - [lindex [dict get $pin_rows VDD] 0] }]
set vss_shift [expr { ([lindex [dict get $pin_rows VSS] 0] - [lindex [dict get $pin_rows VDD] 0]) % $pin_pitch }]

# M8 straps centred over the bank's VDD and VSS pin rows
set m8_width [expr { round(1.6 * $dbu) }]
set m8_first [expr { $bank_y0 + [lindex [dict get $pin_rows VDD] 0] - $m8_width / 2 - $core_y0 }]
# The grid builder lays this floorplan's horizontal core straps 1.9 um above
# the offset it is given, so the offset is lowered by that much. The check
# after the grid holds the straps to the pins.
set m8_offset [expr { ($m8_first - round(1.9 * $dbu)) % $pin_pitch }]
set m8_spacing [expr { $vss_shift - $m8_width }]
if { $m8_spacing < round(1.0 * $dbu) } {
  utl::error FLW 1201 "bank VSS pins lie [micron $vss_shift] um from VDD, too close for M8 straps over both"
}

# M7 pair astride the bank's middle, repeated every 2.7 um over the bank
set m7_width [expr { round(0.544 * $dbu) }]
set m7_spacing [expr { round(0.336 * $dbu) }]
set m7_pitch [expr { round(2.7 * $dbu) }]
set m7_first [expr { $bank_width / 2 - $m7_spacing / 2 - $m7_width }]
set m7_offset [expr { $m7_first % $m7_pitch }]
utl::info FLW 1202 "M8 offset [micron $m8_offset] um, bank M7 offset [micron $m7_offset] um"

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------

# M8 and M9 form the mesh that the bumps feed. The supply pins are bump pads
# on the M9 straps, made after the grid. M9 is thin and no wider than 2 um by
# the deck, so each rail runs four 2 um straps under its pads. The M6-M7 and
# M8-M9 cut pitches keep the via arrays within the via spacing rules of the
# deck.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width [micron $m8_width] -spacing [micron $m8_spacing] \
  -pitch [micron $pin_pitch] -offset [micron $m8_offset]
foreach m9_offset $::env(M9_STRAP_OFFSETS) {
  add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {23.0} -pitch {50.0} -offset $m9_offset
}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Banks and path tables
# ----------------------------------------------------------------------------

# Dense M7 over each bank joins its M6 supply pins to the M8 straps
define_pdn_grid -name {banks} -voltage_domains {CORE} -macro -cells {crossing_bank} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {banks} -layer {M7} -width [micron $m7_width] -spacing [micron $m7_spacing] \
  -pitch [micron $m7_pitch] -offset [micron $m7_offset]
add_pdn_connect -grid {banks} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {banks} -layers {M7 M8}

# The tables carry M4 rails, which run along the M5 straps once the macro is
# turned, so they meet M5 only where the two coincide. Dense M6 and M7 over
# each table take its 5 mW from those vias up to the M8 straps.
define_pdn_grid -name {tables} -voltage_domains {CORE} -macro -cells {fakeram7_2048x39} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {tables} -layer {M6} -width {0.288} -spacing {1.062} -pitch {2.7} -offset {0.513}
add_pdn_stripe -grid {tables} -layer {M7} -width [micron $m7_width] -spacing [micron $m7_spacing] \
  -pitch [micron $m7_pitch] -offset [micron $m7_offset]
add_pdn_connect -grid {tables} -layers {M4 M5}
add_pdn_connect -grid {tables} -layers {M5 M6}
add_pdn_connect -grid {tables} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {tables} -layers {M7 M8}

# ============================================================================
# report_routed.tcl  Routed utilization, clock skew and insertion delay
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Area by kind
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core_area [expr { [$core dx] / $dbu * [$core dy] / $dbu }]
set logic_area 0.0
set macro_area 0.0
set filler_area 0.0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isFiller] || [$master isEndCap] || [string match "TAPCELL*" [$master getName]] } {
    set filler_area [expr { $filler_area + $area }]
  } else {
    set logic_area [expr { $logic_area + $area }]
    incr logic_count
  }
}
if { $logic_count == 0 || $core_area <= $macro_area } {
  utl::error FLW 1130 "no logic cells or no free core area in [$block getName]"
}

set report [open $::env(REPORT_FILE) w]
puts $report "level $::env(DESIGN_NAME), routed, extracted wires"
puts $report [format "%-34s %12.1f um2" "core" $core_area]
puts $report [format "%-34s %12.1f um2" "macros" $macro_area]
puts $report [format "%-34s %12.1f um2  %d cells" "logic cells (no fill, tap, endcap)" $logic_area $logic_count]
puts $report [format "%-34s %12.1f %%" "utilization of the free core" \
                [expr { 100.0 * $logic_area / ($core_area - $macro_area) }]]
puts $report [format "%-34s %12.1f %%" "utilization with macros" \
                [expr { 100.0 * ($logic_area + $macro_area) / $core_area }]]

# Loads of each clock port, which are all tree buffers once the tree is built
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set buffers 0
    set loads [[[$block findBTerm $port] getNet] getITerms]
    foreach load $loads {
      if { [lsearch -exact $::env(CTS_BUF_LIST) [[[$load getInst] getMaster] getName]] >= 0 } {
        incr buffers
      }
    }
    puts $report [format "%-34s %12d, %d of them tree buffers" "clock port $port loads" [llength $loads] $buffers]
  }
}
close $report

# The timer reads the extraction through a parasitics file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_FILE).spef
read_spef $::env(REPORT_FILE).spef

# Insertion delay and skew at each corner. A bank's clock pin counts with
# the tree delay inside the bank, as its view gives it, since the top's tree
# drives that pin early by the same amount.
foreach corner {slow fast} {
  set channel [open $::env(REPORT_FILE) a]
  puts $channel "\ncorner $corner"
  close $channel
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $::env(REPORT_FILE)
  report_clock_skew -setup -corner $corner -include_internal_latency -digits 1 >> $::env(REPORT_FILE)
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $::env(REPORT_FILE)
}

# ============================================================================
# readback_liberty.tcl  Timing view of a level read back alone
# ============================================================================

read_liberty $::env(VIEW_FILE)

set name $::env(VIEW_CELL)
set cell [get_lib_cells -quiet */$name]
if { [llength $cell] != 1 } {
  utl::error FLW 1110 "$::env(VIEW_FILE) holds [llength $cell] cells named $name, not 1"
}
set pins [get_lib_pins -quiet */$name/*]
if { [llength $pins] == 0 } {
  utl::error FLW 1111 "[get_full_name $cell] has no pins"
}
puts "VIEW LIBERTY [get_full_name $cell]: [llength $pins] pins"

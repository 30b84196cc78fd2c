# ============================================================================
# path_classes.tcl  Worst setup slack by path class
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_STAGE).odb $::env(CLASS_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted wires where a SPEF is given, else placement's estimate
if { [info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne "" } {
  read_spef -corner slow $::env(CLASS_SPEF)
  set parasitics "extracted ([file tail $::env(CLASS_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Classes: first match of startpoint and endpoint patterns wins. Ports are
# named port:NAME.
set classes(crossing_bank) {
  {"buffer macro read"       "*u_??_buffer*"   "*"}
  {"inputs to registers"     "port:*"          "*"}
  {"registers to outputs"    "*"               "port:*"}
  {"writer"                  "*"               "*_writer*"}
  {"reader"                  "*"               "*_reader*"}
  {"arbiter"                 "*"               "*arbiter*"}
  {"credit records"          "*"               "*credit*"}
  {"pointer synchronizers"   "*"               "*sync*"}
  {"other"                   "*"               "*"}
}
set classes(gulch_idb) {
  {"write bus to the banks"  "*"               "u_bank?/?_wr_*"}
  {"controls to the banks"   "*"               "u_bank?/*"}
  {"bank outputs"            "u_bank?/*"       "*"}
  {"path-table read"         "*u_table*u_ram*" "*"}
  {"input ports"             "port:*"          "*"}
  {"output ports"            "*"               "port:*"}
  {"ingress"                 "*"               "*u_ingress*"}
  {"credit aggregate"        "*"               "*u_aggregate*"}
  {"credit return"           "*"               "*u_credit.*"}
  {"egress"                  "*"               "*u_egress*"}
  {"register access"         "*"               "*u_registers*"}
  {"reset control"           "*"               "*u_reset*"}
  {"path table"              "*"               "*u_table*"}
  {"time offset"             "*"               "*u_time*"}
  {"register ring"           "*"               "*u_ring*"}
  {"other"                   "*"               "*"}
}

proc point_name { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return port:$name
  }
  return $name
}

proc path_class { rules start end } {
  foreach rule $rules {
    lassign $rule name start_pattern end_pattern
    if { [string match $start_pattern $start] && [string match $end_pattern $end] } {
      return $name
    }
  }
  return other
}

# Every endpoint's worst path
set rules $classes($::env(DESIGN_NAME))
set names {}
foreach rule $rules {
  set name [lindex $rule 0]
  if { [lsearch -exact $names $name] < 0 } {
    lappend names $name
    set worst($name) 1e30
    set failing($name) 0
    set ends($name) 0
  }
}

set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
             -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set start [point_name [get_property $path startpoint]]
  set end   [point_name [get_property $path endpoint]]
  set name  [path_class $rules $start $end]
  set slack [get_property $path slack]
  incr ends($name)
  if { $slack < 0 } {
    incr failing($name)
  }
  if { $slack < $worst($name) } {
    set worst($name) $slack
    set worst_end($name) $end
  }
}

# Table in ps
set report [open $::env(CLASS_REPORT) w]
puts $report "# $::env(DESIGN_NAME), $::env(CLASS_STAGE), corner slow, $parasitics"
puts $report [format "%-26s %10s %8s %8s  %s" class worst_ps failing ends worst_endpoint]
foreach name $names {
  if { $ends($name) == 0 } {
    puts $report [format "%-26s %10s %8d %8d  %s" $name - 0 0 -]
    continue
  }
  puts $report [format "%-26s %10.1f %8d %8d  %s" $name $worst($name) $failing($name) \
                  $ends($name) $worst_end($name)]
}
close $report

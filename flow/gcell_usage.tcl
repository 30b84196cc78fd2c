# ============================================================================
# gcell_usage.tcl  Global route usage and capacity of every gcell
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Route source
# The first route is routed again from the clock tree database with the
# stage's own arguments and hook, because the stage database holds only the route
# left after the incremental repairs. Its congestion report matches the
# stage's own report line for line.
set stem [file rootname $::env(GCELL_FILE)]
if { $::env(GCELL_ROUTE) eq "first" } {
  load_design 4_cts.odb 4_cts.sdc
  if { [info exists ::env(PRE_GLOBAL_ROUTE_TCL)] } {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  pin_access
  global_route -congestion_report_file ${stem}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} elseif { $::env(GCELL_ROUTE) eq "final" } {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  utl::error FLW 1080 "GCELL_ROUTE must be first or final, not $::env(GCELL_ROUTE)"
}

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  utl::error FLW 1081 "[$block getName] holds no global route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

# Usage counts the tracks taken by wires, blockages and the layer adjustment,
# so usage above capacity is the router's overflow on that layer.
set out [open $::env(GCELL_FILE) w]
puts $out "route $::env(GCELL_ROUTE) design [$block getName] dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $grid_x"
puts $out "y $grid_y"
set columns [llength $grid_x]
set rows [llength $grid_y]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getRoutingLevel] < 1 } {
    continue
  }
  puts $out "layer [$layer getName] [$layer getDirection] [$layer getRoutingLevel]"
  for { set y 0 } { $y < $rows } { incr y } {
    set usage {}
    set capacity {}
    for { set x 0 } { $x < $columns } { incr x } {
      lappend usage [expr { int([$grid getUsage $layer $x $y]) }]
      lappend capacity [expr { int([$grid getCapacity $layer $x $y]) }]
    }
    puts $out "u $y $usage"
    puts $out "c $y $capacity"
  }
}
close $out
write_guides ${stem}.guide
puts "gcell_usage: wrote $::env(GCELL_FILE) ($columns x $rows gcells)"

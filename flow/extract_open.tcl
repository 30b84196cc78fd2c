# ============================================================================
# extract_open.tcl  Extraction of a routed DEF in OpenROAD
# ============================================================================
# This session extracts the ECO's DEF, and each level's final DEF for its
# views and hand-off, as sign-off does: OpenROAD with the same rules, and each
# cut layer at the platform's via resistance (setRC.tcl, in kOhm). OpenROAD
# takes no cut resistance from the technology LEF, so without these values it
# reads every via as a short. The router's own extraction of the same
# database does count the cuts, but reads about 9% more wire capacitance, and
# it put the top's egress class 10.4 ps below this extraction (run r22).
#
# Inputs (environment): EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_SPEF, RCX_RULES,
# PLATFORM_DIR.

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm] } {
    set layer [$tech findLayer $name]
    if { $layer == "NULL" } {
      puts "Error: via layer $name of setRC.tcl is not in the technology"
      exit 1
    }
    $layer setResistance [expr { $kohm * 1000.0 }]
    incr cuts
  }
}
close $rc
if { $cuts == 0 } {
  puts "Error: setRC.tcl gives no via resistance"
  exit 1
}
puts "extract_open: $cuts cut layers at the platform's via resistance"

# The platform's rules hold one extraction model, which serves every timing
# corner. A second model would need a file and a rule of its own, so the
# session stops rather than leave it out.
set rules [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s} [read $rules]]
close $rules
if { $models != 1 } {
  puts "Error: $::env(RCX_RULES) holds $models extraction models, not 1"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_open: wrote $::env(EXTRACT_SPEF)"

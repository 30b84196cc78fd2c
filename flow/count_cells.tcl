# ============================================================================
# count_cells.tcl  Cells and area of one stage database by kind
# ============================================================================

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# Columns of both tables, in this order
set kinds {clock gate port timing design hold tie scan flop logic}

# Repeaters that the resizer adds carry the name of their cause: input and
# output for port buffers, rebuffer for timing-driven placement and setup
# repair, hold for hold repair, and other words (load_slew, max_length) for
# design repair. Synthesized cells keep their netlist names (_123_ or RTL
# paths), so their buffers count as logic.
proc cell_kind { inst } {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if { [regexp {^(HB|DLY)} $master_name] || [string match hold* $name] } {
    return hold
  }
  if { [$master findMTerm GCLK] != "NULL" } {
    return gate
  }
  if { [string match TIE* $master_name] } {
    return tie
  }
  if { [$master findMTerm SI] != "NULL" } {
    return scan
  }
  if { [$master findMTerm CLK] != "NULL" } {
    return flop
  }
  if { ![regexp {^(BUF|INV)} $master_name] } {
    return logic
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return clock
    }
  }
  if { [regexp {^clk(buf|inv|load)} $name] } {
    return clock
  }
  if { [regexp {^(input|output)[0-9]+$} $name] || [string match *_scan_buffer $name] } {
    return port
  }
  if { [string match rebuffer* $name] } {
    return timing
  }
  if { [regexp {^[a-z][a-z_]*[0-9]+$} $name] } {
    return design
  }
  return logic
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# STAGE_VIEW other than plain:
#   no_hold      leaves out the hold cells, for the clock tree stage whose
#                database also holds its hold repair
#   plain_flops  takes every scan flop as its plain twin, for the floorplan
#                repair, which runs before the scan swap in the same stage
set view [expr { [info exists ::env(STAGE_VIEW)] ? $::env(STAGE_VIEW) : "plain" }]
if { [lsearch -exact {plain no_hold plain_flops} $view] < 0 } {
  utl::error FLW 1040 "unknown stage view '$view'"
}

set db [ord::get_db]
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master isEndCap] ||
       [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set kind [cell_kind $inst]
  if { $view == "no_hold" && $kind == "hold" } {
    incr skipped
    continue
  }
  if { $view == "plain_flops" && $kind == "scan" } {
    if { ![regexp {^SDF([HL])x([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix] } {
      utl::error FLW 1041 "no plain twin for scan flop [$master getName]"
    }
    set master [$db findMaster "DFF${edge}QNx${drive}_${suffix}"]
    if { $master == "NULL" } {
      utl::error FLW 1042 "plain twin DFF${edge}QNx${drive}_${suffix} missing"
    }
    set kind flop
  }
  dict incr count $kind
  dict set area $kind [expr { [dict get $area $kind] + [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
}

set total 0
set total_area 0.0
foreach kind $kinds {
  incr total [dict get $count $kind]
  set total_area [expr { $total_area + [dict get $area $kind] }]
}
if { $total == 0 } {
  utl::error FLW 1043 "no standard cells in $::env(STAGE_ODB)"
}
if { $view == "no_hold" && $skipped == 0 } {
  utl::error FLW 1044 "no hold cells to leave out of $::env(STAGE_ODB)"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# One row in each table; the first row of a table brings its heading.
set titles {clock gates ports timing design hold ties scan flops logic}
set label_width 18

proc append_row { file heading row } {
  set new [expr { ![file exists $file] || [file size $file] == 0 }]
  set channel [open $file a]
  if { $new } {
    puts $channel $heading
    puts $channel [string repeat - [string length $heading]]
  }
  puts $channel $row
  close $channel
}

set heading [format "%-${label_width}s %7s" stage cells]
set row [format "%-${label_width}s %7d" $::env(STAGE_LABEL) $total]
foreach title $titles kind $kinds {
  append heading [format " %6s" $title]
  append row [format " %6d" [dict get $count $kind]]
}
append_row $::env(CELL_COUNTS) $heading $row

set heading [format "%-${label_width}s %8s" stage "um2"]
set row [format "%-${label_width}s %8.1f" $::env(STAGE_LABEL) $total_area]
foreach title $titles kind $kinds {
  append heading [format " %7s" $title]
  append row [format " %7.1f" [dict get $area $kind]]
}
append_row $::env(CELL_AREAS) $heading $row

utl::info FLW 1045 "$::env(STAGE_LABEL): $total cells, [format %.1f $total_area] um2"

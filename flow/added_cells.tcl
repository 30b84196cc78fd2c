# ============================================================================
# added_cells.tcl  Cells added by the layout, by cause
# ============================================================================

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(ADDED_CELLS_TSV) w]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]] }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Driver of a net behind every buffer: a port name or inst/pin
proc net_source { net } {
  for { set depth 0 } { $depth < 200 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return [list pin [$inst getName]/[[$driver getMTerm] getName]]
    }
    set net [[input_iterm $inst] getNet]
  }
  return [list none deep]
}

# Loads of a net behind every buffer: ports and inst/pin
proc net_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        set next [[output_iterm $inst] getNet]
        if { $next != "NULL" } {
          lappend queue $next
        }
      } else {
        lappend sinks [list pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc is_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master findMTerm CLK] != "NULL" }]
}

# Register, memory and port ends of a net through any logic
proc cone_ends { net direction } {
  set ends {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 && [dict size $seen] < 400 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { ($direction == "fanout" && [$bterm getIoType] == "OUTPUT") ||
           ($direction == "fanin" && [$bterm getIoType] == "INPUT") } {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $direction == "fanout" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      if { [is_sequential $inst] } {
        lappend ends [list pin [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach next_iterm [$inst getITerms] {
        set next [$next_iterm getNet]
        if { $next == "NULL" || [$next getSigType] != "SIGNAL" } {
          continue
        }
        if { $direction == "fanout" ? [$next_iterm isOutputSignal] : [$next_iterm isInputSignal] } {
          lappend queue $next
        }
      }
    }
  }
  return $ends
}

# Clock port behind a clock pin, through tree cells and clock gates
proc clock_of { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return none
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      return none
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if { $next == "NULL" } {
      set next [input_iterm $cell]
    }
    set net [$next getNet]
  }
  return none
}

# Clock of the register or memory that owns a pin
proc pin_clock { pin_name } {
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [$inst getMaster]
  if { [$master findMTerm CLK] != "NULL" } {
    return [clock_of $inst_name CLK]
  }
  set pin [lindex [split $pin_name /] end]
  if { [$master isBlock] } {
    if { [regexp {^(addr0|din0|csb0)} $pin] } {
      return [clock_of $inst_name clk0]
    }
    if { [regexp {^(addr1|csb1)} $pin] } {
      return [clock_of $inst_name clk1]
    }
    if { [$master findMTerm clk] != "NULL" } {
      return [clock_of $inst_name clk]
    }
    return "block"
  }
  return none
}

proc is_macro_pin { pin_name } {
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  return [[[[ord::get_db_block] findInst $inst_name] getMaster] isBlock]
}

proc location { kind name } {
  set block [ord::get_db_block]
  if { $kind == "port" } {
    set bterm [$block findBTerm $name]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
  set iterm [$inst findITerm [lindex [split $name /] end]]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [$inst getLocation]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Hold cells by cause and clock
# ----------------------------------------------------------------------------

# A hold cell is traced back to its source and forward to the ends it serves;
# the first matching cause in the order below names it.
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set sources [cone_ends [[input_iterm $inst] getNet] fanin]
  set ends [cone_ends [[output_iterm $inst] getNet] fanout]
  set source_kinds {}
  foreach source $sources {
    if { [lindex $source 0] == "port" } {
      dict set source_kinds port 1
    } elseif { [is_macro_pin [lindex $source 1]] } {
      dict set source_kinds macro 1
    }
  }
  set end [lindex $ends 0]
  set end_name [lindex $end 1]
  set cause internal
  set clock none
  if { $end == "" } {
    set cause unknown
  } elseif { [lindex $end 0] == "port" } {
    set cause output_port
  } elseif { [string match */SI $end_name] } {
    set cause scan_link
  } elseif { [dict exists $source_kinds port] } {
    set cause input_port
  } elseif { [is_macro_pin $end_name] || [dict exists $source_kinds macro] } {
    set cause memory_pin
  }
  if { [lindex $end 0] == "pin" } {
    set clock [pin_clock $end_name]
  }
  set master [[$inst getMaster] getName]
  set area [expr { [[$inst getMaster] getWidth] / $dbu * [[$inst getMaster] getHeight] / $dbu }]
  puts $out [join [list hold $cause $clock $master [format %.4f $area] [$inst getName] \
                     [lindex [lindex $sources 0] 1] $end_name [llength $ends]] "\t"]
}

# ----------------------------------------------------------------------------
# Repeaters, port buffers and tree cells
# ----------------------------------------------------------------------------

# Repeaters are named by the step that added them; each gets its net's class
# and the span of the source and loads that it serves.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { ![is_buffer $inst] && ![regexp {^INV} [$master getName]] } {
    continue
  }
  if { [string match hold* $name] } {
    continue
  }
  set out_iterm [output_iterm $inst]
  if { $out_iterm == "NULL" || [$out_iterm getNet] == "NULL" } {
    continue
  }
  if { [[$out_iterm getNet] getSigType] == "CLOCK" || [regexp {^clk(buf|inv|load)} $name] } {
    set kind clock
  } elseif { [regexp {^(input|output)[0-9]+$} $name] } {
    set kind port
  } elseif { [string match rebuffer* $name] } {
    set kind repeater_timing
  } elseif { [regexp {^[a-z][a-z_]*[0-9]+$} $name] } {
    set kind repeater_design
  } else {
    continue
  }
  set area [expr { [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
  set class other
  set span 0
  set clock none
  set port_name ""
  if { $kind != "clock" } {
    set source [net_source [[input_iterm $inst] getNet]]
    set sinks [net_sinks [$out_iterm getNet]]
    set ends [concat [list $source] $sinks]
    set xs {}
    set ys {}
    foreach end $ends {
      if { [lindex $end 0] == "none" } {
        continue
      }
      lassign [location {*}$end] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
    set touches_bank 0
    set touches_macro 0
    set touches_port 0
    foreach end $ends {
      set end_name [lindex $end 1]
      if { [lindex $end 0] == "port" } {
        set touches_port 1
        set port_name $end_name
      } elseif { [regexp {^u_bank[0-9]/} $end_name] } {
        set touches_bank 1
      } elseif { [lindex $end 0] == "pin" && [is_macro_pin $end_name] } {
        set touches_macro 1
      }
    }
    if { $touches_bank } {
      set class bank_bus
    } elseif { $touches_macro } {
      set class macro_pins
    } elseif { $touches_port } {
      set class port_net
    } else {
      set class logic_net
    }
    if { [lindex $source 0] == "pin" } {
      set source_inst [$block findInst [join [lrange [split [lindex $source 1] /] 0 end-1] /]]
      if { [[$source_inst getMaster] findMTerm CLK] != "NULL" } {
        set clock [clock_of [$source_inst getName] CLK]
      }
    }
  }
  puts $out [join [list $kind $class $clock [$master getName] [format %.4f $area] $name \
                     [format %.1f $span] [[$out_iterm getNet] getName] $port_name] "\t"]
}
close $out
utl::info FLW 1000 "added cells of [$block getName] written to $::env(ADDED_CELLS_TSV)"

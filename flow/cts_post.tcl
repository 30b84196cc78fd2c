# ============================================================================
# cts_post.tcl  Memory clock pins, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------------

# Clock root of a leaf net, or empty where a clock gate or another cell than
# a buffer stands on the way.
proc leaf_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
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
      return ""
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# Ungated leaf nets of the tree with the location of each register on them
set leaf_roots {}
set leaf_sinks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $leaf_roots $name] } {
    dict set leaf_roots $name [leaf_clock_root $net]
  }
  dict lappend leaf_sinks $name [$inst getLocation]
}

# Each memory clock pin joins the nearest register on its own clock
foreach record $::memory_clock_pins {
  lassign $record inst_name pin root pin_x pin_y
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set best ""
  set best_distance 0
  dict for {name sinks} $leaf_sinks {
    if { [dict get $leaf_roots $name] != $root } {
      continue
    }
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $name
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 1050 "no register leaf of $root for $inst_name/$pin"
  }
  set leaf [$block findNet $best]

  # A write clock pin whose port has no outputs goes one level up the tree,
  # ahead of the registers that drive it, because its inputs need 50 ps of
  # hold and the write paths have most of the cycle to spare.
  set master_pin "[[$inst getMaster] getName]/$pin"
  if { [lsearch -exact [env_var_or_empty MEMORY_EARLY_CLOCK_PINS] $master_pin] >= 0 } {
    foreach leaf_iterm [$leaf getITerms] {
      if { [$leaf_iterm isOutputSignal] } {
        set parent [[[$leaf_iterm getInst] findITerm A] getNet]
        if { $parent != "NULL" && [leaf_clock_root $parent] == $root } {
          set leaf $parent
        }
      }
    }
  }
  set strongest [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set driver "NULL"
  foreach leaf_iterm [$leaf getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set driver [$leaf_iterm getInst]
    }
  }

  # Where the registers lie far from the memories, a pin hung on a leaf
  # drags a long wire and its load onto that leaf's registers. The pin then
  # gets a tree cell of its own at the level of the leaf's driver, fed by
  # the driver's input and placed at the pin.
  if { [env_var_equals MEMORY_CLOCK_BUFFERS 1] && $driver != "NULL" &&
       [string match BUF* [[$driver getMaster] getName]] } {
    set source [[$driver findITerm A] getNet]
    set name "clkbuf_memory_[incr ::memory_clock_buffers]"
    set buffer [odb::dbInst_create $block $strongest $name]
    set net [odb::dbNet_create $block "clknet_memory_$::memory_clock_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 1052 "$inst_name/$pin on $name, fed by [$source getName]\
      ([expr { $best_distance / 1000.0 }] um from the nearest register of [$leaf getName])"
    continue
  }

  # The memory's pin and its wire slow the net's edges, so its driver takes
  # the largest tree cell.
  $iterm connect $leaf
  if { $driver != "NULL" } {
    $driver swapMaster $strongest
  }
  utl::info FLW 1051 "$inst_name/$pin on [$leaf getName] ([expr { $best_distance / 1000.0 }] um from its nearest register)"
}
if { [info exists ::memory_clock_buffers] } {
  global_connect
}

# ----------------------------------------------------------------------------
# Port budgets from the mean arrival, then repair
# ----------------------------------------------------------------------------

# SDC_FILE is gone from the environment by now, so the level passes the
# constraints under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en at 0, and repair then leaves its
# net unbuffered. The flow sets it free, so that its tree meets the slew
# limit and shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# Scan ports in functional terms, where the level asks for it
if { [env_var_equals TIME_SCAN_PORTS 1] } {
  unset_path_exceptions -setup -from [get_ports scan_in*]
  unset_path_exceptions -setup -to [get_ports scan_out*]
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Driving pin of a net, or NULL
proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Name of the clock port behind a clock pin, through buffers, inverters and
# clock gates. Empty where the trace ends elsewhere.
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach name { CLK A } {
      set input [$inst findITerm $name]
      if { $input != "NULL" } {
        set next $input
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# A clock pin behind a clock gate, whose register may never load before the
# gate first opens
proc scan_is_gated { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver [scan_net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] findMTerm GCLK] != "NULL" } {
      return 1
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc scan_is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] == "NULL" }]
}

# A first synchronizer stage, or any register that captures another
# clock's data, has a register of that clock in the logic ahead of its D.
proc scan_is_first_sync_stage { inst } {
  set own [scan_clock_root [$inst findITerm CLK]]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" || [dict exists $seen [$net getId]] } {
        continue
      }
      dict set seen [$net getId] 1
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        if { [[$source getMaster] isBlock] } {
          continue
        }
        if { [scan_is_register $source] } {
          set other [scan_clock_root [$source findITerm CLK]]
          if { $other != "" && $other != $own } {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# A port register takes an input port or drives an output port, directly or
# through a buffer or inverter.
proc scan_net_reaches_port { net direction } {
  if { $net == "NULL" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == $direction && ![string match scan_* [$bterm getName]] } {
      return 1
    }
  }
  return 0
}

proc scan_is_port_register { inst } {
  set net [[$inst findITerm QN] getNet]
  if { [scan_net_reaches_port $net OUTPUT] } {
    return 1
  }
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if { [$iterm isInputSignal] && $output != "NULL" &&
           [scan_net_reaches_port [$output getNet] OUTPUT] } {
        return 1
      }
    }
  }
  set net [[$inst findITerm D] getNet]
  if { [scan_net_reaches_port $net INPUT] } {
    return 1
  }
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set input [[$iterm getInst] findITerm A]
      if { $input != "NULL" && [scan_net_reaches_port [$input getNet] INPUT] } {
        return 1
      }
    }
  }
  return 0
}

proc scan_allowed_end { inst } {
  return [expr { ![scan_is_first_sync_stage $inst] && ![scan_is_port_register $inst] }]
}

# ----------------------------------------------------------------------------
# Registers known after reset
# ----------------------------------------------------------------------------

# The last flop of a chain drives scan_out in functional mode too, so it must
# hold a known value once reset has acted. With the level's reset pins held
# at their active value, a scan flop whose D is then constant is set by the
# reset. Returns the names of those flops.
proc scan_reset_set { reset_pins } {
  set block [ord::get_db_block]
  foreach {pin value} $reset_pins {
    set_case_analysis $value [get_pins $pin]
  }
  set names [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] == "NULL" } {
      continue
    }
    set d [sta::find_pin "[$inst getName]/D"]
    if { $d != "NULL" && [sta::pin_sim_logic_value $d] in { 0 1 } } {
      dict set names [$inst getName] 1
    }
  }
  foreach {pin value} $reset_pins {
    unset_case_analysis [get_pins $pin]
  }
  utl::info FLW 1140 "[dict size $names] scan flops are set by reset"
  return $names
}

# Registers in the D cone of a flop. A macro output, an input outside the
# known ones or a cone past 400 nets gives the source <unknown>.
proc scan_cone_sources { inst known_inputs } {
  set sources {}
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net == "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    if { [dict size $seen] > 400 } {
      return <unknown>
    }
    foreach bterm [$net getBTerms] {
      set known 0
      foreach pattern $known_inputs {
        if { [string match $pattern [$bterm getName]] } {
          set known 1
        }
      }
      if { !$known } {
        return <unknown>
      }
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      if { [[$source getMaster] isBlock] } {
        return <unknown>
      }
      if { [scan_is_register $source] } {
        lappend sources [$source getName]
        continue
      }
      foreach input [$source getITerms] {
        if { [$input isInputSignal] } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $sources]
}

# A flop is known after reset when reset sets it or it loads known values,
# and every register in its D cone is known too. Flops with an asynchronous
# reset pin are known; flops behind a clock gate are not, since they keep
# their start value until the gate opens. Memory outputs and long cones are
# unknown. Flops set by
# reset start known and drop out, the others join, until nothing changes.
proc scan_known_set { reset_pins known_inputs } {
  set block [ord::get_db_block]
  set reset_set [scan_reset_set $reset_pins]
  set known [dict create]
  set cones [dict create]
  foreach inst [$block getInsts] {
    if { ![scan_is_register $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [[$inst getMaster] findMTerm RESETN] != "NULL" } {
      dict set known $name 1
      continue
    }
    if { [[$inst getMaster] findMTerm SI] == "NULL" || [scan_is_gated [$inst findITerm CLK]] } {
      continue
    }
    dict set cones $name [scan_cone_sources $inst $known_inputs]
    if { [dict exists $reset_set $name] } {
      dict set known $name 1
    }
  }
  for { set round 0 } { $round < 64 } { incr round } {
    set changed 0
    dict for {name sources} $cones {
      set ok 1
      foreach source $sources {
        if { ![dict exists $known $source] } {
          set ok 0
          break
        }
      }
      if { $ok && ![dict exists $known $name] } {
        dict set known $name 1
        set changed 1
      } elseif { !$ok && [dict exists $known $name] } {
        dict unset known $name
        set changed 1
      }
    }
    if { !$changed } {
      break
    }
  }
  utl::info FLW 1141 "[dict size $known] registers are known after reset ($round rounds)"
  return $known
}

# ----------------------------------------------------------------------------
# Swap after the floorplan
# ----------------------------------------------------------------------------

# Plain flops become their scan twins (DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN).
# Flops with an asynchronous reset have no twin and stay out of the chains.
proc swap_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  if { $enable == "NULL" } {
    set bterm [$block findBTerm scan_en]
    if { $bterm == "NULL" } {
      utl::error FLW 1142 "scan_en port missing"
    }
    set enable [odb::dbNet_create $block scan_en]
    $bterm connect $enable
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix] } {
      if { [scan_is_register $inst] && ![[$inst getMaster] isBlock] } {
        incr kept
      }
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
    if { $scan_master == "NULL" } {
      utl::error FLW 1143 "no scan twin for $name"
    }
    # swapMaster refuses a master with more pins: rebuild the instance under
    # its own name with the same nets
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  utl::info FLW 1144 "scan swap: $swapped flops swapped, $kept registers kept"
}

# ----------------------------------------------------------------------------
# Stitching after the first global placement
# ----------------------------------------------------------------------------

proc scan_connect_port_input { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 1145 "scan port $port_name missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

# The scan output was tied low before stitching: free its net of the tie
# cell and drive it from the chain through a buffer.
proc scan_drive_port_output { block port_name source_net x y } {
  set db [ord::get_db]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 1146 "scan port $port_name missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
  set buffer [odb::dbInst_create $block $buffer_master "${port_name}_scan_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Chains run through each clock's scan flops in bands across the block,
# serpentine from the west edge, where the scan ports are.
proc stitch_scan_chains { chains band_um reset_pins known_inputs {feeds {}} {block_length 0} } {
  set block [ord::get_db_block]
  set known [scan_known_set $reset_pins $known_inputs]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr { int($band_um * $dbu) }]

  set members [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] == "NULL" } {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    dict lappend members $root $inst
  }
  foreach root [dict keys $members] {
    if { [lsearch -exact [dict keys $chains] $root] < 0 } {
      utl::error FLW 1147 "scan flops on clock '$root' belong to no chain"
    }
  }

  dict for {clock index} $chains {
    if { ![dict exists $members $clock] } {
      utl::warn FLW 1148 "chain $index ($clock) has no scan flops"
      continue
    }
    set keyed {}
    foreach inst [dict get $members $clock] {
      lassign [$inst getLocation] x y
      set row [expr { $y / $band }]
      set key [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $row $key [$inst getName] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 1 $keyed] {
      lappend order $item
    }
    set order [lsort -integer -index 0 $order]
    set chain {}
    foreach item $order {
      lappend chain [lindex $item 3]
    }

    # Balance with the blocks: segments of the order run ahead of each
    # block's chain of this clock, and the rest make the level's own chain,
    # so that every chain of the clock has about the same length. A segment
    # takes the flops nearest to its block's scan input, in the order above;
    # the block farthest from the clock's flops chooses first.
    set segments [dict create]
    if { [dict exists $feeds $clock] } {
      set count [expr { [llength [dict get $feeds $clock]] / 3 }]
      set share [expr { ([llength $chain] + $count * $block_length) / ($count + 1) - $block_length }]
      if { $share < 2 } {
        utl::error FLW 1149 "chain $index: too few flops to balance with the blocks"
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $chain {
        lassign [$inst getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set mean_x [expr { $sum_x / [llength $chain] }]
      set mean_y [expr { $sum_y / [llength $chain] }]
      set by_distance {}
      foreach {port instance pin} [dict get $feeds $clock] {
        lassign [scan_block_input $block $instance $pin] px py
        lappend by_distance [list [expr { abs($px - $mean_x) + abs($py - $mean_y) }] $port $px $py]
      }
      foreach item [lsort -real -decreasing -index 0 $by_distance] {
        lassign $item distance port px py
        set keyed {}
        for { set i 0 } { $i < [llength $chain] } { incr i } {
          lassign [[lindex $chain $i] getLocation] x y
          lappend keyed [list [expr { abs($x - $px) + abs($y - $py) }] $i]
        }
        set taken [dict create]
        foreach pick [lrange [lsort -integer -index 0 $keyed] 0 [expr { $share - 1 }]] {
          dict set taken [lindex $pick 1] 1
        }
        set segment {}
        set rest {}
        for { set i 0 } { $i < [llength $chain] } { incr i } {
          if { [dict exists $taken $i] } {
            lappend segment [lindex $chain $i]
          } else {
            lappend rest [lindex $chain $i]
          }
        }
        dict set segments $port $segment
        set chain $rest
      }
    }

    # A chain must neither start nor end on a first synchronizer stage, whose
    # output would reach the scan port unsynchronized, nor on a port register,
    # whose port path the scan buffers would load. Its end must be known after
    # reset. The nearest other flop takes each end.
    for { set i [expr { [llength $chain] - 1 }] } { $i > 0 } { incr i -1 } {
      set candidate [lindex $chain $i]
      if { [scan_allowed_end $candidate] && [dict exists $known [$candidate getName]] } {
        break
      }
    }
    if { $i == 0 } {
      utl::error FLW 1150 "chain $index has no flop that may end it"
    }
    set tail [lindex $chain $i]
    set chain [concat [lreplace $chain $i $i] [list $tail]]
    set chain [scan_allowed_head $chain $index]

    set net [scan_link $block [scan_connect_port_input $block "scan_in\[$index\]"] $chain]
    lassign [[lindex $chain end] getLocation] x y
    scan_drive_port_output $block "scan_out\[$index\]" $net $x $y
    utl::info FLW 1151 "chain $index ($clock): [llength $chain] flops"

    # Segments: from the port of the block's chain to the block's scan input
    if { [dict size $segments] > 0 } {
      foreach {port instance pin} [dict get $feeds $clock] {
        set segment [dict get $segments $port]
        set target [[$block findInst $instance] findITerm "scan_in\[$pin\]"]
        $target disconnect
        set segment [scan_nearest_tail $segment [scan_block_input $block $instance $pin] $port]
        set segment [scan_allowed_head $segment $port]
        set net [scan_link $block [scan_connect_port_input $block "scan_in\[$port\]"] $segment]
        $target connect $net
        utl::info FLW 1152 "chain $port ($clock): [llength $segment] flops ahead of $instance"
      }
    }
  }
}

# Centre of a block's scan input, in database units
proc scan_block_input { block instance pin } {
  set box [[[$block findInst $instance] findITerm "scan_in\[$pin\]"] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The flop nearest to the block's scan input ends the segment. The link into
# a block has no setup check in the block's timing view, whose scan inputs
# move data in shift mode only, so neither the flow's repair nor the level's
# sign-off shortens it, while flat timing times it at the functional period.
# Segments cut from the row order ended where that order left them, up to
# 555 um from the far bank's input (run r10). Moving the nearest flop to the
# end leaves one more link inside the level, which the flow times and repairs.
proc scan_nearest_tail { chain target index } {
  lassign $target px py
  set best -1
  set best_distance 0
  for { set i 0 } { $i < [llength $chain] } { incr i } {
    set inst [lindex $chain $i]
    if { ![scan_allowed_end $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  if { $best < 0 } {
    utl::error FLW 1153 "chain $index has no flop that may end it"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 1154 [format "chain %s ends %.1f um from its block's scan input" \
    $index [expr { double($best_distance) / $dbu }]]
  set tail [lindex $chain $best]
  return [concat [lreplace $chain $best $best] [list $tail]]
}

# The nearest flop that may start a chain moves to its head. A flop behind a
# clock gate is clocked early against the port's reference register, and the
# hold buffers on its scan input then take the shift mode's input share, so
# the head is an ungated flop where the chain has one.
proc scan_allowed_head { chain index } {
  foreach gated_too { 0 1 } {
    for { set i 0 } { $i < [llength $chain] } { incr i } {
      set inst [lindex $chain $i]
      if { [scan_allowed_end $inst] && ($gated_too || ![scan_is_gated [$inst findITerm CLK]]) } {
        return [linsert [lreplace $chain $i $i] 0 $inst]
      }
    }
  }
  utl::error FLW 1155 "chain $index has no flop that may start it"
}

# Scan inputs along a chain from a net; returns the last flop's output net
proc scan_link { block net chain } {
  foreach inst $chain {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------------

# Repair may put buffers and inverters into a chain, or hang a scan input on
# an inverted copy of the previous flop's output, so the trace passes every
# cell with one signal input and one output.
proc scan_is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm CLK] != "NULL" } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# Scan inputs, block scan inputs and scan output ports that a net reaches
# through repeaters
proc scan_next_stage { net } {
  set inputs {}
  set blocks {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend inputs $inst
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } {
        lappend blocks $iterm
      } elseif { [scan_is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $blocks $ports]
}

# Every scan flop on exactly one chain, from scan_in to scan_out of its
# index, with allowed ends. Returns the number of faults.
proc check_scan_chains { chains reset_pins known_inputs {feeds {}} } {
  set block [ord::get_db_block]
  set known [scan_known_set $reset_pins $known_inputs]
  set members [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] != "NULL" } {
      dict set members [$inst getName] [scan_clock_root [$inst findITerm CLK]]
    }
  }
  set faults 0
  set placed 0
  set traced {}
  dict for {clock index} $chains {
    lappend traced $clock $index
  }
  dict for {clock list} $feeds {
    foreach {port instance pin} $list {
      lappend traced $clock $port
    }
  }
  foreach {clock index} $traced {
    set passed {}
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      utl::warn FLW 1156 "chain $index: scan_in\[$index\] drives nothing"
      incr faults
      continue
    }
    set net [$bterm getNet]
    set chain {}
    while 1 {
      lassign [scan_next_stage $net] inputs blocks ports
      if { [llength $inputs] == 0 && [llength $blocks] == 1 } {
        set iterm [lindex $blocks 0]
        set inst [$iterm getInst]
        set output [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
        lappend passed [$inst getName]
        set net [[$inst findITerm $output] getNet]
        if { $net == "NULL" } {
          break
        }
        continue
      }
      if { [llength $inputs] == 0 } {
        break
      }
      if { [llength $inputs] > 1 } {
        utl::warn FLW 1157 "chain $index forks after [llength $chain] flops"
        incr faults
        break
      }
      set inst [lindex $inputs 0]
      if { ![dict exists $members [$inst getName]] } {
        utl::warn FLW 1158 "chain $index passes [$inst getName] twice"
        incr faults
        break
      }
      set root [dict get $members [$inst getName]]
      dict unset members [$inst getName]
      if { $root != $clock } {
        utl::warn FLW 1159 "chain $index ($clock) holds [$inst getName] on '$root'"
        incr faults
      }
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        break
      }
    }
    if { [lsearch -exact $ports "scan_out\[$index\]"] < 0 } {
      utl::warn FLW 1160 "chain $index ends after [llength $chain] flops, not at scan_out\[$index\]"
      incr faults
    }
    # A block's own chain ends a chain that passes it
    set ends [list first [lindex $chain 0]]
    if { $passed == {} } {
      lappend ends last [lindex $chain end]
    }
    foreach {end inst} $ends {
      if { $inst != "" && ![scan_allowed_end $inst] } {
        utl::warn FLW 1161 "chain $index: $end flop [$inst getName] is a synchronizer's first stage or a port register"
        incr faults
      }
    }
    set last [lindex $chain end]
    if { $passed == {} && $last != "" && ![dict exists $known [$last getName]] } {
      utl::warn FLW 1162 "chain $index ends on [$last getName], which reset does not set"
      incr faults
    }
    if { [dict exists $chains $clock] && [dict get $chains $clock] == $index } {
      set expected {}
    } else {
      foreach {port instance pin} [dict get $feeds $clock] {
        if { $port == $index } {
          set expected $instance
        }
      }
    }
    if { $passed != $expected } {
      utl::warn FLW 1163 "chain $index passes blocks {$passed}, not {$expected}"
      incr faults
    }
    utl::info FLW 1164 "chain $index ($clock): [llength $chain] flops[expr { $passed == {} ? {} : " ahead of $passed" }]"
    incr placed [llength $chain]
  }
  dict for {name root} $members {
    utl::warn FLW 1165 "scan flop $name ($root) is on no chain"
    incr faults
  }
  utl::info FLW 1166 "scan chains: $placed flops on chains, [dict size $members] on none, $faults faults"
  return $faults
}

# Buffer tree of the scan enable: cells and the largest fanout
proc report_scan_enable { } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  set queue [list [$bterm getNet]]
  set buffers 0
  set fanout 0
  set sinks 0
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [scan_is_repeater $inst] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set fanout [expr { max($fanout, $loads) }]
  }
  utl::info FLW 1167 "scan_en: $sinks pins behind $buffers buffers, largest fanout $fanout"
  return $fanout
}

# ============================================================================
# eco_procs.tcl  Netlist edits of the first functional ECO
# ============================================================================

# The timer reads an extraction only through a parasitics file
proc extract_routed_eco { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco1.spef
  write_spef $spef
  read_spef $spef
}

# Flat names keep their brackets escaped in the database
proc eco_find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 975 "ECO: instance $name is not in the database"
  }
  return $inst
}

proc eco_is_physical { inst } {
  set master [$inst getMaster]
  return [expr { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} }]
}

# Worst setup and hold slack at the D pins of the changed registers
proc eco_register_slack { registers } {
  set setup 1e9
  set hold  1e9
  foreach {name d_net} $registers {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
    if { [llength $pin] != 1 } {
      utl::error FLW 976 "ECO: no D pin of $name in the timer"
    }
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold  [expr { min($hold, [get_property $pin slack_min]) }]
  }
  return [dict create setup $setup hold $hold]
}

# ----------------------------------------------------------------------------
# Cone edits
# ----------------------------------------------------------------------------

# Nets of the database that carry the cone's inputs: register and macro pins
# by instance name, ports by name
proc eco_boundary_nets { block boundary } {
  set nets {}
  foreach {name kind owner pin} $boundary {
    if { $kind == "port" } {
      set bterm [$block findBTerm $owner]
      if { $bterm == "NULL" } {
        utl::error FLW 977 "ECO: port $owner is not in the database"
      }
      set net [$bterm getNet]
    } else {
      set iterm [[eco_find_inst $block $owner] findITerm $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 978 "ECO: pin $owner/$pin has no net"
      }
      set net [$iterm getNet]
    }
    dict set nets $name $net
  }
  return $nets
}

proc eco_create_cells { db block prefix cells nets_name } {
  upvar $nets_name nets
  set created {}
  foreach {name master_name connections} $cells {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 979 "ECO: cell $master_name is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master $prefix$name]
    foreach {pin net_name} $connections {
      if { ![dict exists $nets $net_name] } {
        dict set nets $net_name [odb::dbNet_create $block $prefix$net_name]
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    lappend created $inst
  }
  global_connect
  return $created
}

# Each changed register takes its D input from the new cone; the old D nets
# are returned as touched
proc eco_connect_registers { block registers nets } {
  set touched {}
  foreach {name d_net} $registers {
    set iterm [[eco_find_inst $block $name] findITerm D]
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect [dict get $nets $d_net]
  }
  return $touched
}

proc eco_net_is_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return 0
    }
  }
  return 1
}

# Gates whose outputs reach nothing go, and so, in turn, do the gates that
# fed only them. Registers, macros and physical cells stay.
proc eco_remove_dead { block nets } {
  set removed {}
  set touched {}
  # by name, since a net may be destroyed while it still waits in the list
  set pending {}
  foreach net $nets {
    lappend pending [$net getName]
  }
  while { [llength $pending] > 0 } {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    dict set touched $name 1
    if { ![eco_net_is_dead $net] } {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      lappend drivers [$iterm getInst]
    }
    set gone 1
    foreach inst $drivers {
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] || [eco_is_physical $inst] || [$inst isDoNotTouch] } {
        set gone 0
        continue
      }
      set inputs {}
      set outputs_dead 1
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if { $other == "NULL" || [$other isSpecial] } {
          continue
        }
        if { [$iterm isOutputSignal] } {
          if { ![eco_net_is_dead $other] } {
            set outputs_dead 0
          }
        } else {
          lappend inputs [$other getName]
        }
      }
      if { !$outputs_dead } {
        set gone 0
        continue
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend pending {*}$inputs
    }
    if { $gone } {
      dict unset touched $name
      odb::dbNet_destroy $net
    }
  }
  set live {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      dict set live $name $net
    }
  }
  return [list $removed $live]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell starts at the mean place of the placed cells that share its
# nets; cells that reach only new cells follow in later passes.
proc eco_seed_locations { block created } {
  set placed {}
  foreach inst $created {
    dict set placed [$inst getName] 0
  }
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set left 0
    foreach inst $created {
      if { [dict get $placed [$inst getName]] } {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # resets and other wide nets say nothing of the place
        if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if { $neighbour == $inst } {
            continue
          }
          if { [dict exists $placed $name] && ![dict get $placed $name] } {
            continue
          }
          lassign [$neighbour getLocation] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
      if { $count == 0 } {
        incr left
        continue
      }
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    if { $left == 0 } {
      return
    }
  }
  utl::error FLW 980 "ECO: $left new cells reach no placed cell"
}

# Nets of the cells that are new, resized or moved since the snapshot lose
# their wires, and the router takes them again
proc eco_touched_nets { block before } {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] == [list [$inst getMaster] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc eco_unroute { nets } {
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Cells of the release, and cells of the snapshot that kept their size, are
# held while the legaliser places the others; taps and other fixed cells keep
# their status.
proc eco_legalise { block release snapshot } {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr { [dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] == [$inst getMaster] }]
    if { ([dict exists $release $name] || $kept) && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Buffers that the repair puts in may shift cells of the release aside,
# which go back to their places before the new cells are legalised
proc eco_restore_places { block before } {
  set restored 0
  foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set location [lindex [dict get $before $name] 1]
    if { [$inst getLocation] != $location } {
      $inst setLocation {*}$location
      incr restored
    }
  }
  utl::info FLW 983 "ECO: $restored cells of the release put back in place"
}

proc eco_check_unmoved { block before } {
  set changed 0
  foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    lassign [dict get $before $name] master location
    if { [$inst getMaster] != $master || [$inst getLocation] != $location } {
      if { $changed < 10 } {
        utl::warn FLW 982 "ECO: $name was [$master getName] at $location,\
          is [[$inst getMaster] getName] at [$inst getLocation], [$inst getPlacementStatus]"
      }
      incr changed
    }
  }
  if { $changed > 0 } {
    utl::error FLW 981 "ECO: $changed cells of the start moved or changed"
  }
}

source flow/common.tcl

# the net-level patch of flow/saturation_patch.py, made on release 1.0's final
# database. every existing cell stays where it is; new cells go on free sites
# next to the pins that they connect.
set release $::env(RELEASE_BUILD)
read_db $release/6_final.odb
read_sdc constraints/func.sdc
read_spef $release/6_final.spef
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a bus bit's net keeps its escaped brackets in the database
proc lookup_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_net {name} {
  set net [lookup_net $name]
  if {$net eq "NULL"} {
    error "no net $name in the release database"
  }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the release database"
  }
  return $inst
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "net [$net getName] has no driver"
}

proc setup_slack {net} {
  return [get_property [driver_pin $net] slack_max]
}

# patch
set taps {}
set cells {}
set reconnections {}
set channel [open $build/7_patch.txt r]
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    tap {
      lappend taps [lrange $fields 1 end]
    }
    cell {
      lappend cells [lrange $fields 1 end]
    }
    reconnect {
      lappend reconnections [lrange $fields 1 end]
    }
    default {
      error "7_patch.txt: cannot parse '$line'"
    }
  }
}
close $channel

# taps: of the nets that carry a select, the one whose paths have the most
# setup slack at the slow corner. every candidate has the same function.
set report [open $build/7_1_edit.txt w]
set chosen {}
foreach tap $taps {
  set candidates [lrange $tap 2 end]
  if {[string match nearest:* [lindex $tap 1]]} {
    set target [find_inst [string range [lindex $tap 1] 8 end]]
    lassign [$target getLocation] target_x target_y
    set best ""
    set best_distance 1e30
    foreach name $candidates {
      foreach iterm [[find_net $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    dict set chosen [lindex $candidates 0] $best
    puts $report "tap [lindex $tap 0] nearest $best at [format %.1f [expr {$best_distance / double($dbu)}]] um"
    continue
  }
  set best ""
  set best_slack -1e30
  foreach name $candidates {
    set slack [setup_slack [find_net $name]]
    puts $report "candidate [lindex $tap 0] $name [format %.1f $slack]"
    if {$slack > $best_slack} {
      set best $name
      set best_slack $slack
    }
  }
  dict set chosen [lindex $candidates 0] $best
  puts $report "tap [lindex $tap 0] [lindex $tap 1] $best before [format %.1f $best_slack]"
}

# nets and cells, inside an incremental global route, which routes every net
# whose pins change
remove_fillers
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental
set touched {}
set new_cells {}
foreach cell $cells {
  lassign $cell master_name name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
}
foreach cell $cells {
  set inst [$block findInst [lindex $cell 1]]
  foreach connection [lrange $cell 2 end] {
    lassign [split $connection =] pin net_name
    if {$pin eq "beside" || $net_name eq "-"} continue
    if {[dict exists $chosen $net_name]} {
      set net_name [dict get $chosen $net_name]
    }
    set net [lookup_net $net_name]
    if {$net eq "NULL"} {
      if {![string match saturation_* $net_name]} {
        error "no net $net_name in the release database"
      }
      set net [odb::dbNet_create $block $net_name]
    } elseif {![string match saturation_* $net_name]} {
      dict set touched $net_name 1
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach reconnection $reconnections {
  lassign $reconnection inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# scan flops: clock, scan enable and chain place of the flop beside them. each
# new flop follows its neighbour in the chain, so the chain keeps its regions.
set chain_lines {}
set channel [open $release/scan_chains.txt r]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend chain_lines $line
}
close $channel
set flops {}
foreach cell $cells {
  foreach connection [lrange $cell 2 end] {
    lassign [split $connection =] pin net_name
    if {$pin eq "beside"} {
      dict lappend flops $net_name [lindex $cell 1]
    }
  }
}
dict for {neighbour_name names} $flops {
  set neighbour [find_inst $neighbour_name]
  set position [lsearch -exact -index 2 $chain_lines $neighbour_name]
  if {$position < 0} {
    error "$neighbour_name is in no scan chain"
  }
  set chain [lindex [lindex $chain_lines $position] 0]
  set shift_net [[$neighbour findITerm QN] getNet]
  set next [lindex $chain_lines [expr {$position + 1}]]
  set next_pin ""
  if {$next ne "" && [lindex $next 0] == $chain} {
    set next_inst [find_inst [lindex $next 2]]
    set next_pin [$next_inst findITerm [expr {[string match DLL* [lindex $next 3]] ? "D" : "SI"}]]
    # the shift path can pass hold buffers; the new flops go ahead of them
    for {set hop 0} {[$next_pin getNet] ne $shift_net} {incr hop} {
      set driver ""
      foreach iterm [[$next_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set inputs {}
      if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
      if {$hop == 10 || [llength $inputs] != 1} {
        error "the chain does not pass from $neighbour_name to [lindex $next 2] through buffers"
      }
      set next_pin [lindex $inputs 0]
    }
  } else {
    error "$neighbour_name ends its chain"
  }
  set inserted {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach pin {CLK SE} {
      set net [[$neighbour findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] 1
    }
    [$inst findITerm SI] connect $shift_net
    if {![string match saturation_* [$shift_net getName]]} {
      dict set touched [$shift_net getName] 1
    }
    set shift_net [[$inst findITerm QN] getNet]
    lappend inserted [list $chain 0 $name [[$inst getMaster] getName]]
  }
  $next_pin disconnect
  $next_pin connect $shift_net
  set chain_lines [linsert $chain_lines [expr {$position + 1}] {*}$inserted]
}
set channel [open $build/scan_chains.txt w]
puts $channel $header
set previous_chain -1
foreach line $chain_lines {
  lassign $line chain position name master
  set position [expr {$chain == $previous_chain ? $position_count + 1 : 0}]
  set position_count $position
  set previous_chain $chain
  puts $channel "$chain $position $name $master"
}
close $channel

# placement: each new cell starts at the centre of the cells it connects to,
# and the legaliser moves only new cells
proc centre_of {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # a wide net, such as the reset's root, says little about where a cell belongs
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      if {[string match CLK* [[$other getMTerm] getName]] || [[$other getMTerm] getName] eq "SE"} continue
      lassign [$other_inst getLocation] ox oy
      incr x $ox
      incr y $oy
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach round {1 2 3} {
  foreach inst $new_cells {
    set centre [centre_of $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "no place found for [$inst getName]"
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# the touched nets lose their wires, and the global route gives them new guides
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/7_1_congestion.rpt

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report "cell [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]"
}
puts $report "touched nets [dict size $touched]: [dict keys $touched]"
close $report
set channel [open $build/7_1_touched_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel

write_db $build/7_1_edit.odb

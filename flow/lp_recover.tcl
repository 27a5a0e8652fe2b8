# release 1.2: a second leakage recovery on the recovered database, for the
# logic cells that the release's recovery left on SLVT or LVT with slack to
# spare. The release's recovery undoes every swapped cell of a path that falls
# under the margin and never tries those cells again, so a long path with
# 40 ps to spare keeps all of its SLVT cells when swapping all of them would
# cost 60 ps. Here a round swaps the cells above its threshold, and each path
# that falls under the margin gives back every other swapped cell on it until
# it holds the margin again; a cell given back is tried again in a later round.
# One session at SS in function mode, on the recovery's extraction, since only
# masters change.
set corners {slow}
source flow/common.tcl

set margin_ps $::env(RECOVER_MARGIN_PS)
set report $build/5_4_lp_recover.txt
set output $build/5_4_lp_recover_swaps.txt
close [open $report w]

read_db $build/5_4_recover.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1

# a net may not share an instance's name, as in flow/recover.tcl
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
read_sdc constraints/func.sdc
read_spef $build/5_4_recover.spef

proc note {line} {
  global report
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}

proc summary {} {
  format "worst_setup_slack_ps %.2f total_negative_slack_ps %.2f violating_endpoints %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]
}

proc slack_through {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ends_below {floor} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $ends
}

proc leakage_mw {} {
  set scene [sta::cmd_scene]
  set total 0.0
  foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  return [expr {1000.0 * $total}]
}

proc slew_violators {} {
  global build
  set path $build/5_4_lp_recover_slew.rpt
  report_check_types -max_slew -violators > $path
  set pins {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst pin]} {
      lappend pins [string map {\\ {}} $inst] $pin
    }
  }
  close $stream
  return $pins
}

# the net of a pin that the slew report names (the report drops the escapes
# that the database keeps in bus-bit names, so the pin is found through STA)
proc violator_net {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew report: no pin $inst_name/$pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "slew report: no instance pin $inst_name/$pin_name"
  }
  return [$iterm getNet]
}

# clock network
# every cell from the clock ports down to the clock pins keeps its cell, and
# so does every other cell that loads a clock net, as in flow/recover.tcl
set clock_cells {}
set frontier {}
foreach port {core_clk obs_clk ring_clk scan_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [dict exists $clock_cells [$inst getId]]} continue
      dict set clock_cells [$inst getId] 1
      if {![regexp {^(BUF|INV|HB|AO22|ICG|CK)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set frontier $next
}

# candidates: logic cells with a slower cell of the same footprint
set timing_view {}
foreach cell [get_cells *] {
  dict set timing_view [[sta::sta_to_db_inst $cell] getName] $cell
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $clock_cells [$inst getId]]} continue
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name]} continue
  lappend candidates $inst
}

proc slower {master} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set target [$db findMaster $stem[dict get {SL L L R} $flavour]]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
    return ""
  }
  return $target
}

note "second recovery on $build/5_4_recover.odb, setup margin $margin_ps ps at SS"
note "candidates: [llength $candidates] logic cells in SLVT or LVT, [dict size $clock_cells] cells on the clock network left out"
note "SS before: [summary]"
set leakage_before [leakage_mw]
set original [ends_below $margin_ps]
set slew_before [expr {[llength [slew_violators]] / 2}]

proc drivers_of {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

proc nearby {cells} {
  set names {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        dict set names [[$other getInst] getName] 1
      }
    }
    foreach driver [drivers_of $inst] {
      dict set names [$driver getName] 1
      foreach second [drivers_of $driver] {
        dict set names [$second getName] 1
      }
    }
  }
  return [dict keys $names]
}

# rounds
# origin maps a swapped cell to the master that the recovered database gave it
set origin {}
set tries {}
set round 0
foreach threshold [list 60 40 30 20 15 10 [expr {$margin_ps + 2}] [expr {$margin_ps + 2}]] {
  incr round
  set swapped {}
  foreach inst $candidates {
    if {[dict exists $tries [$inst getId]] && [dict get $tries [$inst getId]] >= 3} continue
    set target [slower [$inst getMaster]]
    if {$target eq ""} continue
    if {[slack_through [dict get $timing_view [$inst getName]]] < $threshold} continue
    dict set swapped [$inst getName] [$inst getMaster]
    if {![dict exists $origin [$inst getName]]} {
      dict set origin [$inst getName] [[$inst getMaster] getName]
    }
    $inst swapMaster $target
  }

  # each endpoint that fell under the margin or lost slack under it gives
  # back every other swapped cell of its worst path, the first one included,
  # and from the fifth pass on every swapped cell of it
  set given 0
  for {set pass 1} {$pass <= 16} {incr pass} {
    sta::find_timing -full_update
    set back {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_ps] {
      set name [get_full_name [get_property $end endpoint]]
      if {[dict exists $original $name] && [get_property $end slack] >= [dict get $original $name] - 0.01} continue
      set on_path {}
      set path_cells {}
      foreach point [get_property $end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set cell [[$iterm getInst] getName]
        lappend path_cells [$iterm getInst]
        if {[dict exists $swapped $cell] && $cell ni $on_path} {
          lappend on_path $cell
        }
      }
      foreach {cell other} $on_path {
        dict set back $cell 1
        if {$pass > 4 && $other ne ""} {
          dict set back $other 1
        }
      }
      # a path with no swapped cell lost its slack through a slower slew or
      # load beside it: every swapped cell that loads its nets or drives its
      # cells' inputs, two stages back, is given back
      if {[llength $on_path] == 0} {
        foreach cell [nearby $path_cells] {
          if {[dict exists $swapped $cell]} {
            dict set back $cell 1
          }
        }
      }
    }
    if {[dict size $back] == 0} break
    foreach cell [dict keys $back] {
      set inst [$block findInst $cell]
      $inst swapMaster [dict get $swapped $cell]
      dict unset swapped $cell
      dict incr tries [$inst getId]
      incr given
    }
  }
  if {[dict size $back]} {
    # a path still under the margin after sixteen passes gives back every swap of the round
    foreach cell [dict keys $swapped] {
      [$block findInst $cell] swapMaster [dict get $swapped $cell]
      incr given
    }
    set swapped {}
    sta::find_timing -full_update
  }
  note [format "SS round %d: threshold %s ps, %d cells swapped, %d given back in %d passes, %s" \
    $round $threshold [expr {[dict size $swapped] + $given}] $given $pass [summary]]
}

# slew
# a swap that drives a pin over the limit, or drives a cell that does, is given back
for {set pass 1} {$pass <= 10} {incr pass} {
  set culprits {}
  foreach {inst_name pin_name} [slew_violators] {
    set net [violator_net $inst_name $pin_name]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set near [list $driver]
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal]} {
            lappend near [$other getInst]
          }
        }
      }
      foreach cell $near {
        set name [$cell getName]
        if {[dict exists $origin $name] && [[$cell getMaster] getName] ne [dict get $origin $name]} {
          dict set culprits $name 1
        }
      }
    }
  }
  if {[dict size $culprits] == 0} break
  foreach name [dict keys $culprits] {
    [$block findInst $name] swapMaster [$db findMaster [dict get $origin $name]]
  }
  sta::find_timing -full_update
  note "slew pass $pass: [dict size $culprits] swaps given back"
}

# check
sta::find_timing -full_update
set worse 0
dict for {name slack} [ends_below $margin_ps] {
  if {![dict exists $original $name] || $slack < [dict get $original $name] - 0.05} {
    incr worse
    note [format "FAIL %s under the margin at %.2f ps" $name $slack]
  }
}
set slew_after [expr {[llength [slew_violators]] / 2}]
note "SS after: [summary]"
note "slew violators: $slew_before before, $slew_after after"
set swaps {}
dict for {name from} $origin {
  set to [[[$block findInst $name] getMaster] getName]
  if {$to ne $from} {
    lappend swaps "$name $from $to"
  }
}
note [format "SS leakage_mw: before %.4f after %.4f" $leakage_before [leakage_mw]]
note "swaps: [llength $swaps]"
if {$worse || $slew_after > $slew_before} {
  note "FAIL second recovery: $worse endpoints under the margin lost slack, slew violators $slew_before to $slew_after"
  exit 1
}
set channel [open $output w]
foreach line $swaps {
  puts $channel $line
}
close $channel

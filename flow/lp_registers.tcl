# release 1.2: registers, or the leaf buffers of the ungated clock trees, to
# their next slower flavour on the recovered database, where setup at SS keeps
# the recovery's margin and hold at FF keeps the flow's 5 ps floor in both
# modes. The synchroniser and reset-synchroniser stages (the DFFASRHQN cells)
# keep their cells, since a slower first stage loses resolution time on the
# mesochronous crossing and no check measures it. The leaves of the control,
# obs_clk and ring_clk trees switch in the idle window as in the full one, so
# their saving lowers both windows alike; a leaf goes one flavour slower only
# (SL to L), which delays its registers' clock by a few ps.
#
# LP_SWAP_SET registers or leaves.
# LP_REGISTER_STEP setup: SS, function mode; chooses the swaps.
# LP_REGISTER_STEP func or shift: FF in that mode with the swaps kept so far;
#   drops the swaps that leave a hold endpoint under the floor and worse.
# Each session loads one corner, as sign-off times it, with the recovery's
# extraction: the recovery swaps only masters, so the wires are those it extracted.
set step $::env(LP_REGISTER_STEP)
if {$step ni {setup func shift}} {
  error "LP_REGISTER_STEP '$step': expected setup, func or shift"
}
set mode [expr {$step eq "shift" ? "shift" : "func"}]
set corners [list [expr {$step eq "setup" ? "slow" : "fast"}]]
source flow/common.tcl

set set_name [expr {[info exists ::env(LP_SWAP_SET)] ? $::env(LP_SWAP_SET) : "registers"}]
if {$set_name ni {registers leaves}} {
  error "LP_SWAP_SET '$set_name': expected registers or leaves"
}
set margin_ps $::env(RECOVER_MARGIN_PS)
set floor_ps 5.0
set prefix $build/5_4_lp_$set_name
set report ${prefix}_$step.txt
set output [dict get [list setup ${prefix}_setup_swaps.txt func ${prefix}_func_swaps.txt \
  shift [dict get {registers 5_4_lp_register_swaps.txt leaves 5_4_lp_leaf_swaps.txt} $set_name]] $step]
if {$step eq "shift"} {
  set output $build/$output
}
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
read_spef $build/5_4_recover.spef

# clock gates in shift mode: test enables at 0, as flow/corner_timing.tcl times this mode
if {$mode eq "shift"} {
  set gate_pins {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $gate -filter "name == SE"]
  }
  if {[llength $gate_pins] == 0} {
    error "no clock gate test enable found"
  }
  set_case_analysis 0 $gate_pins
}
read_sdc constraints/$mode.sdc

proc note {line} {
  global report
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}

proc summary {} {
  format "worst_setup_slack_ps %.2f worst_hold_slack_ps %.2f setup_violating_endpoints %d hold_violating_endpoints %d" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]
}

proc slack_value {value} {
  expr {[string is double -strict $value] ? $value : 1e30}
}

# worst slack at a register's pins other than its clock
proc register_slack {inst path_delay} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK VDD VSS} || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [slack_value [get_property $pin slack_$path_delay]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# endpoints under a floor, with their slack
proc ends_below {path_delay floor} {
  set ends {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $ends
}

# swapped registers behind an endpoint that fell under the floor or lost
# slack there: the path's own start and end registers where swapped, or else
# those that load the path's nets, or else those on the clock nets of its
# start and end, whose clock pins load the leaf
proc culprits {path_delay floor before swapped} {
  global block
  set found {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $before $name] && $slack >= [dict get $before $name] - 0.01} continue
    set ends {}
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        lappend ends [$iterm getInst]
      }
    }
    set direct {}
    foreach inst $ends {
      if {[dict exists $swapped [$inst getName]]} {
        lappend direct [$inst getName]
      }
    }
    # a swapped register that loads a net of the path changes its delay by its pin's capacitance
    if {[llength $direct] == 0} {
      foreach point [get_property $end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set load_name [[$load getInst] getName]
          if {[dict exists $swapped $load_name] && $load_name ni $direct} {
            lappend direct $load_name
          }
        }
      }
    }
    # a swapped leaf buffer that clocks the path's start or end
    if {[llength $direct] == 0} {
      foreach inst $ends {
        set net [clock_net $inst]
        if {$net eq ""} continue
        foreach term [[$block findNet $net] getITerms] {
          set driver_name [[$term getInst] getName]
          if {[$term isOutputSignal] && [dict exists $swapped $driver_name]} {
            lappend direct $driver_name
          }
        }
      }
    }
    if {[llength $direct] == 0} {
      set nets {}
      foreach inst $ends {
        lappend nets [clock_net $inst]
      }
      dict for {swapped_name entry} $swapped {
        if {[clock_net [$block findInst $swapped_name]] in $nets} {
          lappend direct $swapped_name
        }
      }
    }
    foreach swapped_name $direct {
      dict set found $swapped_name 1
    }
  }
  return [dict keys $found]
}

proc undo {names swapped_var} {
  global db block
  upvar $swapped_var swapped
  foreach name $names {
    [$block findInst $name] swapMaster [$db findMaster [lindex [dict get $swapped $name] 0]]
    dict unset swapped $name
  }
}

# a swap list: instance, master before, master after
proc read_swaps {path} {
  global db block
  set swaps {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 3} {
      error "$path: cannot parse '$line'"
    }
    lassign $fields name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [$db findMaster $to] eq "NULL"} {
      error "$path: $name is not a $from, or $to does not exist"
    }
    dict set swaps $name [list $from $to]
  }
  close $channel
  return $swaps
}

proc write_swaps {path swaps} {
  set channel [open $path w]
  dict for {name entry} $swaps {
    puts $channel "$name [join $entry { }]"
  }
  close $channel
}

# pins over the slew limit (Liberty's and the SDC's), as instance and pin
proc slew_violators {} {
  global prefix
  set path ${prefix}_slew.rpt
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

# swaps made ahead of this step (LP_APPLIED, the second recovery's)
foreach path [expr {[info exists ::env(LP_APPLIED)] ? $::env(LP_APPLIED) : ""}] {
  dict for {name entry} [read_swaps $path] {
    [$block findInst $name] swapMaster [$db findMaster [lindex $entry 1]]
  }
}

# the registers that a leaf buffer clocks
proc sinks_of {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        lappend sinks [$load getInst]
      }
    }
  }
  return $sinks
}

# a leaf's slack: the worst setup slack of the paths that its registers launch
proc leaf_slack {inst} {
  set worst 1e30
  foreach sink [sinks_of $inst] {
    foreach iterm [$sink getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [slack_value [get_property [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"] slack_max]]
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc candidate_slack {inst} {
  global set_name
  expr {$set_name eq "registers" ? [register_slack $inst max] : [leaf_slack $inst]}
}

# a leaf outside the regional trees: a clock buffer or inverter that clocks
# registers, with none of the four regional gates between it and the port
# that drives its tree. The control tree's own local gates are open in the
# idle window as in the full one (run 15: the tree draws the same power in both).
proc ungated {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [$input getName] in {core_clk obs_clk ring_clk scan_clk}} {
      return 1
    }
    set driver ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    if {[regexp {^u_(capture|engine|solver|log)_gate\.} [$driver getName]]} {
      return 0
    }
    set inst $driver
  }
}

if {$step eq "setup"} {
  # candidates
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {$set_name eq "registers"} {
      if {![regexp {^(DFF|SDF)} $name] || [regexp {^DFFASRHQN} $name]} continue
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} continue
    } else {
      if {![regexp {^(BUF|INV)} $name] || ![regexp {^(.*_ASAP7_75t_)(SL)$} $name -> stem flavour]} continue
      if {[llength [sinks_of $inst]] == 0 || ![ungated $inst]} continue
    }
    set target [$db findMaster $stem[dict get {SL L L R} $flavour]]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
    lappend candidates $inst $target
  }
  note "$set_name on $build/5_4_recover.odb, setup margin $margin_ps ps at SS, hold floor $floor_ps ps at FF"
  if {$set_name eq "registers"} {
    note "candidates: [expr {[llength $candidates] / 2}] registers in SLVT or LVT, synchroniser stages left out"
  } else {
    note "candidates: [expr {[llength $candidates] / 2}] SLVT leaf buffers outside the regional trees"
  }
  note "SS before: [summary]"
  set slew_before [expr {[llength [slew_violators]] / 2}]

  # rounds
  # each round swaps the registers with the round's threshold to spare, then
  # undoes every swap that falls under the margin or costs an endpoint under it
  set swapped {}
  set settled {}
  set original [ends_below max $margin_ps]
  set round 0
  set thresholds [expr {$set_name eq "registers" ? [list 300 150 90 [expr {$margin_ps + 30}]] : [list [expr {$margin_ps + 15}]]}]
  foreach threshold $thresholds {
    incr round
    set before [ends_below max $margin_ps]
    set count 0
    foreach {inst target} $candidates {
      set name [$inst getName]
      if {[dict exists $swapped $name] || [dict exists $settled $name]} continue
      if {[candidate_slack $inst] < $threshold} continue
      dict set swapped $name [list [[$inst getMaster] getName] [$target getName]]
      $inst swapMaster $target
      incr count
    }
    set undone 0
    while {1} {
      sta::find_timing -full_update
      set violators {}
      dict for {name entry} $swapped {
        if {[candidate_slack [$block findInst $name]] < $margin_ps} {
          lappend violators $name
        }
      }
      if {[llength $violators] == 0} {
        set violators [culprits max $margin_ps $before $swapped]
      }
      if {[llength $violators] == 0} break
      foreach name $violators {
        dict set settled $name 1
      }
      undo $violators swapped
      incr undone [llength $violators]
    }
    note [format "SS round %d: threshold %s ps, %d %s swapped, %d undone, worst_setup_slack_ps %.2f" \
      $round $threshold $count $set_name $undone [sta::worst_slack -max]]
  }
  set undone 0
  while {1} {
    sta::find_timing -full_update
    set violators [culprits max $margin_ps $original $swapped]
    if {[llength $violators] == 0} break
    undo $violators swapped
    incr undone [llength $violators]
  }
  note "SS against the recovered database: $undone undone"

  # slew: a swapped cell that drives a pin over the limit, or drives a cell
  # that does, is given back, as in flow/lp_recover.tcl. A register or a leaf
  # one flavour slower drives its net more weakly: in run 19 a register that
  # this step took to RVT drove seven pins to 323 to 327 ps at SS, over the
  # 320 ps limit, where it had given 269 ps.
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
          if {[dict exists $swapped [$cell getName]]} {
            dict set culprits [$cell getName] 1
          }
        }
      }
    }
    if {[dict size $culprits] == 0} break
    undo [dict keys $culprits] swapped
    sta::find_timing -full_update
    note "SS slew pass $pass: [dict size $culprits] swaps given back"
  }
  set slew_after [expr {[llength [slew_violators]] / 2}]
  note "SS slew violators: $slew_before before, $slew_after after"
  if {$slew_after > $slew_before} {
    note "FAIL $set_name: slew violators $slew_before before the swaps, $slew_after after"
    exit 1
  }
  note "SS after: [summary]"
  write_swaps $output $swapped
  note "SS selection: [dict size $swapped] $set_name"
  exit 0
}

# hold at FF in one mode
set input [expr {$step eq "func" ? "${prefix}_setup_swaps.txt" : "${prefix}_func_swaps.txt"}]
set swaps [read_swaps $input]
note "FF $mode before: [summary]"
set before [ends_below min $floor_ps]
dict for {name entry} $swaps {
  [$block findInst $name] swapMaster [$db findMaster [lindex $entry 1]]
}
set dropped 0
while {1} {
  sta::find_timing -full_update
  set violators [culprits min $floor_ps $before $swaps]
  if {[llength $violators] == 0} break
  undo $violators swaps
  incr dropped [llength $violators]
}
note "FF $mode after: [summary]"
note "FF $mode hold: $dropped swaps dropped, [dict size $swaps] kept"
write_swaps $output $swaps

# leakage recovery on the routed database by threshold-voltage swaps to slower
# cells. Each session loads one corner, picked by RECOVER_STEP: setup (SS),
# hold (FF), slew (SS), check (SS) or leakage (TT).
set step [expr {[info exists ::env(RECOVER_STEP)] ? $::env(RECOVER_STEP) : "setup"}]
if {$step ni {setup hold slew check leakage}} {
  error "RECOVER_STEP '$step': expected setup, hold, slew, check or leakage"
}
set process [dict get {setup SS hold FF slew SS check SS leakage TT} $step]

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
foreach flavour {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/5_3_eco.odb"}]
set margin_ps [expr {[info exists ::env(RECOVER_MARGIN_PS)] ? $::env(RECOVER_MARGIN_PS) : 25.0}]
set spef $build/5_4_recover.spef
set selected_file $build/5_4_recover_selected.txt
set hold_file $build/5_4_recover_hold.txt
set swap_file $build/5_4_recover_swaps.txt
set report $build/5_4_recover.txt

read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# a net may not share an instance's name, or the parasitics of its pins are
# lost when the SPEF is read back (as in flow/eco.tcl)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# parasitics
# the setup step extracts them once, and the other timed steps read its SPEF
if {$step eq "setup"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
if {$step ne "leakage"} {
  read_spef $spef
}

proc slack_value {value} {
  expr {[string is double -strict $value] ? $value : 1e30}
}

# worst slack of the paths through a cell, over its outputs
proc slack_through {inst path_delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [slack_value [get_property $pin slack_$path_delay]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the next flavour up with the same footprint, or nothing
proc slower_master {master} {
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

proc setup_summary {} {
  format "worst_setup_slack_ps %.1f total_negative_slack_ps %.1f violating_endpoints %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]
}

proc hold_summary {} {
  format "worst_hold_slack_ps %.1f total_negative_slack_ps %.1f hold_violating_endpoints %d" \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]
}

# slack of every endpoint below a floor
proc ends_below {path_delay floor} {
  set ends {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $ends
}

# swapped cells beside the worst path of every endpoint that fell below the
# floor or lost slack below it: the cells of the path, those that load its
# nets, and two levels of the cells that drive any input of a path cell. a
# slower cell on a side input raises the slew that the path sees, since a pin
# carries the worst slew of all its inputs.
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

proc culprits {path_delay floor before swapped} {
  set path_cells {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $before $name] && $slack >= [dict get $before $name] - 0.01} continue
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set path_cells [[$iterm getInst] getId] [$iterm getInst]
      }
    }
  }
  set nearby {}
  dict for {id inst} $path_cells {
    dict set nearby $id 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        dict set nearby [[$other getInst] getId] 1
      }
    }
    foreach driver [drivers_of $inst] {
      dict set nearby [$driver getId] 1
      foreach second [drivers_of $driver] {
        dict set nearby [$second getId] 1
      }
    }
  }
  set found {}
  foreach id [dict keys $nearby] {
    if {[dict exists $swapped $id]} {
      lappend found $id
    }
  }
  return $found
}

# undo swaps until every swapped cell keeps the margin and no endpoint below
# the margin has lost slack against before. every pass starts from a full
# update, since incremental timing went astray after thousands of swaps (on
# run 8 a worst slack of -468 ps that a fresh session put at -12.4 ps).
# swapped_var maps a cell's id to its timing view and its master before.
proc settle_setup {before swapped_var settled_var} {
  global margin_ps
  upvar $swapped_var swapped $settled_var settled
  set undone 0
  while {1} {
    sta::find_timing -full_update
    set violators {}
    dict for {id entry} $swapped {
      if {[slack_through [lindex $entry 0] max] < $margin_ps} {
        lappend violators $id
      }
    }
    if {[llength $violators] == 0} {
      set violators [culprits max $margin_ps $before $swapped]
    }
    if {[llength $violators] == 0} break
    foreach id $violators {
      lassign [dict get $swapped $id] inst master
      [sta::sta_to_db_inst $inst] swapMaster $master
      dict unset swapped $id
      dict set settled $id 1
      incr undone
    }
  }
  return $undone
}

# the timing view of each instance, by name
proc sta_instances {} {
  set instances {}
  foreach inst [get_cells *] {
    dict set instances [[sta::sta_to_db_inst $inst] getName] $inst
  }
  return $instances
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

proc note {line} {
  global report
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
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
    if {$inst eq "NULL"} {
      error "$path: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "$path: $name is a [[$inst getMaster] getName], not a $from"
    }
    if {[$db findMaster $to] eq "NULL"} {
      error "$path: no master $to"
    }
    lappend swaps $name $from $to
  }
  close $channel
  return $swaps
}

proc apply_swaps {swaps} {
  global db block
  foreach {name from to} $swaps {
    [$block findInst $name] swapMaster [$db findMaster $to]
  }
}

proc write_swaps {path swaps} {
  set channel [open $path w]
  foreach {name from to} $swaps {
    puts $channel "$name $from $to"
  }
  close $channel
}

proc count_by_flavour {swaps} {
  set counts {SL_to_L 0 L_to_R 0 SL_to_R 0}
  foreach {name from to} $swaps {
    regexp {_(SL|L|R)$} $from -> before
    regexp {_(SL|L|R)$} $to -> after
    dict incr counts ${before}_to_$after
  }
  return "SL to L [dict get $counts SL_to_L], L to R [dict get $counts L_to_R], SL to R [dict get $counts SL_to_R]"
}

if {$step eq "setup"} {
  set channel [open $report w]
  puts $channel "leakage recovery on $database, setup margin $margin_ps ps at SS, hold floor 0 ps at FF"
  close $channel

  # clock network
  # every cell from the clock ports down to the clock pins keeps its SLVT cell,
  # and so does every other cell that loads a clock net: the tree's dummy
  # loads (CKINVDC cells, whose output drives nothing) balance the leaves by
  # their input capacitance. run 10's recovery took such a load on a solver
  # leaf to RVT, which moved that leaf's arrival by 0.13 ps, and a fresh
  # session then found six endpoints below the margin that had lost 0.2 ps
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

  # candidates
  # registers and latches keep their cells, because the shift mode, whose hold
  # at their scan inputs is the tightest, is not timed here
  set candidates {}
  set original {}
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$db_inst isDoNotTouch] || [dict exists $clock_cells [$db_inst getId]]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(SL|L)$} $name]} continue
    lappend candidates $inst
    dict set original [$db_inst getName] $name
  }
  note "candidates: [llength $candidates] logic cells in SLVT or LVT, [dict size $clock_cells] cells on the clock network left out"
  note "SS before: [setup_summary]"

  # rounds
  # each round swaps every candidate whose slack is above the round's
  # threshold by one flavour. it then undoes the swap of any cell whose path
  # falls below the margin, and of the swapped cells beside the worst path
  # of an endpoint that fell below the margin or lost slack there. a cell
  # undone once is not tried again. the thresholds fall so that a path of
  # many swapped cells keeps its margin.
  # incremental timing went astray after thousands of swaps and undos (on run 8
  # a worst slack of -468 ps that a fresh session put at -12.4 ps), so each
  # round ends with a full update.
  set settled {}
  set thresholds {}
  foreach threshold [list 400 250 150 100 75 50 $margin_ps] {
    if {$threshold >= $margin_ps && $threshold ni $thresholds} {
      lappend thresholds $threshold
    }
  }
  set original_ends [ends_below max $margin_ps]
  set kept {}
  set round 0
  foreach threshold $thresholds {
    incr round
    set before [ends_below max $margin_ps]
    set swapped {}
    foreach inst $candidates {
      set db_inst [sta::sta_to_db_inst $inst]
      if {[dict exists $settled [$db_inst getId]]} continue
      set target [slower_master [$db_inst getMaster]]
      if {$target eq ""} continue
      if {[slack_through $inst max] < $threshold} continue
      dict set swapped [$db_inst getId] [list $inst [$db_inst getMaster]]
    }
    dict for {id entry} $swapped {
      lassign $entry inst master
      [sta::sta_to_db_inst $inst] swapMaster [slower_master $master]
    }
    set undone [settle_setup $before swapped settled]
    note [format "SS round %d: threshold %s ps, %d cells swapped, %d undone, worst_setup_slack_ps %.1f" \
      $round $threshold [expr {[dict size $swapped] + $undone}] $undone [sta::worst_slack -max]]
    # a cell swapped again in a later round keeps the master it started from
    dict for {id entry} $swapped {
      if {![dict exists $kept $id]} {
        dict set kept $id $entry
      }
    }
  }

  # every round compares with the round before it, so an endpoint below the
  # margin may lose up to 0.01 ps in each, and the check compares with the
  # routed database. the swaps kept are settled once more against the routed
  # database's own slacks.
  set undone [settle_setup $original_ends kept settled]
  note [format "SS against the routed database: %d undone, worst_setup_slack_ps %.1f" $undone [sta::worst_slack -max]]

  # selection
  set swaps {}
  dict for {name from} $original {
    set to [[[$block findInst $name] getMaster] getName]
    if {$to ne $from} {
      lappend swaps $name $from $to
    }
  }
  write_swaps $selected_file $swaps
  note "SS selection: [expr {[llength $swaps] / 3}] cells, [count_by_flavour $swaps]"
  note "SS after selection: [setup_summary]"
}

if {$step eq "hold"} {
  # a slower cell can only delay the paths through it, but hold is checked
  # at FF all the same. a swap is dropped where the hold slack through the
  # cell ends below 0 and below its slack before, or where it stands beside
  # the worst path of an endpoint that fell below 0 or lost slack there.
  set swaps [read_swaps $selected_file]
  note "FF before: [hold_summary]"
  set instances [sta_instances]
  set before_ends [ends_below min 0.0]
  set before {}
  set swapped {}
  foreach {name from to} $swaps {
    set inst [dict get $instances $name]
    dict set before $name [slack_through $inst min]
    dict set swapped [[$block findInst $name] getId] [list $inst $name $from]
  }
  apply_swaps $swaps
  sta::find_timing -full_update
  set dropped 0
  while {1} {
    set violators {}
    dict for {id entry} $swapped {
      lassign $entry inst name
      set slack [slack_through $inst min]
      if {$slack < 0 && $slack < [dict get $before $name]} {
        lappend violators $id
      }
    }
    if {[llength $violators] == 0} {
      set violators [culprits min 0.0 $before_ends $swapped]
    }
    if {[llength $violators] == 0} break
    foreach id $violators {
      lassign [dict get $swapped $id] inst name from
      [sta::sta_to_db_inst $inst] swapMaster [$db findMaster $from]
      dict unset swapped $id
      incr dropped
    }
  }
  sta::find_timing -full_update
  set kept {}
  foreach {name from to} $swaps {
    if {[[[$block findInst $name] getMaster] getName] eq $to} {
      lappend kept $name $from $to
    }
  }
  write_swaps $hold_file $kept
  note "FF after: [hold_summary]"
  note "FF hold: $dropped swaps dropped"
  note "swaps: [expr {[llength $kept] / 3}] cells, [count_by_flavour $kept]"
}

if {$step eq "slew"} {
  # a weaker driver raises the slew of its net, and run 9's first recovery
  # left 69 pins over the 0.32 ns limit at SS behind swapped inverters of
  # fanout 5 to 13. A swap is undone where it drives a pin over the limit, or
  # drives the input of a cell that does, until no pin over the limit has a
  # swapped cell within two stages.
  set swaps [read_swaps $hold_file]
  set swapped {}
  foreach {name from to} $swaps {
    dict set swapped $name $from
  }
  apply_swaps $swaps
  sta::find_timing -full_update
  set undone 0
  set slew_report $build/5_4_recover_slew.rpt
  for {set round 1} {$round <= 10} {incr round} {
    set culprits {}
    report_check_types -max_slew -violators > $slew_report
    set stream [open $slew_report]
    set over 0
    while {[gets $stream line] >= 0} {
      if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
      incr over
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "slew report names no instance $inst_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} continue
      foreach driver_term [$net getITerms] {
        if {![$driver_term isOutputSignal]} continue
        set driver [$driver_term getInst]
        foreach inst [concat [list $driver] [drivers_of $driver]] {
          if {[dict exists $swapped [$inst getName]]} {
            dict set culprits [$inst getName] 1
          }
        }
      }
    }
    close $stream
    note "slew round $round: $over pins over the limit, [dict size $culprits] swaps undone"
    if {[dict size $culprits] == 0} break
    foreach name [dict keys $culprits] {
      [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr undone
    }
    sta::find_timing -full_update
  }

  # a pin still over the limit has no swapped cell near it, and its driver
  # goes one flavour faster (R to L, L to SL), which drives harder in the
  # same footprint
  set faster {}
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -violators > $slew_report
    set stream [open $slew_report]
    set drivers {}
    while {[gets $stream line] >= 0} {
      if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
      set inst [$block findInst [string map {\\ {}} $inst_name]]
      if {$inst eq "NULL"} {
        error "slew report names no instance $inst_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} continue
      foreach driver_term [$net getITerms] {
        if {[$driver_term isOutputSignal]} {
          dict set drivers [[$driver_term getInst] getName] 1
        }
      }
    }
    close $stream
    set sped 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} continue
      set target [$db findMaster $stem[dict get {R L L SL} $flavour]]
      if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} continue
      # a driver taken faster in an earlier round keeps the flavour it started from
      set from [expr {[dict exists $faster $name] ? [lindex [dict get $faster $name] 0] : [$master getName]}]
      dict set faster $name [list $from [$target getName]]
      $inst swapMaster $target
      incr sped
    }
    note "slew driver round $round: [dict size $drivers] drivers of pins over the limit, $sped swapped one flavour faster"
    if {$sped == 0} break
    sta::find_timing -full_update
  }

  # a recovered cell that was then taken faster is one swap, from the
  # routed database's cell to the one it holds now
  set kept {}
  set recovered_from {}
  foreach {name from to} $swaps {
    if {![dict exists $swapped $name]} continue
    if {[dict exists $faster $name]} {
      dict set recovered_from $name $from
    } else {
      lappend kept $name $from $to
    }
  }
  dict for {name masters} $faster {
    lassign $masters from to
    if {[dict exists $recovered_from $name]} {
      set from [dict get $recovered_from $name]
    }
    if {$from ne $to} {
      lappend kept $name $from $to
    }
  }
  write_swaps $swap_file $kept
  note "SS slew: $undone swaps undone, [dict size $faster] drivers swapped faster, [expr {[llength $kept] / 3}] swaps in all"
}

if {$step in {check leakage}} {
  set swaps [read_swaps $swap_file]
  if {$step eq "check"} {
    note "SS before: [setup_summary]"
    set before_ends [ends_below max $margin_ps]
  }
  set leakage_before [leakage_mw]
  apply_swaps $swaps
  set leakage_after [leakage_mw]
  note [format "%s leakage_mw: before %.4f after %.4f" $process $leakage_before $leakage_after]
  if {$step eq "check"} {
    sta::find_timing -full_update
    note "SS after: [setup_summary]"

    # with the final list in place, every swapped cell must keep its margin,
    # and no endpoint below the margin may have lost slack. a loss under
    # 0.05 ps is accepted: slews that a swap several cells away changes left
    # 13 such endpoints in run 8, the largest loss 0.017 ps.
    set instances [sta_instances]
    set short 0
    set worst 1e30
    foreach {name from to} $swaps {
      # drivers swapped faster for slew only gain slack
      if {[regexp {_(R|L|SL)$} $from -> from_flavour] && [regexp {_(R|L|SL)$} $to -> to_flavour] &&
          [dict get {R 0 L 1 SL 2} $to_flavour] > [dict get {R 0 L 1 SL 2} $from_flavour]} continue
      set slack [slack_through [dict get $instances $name] max]
      set worst [expr {min($worst, $slack)}]
      if {$slack < $margin_ps} {
        incr short
      }
    }
    set worse 0
    dict for {name slack} [ends_below max $margin_ps] {
      set earlier [expr {[dict exists $before_ends $name] ? [dict get $before_ends $name] : "none"}]
      if {$earlier eq "none" || $slack < $earlier - 0.05} {
        incr worse
        note [format "SS check: %s below the margin at %.2f ps, before %s" $name $slack $earlier]
      }
    }
    note [format "SS check: worst setup slack through a swapped cell %.1f ps, %d cells below the margin, %d endpoints below the margin that lost slack" \
      $worst $short $worse]
    if {$short > 0 || $worse > 0} {
      error "the swaps break the setup margin of $margin_ps ps"
    }
  }
}

# hold ECO on the routed database: threshold-voltage swap at the launching register
# The recovery leaves the data cells of the shortest paths on RVT already, the
# slowest flavour, so a hold miss that routing leaves behind can still be
# lengthened without new wires only at the register that launches it: its
# next slower flavour (SL to L, L to R) has the same footprint and pin shapes
# and a longer clock-to-output. The register's other paths lose that time in
# setup, so every mode and corner is timed again before the swaps are applied.
#
# HOLD_ECO_STEP choose: one mode (HOLD_ECO_MODE) at the fast corner. The swaps
#   of the modes chosen before it (HOLD_ECO_APPLIED) are made first; each
#   endpoint under the hold floor gets its launching register swapped, for
#   up to three rounds; the swaps go to 5_5_hold_eco_MODE.txt and the
#   account to 5_5_hold_eco_choose_MODE.txt.
# HOLD_ECO_STEP check: one mode at one corner (HOLD_ECO_CORNER) with all the
#   chosen swaps (HOLD_ECO_APPLIED). The stage fails when the worst setup or
#   hold slack falls below 0 and below its value without the swaps; the
#   account goes to 5_5_hold_eco_check_MODE_CORNER.txt (or HOLD_ECO_REPORT).
# Each session loads one corner, as sign-off times it. The parasitics are the
# recovery's extraction (5_4_recover.spef): the recovery swaps only masters,
# so the wires of 5_4_recover.odb are those it extracted.
set step $::env(HOLD_ECO_STEP)
set mode $::env(HOLD_ECO_MODE)
if {$step eq "choose"} {
  set corner fast
} elseif {$step eq "check"} {
  set corner $::env(HOLD_ECO_CORNER)
} else {
  error "HOLD_ECO_STEP '$step': expected choose or check"
}
if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "mode '$mode' or corner '$corner' unknown"
}
set corners [list $corner]
source flow/common.tcl

set floor_ps 5.0
set applied_files [expr {[info exists ::env(HOLD_ECO_APPLIED)] ? $::env(HOLD_ECO_APPLIED) : ""}]
if {$step eq "check"} {
  set report [expr {[info exists ::env(HOLD_ECO_REPORT)] ? $::env(HOLD_ECO_REPORT) : "$build/5_5_hold_eco_check_${mode}_${corner}.txt"}]
} else {
  set report $build/5_5_hold_eco_choose_$mode.txt
}
close [open $report w]

read_db $build/5_4_recover.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1

# a net may not share an instance's name (as in flow/recover.tcl, whose
# extraction is read here)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
read_spef $build/5_4_recover.spef

# clock gates in shift mode: test enables at 0, as flow/corner_timing.tcl
# times this mode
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

# a swap list: instance, master before, master after, one swap a line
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

# the next slower flavour of a register with the same footprint, or nothing
proc slower_register {master} {
  global db
  if {![regexp {^(DFF|SDF)} [$master getName]]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set target [$db findMaster $stem[dict get {SL L L R} $flavour]]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
    return ""
  }
  return $target
}

set applied {}
foreach path $applied_files {
  lappend applied {*}[read_swaps $path]
}

if {$step eq "check"} {
  set before_setup [sta::worst_slack -max]
  set before_hold [sta::worst_slack -min]
  set before [summary]
  # the register that launches the worst setup path, which the failing twin
  # of this check (make hold-eco-check-fails) swaps too
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    set iterm [sta::sta_to_db_pin [get_property $worst startpoint]]
    if {$iterm ne "NULL" && $iterm ne ""} {
      note "worst setup path launched by [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  apply_swaps $applied
  set after_setup [sta::worst_slack -max]
  set after_hold [sta::worst_slack -min]
  note "check $mode $corner, [expr {[llength $applied] / 3}] swaps: before $before"
  note "check $mode $corner, [expr {[llength $applied] / 3}] swaps: after [summary]"
  set failed 0
  foreach {kind before_value after_value} [list setup $before_setup $after_setup hold $before_hold $after_hold] {
    if {$after_value < 0.0 && $after_value < $before_value} {
      note "FAIL check $mode $corner $kind: [format %.2f $after_value] ps with the swaps, [format %.2f $before_value] ps without"
      set failed 1
    }
  }
  # the setup slack left at each swapped register
  foreach {name from to} $applied {
    set worst 1e30
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set slack [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    note "check $mode $corner: $name $to setup slack at its outputs [format %.2f $worst] ps"
  }
  if {$failed} {
    exit 1
  }
  note "check $mode $corner: PASS"
  exit 0
}

# choose
apply_swaps $applied
note "choose $mode fast, after [expr {[llength $applied] / 3}] earlier swaps: before [summary]"
set swaps {}
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor_ps]
  if {[llength $ends] == 0} break
  # the paths are read in full before any swap, since a swap frees them
  set found {}
  foreach end $ends {
    lappend found [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  set count 0
  foreach {start endpoint slack} $found {
    set launch ""
    set pin [get_pins -quiet $start]
    if {[llength $pin] == 1} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set launch [$iterm getInst]
      }
    }
    if {$launch eq ""} {
      note "round $round: $endpoint [format %.2f $slack] ps, launched at $start, not a register pin"
      continue
    }
    set name [$launch getName]
    if {[dict exists $swapped $name]} continue
    set target [slower_register [$launch getMaster]]
    if {$target eq ""} {
      note "round $round: $endpoint [format %.2f $slack] ps, launched by $name ([[$launch getMaster] getName]), which has no slower flavour"
      continue
    }
    note "round $round: $endpoint [format %.2f $slack] ps, launched by $name: [[$launch getMaster] getName] to [$target getName]"
    lappend swaps $name [[$launch getMaster] getName] [$target getName]
    dict set swapped $name 1
    $launch swapMaster $target
    incr count
  }
  note "round $round: [llength $ends] endpoints under [format %.1f $floor_ps] ps, $count registers swapped, [summary]"
  if {$count == 0} break
}
set channel [open $build/5_5_hold_eco_$mode.txt w]
foreach {name from to} $swaps {
  puts $channel "$name $from $to"
}
close $channel
note "choose $mode fast: [expr {[llength $swaps] / 3}] swaps, after [summary]"
report_checks -path_delay min -group_path_count 5 -format summary >> $report

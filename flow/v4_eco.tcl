# release 1.4: the release's timing ECO, then the ends of the paths that it
# leaves failing
source flow/eco.tcl

# capture registers and their clock leaves
# A failing path whose logic is all SLVT can still gain at its capture end.
# The register goes to SLVT for a shorter setup time, and then its clock leaf
# buffer to the next slower flavour, so that every register on that leaf is
# clocked later. Both keep their footprint and pins, so every wire stays as
# routed. A swap is undone when the hold slack at the inputs of the leaf's
# registers falls under the hold ECO's floor of 5 ps, or the setup slack of
# any path out of them under 10 ps. Up to three rounds take the endpoints
# that are still failing, since a register on SLVT loads its input net more.
# In run 23 two RLS partial-product bits kept -14.4 ps after the release's
# ECO, behind two x1 gates that drive 48 um of wire each.
set v4_hold_floor_ps 5.0
set v4_setup_floor_ps 10.0
set v4_swaps {}

proc v4_flavour_step {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
    return ${stem}R
  }
  return ""
}

proc v4_swap {inst master_name} {
  global db v4_swaps
  set name [$inst getName]
  if {![dict exists $v4_swaps $name]} {
    dict set v4_swaps $name [[$inst getMaster] getName]
  }
  $inst swapMaster [$db findMaster $master_name]
}

proc v4_sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc v4_pin_slack {inst pin_name kind} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return INF
  }
  set slack [get_property [v4_sta_pin $iterm] $kind]
  if {$slack eq ""} {
    return INF
  }
  return $slack
}

# the worst hold slack at the registers' inputs and setup slack at their outputs
proc v4_register_slacks {registers} {
  set hold 1e30
  set setup 1e30
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
      set pin [v4_sta_pin $iterm]
      if {[llength $pin] != 1} continue
      if {[$iterm isInputSignal]} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold} {
          set hold $slack
        }
      } else {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup} {
          set setup $slack
        }
      }
    }
  }
  return [list $hold $setup]
}

proc v4_leaf_holds {registers} {
  lassign [v4_register_slacks $registers] hold setup
  set channel [open $::report a]
  puts $channel "  floors: hold [format %.2f $hold] ps at the inputs, setup [format %.2f $setup] ps at the outputs"
  close $channel
  return [expr {$hold >= $::v4_hold_floor_ps && $setup >= $::v4_setup_floor_ps}]
}

set v4_leaves_tried {}
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0]
  set registers {}
  foreach end $ends {
    set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] $inst
    }
  }

  set channel [open $report a]
  puts $channel "round $round: capture registers of the failing endpoints: [dict size $registers]"
  close $channel
  if {[dict size $registers] == 0} break

  dict for {name register} $registers {
    set master_name [[$register getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
      v4_swap $register ${stem}SL
      set channel [open $report a]
      puts $channel "register $name: $master_name to ${stem}SL, endpoint [format %.2f [v4_pin_slack $register D slack_max]] ps"
      close $channel
      if {![v4_leaf_holds [list $register]]} {
        $register swapMaster [$db findMaster $master_name]
        dict unset v4_swaps $name
      }
    }
    if {[v4_pin_slack $register D slack_max] >= 0.0} continue

    set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set leaf [$leaf getInst]
    if {[dict exists $v4_leaves_tried [$leaf getName]]} continue
    dict set v4_leaves_tried [$leaf getName] 1
    set leaf_registers {}
    set plain 1
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set plain 0
      }
      lappend leaf_registers [$iterm getInst]
    }
    if {!$plain} continue
    while {[v4_pin_slack $register D slack_max] < 0.0} {
      set before [[$leaf getMaster] getName]
      set slower [v4_flavour_step $before]
      if {$slower eq "" || [$db findMaster $slower] eq "NULL"} break
      set slack_before [v4_pin_slack $register D slack_max]
      v4_swap $leaf $slower
      set slack_after [v4_pin_slack $register D slack_max]
      set channel [open $report a]
      puts $channel "leaf [$leaf getName] of $name, [llength $leaf_registers] registers: $before to $slower, endpoint [format %.2f $slack_before] to [format %.2f $slack_after] ps"
      close $channel
      if {![v4_leaf_holds $leaf_registers] || $slack_after <= $slack_before} {
        $leaf swapMaster [$db findMaster $before]
        set channel [open $report a]
        puts $channel "  undone"
        close $channel
        break
      }
    }
  }
}

set swap_log [open $build/5_3_eco_swaps.txt a]
set channel [open $report a]
dict for {name from} $v4_swaps {
  set to [[[$block findInst $name] getMaster] getName]
  if {$to eq $from} continue
  puts $swap_log "$name $from $to"
  puts $channel "end swap: $name $from $to"
}
close $swap_log
summary $channel "after the ends"
close $channel
report_checks -path_delay max -group_path_count 10 -format summary >> $report

# release 1.2: hold delay cells on the routed database
# The swap-only hold ECO (flow/hold_eco.tcl) lengthens a hold path only at the
# register that launches it. Where that register has no slower flavour left,
# or the path ends on a synchroniser stage, which keeps its cell, a miss under
# the flow's 5 ps floor at FF stays. Run 19 left one in shift mode: the ring's
# request into the request synchroniser's first stage, at -2.6 ps. Such an
# endpoint gets a delay cell in front of its pin, placed beside the pin's cell
# and routed incrementally; every other cell and wire stays as it is.
#
# LP_HOLD_BUFFER_STEP choose: one mode (LP_HOLD_BUFFER_MODE) at the fast
#   corner on 5_5_hold_swaps.odb, with the recovery's extraction. The cells
#   chosen for the modes before it (LP_HOLD_BUFFER_APPLIED) are put in first.
#   Each endpoint under the floor gets the smallest of HB1 to HB4 (RVT, the
#   flavour that leaks least) that lifts it to the floor and a guard; the
#   guard stands for the new wires, which the choice times without
#   parasitics. The list goes to 5_6_hold_buffers_MODE.txt, one cell a line
#   (endpoint pin, cell, slack before, slack after, in ps), and the account to
#   5_6_hold_buffers_choose_MODE.txt. An endpoint that HB4 cannot lift keeps
#   HB4 and is written as short.
# LP_HOLD_BUFFER_STEP edit: every chosen cell (LP_HOLD_BUFFER_APPLIED) put
#   into 5_5_hold_swaps.odb inside an incremental global route; the new cells
#   alone are legalised, and the nets whose pins changed lose their wires.
#   Writes 5_6_hold_edit.odb and 5_6_hold_edit.txt.
# LP_HOLD_BUFFER_STEP route: detailed route of 5_6_hold_edit.odb, written as
#   5_5_hold_eco.odb, the database that the release's finish reads. Run by
#   scripts/lp_hold_route.sh, which repeats it while the router stops on a
#   pin without an access point (DRT-1231, run 20), each time with that pin's
#   net's wires taken as well.
# With no endpoint under the floor the lists are empty, and the edit and the
# route write the database unchanged.
set step $::env(LP_HOLD_BUFFER_STEP)
if {$step eq "choose"} {
  set mode $::env(LP_HOLD_BUFFER_MODE)
  if {$mode ni {func shift}} {
    error "LP_HOLD_BUFFER_MODE '$mode': expected func or shift"
  }
  set corners {fast}
} elseif {$step in {edit route}} {
  set corners {slow}
} else {
  error "LP_HOLD_BUFFER_STEP '$step': expected choose, edit or route"
}
source flow/common.tcl

set floor_ps 5.0
set guard_ps 5.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set applied_files [expr {[info exists ::env(LP_HOLD_BUFFER_APPLIED)] ? $::env(LP_HOLD_BUFFER_APPLIED) : ""}]

if {$step eq "route"} {
  read_db $build/5_6_hold_edit.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set channel [open $build/5_6_hold_edit.txt r]
  set cells [regexp -all -line {^cell } [read $channel]]
  close $channel
  # pins that an earlier attempt of this route on the same edited database
  # found without an access point (DRT-1231, LP_HOLD_ACCESS_PINS): their nets
  # lose their wires too and are routed again from their guides
  set access_file [expr {[info exists ::env(LP_HOLD_ACCESS_PINS)] ? $::env(LP_HOLD_ACCESS_PINS) : ""}]
  if {$access_file ne "" && [file exists $access_file]} {
    set block [ord::get_db_block]
    set channel [open $access_file r]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\S+)/([^/\s]+)$} $line -> inst_name term]} {
        error "$access_file: cannot parse '$line'"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
        error "$access_file: no connected pin $line"
      }
      set net [[$inst findITerm $term] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "wires of [$net getName] taken for $line, [llength [$net getGuides]] guides kept"
    }
    close $channel
  }
  if {$cells > 0} {
    detailed_route \
      -output_drc $build/5_6_hold_route_drc.rpt \
      -drc_report_iter_step 5 \
      -verbose 1
  }
  write_db $build/5_5_hold_eco.odb
  exit 0
}

read_db $build/5_5_hold_swaps.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the chosen cells: endpoint pin, cell, slack before and after
proc read_cells {path} {
  set cells {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      error "$path: cannot parse '$line'"
    }
    lassign $fields pin cell
    if {[$::db findMaster $cell] eq "NULL"} {
      error "$path: no master $cell"
    }
    lappend cells $pin $cell
  }
  close $channel
  return $cells
}

set applied {}
foreach path $applied_files {
  lappend applied {*}[read_cells $path]
}

# the instance pin of an endpoint, by its full name
proc endpoint_iterm {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} {
    return ""
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm $term]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# a delay cell in front of one load pin, at the place of the load's cell; the
# new cell and its net take the name lp_hold_N, to which insert_buffer
# appends a number of its own
proc insert_delay_cell {pin_name cell number} {
  set iterm [endpoint_iterm $pin_name]
  if {$iterm eq ""} {
    error "no instance pin $pin_name"
  }
  lassign [[$iterm getInst] getLocation] x y
  set name lp_hold_$number
  set made [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [expr {$made eq "" ? "NULL" : [sta::sta_to_db_inst $made]}]
  if {$inst eq "NULL" || $inst eq ""} {
    error "insert_buffer made no cell at $pin_name"
  }
  return $inst
}

if {$step eq "edit"} {
  set report [open $build/5_6_hold_edit.txt w]
  remove_fillers
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # as flow/global_route.tcl routes
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -start_incremental
  set new_cells {}
  set touched {}
  set number 0
  foreach {pin cell} $applied {
    set net [[endpoint_iterm $pin] getNet]
    dict set touched [$net getName] 1
    set inst [insert_delay_cell $pin $cell [incr number]]
    lappend new_cells $inst
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {[llength $new_cells]} {
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/5_6_hold_congestion.rpt
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report "cell [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]"
  }
  puts $report "touched nets [dict size $touched]: [dict keys $touched]"
  close $report
  write_db $build/5_6_hold_edit.odb
  exit 0
}

# choose
set report $build/5_6_hold_buffers_choose_$mode.txt
close [open $report w]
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

# a net may not share an instance's name (as in flow/recover.tcl, whose
# extraction is read here)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set ::clock_tree_built 1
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

set number 0
foreach {pin cell} $applied {
  insert_delay_cell $pin $cell [incr number]
}
note "choose $mode fast, after [expr {[llength $applied] / 2}] earlier cells: before [summary]"

set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor_ps]
set found {}
foreach end $ends {
  lappend found [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
set chosen {}
set short 0
foreach {endpoint slack} $found {
  if {[endpoint_iterm $endpoint] eq ""} {
    note "$endpoint [format %.2f $slack] ps: not an instance pin, no cell"
    incr short
    continue
  }
  set inst [insert_delay_cell $endpoint [lindex $delay_cells 0] [incr number]]
  foreach cell $delay_cells {
    if {$cell ne [[$inst getMaster] getName]} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells $cell]
    }
    set after [get_property [get_pins $endpoint] slack_min]
    if {$after >= $floor_ps + $guard_ps} break
  }
  set state [expr {$after >= $floor_ps + $guard_ps ? "lifted" : "short"}]
  if {$state eq "short"} {
    incr short
  }
  note "$endpoint [format %.2f $slack] ps: $cell, [format %.2f $after] ps, $state"
  lappend chosen [list $endpoint $cell [format %.2f $slack] [format %.2f $after] $state]
}
set channel [open $build/5_6_hold_buffers_$mode.txt w]
foreach line $chosen {
  puts $channel [join $line " "]
}
close $channel
note "choose $mode fast: [llength $chosen] cells, $short endpoints short, after [summary]"
report_checks -path_delay min -group_path_count 5 -format summary >> $report

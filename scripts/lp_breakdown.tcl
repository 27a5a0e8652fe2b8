set step $::env(BREAKDOWN_STEP)
if {$step ni {power slack}} {
  puts "LP BREAKDOWN FAIL: BREAKDOWN_STEP '$step', expected power or slack"
  exit 1
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/eco"}]
set output $::env(OUTPUT)
file mkdir $output
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

proc fail {message} {
  puts "LP BREAKDOWN FAIL: $message"
  exit 1
}

foreach path [list $build/6_final.odb $build/6_final.spef] {
  if {![file exists $path]} {
    fail "no $path"
  }
}

# design units
# a name gives the deepest component that names a unit (u_cordic,
# u_complex_multiplier_2). synthesis names most combinational cells by number
# alone, so those cells, and the cells the flow inserted, take the unit of the
# nearest load that has one: the first such load of their outputs, walking
# back one stage at a time from the named cells
set unit_names {
  basis_generator capture_control capture_memory coefficient_bank complex_multiplier cordic correlator
  estimation_engine fb_crossing fractional_delay lms_update log_writer product_scheduler reciprocal
  register_file ring_node rls_update sample_reader sequencer
}

proc unit_from_name {name} {
  global unit_names
  set unit ""
  foreach part [lrange [split [string map {\\ {}} $name] .] 0 end-1] {
    regsub {_[0-9]+$} $part {} stem
    foreach candidate [list $part $stem] {
      if {[string match u_* $candidate] && [string range $candidate 2 end] in $unit_names} {
        set unit [string range $candidate 2 end]
        break
      }
    }
  }
  return $unit
}

proc is_physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# instance id -> {unit source}, source being name or load:N, N stages back
proc assign_units {block} {
  set units {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[is_physical_only [$inst getMaster]]} continue
    set unit [unit_from_name [$inst getName]]
    if {$unit ne ""} {
      dict set units [$inst getId] [list $unit name]
      lappend frontier $inst
    }
  }
  set stage 0
  while {[llength $frontier]} {
    incr stage
    set candidates {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          if {[dict exists $units [$cell getId]] || [is_physical_only [$cell getMaster]]} continue
          dict set candidates [$cell getId] $cell
        }
      }
    }
    set found {}
    dict for {id cell} $candidates {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set load_id [[$load getInst] getId]
          if {[dict exists $units $load_id]} {
            dict set found $id [list [lindex [dict get $units $load_id] 0] load:$stage]
            break
          }
        }
        if {[dict exists $found $id]} break
      }
    }
    set units [dict merge $units $found]
    set frontier [dict values $candidates]
  }
  return $units
}

proc unit_of {units inst} {
  expr {[dict exists $units [$inst getId]] ? [lindex [dict get $units [$inst getId]] 0] : "flow-inserted"}
}

# clock network levels
# every cell the walk from the clock ports reaches, counting the clock cells
# down to and including it
proc clock_levels {block} {
  set levels {}
  set frontier {}
  foreach port {core_clk obs_clk ring_clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no clock port $port"
    }
    lappend frontier [$bterm getNet]
  }
  set level 0
  while {[llength $frontier]} {
    incr level
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [dict exists $levels [$inst getId]]} continue
        if {![regexp {^(BUF|INV|HB|AO22|ICG|CK)} [[$inst getMaster] getName]]} {
          dict set levels [$inst getId] -
          continue
        }
        dict set levels [$inst getId] $level
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $levels
}

proc flavour_of {master_name} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    fail "no threshold flavour in master $master_name"
  }
  return $flavour
}

proc mw {watts} {
  format %.6e [expr {1000.0 * $watts}]
}

# standard-cell power of a report_power file, in W
proc standard_cell_power {path} {
  set channel [open $path]
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> type internal switching leakage total]} {
      if {![string is double -strict $total]} {
        fail "unparsed power line in $path: $line"
      }
      dict set found $type $total
    }
  }
  close $channel
  if {[dict size $found] != 3} {
    fail "$path lacks a Sequential, Combinational or Clock line"
  }
  tcl::mathop::+ {*}[dict values $found]
}

# activity origin -> pins, from report_activity_annotation
proc annotation_counts {path} {
  report_activity_annotation > $path
  set channel [open $path]
  set counts {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*$} $line]} continue
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      fail "unparsed annotation line in $path: $line"
    }
    dict set counts $origin $count
  }
  close $channel
  return $counts
}

if {$step eq "power"} {
  set corner $::env(CORNER)
  set window $::env(WINDOW)
  if {$window ni {idle full}} {
    fail "window '$window', expected idle or full"
  }
  set ::env(ODB) $build/6_final.odb
  set ::env(SPEF) $build/6_final.spef
  set ::env(SAIF) $build/power/$window.saif
  set ::env(REPORT) $output/${window}_$corner.power
  if {![file exists $::env(SAIF)]} {
    fail "no activity $::env(SAIF)"
  }
  source scripts/power_ratio.tcl

  set units [assign_units $block]
  set levels [clock_levels $block]

  # power of every standard cell
  set prefix $output/power_${corner}_$window
  set channel [open $prefix.tsv w]
  puts $channel [join {instance master flavour class unit unit_source net_unit fanout tree level groups internal_mw switching_mw leakage_mw} \t]
  set total 0.0
  set count 0
  set instances {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set id [$inst getId]
    set flavour [flavour_of [$master getName]]
    set member_groups [expr {[dict exists $members $id] ? [dict keys [dict get $members $id]] : {}}]
    set tree -
    foreach group $member_groups {
      if {[string match *_clock_* $group]} {
        set tree $group
      }
    }
    set class [expr {$tree ne "-" ? "clock" : ([is_register $inst] ? "register" : "logic")}]
    set level [expr {[dict exists $levels $id] ? [dict get $levels $id] : "-"}]
    if {$class eq "clock" && ![string is integer -strict $level]} {
      fail "clock cell [$inst getName] in $tree is not reached from a clock port"
    }
    set source [expr {[dict exists $units $id] ? [lindex [dict get $units $id] 1] : "none"}]

    # loads of the outputs, and the unit that the first output net names
    set fanout 0
    set net_unit ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {$net_unit eq ""} {
        set net_unit [unit_from_name [$net getName]]
      }
      incr fanout [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr fanout
        }
      }
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage all
    set total [expr {$total + $all}]
    incr count
    dict set instances $id $cell
    puts $channel [join [list [$inst getName] [$master getName] $flavour $class [unit_of $units $inst] $source \
      [expr {$net_unit eq "" ? "-" : $net_unit}] $fanout $tree $level \
      [expr {[llength $member_groups] ? [join [lsort $member_groups] ,] : "-"}] [mw $internal] [mw $switching] [mw $leakage]] \t]
  }
  close $channel

  # the instances must add up to the report's standard-cell power
  if {abs($total - $standard_cell) > 1e-4 * $standard_cell} {
    fail [format "instances add up to %.6f mW, the report to %.6f mW" [expr {1000.0 * $total}] [expr {1000.0 * $standard_cell}]]
  }
  puts [format "instances %d, %.6f mW, report %.6f mW" $count [expr {1000.0 * $total}] [expr {1000.0 * $standard_cell}]]

  set channel [open $output/groups_${corner}_$window.tsv w]
  puts $channel [join {group cells power_mw} \t]
  foreach group $groups {
    puts $channel [join [list $group [dict get $cells $group] [mw [dict get $power $group]]] \t]
  }
  close $channel

  # one flavour slower, same footprint
  # the database is never written, so dont_touch is lifted for the swap alone
  set db [ord::get_db]
  set swaps {}
  dict for {id cell} $instances {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} continue
    set target [$db findMaster $stem[dict get {SL L L R} $flavour]]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} continue
    dict set swaps $id [list $cell [$master getName] $target]
  }
  set annotated_before [annotation_counts $output/${window}_${corner}_before.annotation]
  set kept 0
  dict for {id entry} $swaps {
    lassign $entry cell from target
    set inst [sta::sta_to_db_inst $cell]
    set touch [$inst isDoNotTouch]
    if {$touch} {
      $inst setDoNotTouch 0
      incr kept
    }
    $inst swapMaster $target
    if {$touch} {
      $inst setDoNotTouch 1
    }
    if {[[$inst getMaster] getName] ne [$target getName]} {
      fail "[$inst getName] kept [[$inst getMaster] getName] instead of [$target getName]"
    }
  }
  sta::find_timing -full_update
  set annotated_after [annotation_counts $output/${window}_${corner}_after.annotation]
  if {$annotated_after ne $annotated_before} {
    fail "activity annotation changed with the swaps: $annotated_before before, $annotated_after after"
  }

  # swapped cells with their slower masters
  set channel [open $prefix.swapped.tsv w]
  puts $channel [join {instance master slower_master internal_mw switching_mw leakage_mw} \t]
  set after 0.0
  set swapped_after 0.0
  dict for {id cell} $instances {
    lassign [sta::instance_power $cell $scene] internal switching leakage all
    set after [expr {$after + $all}]
    if {![dict exists $swaps $id]} continue
    set swapped_after [expr {$swapped_after + $all}]
    lassign [dict get $swaps $id] cell from target
    puts $channel [join [list [[sta::sta_to_db_inst $cell] getName] $from [$target getName] \
      [mw $internal] [mw $switching] [mw $leakage]] \t]
  }
  close $channel
  report_power -digits 6 > $output/${window}_${corner}_swapped.power
  set report_after [standard_cell_power $output/${window}_${corner}_swapped.power]
  if {abs($after - $report_after) > 1e-4 * $report_after} {
    fail [format "swapped instances add up to %.6f mW, the report to %.6f mW" [expr {1000.0 * $after}] [expr {1000.0 * $report_after}]]
  }

  set channel [open $prefix.totals.tsv w]
  puts $channel [join {figure value} \t]
  puts $channel "standard_cell_mw\t[mw $standard_cell]"
  puts $channel "instances_mw\t[mw $total]"
  puts $channel "instances\t$count"
  puts $channel "annotated_pins\t$annotated"
  puts $channel "pins\t$pins"
  puts $channel "swapped\t[dict size $swaps]"
  puts $channel "swapped_dont_touch\t$kept"
  puts $channel "after_swap_standard_cell_mw\t[mw $report_after]"
  puts $channel "after_swap_instances_mw\t[mw $after]"
  close $channel
  puts [format "swapped %d cells (%d dont_touch), standard cells %.6f mW after, %.6f mW before" \
    [dict size $swaps] $kept [expr {1000.0 * $report_after}] [expr {1000.0 * $standard_cell}]]
}

if {$step eq "slack"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  suppress_message STA 1212
  suppress_message STA 1111
  foreach flavour {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc

  # a net may not share an instance's name, or the parasitics of its pins are
  # lost when the SPEF is read
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  read_spef $build/6_final.spef

  # cells from the power step's classes
  set classes $output/power_SS_idle.tsv
  if {![file exists $classes]} {
    fail "no $classes, the power step at SS comes first"
  }
  set channel [open $classes]
  gets $channel heading
  if {[lrange [split $heading \t] 0 3] ne {instance master flavour class}} {
    fail "unexpected heading in $classes: $heading"
  }
  set slvt {}
  set others {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 14} {
      fail "unparsed line in $classes: $line"
    }
    lassign $fields name master flavour class
    if {$class eq "logic" && $flavour eq "SL"} {
      dict set slvt $name [list $class $flavour]
    } elseif {$class eq "register" || ($class eq "logic" && $flavour eq "L")} {
      dict set others $name [list $class $flavour]
    }
  }
  close $channel
  set selected [dict merge $slvt $others]

  set timing_cells {}
  foreach cell [get_cells *] {
    dict set timing_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }

  set units [assign_units $block]
  puts [format "SS func: worst_setup_slack_ps %.1f total_negative_slack_ps %.1f violating_endpoints %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]

  proc endpoint_name {pin units} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      return [list [get_full_name $pin] port]
    }
    set inst [$iterm getInst]
    return [list [$inst getName] [unit_of $units $inst]]
  }

  # SLVT logic cells below this slack, or every one when it is unset, get
  # their worst path; the others only where SAMPLE_EVERY picks them
  set path_below [expr {[info exists ::env(PATH_BELOW_PS)] ? $::env(PATH_BELOW_PS) : 1e31}]
  set sample_every [expr {[info exists ::env(SAMPLE_EVERY)] ? $::env(SAMPLE_EVERY) : 1}]
  set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0}]

  set channel [open $output/slack_SS.tsv w]
  puts $channel [join {instance class flavour slack_ps path_slack_ps start_instance start_unit end_instance end_unit} \t]
  set start [clock milliseconds]
  set done 0
  set traced 0
  set above 0
  dict for {name entry} $selected {
    if {$limit > 0 && $done >= $limit} break
    lassign $entry class flavour
    if {![dict exists $timing_cells $name]} {
      fail "no instance $name in $build/6_final.odb"
    }
    set cell [dict get $timing_cells $name]
    set worst 1e30
    set worst_pin ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        if {![regexp -nocase {^-?inf} $slack]} {
          fail "unparsed slack '$slack' at [get_full_name $pin]"
        }
        continue
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    set path {- - - - -}
    if {$class eq "logic" && $flavour eq "SL" && $worst_pin ne ""} {
      set trace [expr {$worst < $path_below}]
      if {!$trace} {
        incr above
        set trace [expr {$above % $sample_every == 0}]
      }
      if {$trace} {
        set best ""
        foreach end [find_timing_paths -path_delay max -through $worst_pin -group_path_count 1] {
          if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
            set best $end
          }
        }
        if {$best eq ""} {
          fail "no path through [get_full_name $worst_pin] at slack $worst"
        }
        set path [list [format %.3f [get_property $best slack]] \
          {*}[endpoint_name [get_property $best startpoint] $units] {*}[endpoint_name [get_property $best endpoint] $units]]
        incr traced
      }
    }
    puts $channel [join [list $name $class $flavour [expr {$worst_pin eq "" ? "inf" : [format %.3f $worst]}] {*}$path] \t]
    incr done
  }
  close $channel
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "slack: %d cells, %d paths traced, %.1f s" $done $traced $seconds]
}

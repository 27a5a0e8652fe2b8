set corners {slow fast}
source flow/common.tcl

read_db $build/7_2_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# fill, in every flavour as in release 1.0's finish
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# a net may not share an instance's name in the written netlist
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

# the database is written before extraction, which drops the router's patches;
# flow/saturation_apply.tcl applies the swaps below to it
write_db $build/7_3_fill.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_3_fill.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $build/7_3_fill.spef
read_spef -corner fast $build/7_3_fill.spef

proc driver_pin {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "net $net_name has no driver"
}

# recovery of the taps' cost
# a tapped net carries one more load and a new wire, so the paths through it
# can lose setup slack. The worst path through each such net gets its slowest
# logic cell swapped to the next faster flavour (R to L, L to SL), which keeps
# footprint and pins and so every wire, until the path has its slack before
# the ECO again. A path left with more than the margin keeps its cells, since
# a swap there would only add leakage. Registers and clock cells keep their
# flavour, and a cell is swapped only while the hold slack at its output stays
# above the floor.
set hold_floor_ps 10.0
set margin_ps 25.0
set report [open $build/7_3_recover.txt w]
set swap_log [open $build/7_3_swaps.txt w]
set channel [open $build/7_paths_before_slow.txt r]
set taps {}
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "tap"} {
    lappend taps [list [lindex $line 2] [lindex $line 3]]
  }
}
close $channel
set swapped 0
foreach tap $taps {
  lassign $tap net before
  set pin [driver_pin $net]
  set after [get_property $pin slack_max]
  set start $after
  for {set round 1} {$round <= 10 && $after < $before && $after < $margin_ps} {incr round} {
    # the points are read first: a hold query updates the search and frees the path
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    set points {}
    foreach point [get_property $path points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point $points {
      lassign $point point_pin arrival
      if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
        set delay [expr {$arrival - $previous}]
        set inst [[sta::sta_to_db_pin $point_pin] getInst]
        set master [[$inst getMaster] getName]
        set hold [get_property $point_pin slack_min]
        if {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] &&
            [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] &&
            $hold ne "INF" && $hold >= $hold_floor_ps && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
          set best_target [expr {$flavour eq "R" ? "${stem}L" : "${stem}SL"}]
        }
      }
      set previous $arrival
    }
    if {$best eq ""} break
    puts $swap_log "[$best getName] [[$best getMaster] getName] $best_target"
    $best swapMaster [$db findMaster $best_target]
    incr swapped
    set after [get_property $pin slack_max]
  }
  puts $report [format "tap %-28s before %7.1f  routed %7.1f  recovered %7.1f" $net $before $start $after]
}
close $swap_log
# this session's whole-design figures after swapMaster are not trusted (the
# trial read -410 ps here and +0.6 ps in a fresh session), so the apply stage
# and the touched-path reports time the result in sessions of their own
puts $report "cells swapped: $swapped"
close $report

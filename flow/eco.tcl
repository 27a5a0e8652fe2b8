set corners {slow fast}
source flow/common.tcl

# timing ECO on the routed database: threshold-voltage swap
# The last setup misses are repaired on extracted parasitics by swapping the
# logic cells of the failing paths from RVT or LVT to SLVT. The flavours of a
# cell share its footprint and its pin shapes, so every wire stays as routed
# and only the GDS changes. The resizer is not used here: on this OpenROAD its
# first cell swap on a routed database crashed (signal 11 in the global
# router's addDirtyNet), and with a global route made first it stopped with
# RSZ-0074 (doc/flow.rst, timing ECO).
read_db $build/5_2_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# a net may not share an instance's name, or the parasitics of its pins are
# lost when the SPEF is read back (final.tcl renames them too)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# extracted parasitics at both corners, as the finish stage reads them
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
read_spef -corner slow $build/5_3_eco_before.spef
read_spef -corner fast $build/5_3_eco_before.spef

proc summary {channel heading} {
  puts $channel "$heading: worst_setup_slack_ps [format %.1f [sta::worst_slack -max]] total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]] violating_endpoints [sta::endpoint_violation_count max] worst_hold_slack_ps [format %.1f [sta::worst_slack -min]] hold_violating_endpoints [sta::endpoint_violation_count min]"
}

# share of SLVT cells among the logic cells, as scripts/slvt_share.tcl counts it
proc slvt_share {} {
  global block
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $logic}]
}

set report $build/5_3_eco.txt
set channel [open $report w]
puts $channel "corners slow and fast, functional mode, extracted parasitics"
summary $channel before
puts $channel "before: slvt_share_pct [format %.2f [slvt_share]]"
close $channel

# a cell is swapped only while the hold slack through its output stays above
# this floor at both corners, since the faster cell shortens hold paths too,
# and while the SLVT share stays under the ceiling, below the specification's
# 32%
set hold_floor_ps 25.0
set share_ceiling_pct 30.0
set swapped 0
set swap_log [open $build/5_3_eco_swaps.txt w]
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0]
  if {[llength $ends] == 0} break
  if {[slvt_share] >= $share_ceiling_pct} {
    set channel [open $report a]
    puts $channel "round $round: SLVT share at the ceiling, no more swaps"
    close $channel
    break
  }
  # the output pins of the failing paths are gathered first: a hold query
  # updates the search and frees the paths that the setup query returned
  set output_pins {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set output_pins $pin 1
      }
    }
  }
  set candidates {}
  foreach pin [dict keys $output_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    # registers, latches and clock gates keep their flavour, so that no
    # clock-to-output, setup or hold requirement at a register changes
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} continue
    set target [$db findMaster ${stem}SL]
    if {$target eq "NULL"} continue
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold < $hold_floor_ps} continue
    dict set candidates [$inst getName] [list $inst $target]
  }
  set count 0
  dict for {name entry} $candidates {
    lassign $entry inst target
    puts $swap_log "$name [[$inst getMaster] getName] [$target getName]"
    $inst swapMaster $target
    incr count
  }
  incr swapped $count
  set channel [open $report a]
  puts $channel "round $round: [llength $ends] failing endpoints, $count cells swapped to SLVT"
  summary $channel "after round $round"
  close $channel
  if {$count == 0} break
}
close $swap_log

set channel [open $report a]
puts $channel "cells swapped: $swapped"
puts $channel "after: slvt_share_pct [format %.2f [slvt_share]]"
summary $channel after
close $channel
report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -format summary >> $report

# the database is not written here: extraction drops the router's patches
# from it (run 8's first finish lost 12 wires and left 28,248 V1 enclosure
# faults in the GDS). flow/eco_apply.tcl applies the swaps of
# 5_3_eco_swaps.txt to the routed database in a session of its own.

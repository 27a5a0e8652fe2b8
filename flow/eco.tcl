set corners {slow fast}
source flow/common.tcl

# timing ECO on the routed database
# the last setup and hold misses are repaired on extracted parasitics. Cells
# that exist before the repair are locked, so that only new and resized cells
# move, and only the nets whose pins were added, resized or moved are routed
# again.
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# a net may not share an instance's name, or the parasitics of its pins are
# lost when the SPEF is read back
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

proc extracted_timing {name} {
  global build platform
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
}

proc summary {channel heading} {
  puts $channel "$heading: worst_setup_slack_ps [format %.1f [sta::worst_slack -max]] total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]] violating_endpoints [sta::endpoint_violation_count max] worst_hold_slack_ps [format %.1f [sta::worst_slack -min]] hold_violating_endpoints [sta::endpoint_violation_count min]"
}

extracted_timing 5_3_eco_before
set report $build/5_3_eco.txt
set channel [open $report w]
puts $channel "corners slow and fast, functional mode, extracted parasitics"
summary $channel before
close $channel

# the state of every cell before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the route's guides are dropped: with guides in the database the resizer
# takes the design as globally routed, and its first cell swap crashed in the
# global router (signal 11 in addDirtyNet). The global route below makes new ones.
foreach net [$block getNets] {
  $net clearGuides
}

# the repair estimates the nets that it changes from the placement, and every
# other net keeps its extracted parasitics. With global routes in the session
# the resizer builds changed nets from them, and on the routed design some of
# them had no tree (RSZ-0074).
estimate_parasitics -placement
read_spef -corner slow $build/5_3_eco_before.spef
read_spef -corner fast $build/5_3_eco_before.spef
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 5

# only new and resized cells are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of added, resized or moved cells lose their wires
set changed_insts 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] 1
  }
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $report a]
puts $channel "cells added, resized or moved: $changed_insts, nets routed again: [dict size $rerouted]"
close $channel

# guides for the nets without wires, then the detailed route of those nets.
# the routing layers are set only here: set before the repair, they start the
# global router's callbacks, and its first cell swap crashed in them
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/5_3_eco_congestion.rpt
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
global_connect

extracted_timing 5_3_eco_after
set channel [open $report a]
summary $channel after
close $channel
report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -format summary >> $report

write_db $build/5_3_eco.odb

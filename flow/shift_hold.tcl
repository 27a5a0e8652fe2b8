set corners {fast}
source flow/common.tcl

# hold repair in shift mode
# in shift mode every clock mux passes scan_clk, so a path between two of the
# functional clocks becomes a path inside one clock, and the trees' different
# insertion delays make it a hold path. The functional stages time these paths
# only as crossings, with no hold check, so this stage repairs them with the
# shift mode's own constraints, at the fast corner alone, as sign-off times it
# (with both corners loaded the mux clocks' latencies mix, and run 8 read
# -67.4 ps where sign-off read -32.1 ps). Setup in shift mode has a 10 ns
# period, and the buffers it adds lengthen only crossing paths, whose
# functional bound is a set_max_delay with room to spare.
# The margin is 15 ps. Run 8 tried 50 ps, which buffered 1,422 endpoints with
# 1,602 delay cells, the functional reference input paths among them, whose
# setup this mode does not see, and left functional setup at -320.2 ps at
# global route.
read_db $build/4_cts_setup.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
estimate_parasitics -placement

# clock gates
# scan_en holds every gate's test enable at 1, and OpenSTA then passes no clock
# edge through the gate, which left the gated registers untimed in run 8. The
# test enables are set to 0 instead, with the functional enables left free, so
# that the gated clocks propagate as sign-off times them. This comes before
# the constraints, whose port budgets take their reference register from the
# clock arrivals at reading.
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_pins [get_pins -of_objects $gate -filter "name == SE"]
}
if {[llength $gate_pins] == 0} {
  error "no clock gate test enable found"
}
set_case_analysis 0 $gate_pins
read_sdc constraints/shift.sdc

estimate_parasitics -placement
set report $build/4_2_shift_hold.txt
set channel [open $report w]
puts $channel "shift mode, fast corner, placement parasitics"
puts $channel "before: worst_hold_slack_ps [format %.1f [sta::worst_slack -min]] hold_violating_endpoints [sta::endpoint_violation_count min]"
close $channel

repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set channel [open $report a]
puts $channel "after: worst_hold_slack_ps [format %.1f [sta::worst_slack -min]] hold_violating_endpoints [sta::endpoint_violation_count min]"
close $channel
report_checks -path_delay min -group_path_count 10 -format summary >> $report

write_db $build/4_2_shift_hold.odb

set corners {slow fast}
source flow/common.tcl

# hold repair in shift mode
# in shift mode every clock mux passes scan_clk, so a path between two of the
# functional clocks becomes a path inside one clock, and the trees' different
# insertion delays make it a hold path. The functional stages time these paths
# only as crossings, with no hold check, so this stage repairs them with the
# shift mode's own constraints. Setup in shift mode has a 10 ns period, and the
# buffers it adds lengthen only crossing paths, whose functional bound is a
# set_max_delay with room to spare (the global-route report shows it).
# The margin is 15 ps. Run 7 left this stage at +15.0 ps and sign-off read
# -23.8 ps at SS and up to -31 ps at TT and FF on the routed design; run 8
# tried 50 ps, which buffered 1,422 endpoints with 1,602 delay cells, the
# functional reference input paths among them, whose setup this mode does
# not see, and left functional setup at -320.2 ps at global route.
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

estimate_parasitics -placement
set report $build/4_2_shift_hold.txt
set channel [open $report w]
puts $channel "shift mode, corners slow and fast, placement parasitics"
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

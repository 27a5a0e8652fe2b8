set corners {slow fast}
source flow/common.tcl

read_db $build/4_2_shift_hold.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# global route
# the kit's usual 25% adjustment on every signal layer
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

# repair on global-route parasitics
# every repair is followed by an incremental route of the nets that moved
# the margins: run 7, repaired without them, had 52 pins over the slew limit
# at sign-off on the extracted routed design (worst 0.459 ns against 0.32 ns)
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

# hold only: setup is repaired at placement on one corner, because a
# two-corner setup repair of the whole block made no pass in 20 minutes
# the margin stays below the tree stage's 15 ps: run 8 tried 20, which took
# every path that the tree stage had left between 15 and 20 ps as a miss and
# inserted 2,728 hold buffers, where 10 inserted 12 on the same tree. The
# hold buffers are weak delay cells, so their nets are repaired for slew once more
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt

# antennas
# the kit's technology view has no antenna rules, so the repair inserts no
# diode. check_antennas is left out, because on this block it walked every
# wire for over 15 minutes to report nothing; sign-off runs the check.
repair_antennas

# reports
estimate_parasitics -global_routing
set report $build/5_1_global_route_timing.txt
report_stage_timing $report "global-route parasitics"

write_db $build/5_1_global_route.odb

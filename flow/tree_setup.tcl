source flow/common.tcl

# setup repair after the tree
# the placement stage repairs setup on ideal clocks, and the tree's skew took
# run 8 from +2.4 ps to -36.6 ps. This stage repairs setup on propagated
# clocks, at the slow corner alone because a two-corner setup repair of the
# whole block made no pass in 20 minutes. Hold follows at both corners in the
# global-route stage.
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
set report $build/4_cts_setup.txt
set channel [open $report w]
puts $channel "slow corner, propagated clocks, placement parasitics"
puts $channel "before: worst_setup_slack_ps [format %.1f [sta::worst_slack -max]] violating_endpoints [sta::endpoint_violation_count max]"
close $channel

repair_timing -setup -setup_margin $::env(TREE_SETUP_MARGIN) -repair_tns 20 -max_passes 4
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set channel [open $report a]
puts $channel "after: worst_setup_slack_ps [format %.1f [sta::worst_slack -max]] violating_endpoints [sta::endpoint_violation_count max]"
close $channel
report_checks -path_delay max -group_path_count 10 -format summary >> $report

write_db $build/4_cts_setup.odb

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

# setup on global-route parasitics
# run 8 lost 35 ps from the tree to this stage and had no repair here. The tree
# stage now leaves few misses, so a bounded two-corner pass fits the stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 2 -max_iterations 400
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_setup.rpt

# hold
# the margin stays below the tree stage's 15 ps: run 8 tried 20, which took
# every path that the tree stage had left between 15 and 20 ps as a miss and
# inserted 2,728 hold buffers, where 10 inserted 12 on the same tree. The
# hold buffers are weak delay cells, so their nets are repaired for slew once more
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10

# memory write data
# these pins held +10 ps here in run 8 and missed by up to 3.0 ps at FF once
# routed and extracted. Each one under 30 ps gets a delay cell in front of it,
# where 150 ps of setup slack leave room, in the bank channel kept for them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set write_delays 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match {wd_in\[*\]} $pin_name] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/$pin_name"]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold eq "INF" || $hold >= 30.0} continue
    if {$setup ne "INF" && $setup < 150.0} continue
    lassign [$iterm getAvgXY] found x y
    incr write_delays
    insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]] \
      -buffer_name write_delay_$write_delays -net_name write_delay_net_$write_delays
  }
}
puts "write-data delay cells: $write_delays"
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

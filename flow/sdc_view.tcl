# the hand-off constraints of one mode, with every arrival and latency resolved on the routed block
# both corners are loaded, as in the flow after the tree, so that each port
# budget names a register near the mean arrival at either corner
set corners {slow fast}
source flow/common.tcl

read_db $build/6_final.odb
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
read_sdc constraints/$mode.sdc

set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views
write_sdc -no_timestamp $views/${top}_$mode.sdc

# worst slacks of this session, which the written SDC must give on its own
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "flow_slack %s %s setup %.3f hold %.3f" $mode [dict get {slow SS fast FF} $corner] $setup $hold]
}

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

# clock gates in shift mode
# with scan_en at 1 on every test enable OpenSTA passes no clock edge through
# the gates, so the shift view would leave every gated register untimed. The
# test enables are held at 0 instead, as the flow and sign-off time this mode,
# and the written SDC carries these cases.
if {$mode eq "shift"} {
  set gate_pins {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $gate -filter "name == SE"]
  }
  if {[llength $gate_pins] == 0} {
    puts "no clock gate test enable found"
    exit 1
  }
  set_case_analysis 0 $gate_pins
}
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

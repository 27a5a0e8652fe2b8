# the hand-off constraints of one mode, with every arrival and latency resolved on the routed block
source flow/common.tcl

read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
read_sdc constraints/$mode.sdc
file mkdir $build/views
write_sdc -no_timestamp $build/views/${top}_$mode.sdc

# one corner a session, so that no view takes another corner's delays
set corners [list $::env(VIEW_CORNER)]
source flow/common.tcl

read_db $build/6_final.odb
set views $build/views
file mkdir $views

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/6_final.spef
# the driving cell of the SDC would be counted into every arc of the model, so the ports are driven ideally here
set_drive 0 [all_inputs]
set process [dict get {slow ss fast ff} $::env(VIEW_CORNER)]
write_timing_model -library_name ${top}_$process -cell_name $top $views/${top}_$process.lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  file copy -force $build/6_final.v $views/$top.v
  file copy -force $build/6_final.spef $views/$top.spef
}

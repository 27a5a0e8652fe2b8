# one corner a session, so that no view takes another corner's delays
set corners [list $::env(VIEW_CORNER)]
source flow/common.tcl

read_db $build/6_final.odb
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views

# write_timing_model counts the driving cell of every input, the clock ports'
# included, into each arc, so the model is written from a copy of the SDC without it
set stream [open constraints/func.sdc]
set constraints [read $stream]
close $stream
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
if {$dropped != 1} {
  error "constraints/func.sdc holds $dropped set_driving_cell commands, expected one"
}
file mkdir $build/logs
set ideal_drive $build/logs/views_$::env(VIEW_CORNER)_func.sdc
set stream [open $ideal_drive w]
puts -nonewline $stream $constraints
close $stream

set ::clock_tree_built 1
read_sdc $ideal_drive
read_spef $build/6_final.spef

# the arcs count from the clock ports through the built tree to the port
# registers, as the port budgets do from the registers' mean arrival
set_propagated_clock [all_clocks]
set process [dict get {slow ss fast ff} $::env(VIEW_CORNER)]
write_timing_model -library_name ${top}_$process -cell_name $top $views/${top}_$process.lib

if {$::env(VIEW_CORNER) eq "slow"} {
  source flow/abstract.tcl
  # cp follows a linked build file, where file copy would copy the link
  exec cp -L $build/6_final.v $views/$top.v
  exec cp -L $build/6_final.spef $views/$top.spef
}

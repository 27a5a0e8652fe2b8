set corners [list $::env(TIMING_CORNER)]
source flow/common.tcl

set mode $::env(TIMING_MODE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/6_final.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/6_timing_${mode}_$::env(TIMING_CORNER).txt"}]

read_db $database
read_spef $spef
set ::clock_tree_built 1

# clock gates in shift mode
# scan_en holds every gate's test enable at 1, and OpenSTA then passes no clock
# edge through the gate, which leaves the gated registers untimed. The test
# enables are set to 0 here instead, with the functional enable left free, so
# that the gated clocks propagate as sign-off times them.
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

# the port budgets take their reference register from the clock arrivals at
# reading, so the parasitics and the gates come first
read_sdc constraints/$mode.sdc

# one corner a session, as sign-off times it
set channel [open $report w]
puts $channel "mode $mode, corner $::env(TIMING_CORNER), extracted parasitics of $spef"
puts $channel "worst_setup_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $channel "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $channel "violating_endpoints [sta::endpoint_violation_count max]"
puts $channel "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
puts $channel "hold_violating_endpoints [sta::endpoint_violation_count min]"
close $channel
report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -format summary >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

# worst register-to-register paths
# setup at the slow corner and hold at the fast one, one path for each
# endpoint across every path group, without the recovery and removal checks
# at the asynchronous resets, with the units that launch and capture
proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set parts [split [string map {\\ {}} $name] .]
  set unit [join [lrange $parts 0 end-1] .]
  return [expr {$unit eq "" ? "top" : $unit}]
}
set kind [expr {$::env(TIMING_CORNER) eq "slow" ? "max" : "min"}]
# the worst path of each of the 1,000 worst endpoints, of which those that a
# register launches (its clock or output pin is the startpoint) into a
# register's data or scan pin are kept.
# run 11 timed the same listing with -from every register clock pin and -to
# every register data pin instead, and one session had not ended after 15 min.
set found {}
foreach path [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_property $path endpoint]
  if {![regexp {/(CLK|Q|QN)$} $start] || ![regexp {/(D|SI|SE)$} [get_full_name $end]]} continue
  lappend found [list [get_property $path slack] [unit_of [get_property $path startpoint]] [unit_of $end] [get_full_name $end]]
}
if {[llength $found] < 5} {
  error "fewer than five register-to-register paths among the 1,000 worst endpoints ([llength $found])"
}
set channel [open $report a]
puts $channel ""
puts $channel "worst register-to-register paths, [expr {$kind eq "max" ? "setup" : "hold"}]"
puts $channel [format "%-10s %-36s %-36s %s" slack_ps launch_unit capture_unit endpoint]
foreach entry [lrange [lsort -real -index 0 $found] 0 4] {
  lassign $entry slack launch capture endpoint
  puts $channel [format "%-10.1f %-36s %-36s %s" $slack $launch $capture $endpoint]
}
close $channel

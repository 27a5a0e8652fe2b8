# release 1.4: the release's hold ECO, then the capture registers of the
# port paths that it cannot mend
source flow/hold_eco.tcl

# capture registers of port paths
# A path from an input port has no launching register to slow down. Its
# capturing register goes to the next slower flavour instead, which in this
# library has the shorter hold time, and the swap is undone unless the
# endpoint gains. The check steps time every mode and corner with these
# swaps as with the others. In run 23 scan_in[13] reached
# obs_core_reset_delay_n[0]/SI through three RVT buffers at -1.9 ps in shift
# mode at FF, and the register on RVT gave +0.65 ps.
set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
set found {}
foreach end $ends {
  lappend found [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [get_property $end slack]
}

set port_swaps {}
foreach {start endpoint slack} $found {
  if {[llength [get_ports -quiet $start]] != 1} continue
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set register [$iterm getInst]
  set name [$register getName]
  if {[dict exists $swapped $name]} continue
  set target [slower_register [$register getMaster]]
  if {$target eq ""} {
    note "port path: $endpoint [format %.2f $slack] ps from $start, captured by $name, which has no slower flavour"
    continue
  }
  set from [$register getMaster]
  $register swapMaster $target
  set after [get_property [get_pins $endpoint] slack_min]
  if {$after <= $slack} {
    $register swapMaster $from
    note "port path: $endpoint [format %.2f $slack] ps from $start, no gain with $name on [$target getName]"
    continue
  }
  note "port path: $endpoint [format %.2f $slack] ps from $start, captured by $name: [$from getName] to [$target getName], [format %.2f $after] ps"
  lappend port_swaps $name [$from getName] [$target getName]
  dict set swapped $name 1
}

set channel [open $build/5_5_hold_eco_$mode.txt a]
foreach {name from to} $port_swaps {
  puts $channel "$name $from $to"
}
close $channel
note "choose $mode fast: [expr {[llength $port_swaps] / 3}] capture registers of port paths swapped, after [summary]"

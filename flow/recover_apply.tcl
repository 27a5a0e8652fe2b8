source flow/common.tcl

# the swaps of flow/recover.tcl, applied to the routed database as the router
# left it, since the sessions that chose them read extracted parasitics. A
# line that does not parse, an instance that is missing or on another master,
# and a master that does not exist or has another footprint stop the stage.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/5_3_eco.odb"}]
set recovered [expr {[info exists ::env(RECOVERED)] ? $::env(RECOVERED) : "$build/5_4_recover.odb"}]
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

set channel [open $build/5_4_recover_swaps.txt r]
set applied 0
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  if {[llength $fields] != 3} {
    error "5_4_recover_swaps.txt: cannot parse '$line'"
  }
  lassign $fields name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "5_4_recover_swaps.txt: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "5_4_recover_swaps.txt: $name is a [$master getName], not a $from"
  }
  set target [$db findMaster $to]
  if {$target eq "NULL"} {
    error "5_4_recover_swaps.txt: no master $to"
  }
  if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
    error "5_4_recover_swaps.txt: $to does not have the footprint of $from"
  }
  $inst swapMaster $target
  incr applied
}
close $channel
puts "swaps applied: $applied"
set report [open $build/5_4_recover.txt a]
puts $report "swaps applied to $database, written to $recovered: $applied"
close $report

write_db $recovered

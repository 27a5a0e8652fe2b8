source flow/common.tcl

# the threshold-voltage swaps of flow/eco.tcl, applied to the routed database
# as the router left it. Each line of 5_3_eco_swaps.txt names an instance, its
# master and the SLVT master that replaces it; a line that does not parse, an
# instance that is missing or on another master, and a master that does not
# exist stop the stage.
read_db $build/5_2_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

set channel [open $build/5_3_eco_swaps.txt r]
set applied 0
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  if {[llength $fields] != 3} {
    error "5_3_eco_swaps.txt: cannot parse '$line'"
  }
  lassign $fields name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "5_3_eco_swaps.txt: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "5_3_eco_swaps.txt: $name is a [[$inst getMaster] getName], not a $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "5_3_eco_swaps.txt: no master $to"
  }
  $inst swapMaster $master
  incr applied
}
close $channel
puts "swaps applied: $applied"
set report [open $build/5_3_eco.txt a]
puts $report "swaps applied to the routed database: $applied"
close $report

write_db $build/5_3_eco.odb

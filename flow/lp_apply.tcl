source flow/common.tcl

# release 1.2: the register swaps and the hold ECO's swaps (LP_SWAP_LISTS, in
# that order) on the recovered database as the router left it. A line that
# does not parse, an instance that is missing or on another master, and a
# master that does not exist or has another footprint stop the stage.
read_db $build/5_4_recover.odb
set db [ord::get_db]
set block [ord::get_db_block]

set report [open $build/5_5_hold_eco.txt w]
foreach path $::env(LP_SWAP_LISTS) {
  set applied 0
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 3} {
      error "$path: cannot parse '$line'"
    }
    lassign $fields name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$path: no instance $name"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $from} {
      error "$path: $name is a [$master getName], not a $from"
    }
    set target [$db findMaster $to]
    if {$target eq "NULL"} {
      error "$path: no master $to"
    }
    if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
      error "$path: $to does not have the footprint of $from"
    }
    $inst swapMaster $target
    incr applied
  }
  close $channel
  puts "swaps applied from $path: $applied"
  puts $report "swaps applied to the recovered database from [file tail $path]: $applied"
}
close $report

write_db $build/5_5_hold_swaps.odb

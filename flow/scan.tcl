source flow/common.tcl

read_db $build/3_1_global.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# clock of each flop
# walks back from a clock pin through buffers to the first clock gate (the
# region) and on to the clock mux (the domain). a flop under no gate has the
# mux as its region.
proc clock_source {iterm} {
  set region ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$region eq ""} {
        set region $name
      }
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {(^|\.)u_mux$} $name]} {
      if {$region eq ""} {
        set region $name
      }
      return [list $name $region]
    } else {
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        return {}
      }
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain and region
# synchroniser and reset-synchroniser stages are DFFASRHQN and never scan flops
set domains {}
set regions {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![llength $source]} {
    error "no clock mux found behind [$inst getName]"
  }
  lassign $source domain region
  dict lappend domains $domain $region
  dict lappend regions $region [list $inst {*}[centre $inst]]
}
set domain_size {}
foreach domain [dict keys $domains] {
  set region_names [lsort -unique [dict get $domains $domain]]
  dict set domains $domain $region_names
  set size 0
  foreach region $region_names {
    incr size [llength [dict get $regions $region]]
  }
  dict set domain_size $domain $size
}

# chains by domain
# each domain starts with one chain, and the next chain always goes to the
# domain whose chains are longest, which keeps the longest chain short
set domain_chains {}
foreach domain [dict keys $domains] {
  dict set domain_chains $domain 1
}
for {set count [dict size $domains]} {$count < $chain_count} {incr count} {
  set longest ""
  set longest_length 0
  dict for {domain chains} $domain_chains {
    set length [expr {double([dict get $domain_size $domain]) / $chains}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr domain_chains $longest
}

# order within a domain
# regions follow each other from west to east, and each region is walked in
# bands of sixteen rows, east and west in turn
set band [expr {round(4.32 * $dbu)}]
set sequences {}
dict for {domain region_names} $domains {
  set keyed {}
  foreach region $region_names {
    set sum 0.0
    foreach flop [dict get $regions $region] {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend keyed [list [expr {$sum / [llength [dict get $regions $region]]}] $region]
  }
  set sequence {}
  foreach entry [lsort -real -index 0 $keyed] {
    set region [lindex $entry 1]
    set walk {}
    foreach flop [dict get $regions $region] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend walk [list $row [expr {$row % 2 ? -$x : $x}] $inst $region]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
      lappend sequence [lrange $flop 2 3]
    }
  }
  dict set sequences $domain $sequence
}

# stitching
# SDFH has only QN, so every flop inverts the shifted data. where a chain passes
# from one gate's region to another's, a latch that is transparent while the
# clock is low holds the last flop's data for half a cycle, so that the two
# regions' clock skew cannot cause a hold race in shift.
set scan_input_low [$block findNet scan_input_low]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "chain position instance cell"
set chain 0
set lockups 0
dict for {domain sequence} $sequences {
  set chains [dict get $domain_chains $domain]
  set size [llength $sequence]
  puts "domain $domain: $size flops in $chains chains"
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {$part * $size / $chains}]
    set last [expr {($part + 1) * $size / $chains - 1}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set shift_net [$port getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_in_$chain"]
      $port connect $shift_net
    }
    set position 0
    set previous ""
    set previous_region ""
    foreach flop [lrange $sequence $first $last] {
      lassign $flop inst region
      if {$previous ne "" && $region ne $previous_region} {
        set name "scan_lockup_${chain}_$position"
        set lockup [odb::dbInst_create $block $lockup_master $name]
        lassign [centre $previous] x1 y1
        lassign [centre $inst] x2 y2
        $lockup setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $shift_net
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        # a net may not share the latch's name in the written netlist
        set shift_net [odb::dbNet_create $block ${name}_q]
        [$lockup findITerm Q] connect $shift_net
        puts $chain_file "$chain $position $name [$lockup_master getName]"
        incr position
        incr lockups
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $shift_net
      set output [$inst findITerm QN]
      set shift_net [$output getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $shift_net
      }
      puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
      incr position
      set previous $inst
      set previous_region $region
    }

    # chain end
    # synthesis ties scan_out low through a buffer, whose input moves to the chain end
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $shift_net
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      $buffer setLocation {*}[centre $previous]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $shift_net
      [$buffer findITerm Y] connect $port_net
    }
    puts "chain $chain: [expr {$last - $first + 1}] flops"
    incr chain
  }
}
close $chain_file
puts "lockup latches: $lockups"

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} {
    puts "removed unloaded tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
if {$scan_input_low ne "NULL" && [llength [$scan_input_low getITerms]] == 0} {
  odb::dbNet_destroy $scan_input_low
}

# legal placement and checks
detailed_placement
check_placement -verbose
if {![check_setup -verbose]} {
  error "check_setup is not clean after stitching"
}

write_db $build/3_2_scan.odb

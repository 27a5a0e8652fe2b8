set build $::env(BUILD)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_2_scan.odb"}]
set start [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "$build/2_2_pdn.odb"}]
foreach file [list $placed $start] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# notch: one hard placement blockage in the north-east corner
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
verdict [expr {[llength $notch] == 4}] notch_blockage "hard placement blockage at the north-east corner"
if {![llength $notch]} {
  puts "FAIL checks stopped without a notch"
  exit 1
}
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
set notch_width_pct [expr {100.0 * ($notch_x2 - $notch_x1) / $width}]
set notch_height_pct [expr {100.0 * ($notch_y2 - $notch_y1) / $height}]
verdict [expr {abs($notch_width_pct - 40) <= 3 && abs($notch_height_pct - 35) <= 3}] notch_size \
  "[format %.1f $notch_width_pct]% of width by [format %.1f $notch_height_pct]% of height"

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box xMin] <= $notch_x1 && [$box yMin] <= $notch_y1 && [$box xMax] >= $notch_x2 && [$box yMax] >= $notch_y2} {
      set covered 1
    }
  }
  verdict $covered notch_routing_$layer "routing blockage over the notch"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] notch_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    incr rows_inside
  }
}
verdict [expr {!$rows_inside}] notch_rows "$rows_inside rows inside"

# utilisation over the L at the start of placement, taps left out as in the outline formula
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set l_area [expr {[microns $width] * [microns $height] - [microns [expr {$notch_x2 - $notch_x1}]] * [microns [expr {$notch_y2 - $notch_y1}]]}]
set utilisation [expr {100.0 * $area / $l_area}]
verdict [expr {abs($utilisation - 54.0) <= 1.0}] utilisation "[format %.2f $utilisation]% of the L at the start of placement (54 +- 1)"

# pins
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $width} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == $height} {
    set side north
  } else {
    set side none
  }
  set expected ""
  switch -glob -- $name {
    ref_* - coef_* { set expected west }
    fb_* - obs_clk - obs_rst_n - core_clk - core_rst_n - scan_clk { set expected south }
    ring_* - scan_* { set expected north }
  }
  if {$side ne $expected} {
    lappend sides "$name on $side, not $expected"
  } elseif {$side eq "north" && [$box xMax] > $notch_x1} {
    lappend sides "$name over the notch"
  }
}
verdict [expr {![llength $sides]}] pin_sides "[llength $sides] misplaced [lrange $sides 0 4]"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 18}] macro_count "[llength $macros] macros"
set faults {}
set highest 0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set highest [expr {max($highest, [$box yMax])}]
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name in [$macro getOrient]"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height || [overlaps $box {*}$notch]} {
    lappend faults "$name outside the L"
  }
  if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
    lappend faults "$name not fixed"
  }
  # pins face a channel of at least 6 um
  set facing_left [expr {[$macro getOrient] in {R0 MX}}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$facing_left} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {$gap >= 0 && $gap < 6 * $dbu} {
      lappend faults "$name pin channel [format %.2f [microns $gap]] um"
    }
  }
}
verdict [expr {![llength $faults]}] macros "[llength $faults] faults [lrange $faults 0 4]"
set strip [microns [expr {$height - $highest}]]
verdict [expr {$strip >= 10.0}] north_strip "[format %.2f $strip] um between the macros and the north edge"

# scan flops
set plain {}
set unconnected {}
set scan_flops {}
set synchroniser_flops 0
# the placement buffers scan_en, so its nets are those reached from the port
# through buffers
set scan_enable_nets {}
set pending [list [$block findNet scan_en]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $scan_enable_nets [$net getName]]} continue
  dict set scan_enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $scan_enable_nets [$enable getName]]} {
      lappend unconnected [$inst getName]
    }
  } elseif {[string match DFFASRHQN* $master]} {
    incr synchroniser_flops
  } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
    continue
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
verdict [expr {[llength $scan_flops] > 0 && ![llength $plain]}] scan_flops \
  "[llength $scan_flops] scan flops, $synchroniser_flops synchroniser flops, [llength $plain] others [lrange $plain 0 4]"
verdict [expr {![llength $unconnected]}] scan_enable "[llength $unconnected] scan flops without scan_en on SE"

# chains
# each chain is traced from scan_in through SI pins, lockup latches and any
# repair buffers to scan_out
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc driving_cell {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    set net [input_net $driver]
  }
  return ""
}

proc clock_source {iterm} {
  set region ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none none}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {none none}
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$region eq ""} {
        set region $name
      }
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {(^|\.)u_mux$} $name]} {
      if {$region eq ""} {
        set region $name
      }
      return [list $name $region]
    } else {
      set iterm ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        return {none none}
      }
    }
  }
}

set chains {}
set breaks {}
set covered {}
set complete 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set elements {}
  set net [$bterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      lappend breaks "chain $chain cut after [llength $elements] elements"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend breaks "chain $chain has [llength $loads] successors after [llength $elements] elements"
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      if {$next eq "scan_out\[$chain\]"} {
        incr complete
      } else {
        lappend breaks "chain $chain ends on $next"
      }
      break
    }
    if {[dict exists $covered $next]} {
      lappend breaks "chain $chain meets [$next getName] twice"
      break
    }
    dict set covered $next $chain
    lappend elements $next
    set output [expr {[string match SDF* [[$next getMaster] getName]] ? "QN" : "Q"}]
    set net [[$next findITerm $output] getNet]
  }
  dict set chains $chain $elements
}
set missing [expr {[llength $scan_flops] - [llength [lsearch -all -not -glob [lmap inst [dict keys $covered] {$inst getName}] scan_lockup_*]]}]
verdict [expr {![llength $breaks] && $missing == 0}] chains_stitched \
  "[llength $breaks] breaks [lrange $breaks 0 2], $missing scan flops in no chain"
verdict [expr {$complete == 16}] chain_count "$complete chains from scan_in to scan_out of [dict size $chains]"

# lengths
# a chain holds one clock domain, so a small domain (ring_clk) has a short
# chain of its own. shift time is set by the longest chain, which must stay
# within 10% of the scan flops shared evenly, and the chains of one domain
# within 10% of each other.
set domain_lengths {}
set mixed {}
set lockup_faults {}
set longest 0
dict for {chain elements} $chains {
  set length 0
  set domains {}
  set previous_region ""
  set previous_element ""
  foreach element $elements {
    lassign [clock_source [$element findITerm CLK]] domain region
    if {[string match scan_lockup_* [$element getName]]} {
      if {$region ne $previous_region} {
        lappend lockup_faults "[$element getName] not clocked from the region before it"
      }
    } else {
      incr length
      if {$previous_region ne "" && $region ne $previous_region && ![string match scan_lockup_* [$previous_element getName]]} {
        lappend lockup_faults "chain $chain passes from $previous_region to $region without a lockup latch"
      }
      set previous_region $region
    }
    set previous_element $element
    dict set domains $domain 1
  }
  if {[dict size $domains] > 1} {
    lappend mixed "chain $chain: [dict keys $domains]"
  }
  dict lappend domain_lengths [lindex [dict keys $domains] 0] $length
  set longest [expr {max($longest, $length)}]
}
set even [expr {double([llength $scan_flops]) / 16}]
set spread_faults {}
dict for {domain lengths} $domain_lengths {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set most [tcl::mathfunc::max {*}$lengths]
  if {$most > 1.1 * $shortest} {
    lappend spread_faults "$domain from $shortest to $most"
  }
}
set length_list {}
dict for {domain lengths} $domain_lengths {
  lappend length_list "[lindex [split $domain .] 0] $lengths"
}
verdict [expr {[dict size $chains] && $longest <= 1.1 * $even && ![llength $spread_faults]}] chain_lengths \
  "longest $longest against [format %.0f $even] even, [join $length_list {, }], [llength $spread_faults] uneven domains [lrange $spread_faults 0 2]"
verdict [expr {[dict size $chains] && ![llength $mixed]}] chain_domains "[llength $mixed] chains across clock domains [lrange $mixed 0 2]"
verdict [expr {[dict size $chains] && ![llength $lockup_faults]}] chain_lockups "[llength $lockup_faults] faults [lrange $lockup_faults 0 2]"

# synchroniser stages
# the asynchronous-reset flops are the synchroniser and reset-synchroniser
# stages. none may feed a scan input, a lockup latch or a scan output.
set synchroniser_faults {}
foreach inst [$block getInsts] {
  set pin ""
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin SI
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set pin D
  }
  if {$pin eq ""} continue
  set source [driving_cell [[$inst findITerm $pin] getNet]]
  if {$source ne "" && [string match DFFASRHQN* [[$source getMaster] getName]]} {
    lappend synchroniser_faults "[$source getName] feeds [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set source [driving_cell [$bterm getNet]]
  if {$source ne "" && [string match DFFASRHQN* [[$source getMaster] getName]]} {
    lappend synchroniser_faults "[$source getName] drives [$bterm getName]"
  }
}
verdict [expr {![llength $synchroniser_faults]}] chain_synchronisers \
  "[llength $synchroniser_faults] synchroniser stages in chains [lrange $synchroniser_faults 0 2]"

# chain file
# the scan shift simulation reads the order from the file, so it must match the netlist
set chain_file $build/scan_chains.txt
set listed {}
if {[file exists $chain_file]} {
  set channel [open $chain_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign $line chain position name
    dict lappend listed $chain $name
  }
  close $channel
}
set differences {}
dict for {chain elements} $chains {
  set names [lmap element $elements {string map {\\ {}} [$element getName]}]
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
    lappend differences $chain
  }
}
verdict [expr {[dict size $listed] == [dict size $chains] && ![llength $differences]}] chain_file \
  "[dict size $listed] chains in [file tail $chain_file], [llength $differences] differ from the netlist [lrange $differences 0 4]"

# routing layers
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top eq "M7" && [$block getMinRoutingLayer] >= 1}] routing_layers "signals on $lowest to $top"

if {$failures} {
  puts "FAIL $failures checks failed"
  exit 1
}
puts "PASS every floorplan and scan check"

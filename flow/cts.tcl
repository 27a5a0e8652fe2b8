set corners {slow fast}
source flow/common.tcl

read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
# clock nets are routed on M5 and above, far below the platform's average resistance
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/4_cts_structure.txt w]

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# SLVT clock cells
# the muxes and gates are swapped to SLVT before the tree, so that the tree
# builder sees their final delay
# the wrappers' cells are dont_touch, which is lifted while the structure is
# built and set again on every cell of it afterwards
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set swap ""
  if {[string match ICG* $master]} {
    set swap $gate_master
  } elseif {[string match *_clock_mux.u_mux [$inst getName]]} {
    set swap [$db findMaster AO22x2_ASAP7_75t_SL]
  }
  if {$swap ne ""} {
    $inst setDoNotTouch 0
    $inst swapMaster $swap
  }
}

# trunk geometry
# the trunk runs straight north from the core_clk pin to the tap point at half
# the die height, south-west of the notch corner
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set trunk_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set die [$block getDieArea]
set tap_y [expr {round([$die yMax] / 2.0 / $dbu / 1.08) * 1.08}]
puts $report "trunk x [format %.2f $trunk_x] from the pin to y [format %.2f $tap_y]"

# clock mux beside the pin
set core_mux [$block findInst u_core_clock_mux.u_mux]
place_at $core_mux [expr {$trunk_x - 0.5}] 1.08
set trunk_net [output_net $core_mux]

# trunk buffers
# three matched buffers, about 48 um apart, so that no segment's wire
# dominates its stage delay
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set trunk_stages 3
set sinks {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$core_mux getName]} {
    lappend sinks $iterm
  }
}
set previous $trunk_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master core_clock_trunk_$stage]
  set y [expr {$stage == 1 ? 3.24 : 3.24 + ($tap_y - 3.24) * ($stage - 1) / ($trunk_stages - 1)}]
  place_at $buffer [expr {$trunk_x - 0.6}] $y
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block [expr {$stage == $trunk_stages ? "core_clock_taps" : "core_clock_trunk_${stage}_out"}]]
  [$buffer findITerm Y] connect $previous
  $previous setSigType CLOCK
  puts $report "trunk buffer $stage at y [format %.2f $y]"
}
set tap_net $previous

# taps
# the four regional gates and the control group's tap buffer stand around the
# last trunk buffer at equal distance, each gate's enable register beside it
set control_buffer [odb::dbInst_create $block $trunk_master core_clock_control_tap]
[$control_buffer findITerm A] connect $tap_net
set control_net [odb::dbNet_create $block control_clk]
$control_net setSigType CLOCK
[$control_buffer findITerm Y] connect $control_net
place_at $control_buffer [expr {$trunk_x - 0.6}] [expr {$tap_y + 2.16}]

set offsets {capture {-4.32 1.08} engine {3.24 1.08} solver {-4.32 -1.08} log {3.24 -1.08}}
dict for {region offset} $offsets {
  set gate [$block findInst u_${region}_gate.u_icg]
  if {$gate eq "NULL"} {
    error "the $region gate is missing"
  }
  # the scan flop has only QN, so one inverter may stand between it and the gate
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  set inverter ""
  if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
    set inverter [$driver getInst]
    set driver [[[$inverter findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    error "the $region gate's enable does not come straight from a register"
  }
  set enable [$driver getInst]
  lassign $offset dx dy
  set side [expr {$dx < 0 ? -1 : 1}]
  place_at $gate [expr {$trunk_x + $dx}] [expr {$tap_y + $dy}]
  place_at $enable [expr {$trunk_x + $dx + $side * 3.24}] [expr {$tap_y + $dy}]
  if {$inverter ne ""} {
    place_at $inverter [expr {$trunk_x + $dx + $side * 1.8}] [expr {$tap_y + $dy}]
    puts $report "gate $region enable [$enable getName] through [$inverter getName]"
  } else {
    puts $report "gate $region enable [$enable getName]"
  }
  set clock_iterm [$gate findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $tap_net
  puts $report "gate $region at [format %.2f [expr {$trunk_x + $dx}]] [format %.2f [expr {$tap_y + $dy}]]"
}

# every other sink of the mux moves to the control tap, the control group's
# local gates among them
set region_gates {}
dict for {region offset} $offsets {
  lappend region_gates u_${region}_gate.u_icg
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] in $region_gates} continue
  $iterm disconnect
  $iterm connect $control_net
}

# scan_mode select buffers
# scan_mode reached the three muxes and their select inverters as one
# unbuffered net across the die, which the repair leaves alone because the
# wrappers are dont_touch (run 8 sign-off: 8 pins at 0.337 ns against 0.32 ns).
# Each mux gets its inverter beside it and a buffer of its own that drives both
# select pins, and the repair below is free to buffer the net up to the buffers.
set scan_mode_net [$block findNet scan_mode]
$scan_mode_net setDoNotTouch 0
foreach wrapper {u_core_clock_mux u_obs_clock_mux u_ring_clock_mux} {
  set mux [$block findInst $wrapper.u_mux]
  set inverter [$block findInst $wrapper.u_select_inverter]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    error "$wrapper has no mux or select inverter"
  }
  lassign [$mux getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  place_at $inverter [expr {$x + 1.08}] $y
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${wrapper}_select_buffer]
  place_at $buffer [expr {$x + 2.16}] $y
  set select_net [odb::dbNet_create $block ${wrapper}_select]
  set moved 0
  set mux_kept [$mux isDoNotTouch]
  set inverter_kept [$inverter isDoNotTouch]
  $mux setDoNotTouch 0
  $inverter setDoNotTouch 0
  foreach iterm [$scan_mode_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] in [list [$mux getName] [$inverter getName]]} {
      $iterm disconnect
      $iterm connect $select_net
      incr moved
    }
  }
  if {$moved == 0} {
    error "scan_mode does not reach $wrapper"
  }
  [$buffer findITerm A] connect $scan_mode_net
  [$buffer findITerm Y] connect $select_net
  $mux setDoNotTouch $mux_kept
  $inverter setDoNotTouch $inverter_kept
  puts $report "scan_mode buffer [$buffer getName] drives $moved select pins"
}

# trunk cells stay where they are placed
# their supply pins are tied now, because a later global connect skips dont_touch cells
global_connect
detailed_placement
set clock_structure [list $core_mux $control_buffer]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  lappend clock_structure [$block findInst core_clock_trunk_$stage]
}
dict for {region offset} $offsets {
  lappend clock_structure [$block findInst u_${region}_gate.u_icg]
}
foreach inst $clock_structure {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# macro clock pins
# the tree builder would give the memories a tree of their own, so their clock
# pins are taken off before the tree and hung on the register tree after it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  dict set macro_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
puts $report "macro clock pins taken off: [dict size $macro_clocks]"

# subtrees
# one tree for each tap net, for the obs_clk and ring_clk muxes, and for each
# local gate below the control tap or in the obs_clk tree
set tree_nets {capture_clk engine_clk solver_clk log_clk control_clk obs_tree_clk ring_tree_clk}
set core_gated {}
set obs_gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $region_gates} continue
  set above [[[$inst findITerm CLK] getNet] getName]
  set gated [[output_net $inst] getName]
  if {$above eq "control_clk"} {
    lappend core_gated $gated
  } elseif {$above eq "obs_tree_clk"} {
    lappend obs_gated $gated
  } else {
    error "clock gate [$inst getName] hangs on $above"
  }
  lappend tree_nets $gated
  puts $report "local gate [$inst getName] on $above drives $gated"
}
foreach name $tree_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "clock net $name not found"
  }
}

# local gates beside the control tap
# a local gate hung on a leaf of the control subtree leaves that subtree
# running while its bank is stopped (run 10's tree stage: the control tree
# kept 1.01 mW at SS while idle). Each local gate therefore stands beside the
# tap buffer and is clocked from its output, so that only the control group's
# ungated registers are below the subtree that always runs. The tree builder
# would take the gates' clock pins for sinks of that subtree, so they are
# joined after the tree is built.
set local_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $region_gates} continue
  if {[[[$inst findITerm CLK] getNet] getName] eq "control_clk"} {
    lappend local_gates $inst
  }
}
set column 0
foreach inst $local_gates {
  place_at $inst [expr {$trunk_x - 3.0 + 1.62 * ($column % 5)}] [expr {$tap_y + 3.24 + 1.08 * ($column / 5)}]
  [$inst findITerm CLK] disconnect
  incr column
}
detailed_placement
foreach inst $local_gates {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts $report "local gate [$inst getName] beside the control tap at [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]"
}
# the clock port nets are dont_touch since global placement, so that the
# resizer leaves them as data. The tree builder's net repair must be free to
# buffer them: in run 7 the ring_clk mux stood 190 um from its pin, and the
# repair stopped on the port net (RSZ-3006).
foreach name {core_clk obs_clk ring_clk scan_clk} {
  [$block findNet $name] setDoNotTouch 0
}
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets
foreach inst $local_gates {
  $inst setDoNotTouch 0
  [$inst findITerm CLK] connect [$block findNet control_clk]
  $inst setDoNotTouch 1
}
write_db $build/4_1_tree.odb

# macros onto the register tree
# each memory's clock pin joins the output net of the nearest leaf buffer of its
# own region, so that it arrives with the flops around it
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_buffer 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # the tree builder's dummy loads drive nothing
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
        set drives_buffer 1
      }
    }
    set driver [$net getFirstOutput]
    if {!$drives_buffer && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}
dict for {macro region_net} $macro_clocks {
  set inst [$block findInst $macro]
  set pin_box [[$inst findITerm clk] getBBox]
  set leaves [leaf_buffers [$block findNet $region_net]]
  if {[llength $leaves] == 0} {
    error "no leaf buffer on $region_net for $macro"
  }
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # a buffer of its own beside the pin, fed from the leaf buffer's input, so that
  # the long wire to the memory does not load the leaf and slow its slew
  set feed [expr {[string match BUF* [[$best getMaster] getName]] ? [[$best findITerm A] getNet] : [output_net $best]}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clock_macro_[llength [dict keys $macro_clocks]]_[string map {. _} $macro]]
  place_at $buffer [expr {double([$pin_box xMin]) / $dbu - 1.0}] [expr {double([$pin_box yMin]) / $dbu}]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts $report "macro $macro on [$feed getName] through [$buffer getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from [$best getName]"
}
detailed_placement
close $report

# propagated clocks from here on
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# latency balance
# the regions' subtrees differ in size and the capture subtree wraps the notch,
# so a leaf net whose sinks arrive early gets a buffer at its driver, round by
# round, until it lies within 20 ps of the target
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads (clkload*) drive nothing and are no branch
        set next [output_net $inst]
        if {$next ne "NULL"} {
          incr buffers
          lappend pending $next
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && $buffers == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc mean_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

set report [open $build/4_cts_structure.txt a]
set roots [list capture_clk engine_clk solver_clk log_clk control_clk {*}$core_gated]
# with skip_gated set, a leaf net that clocks a clock gate is left out: its
# delay would move the whole subtree behind the gate
proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc leaf_means {roots {skip_gated 0}} {
  global block
  set means {}
  foreach root $roots {
    foreach net [leaf_nets [$block findNet $root]] {
      if {$skip_gated && [drives_gate $net]} continue
      set mean [mean_arrival $net]
      if {$mean ne ""} {
        dict set means [$net getName] $mean
      }
    }
  }
  return $means
}

# the target is the median leaf of the engine subtree, the largest and deepest
# one, so that the insertion delay grows only where a region arrives early
set engine_means {}
foreach net [leaf_nets [$block findNet engine_clk]] {
  lappend engine_means [mean_arrival $net]
}
set engine_means [lsort -real $engine_means]
set target [lindex $engine_means [expr {[llength $engine_means] / 2}]]
puts $report "balance target [format %.1f $target] ps"

# sinks on a branch net
# the tree builder leaves a few sinks on nets that also drive buffers (run 6:
# one capture flop and one control flop on second-level nets, and three log
# nets of eight or nine flops, 70 to 90 ps early). Such a net is no leaf, so
# the rounds below cannot delay its sinks without delaying the branch below it.
# Its sinks get a buffer of their own at their centroid, and the net that it
# drives is a leaf from then on.
proc branch_nets {root} {
  set branches {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads (clkload*) drive nothing and are no branch
        set next [output_net $inst]
        if {$next ne "NULL"} {
          incr buffers
          lappend pending $next
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        # the local gates beside the control tap stay on its net
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0 && $buffers > 0} {
      lappend branches [list $net $sinks]
    }
  }
  return $branches
}
set split_count 0
foreach root $roots {
  foreach entry [branch_nets [$block findNet $root]] {
    lassign $entry net sinks
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    incr split_count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
    puts $report "branch net [$net getName]: $count sinks moved behind clock_split_$split_count"
  }
}

# local gates on shared leaves
# a leaf net that clocks a local gate is left out of the balance, since its
# delay would move the gate's whole subtree, so the other sinks on such a net
# get a buffer of their own and are balanced like any leaf
proc gate_leaf_nets {roots} {
  global block
  set shared {}
  foreach root $roots {
    foreach net [leaf_nets [$block findNet $root]] {
      set gates 0
      set others {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          incr gates
        } else {
          lappend others $iterm
        }
      }
      if {$gates > 0 && [llength $others] > 0} {
        lappend shared [list $net $others]
      }
    }
  }
  return $shared
}
foreach entry [gate_leaf_nets [list {*}$roots obs_tree_clk {*}$obs_gated]] {
  lassign $entry net sinks
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  incr split_count
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
  puts $report "gate leaf [$net getName]: $count sinks moved behind clock_split_$split_count"
}
estimate_parasitics -placement

set balance_count 0
# every leaf net of the roots whose sinks arrive more than 20 ps before the
# target gets a copy of its own driver, round by round
proc balance_leaves {roots target {skip_gated 0}} {
  global block dbu report balance_count
  for {set round 1} {$round <= 8} {incr round} {
    set means [leaf_means $roots $skip_gated]
    puts $report "balance round $round ($roots): leaf means [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $means]]] ps over [dict size $means] leaves"
    set inserted 0
    dict for {name mean} $means {
      if {$mean >= $target - 20.0} continue
      # a copy of the leaf's own driver adds about one stage of delay and drives the same load
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      incr balance_count
      insert_buffer -net $name -buffer_cell [[$driver getMaster] getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      incr inserted
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
  set means [leaf_means $roots $skip_gated]
  puts $report "balanced ($roots): leaf means [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $means]]] ps"
}
# control root delay
# the control subtree is shallow, so its leaves arrive well before the target,
# and the balance below would give every one of them a chain of copies of its
# driver that runs while every gate is closed (run 10's tree stage: 230 such
# buffers, 0.81 mW of the control tree's 1.08 mW at SS while idle). Buffers in
# front of the subtree's root delay every control leaf at once, and the local
# gates beside the tap stay ahead of them, so that their subtrees are balanced
# below the gates.
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set control_root ""
foreach iterm [[$block findNet control_clk] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set control_root [$iterm getInst]
  }
}
if {$control_root eq ""} {
  error "no root buffer on control_clk"
}
lassign [$control_buffer getLocation] x y
set control_delays 0
for {set round 1} {$round <= 14} {incr round} {
  set control_mean [mean_of [dict values [leaf_means control_clk 1]]]
  puts $report "control root delay round $round: leaf mean [format %.1f $control_mean] ps against [format %.1f $target] ps"
  if {$control_mean >= $target - 10.0} break
  incr control_delays
  set feed [[$control_root findITerm A] getNet]
  insert_buffer -net [get_nets [$feed getName]] -load_pins [get_pins [$control_root getName]/A] \
    -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu + 1.08 * $round}] [expr {double($y) / $dbu + 1.08}]] \
    -buffer_name control_clock_delay_$control_delays -net_name control_clock_delay_net_$control_delays
  estimate_parasitics -placement
}
puts $report "control root delay buffers: $control_delays"

balance_leaves $roots $target 1

# the obs_clk tree on its own median
# the feedback port registers hang on it behind their gate, and sign-off holds
# registers on port paths within 5% of the period of their mean arrival. Run 7
# had them 57.0 ps apart, against 47.05 ps, with this tree left as built. The
# leaves that clock the storage gate and the port gate are left out, since
# their delay moves the gate's subtree.
set obs_roots [list obs_tree_clk {*}$obs_gated]
set obs_means [lsort -real [dict values [leaf_means $obs_roots 1]]]
set obs_target [lindex $obs_means [expr {[llength $obs_means] / 2}]]
puts $report "obs_clk balance target [format %.1f $obs_target] ps"
balance_leaves $obs_roots $obs_target 1
puts $report "balance buffers: $balance_count"

# obs_clk root delay
# in shift mode both trees carry scan_clk, so the feedback storage launches into
# the core_clk read registers from a tree about 95 ps shorter, and every such
# path becomes a hold path (run 8 sign-off: -32.1 ps at FF at 135 endpoints).
# Buffers at the root bring the obs_clk leaves to the core_clk target, which
# leaves the functional mode alone: its crossing paths ignore clock latency and
# the feedback port budgets follow the tree's own mean arrival.
set obs_mux [$block findInst u_obs_clock_mux.u_mux]
lassign [$obs_mux getLocation] x y
set root_delays 0
for {set round 1} {$round <= 14} {incr round} {
  set obs_mean [mean_of [dict values [leaf_means $obs_roots 1]]]
  puts $report "obs_clk root delay round $round: leaf mean [format %.1f $obs_mean] ps against [format %.1f $target] ps"
  if {$obs_mean >= $target - 10.0} break
  incr root_delays
  insert_buffer -net obs_tree_clk -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu + 1.08 * $round}] [expr {double($y) / $dbu}]] \
    -buffer_name obs_clock_delay_$root_delays -net_name obs_clock_delay_net_$root_delays
  estimate_parasitics -placement
}
puts $report "obs_clk root delay buffers: $root_delays"
close $report

# scan_clk port buffer
# scan_clk runs from its pin straight to the three clock muxes, and sign-off
# wants a buffer at every port that switches (run 7: scan_clk was the only
# clock port without one, since the tree builder starts below the muxes). The
# buffer stands at the pin, inside the core, and the repair below buffers its
# net on to the muxes.
set core [$block getCoreArea]
set scan_pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set x [expr {min(max(([$scan_pin_box xMin] + [$scan_pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
set y [expr {min(max(([$scan_pin_box yMin] + [$scan_pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
insert_buffer -net [get_nets scan_clk] -buffer_cell BUFx4_ASAP7_75t_SL \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_port_net
# insert_buffer appends a number to the names that it is given
set scan_buffer ""
foreach inst [$block getInsts] {
  if {[string match scan_clk_port_buffer* [$inst getName]]} {
    set scan_buffer $inst
  }
}
if {$scan_buffer eq ""} {
  error "the scan_clk port buffer was not inserted"
}
puts "scan_clk port buffer at [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]], input net [[[$scan_buffer findITerm A] getNet] getName], output net [[[$scan_buffer findITerm Y] getNet] getName]"

# scan input delay
# a scan input reaches its first flop in a few picoseconds, while the flop's
# clock arrives late in the tree (run 8 sign-off: scan_in[6] missed hold by
# 22.6 ps at SS in shift mode and 2.4 ps in the functional mode). One delay
# cell behind each port buffer gives about 70 ps at SS and 35 ps at FF, and the
# shift period leaves room for it.
set scan_delays 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "[$bterm getName] has no port buffer"
  }
  lassign [$port_buffer getLocation] x y
  incr scan_delays
  insert_buffer -net [get_nets [[output_net $port_buffer] getName]] -buffer_cell HB4xp67_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_input_delay_$scan_delays -net_name scan_input_delay_net_$scan_delays
}
if {$scan_delays != 16} {
  error "$scan_delays scan input delays inserted, 16 expected"
}
estimate_parasitics -placement

# repair
# electrical repair and hold at both corners, with the delay cells that the
# platform bars freed. setup is repaired at placement only, because a
# two-corner setup repair of the whole block here made no pass in 20 minutes.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_design
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report $build/4_cts_timing.txt
report_stage_timing $report "placement parasitics"
report_clock_skew >> $report

write_db $build/4_cts.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/4_cts.png

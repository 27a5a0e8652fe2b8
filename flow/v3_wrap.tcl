# release 1.3: a release stage script (LP_STAGE_SCRIPT), run unchanged through
# release 1.2's wrapper (flow/lp_wrap.tcl, which bars the synchroniser cell's
# other flavours), with the clock gates' dont_touch lifted around each
# electrical repair. The gates beside the control tap are dont_touch, so the
# repair could not buffer their enable nets, and in run 21 the tree stage
# stopped on u_register_file.u_settings_gate.enable (RSZ-3006). As in the
# placement stage, each gate keeps its cell and its dont_touch afterwards.
#
# In the tree stage, before that repair, each clock leaf buffer whose net has a
# register or gate clock pin over 60 ps at SS on placement parasitics moves to
# the centre of its sinks, with the tree builder's dummy loads on its net
# (cells whose output drives nothing); the repair, the hold repair and the
# legalisation of the release's script follow. In run 21 the tree builder left
# four leaf buffers of the control tree beside the control tap, 40 to 70 um
# from their sinks. Sign-off read 86.5 ps of clock-pin slew at TT on one of
# them (limit 60 ps) and 56.1 ps on another, where this estimate reads 116.9
# and 74.6 ps; the other two read 72.3 and 66.3 ps here and 48.2 and 40.4 ps
# at sign-off. Moved so on run 21's tree-stage database, the four buffers
# left at most 32 ps at their pins in this estimate, and the latest register
# clock arrival went from 340.9 to 339.4 ps; a buffer added in front of the
# far sinks instead made them 20 to 30 ps later.
set v3_leaf_slew_bound_ps 60.0
set v3_leaves_moved 0

proc v3_clock_pin_slews {} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::v3_leaf_slew_bound_ps} {
      dict set over [get_full_name $pin] [list [get_full_name [get_nets -of_objects $pin]] $slew]
    }
  }
  return $over
}

proc v3_move_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $::build/4_cts_leaves.txt w]
  puts $channel "clock leaf buffers moved to their sinks, bound $::v3_leaf_slew_bound_ps ps at SS on placement parasitics"
  estimate_parasitics -placement
  set nets {}
  dict for {pin entry} [v3_clock_pin_slews] {
    lassign $entry net_name slew
    puts $channel "before $pin [format %.1f $slew] on $net_name"
    dict set nets $net_name 1
  }
  foreach net_name [lsort [dict keys $nets]] {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$net eq "NULL" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "release 1.3: clock net $net_name over the bound has no buffer driving it"
    }
    set buffer [$driver getInst]
    set x 0
    set y 0
    set sinks 0
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $buffer} continue
      set drives 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
          set drives 1
        }
      }
      if {!$drives && ![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend dummies $inst
        continue
      }
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      incr sinks
    }
    if {$sinks == 0} {
      error "release 1.3: clock net $net_name has no sink"
    }
    set x [expr {$x / $sinks}]
    set y [expr {$y / $sinks}]
    lassign [$buffer getLocation] bx by
    puts $channel "move [$buffer getName] from [format {%.2f %.2f} [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] to [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]], the centre of its $sinks sinks, with [llength $dummies] dummy loads"
    foreach inst [list $buffer {*}$dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
  set left [v3_clock_pin_slews]
  dict for {pin entry} $left {
    lassign $entry net_name slew
    puts $channel "after $pin [format %.1f $slew] on $net_name"
  }
  puts $channel "moved [dict size $nets] leaf buffers, [dict size $left] clock pins left over the bound"
  close $channel
  puts "release 1.3: [dict size $nets] clock leaf buffers moved to their sinks, [dict size $left] clock pins left over $::v3_leaf_slew_bound_ps ps"
}

rename repair_design v3_release_repair_design
proc repair_design {args} {
  if {$::lp_script eq "flow/cts.tcl" && !$::v3_leaves_moved} {
    v3_move_leaf_buffers
    set ::v3_leaves_moved 1
  }
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
      dict set gates [$inst getName] [$inst getMaster]
      $inst setDoNotTouch 0
    }
  }
  v3_release_repair_design {*}$args
  set resized 0
  dict for {name master} $gates {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr resized
    }
    $inst setDoNotTouch 1
  }
  puts "release 1.3: [dict size $gates] clock gates free in the repair, $resized given their cell back"
}

source flow/lp_wrap.tcl

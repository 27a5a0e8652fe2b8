# release 1.3: a release stage script (LP_STAGE_SCRIPT), run unchanged through
# release 1.2's wrapper (flow/lp_wrap.tcl, which bars the synchroniser cell's
# other flavours), with the clock gates' dont_touch lifted around each
# electrical repair. The gates beside the control tap are dont_touch, so the
# repair could not buffer their enable nets, and in run 21 the tree stage
# stopped on u_register_file.u_settings_gate.enable (RSZ-3006). As in the
# placement stage, each gate keeps its cell and its dont_touch afterwards.
rename repair_design v3_release_repair_design
proc repair_design {args} {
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

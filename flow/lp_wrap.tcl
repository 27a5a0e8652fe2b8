# release 1.2: a release stage script (LP_STAGE_SCRIPT), run unchanged, with
# the other flavours of the synchroniser cell barred from its repairs.
# The release's scripts take their barred cells from flow/common.tcl, which
# release 1.2 may not change, and on version 2's netlist the setup repair
# after the tree took a write-pointer synchroniser stage from LVT to SLVT
# (run 19). Every set_dont_use of the script therefore also bars
# DFFASRHQNx1 in RVT and SLVT: every DFFASRHQN instance of the netlist is a
# synchroniser or reset-synchroniser stage, or the register that a crossing
# samples, and all are mapped to LVT. Before the script writes its database,
# each DFFASRHQN instance is compared with its master when the script first
# read the database, and a change stops the stage.
set lp_barred {DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL}
set lp_script $::env(LP_STAGE_SCRIPT)
set lp_stage_masters {}

proc lp_stage_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

rename set_dont_use lp_release_set_dont_use
proc set_dont_use {args} {
  lp_release_set_dont_use {*}$args
  lp_release_set_dont_use $::lp_barred
  if {[dict size $::lp_stage_masters] == 0} {
    set ::lp_stage_masters [lp_stage_masters]
    if {[dict size $::lp_stage_masters] == 0} {
      error "release 1.2: no DFFASRHQN instance in the database"
    }
  }
  puts "release 1.2: $::lp_barred barred, [dict size $::lp_stage_masters] synchroniser stages kept"
}

rename write_db lp_release_write_db
proc write_db {path} {
  if {[dict size $::lp_stage_masters] == 0} {
    error "release 1.2: $::lp_script wrote a database before any set_dont_use"
  }
  set now [lp_stage_masters]
  set changed 0
  dict for {name master} $::lp_stage_masters {
    set after [expr {[dict exists $now $name] ? [dict get $now $name] : "missing"}]
    if {$after ne $master} {
      puts "release 1.2: synchroniser stage $name changed from $master to $after"
      incr changed
    }
  }
  if {$changed} {
    error "release 1.2: $changed synchroniser stages changed in $::lp_script"
  }
  puts "release 1.2: [dict size $::lp_stage_masters] synchroniser stages unchanged in $::lp_script"
  lp_release_write_db $path
}

source $lp_script

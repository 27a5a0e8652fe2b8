set corners [list $::env(PATHS_CORNER)]
source flow/common.tcl

# slack of every path that the saturation ECO touches or adds, in the
# database given: setup at the slow corner, hold at the fast one
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set kind [expr {$::env(PATHS_CORNER) eq "slow" ? "max" : "min"}]
set field [expr {$kind eq "max" ? "slack_max" : "slack_min"}]

proc pin_of {inst_name pin} {
  set found [sta::find_pin "$inst_name/$pin"]
  if {$found eq "NULL" || $found eq ""} {
    set found [sta::find_pin "[string map {[ \\[ ] \\]} $inst_name]/$pin"]
  }
  if {$found eq "NULL" || $found eq ""} {
    error "no pin $inst_name/$pin"
  }
  return $found
}

proc driver_of {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_of [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  error "net $net_name has no driver"
}

set report [open $::env(REPORT) w]
puts $report "corner $::env(PATHS_CORNER), [expr {$kind eq "max" ? "setup" : "hold"}] slack in ps, $::env(DATABASE)"

# tapped nets: the worst path through each tap's driver
set channel [open $::env(EDIT_REPORT) r]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "tap" && [lindex $line 2] in {true inverted}} {
    set net [lindex $line 3]
    puts $report [format "tap %-52s %-28s %8.1f" [lindex $line 1] $net [get_property [driver_of $net] $field]]
  }
}
close $channel

# new registers and the read registers whose inputs changed: the worst path into each, and out of each
set registers {}
if {[info exists ::env(PATCH)]} {
  set channel [open $::env(PATCH) r]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "cell" && [string match SDFH* [lindex $line 1]]} {
      lappend registers [lindex $line 2]
    }
  }
  close $channel
}
foreach bit {8 9 11} {
  lappend registers "u_register_file.read_value\[$bit\]\$_SDFFE_PP0P_"
}
foreach name $registers {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set into [get_property [pin_of [$inst getName] D] $field]
  set out [get_property [pin_of [$inst getName] QN] $field]
  puts $report [format "register %-47s into %8.1f  out of %8.1f" $name $into $out]
}
puts $report "worst [expr {$kind eq "max" ? "setup" : "hold"}] of the design [format %.1f [sta::worst_slack -$kind]]"
close $report

# the hand-off constraints of one mode, with every arrival and latency resolved on the routed block
# both corners are loaded, as in the flow after the tree, so that each port
# budget names a register near the mean arrival at either corner
set corners {slow fast}
source flow/common.tcl

read_db $build/6_final.odb
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)

# clock gates in shift mode
# with scan_en at 1 on every test enable OpenSTA passes no clock edge through
# the gates, so the shift view would leave every gated register untimed. The
# test enables are held at 0 instead, as the flow and sign-off time this mode,
# and the written SDC carries these cases.
if {$mode eq "shift"} {
  set gate_pins {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $gate -filter "name == SE"]
  }
  if {[llength $gate_pins] == 0} {
    puts "no clock gate test enable found"
    exit 1
  }
  set_case_analysis 0 $gate_pins
}
read_sdc constraints/$mode.sdc

# scan_en in shift mode
# the mode's case value 1 on scan_en reaches the test enables that are held at
# 0 above, and a fresh session that reads both warns of the conflict (STA-1521).
# The hand-off view therefore moves the value from the port to the pins that
# scan_en reaches through its buffer tree: 1 on every other load (0 behind an
# odd number of inverters) and 0 on the gates' test enables. The timing of the
# session is the same, since every load keeps the value it had.
if {$mode eq "shift"} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "no scan_en port"
    exit 1
  }
  set loads [dict create 0 {} 1 {}]
  set queue [list [$port getNet] 1]
  set buffers 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net value]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set out ""
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set out $term
          }
        }
        if {$out eq "" || [$out getNet] eq "NULL"} continue
        lappend queue [$out getNet] [expr {[string match INV* $master] ? 1 - $value : $value}]
        incr buffers
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "scan_en load $name not found"
        exit 1
      }
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "SE"} {
        dict lappend loads 0 $pin
      } else {
        dict lappend loads $value $pin
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  foreach value {0 1} {
    if {[llength [dict get $loads $value]] > 0} {
      set_case_analysis $value [dict get $loads $value]
    }
  }
  puts "scan_en: case value moved to [llength [dict get $loads 1]] loads at 1 and [llength [dict get $loads 0]] at 0, behind $buffers buffers"
}

set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views
write_sdc -no_timestamp $views/${top}_$mode.sdc

# worst slacks of this session, which the written SDC must give on its own
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "flow_slack %s %s setup %.3f hold %.3f" $mode [dict get {slow SS fast FF} $corner] $setup $hold]
}

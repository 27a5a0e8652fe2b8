set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(DATABASE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set report_path $::env(REPORT)
set_thread_count 2

file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    say "PASS $name: $detail"
  } else {
    say "FAIL $name: $detail"
    incr failures
  }
}

proc stop {message} {
  global report
  say "FAIL $message"
  say "CLOCK REPORT FAIL"
  close $report
  exit 1
}

if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
foreach file [list $database constraints/func.sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# corner libraries
# the FF views are the same cell groups as the slow views that the flow reads
suppress_message STA 1212
if {[catch {
  foreach flavour {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_db $database
  read_sdc constraints/func.sdc
} message]} {
  stop "cannot read the inputs: $message"
}
source $platform/setRC.tcl

# parasitics
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && [file readable $spef]} {
  if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef: $message"
  }
  set parasitics "extracted, from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement, since no SPEF was found at '$spef'"
}
set_propagated_clock [all_clocks]
# a full timing update first: read after a SPEF, an arrival property alone crashed OpenSTA
sta::worst_slack -max

set block [ord::get_db_block]
say "clock report, corner $corner"
say "database $database"
say "parasitics $parasitics"
say "times in ps, late arrivals of the rising clock edge with the derates of the SDC"
say ""

# regional gates
# each wrapper holds exactly one integrated clock gate
set regions {capture engine solver log}
set gate_regions {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach region $regions {
    if {[string match "u_${region}_gate.*" [$inst getName]]} {
      if {[dict exists $gate_regions $region]} {
        stop "u_${region}_gate holds more than one clock gate"
      }
      dict set gate_regions $region $inst
    }
  }
}
foreach region $regions {
  if {![dict exists $gate_regions $region]} {
    stop "no clock gate found in u_${region}_gate"
  }
}

# sink tracing
# walks from a clock pin against the signal direction through buffers and
# inverters. a clock gate sets the region, and the first cell with more than
# one input is the clock mux, whose port input names the clock. the result is
# {clock gate buffers}, where buffers counts the cells below the gate or the mux.
set traced {}
# the clock port above a mux input, through the buffers and inverters that the
# tree builder may put on a long port net
proc port_above {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_clk obs_clk ring_clk}} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set next ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set next [$candidate getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc trace_clock {iterm} {
  global traced gate_names
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $traced $key]} {
    return [dict get $traced $key]
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  set result {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      # a local gate below a region keeps the region above it
      set above [trace_clock [$inst findITerm CLK]]
      if {[llength $above] && [lindex $above 0] eq "core_clk" && ![dict exists $gate_names $inst]} {
        lassign $above clock region buffers
        set result [list $clock $region [expr {$buffers + 1}]]
      } elseif {[llength $above]} {
        set result [list [lindex $above 0] $inst 0]
      }
    } elseif {[llength $inputs] == 1} {
      set above [trace_clock [lindex $inputs 0]]
      if {[llength $above]} {
        lassign $above clock region buffers
        set result [list $clock $region [expr {$buffers + 1}]]
      }
    } else {
      foreach input $inputs {
        set port [port_above [$input getNet]]
        if {$port ne ""} {
          set result [list $port "" 0]
        }
      }
    }
  }
  dict set traced $key $result
  return $result
}

# sinks
# every flop, latch and macro clock pin, and the region of each
set gate_names {}
dict for {region inst} $gate_regions {
  dict set gate_names $inst $region
}
set sinks {}
set untraced {}
set no_buffer 0
set buffered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin clk
    set kind macro
  } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]]} {
    set pin CLK
    set kind flop
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  set origin [expr {$iterm eq "NULL" ? {} : [trace_clock $iterm]}]
  if {![llength $origin]} {
    lappend untraced "[$inst getName]/$pin"
    continue
  }
  lassign $origin clock gate buffers
  if {$clock eq "core_clk"} {
    if {$gate eq ""} {
      set region control
    } elseif {[dict exists $gate_names $gate]} {
      set region [dict get $gate_names $gate]
    } else {
      lappend untraced "[$inst getName]/$pin under [$gate getName]"
      continue
    }
  } else {
    set region $clock
  }
  if {$buffers} {
    incr buffered
  } else {
    incr no_buffer
  }
  set name [$inst getName]
  set sta_pin [get_pins -quiet "$name/$pin"]
  if {$sta_pin eq ""} {
    lappend untraced "$name/$pin not found in timing"
    continue
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
    lappend untraced "$name/$pin has no clock arrival"
    continue
  }
  dict lappend sinks $clock $region $kind $arrival
}
if {[llength $untraced]} {
  verdict 0 sinks_traced "[llength $untraced] clock pins not traced to a clock port, [join [lrange $untraced 0 4] {, }]"
} else {
  verdict 1 sinks_traced "every clock pin traced to a clock port"
}
if {![dict exists $sinks core_clk]} {
  stop "no core_clk sink found"
}

# statistics of a list of arrivals: count min max mean spread
proc figures {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.1f $low] [format %.1f $high] [format %.1f $mean] [format %.1f [expr {$high - $low}]]]
}

proc gather {entries wanted_region wanted_kind} {
  set values {}
  foreach {region kind arrival} $entries {
    if {($wanted_region eq "" || $region eq $wanted_region) && ($wanted_kind eq "" || $kind eq $wanted_kind)} {
      lappend values $arrival
    }
  }
  return $values
}

set core [dict get $sinks core_clk]

# tree presence
set tree_built [expr {$buffered > 0}]
if {$tree_built} {
  say "clock tree: $buffered sinks below at least one clock buffer, $no_buffer directly on their region's root net"
} else {
  say "clock tree: not built, every one of the $no_buffer sinks hangs directly on its region's root net"
}
say ""

# regions
say "core_clk insertion by region"
say [format "%-8s %-7s %6s %8s %8s %8s %6s   %6s %8s %8s %8s   %8s" \
  region sinks flops min max mean skew macros min max mean gap]
set present {}
foreach region [concat $regions control all] {
  set selected [expr {$region eq "all" ? "" : $region}]
  lassign [figures [gather $core $selected flop]] flops flop_min flop_max flop_mean flop_skew
  lassign [figures [gather $core $selected macro]] macros macro_min macro_max macro_mean macro_skew
  lassign [figures [gather $core $selected ""]] count
  set gap [expr {$macros && $flops ? [format %.1f [expr {$macro_mean - $flop_mean}]] : "-"}]
  say [format "%-8s %-7s %6s %8s %8s %8s %6s   %6s %8s %8s %8s   %8s" \
    $region $count $flops $flop_min $flop_max $flop_mean $flop_skew $macros $macro_min $macro_max $macro_mean $gap]
  if {$count && $region ne "all"} {
    lappend present $region
  }
}
say "gap is the mean macro arrival minus the mean flop arrival of the region"
say ""

say "core_clk skew within and between regions (largest arrival of the row minus smallest of the column)"
say [format "%-8s [string repeat { %8s} [llength $present]]" "" {*}$present]
foreach row $present {
  set cells {}
  set row_max [lindex [figures [gather $core $row ""]] 2]
  foreach column $present {
    set column_min [lindex [figures [gather $core $column ""]] 1]
    lappend cells [format %.1f [expr {$row_max - $column_min}]]
  }
  say [format "%-8s [string repeat { %8s} [llength $cells]]" $row {*}$cells]
}
say ""

# gates
say "regional gate insertion at the clock pin"
set gate_arrivals {}
foreach region $regions {
  set inst [dict get $gate_regions $region]
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  lappend gate_arrivals $arrival
  say [format "%-8s %-24s %8.1f" $region [$inst getName] $arrival]
}
lassign [figures $gate_arrivals] - gate_min gate_max gate_mean gate_spread
say "spread $gate_spread"
say ""

# other clocks
foreach clock {obs_clk ring_clk} {
  if {![dict exists $sinks $clock]} {
    verdict 0 ${clock}_sinks "no sinks found"
    continue
  }
  lassign [figures [gather [dict get $sinks $clock] "" ""]] count low high mean spread
  say "$clock: $count sinks, insertion min $low max $high mean $mean, skew $spread"
}
say ""

# targets
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]
set spread_limit [expr {[info exists ::env(GATE_SPREAD_LIMIT_PS)] ? $::env(GATE_SPREAD_LIMIT_PS) : 25}]
lassign [figures [gather $core "" flop]] flops - flop_max
lassign [figures [gather $core "" macro]] macros - macro_max
lassign [figures [gather $core "" ""]] - - - - core_skew
verdict $tree_built clock_tree [expr {$tree_built ? "built" : "no clock tree is built, and the figures are those of unbuffered clock nets"}]
verdict [expr {$flops && $flop_max <= $insertion_limit}] insertion_flops "largest $flop_max at $flops flops, limit $insertion_limit"
verdict [expr {$macros == 18 && $macro_max <= $insertion_limit}] insertion_macros "largest $macro_max at $macros macro clock pins, limit $insertion_limit"
verdict [expr {$core_skew <= $skew_limit}] skew "$core_skew over every core_clk sink, limit $skew_limit"
verdict [expr {$gate_spread <= $spread_limit}] gate_spread "$gate_spread over the four regional gates, limit $spread_limit"

if {$failures} {
  say "CLOCK REPORT FAIL"
  close $report
  exit 1
}
say "CLOCK REPORT PASS"
close $report

# standard-cell power of one window at one corner: openroad -exit scripts/power_ratio.tcl
# with CORNER, ODB, SPEF, SAIF and REPORT set in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

proc stop {message} {
  puts "POWER RATIO FAIL: $message"
  exit 1
}

if {$corner ni {TT SS}} {
  stop "corner $corner is neither TT nor SS"
}

# corner libraries
# the kit's timing groups on output pins are harmless (STA-1212)
suppress_message STA 1212
foreach flavour {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# routed parasitics, or estimates from the placed database that the netlist was written from
# (the routed database carries the netlist: this OpenROAD links a Verilog
# netlist only once a technology view is read)
if {$::env(SPEF) ne ""} {
  read_db $::env(ODB)
  read_sdc constraints/func.sdc
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  read_db $::env(ODB)
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: none, wire loads estimated from the placement of $::env(ODB)"
}
set_propagated_clock [all_clocks]

read_saif -scope power_window/bench/dut $::env(SAIF)

# annotation
set annotation_file $::env(REPORT).annotation
report_activity_annotation > $annotation_file
set stream [open $annotation_file]
set pins 0
set annotated 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    stop "unparsed annotation line: $line"
  }
  incr pins $count
  if {$origin eq "saif"} {
    incr annotated $count
  }
}
close $stream
if {$pins == 0} {
  stop "no pins in the annotation report"
}

# power by type
set power_file $::env(REPORT)
report_power -digits 6 > $power_file
set stream [open $power_file]
set types {}
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  set type [lindex $fields 0]
  if {$type in {Sequential Combinational Clock Macro Pad Total} && [llength $fields] >= 5} {
    if {![string is double -strict [lindex $fields 4]]} {
      stop "unparsed power line: $line"
    }
    dict set types $type [lindex $fields 4]
  }
}
close $stream
foreach type {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $types $type]} {
    stop "no $type line in $power_file"
  }
}

set standard_cell 0.0
foreach type {Sequential Combinational Clock} {
  set standard_cell [expr {$standard_cell + [dict get $types $type]}]
}
puts "corner $corner"
puts [format "annotated %d of %d pins" $annotated $pins]
puts [format "standard_cell_mw %.6f" [expr {1000.0 * $standard_cell}]]
puts [format "macro_mw %.6f" [expr {1000.0 * [dict get $types Macro]}]]
puts [format "total_mw %.6f" [expr {1000.0 * [dict get $types Total]}]]

# groups of cells, by database id
set block [ord::get_db_block]
set members {}

proc add_member {group inst} {
  global members
  dict set members [$inst getId] $group 1
}

# the cells that name a group, found by the RTL's instance names
set named {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(u_(capture|engine|solver|log)_gate)\.} $name -> wrapper] && [string match ICG* $master]} {
    dict lappend named $wrapper $inst
  } elseif {[regexp {^(u_(core|obs|ring)_clock_mux)\.} $name -> wrapper] && [string match AO22* $master]} {
    dict lappend named $wrapper $inst
  }
  if {[string match u_fb_crossing.* $name]} {
    add_member feedback_crossing $inst
  }
}

proc find_one {wrapper} {
  global named
  set found [expr {[dict exists $named $wrapper] ? [dict get $named $wrapper] : {}}]
  if {[llength $found] != 1} {
    stop "[llength $found] clock gates or muxes in $wrapper, expected one"
  }
  return [lindex $found 0]
}

# every buffer, inverter or other cell whose master matches through below a
# root, down to the clock pins, without entering a cell of another tree
set in_tree {}
proc clock_tree {group root through} {
  global in_tree
  dict set in_tree [$root getId] 1
  add_member $group $root
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[dict exists $in_tree [$cell getId]]} continue
          if {![regexp $through [[$cell getMaster] getName]]} continue
          dict set in_tree [$cell getId] 1
          add_member $group $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
}

# clock regions
# the trunk's last buffer drives the four gates and the control group's tap
set tap_net ""
foreach region {capture engine solver log} {
  set gate [find_one u_${region}_gate]
  set net [[$gate findITerm CLK] getNet]
  if {$tap_net ne "" && $net ne $tap_net} {
    stop "u_${region}_gate is clocked from [$net getName], the other gates from [$tap_net getName]"
  }
  set tap_net $net
  clock_tree ${region}_clock_tree $gate {^(BUF|INV|HB)}
}
set taps {}
foreach load [$tap_net getITerms] {
  if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
    lappend taps [$load getInst]
  }
}
if {[llength $taps] != 1} {
  stop "[llength $taps] buffers beside the gates on [$tap_net getName], expected the control tap alone"
}
clock_tree control_clock_tree [lindex $taps 0] {^(BUF|INV|HB|ICG)}
clock_tree core_clock_trunk [find_one u_core_clock_mux] {^(BUF|INV|HB)}
clock_tree obs_clock_tree [find_one u_obs_clock_mux] {^(BUF|INV|HB|ICG)}
clock_tree ring_clock_tree [find_one u_ring_clock_mux] {^(BUF|INV|HB|ICG)}

# port registers
# the first registers behind the data inputs and ahead of the data outputs,
# through any logic, without the scan ports
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

set port_registers {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ref_valid|ref_trigger|ref_data|fb_valid|fb_data|ring_in_valid|ring_in_data)\M} $name]} {
    lappend inputs [$bterm getNet]
  } elseif {[regexp {^(coef_strobe|coef_data|ring_out_valid|ring_out_data)\M} $name]} {
    lappend outputs [$bterm getNet]
  }
}
if {[llength $inputs] != 268 || [llength $outputs] != 202} {
  stop "[llength $inputs] data inputs and [llength $outputs] data outputs, expected 268 and 202"
}

set seen {}
set frontier $inputs
for {set level 0} {$level < 32 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[dict exists $seen [$inst getId]]} continue
      dict set seen [$inst getId] 1
      if {[is_register $inst]} {
        dict set port_registers [$inst getId] 1
        add_member port_registers $inst
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set input_registers [dict size $port_registers]

set seen {}
set frontier $outputs
for {set level 0} {$level < 32 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getId]]} continue
      dict set seen [$inst getId] 1
      if {[is_register $inst]} {
        dict set port_registers [$inst getId] 1
        add_member port_registers $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set output_registers [expr {[dict size $port_registers] - $input_registers}]
puts "port registers: $input_registers behind the data inputs, $output_registers ahead of the data outputs"
if {$input_registers < 268 || $output_registers < 202} {
  stop "fewer port registers than port bits"
}

# power of each group, with leakage by threshold flavour
set groups {
  capture_clock_tree engine_clock_tree solver_clock_tree log_clock_tree control_clock_tree
  core_clock_trunk obs_clock_tree ring_clock_tree port_registers feedback_crossing
  leakage leakage_L leakage_R leakage_SL standard_cells
}
foreach group $groups {
  dict set cells $group 0
  dict set power $group 0.0
}
set scene [sta::cmd_scene]
set class_cells {}
set class_leakage {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  dict incr cells standard_cells
  dict set power standard_cells [expr {[dict get $power standard_cells] + $total}]
  dict incr cells leakage
  dict set power leakage [expr {[dict get $power leakage] + $leakage}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr cells leakage_$flavour
    dict set power leakage_$flavour [expr {[dict get $power leakage_$flavour] + $leakage}]
  }
  set class logic
  if {[dict exists $members [$inst getId]]} {
    foreach group [dict keys [dict get $members [$inst getId]]] {
      dict incr cells $group
      dict set power $group [expr {[dict get $power $group] + $total}]
      if {[string match *_clock_* $group]} {
        set class clock
      }
    }
  }
  if {$class eq "logic" && [is_register $inst]} {
    set class register
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set key "$class $flavour"
    dict incr class_cells $key
    dict set class_leakage $key [expr {([dict exists $class_leakage $key] ? [dict get $class_leakage $key] : 0.0) + $leakage}]
  }
}

# the instances must add up to the report's standard-cell power
# they differ by about one part in 100,000 on some databases (the gated tree of
# run 10's tree stage: 5.743863 against 5.743791 mW), which is far below any
# figure judged here
set difference [expr {abs([dict get $power standard_cells] - $standard_cell)}]
if {$difference > 1e-4 * $standard_cell} {
  stop [format "instances add up to %.6f mW, the report to %.6f mW" \
    [expr {1000.0 * [dict get $power standard_cells]}] [expr {1000.0 * $standard_cell}]]
}
foreach group $groups {
  if {[dict get $cells $group] == 0} {
    stop "no cells in group $group"
  }
  puts [format "group %s %d %.6f" $group [dict get $cells $group] [expr {1000.0 * [dict get $power $group]}]]
}

# leakage by class and threshold flavour
foreach class {clock register logic} {
  foreach flavour {SL L R} {
    set key "$class $flavour"
    set count [expr {[dict exists $class_cells $key] ? [dict get $class_cells $key] : 0}]
    set value [expr {[dict exists $class_leakage $key] ? [dict get $class_leakage $key] : 0.0}]
    puts [format "leakage_class %s %s %d %.6f" $class $flavour $count [expr {1000.0 * $value}]]
  }
}

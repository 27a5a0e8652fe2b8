# read-back of the hand-off views in OpenROAD, and the port arcs of the timing
# model against the routed timing of the same paths
# SIDE model: the abstract and the timing model, instantiated in a wrapper
# SIDE routed: the netlist with its parasitics and the kit's cells
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set work $::env(WORK)
set side $::env(SIDE)
set corner $::env(CORNER)
set process [string tolower $corner]
set top dpd_observer
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]

if {$side eq "model"} {
  # abstract
  read_lef $handoff/$top.lef
  set master [$db findMaster $top]
  if {$master eq "NULL"} {
    error "no macro $top in $handoff/$top.lef"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set uses {}
  foreach mterm [$master getMTerms] {
    dict incr uses [$mterm getSigType]
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    dict incr layers [[$obstruction getTechLayer] getName]
  }
  puts "readback lef $top.lef: macro $top, class [$master getType], [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}] um, pins $uses"
  puts "readback lef obstruction boxes by layer: $layers"
  if {![dict exists $layers OVERLAP]} {
    puts "readback lef not read: the OVERLAP outline, because the kit's technology LEF defines no OVERLAP layer (ODB-0176), so OpenROAD keeps the bounding box"
  }

  # timing model
  read_liberty $handoff/${top}_$process.lib
  set cell [get_lib_cells ${top}_$process/$top]
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  puts "readback liberty ${top}_$process.lib: cell $top, [llength [get_lib_pins ${top}_$process/$top/*]] pins and buses, arcs $roles"

  # wrapper with every port of the netlist
  set stream [open $handoff/$top.v]
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  set wrapper $work/handoff_top_$process.v
  set stream [open $wrapper w]
  puts $stream "module handoff_top ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $top u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design handoff_top
} else {
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x32.lef
  foreach flavour {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

  # netlist and parasitics
  read_verilog $handoff/$top.v
  link_design $top
  read_spef $handoff/$top.spef
  set block [ord::get_db_block]
  puts "readback netlist $top.v: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    error "unparsed parasitic annotation report"
  }
  # a driver without parasitics is harmless only where its net has no load
  set unloaded 0
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [file tail $name]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {$unloaded + [llength $loaded] != $drivers} {
    error "found $drivers unannotated drivers but traced [expr {$unloaded + [llength $loaded]}]"
  }
  puts "readback spef $top.spef: [llength [$block getNets]] nets, $drivers drivers without parasitics, $unloaded of them on nets without a load"
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads have no parasitics, [lrange $loaded 0 3]"
  }
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# probes
# each input is launched at the clock port's edge and each output is taken
# there, so that the slack gives the arc from the clock pin itself
set probes {
  ref_data[0] core_clk input ref_valid core_clk input ref_trigger core_clk input
  fb_data[0] obs_clk input fb_valid obs_clk input
  ring_in_data[0] ring_clk input ring_node_id[0] ring_clk input
  coef_data[0] core_clk output coef_strobe core_clk output
  ring_out_valid ring_clk output ring_out_data[0] ring_clk output
}
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name obs_clk -period 941 [get_ports obs_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
foreach {port clock direction} $probes {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load 5 [get_ports $port]
  }
}

proc worst {paths} {
  set values [lmap path $paths {get_property $path slack}]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc measure {label} {
  global probes corner
  foreach {port clock direction} $probes {
    set period [get_property [get_clocks $clock] period]
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set late [worst [find_timing_paths $end [get_ports $port] -path_delay max -group_path_count 1]]
    set early [worst [find_timing_paths $end [get_ports $port] -path_delay min -group_path_count 1]]
    if {$late eq "" || $early eq ""} {
      error "no timed path through $port"
    }
    if {$direction eq "input"} {
      puts [format "arc %s %s %s %s setup %.2f" $label $corner $port $clock [expr {$period - $late}]]
      puts [format "arc %s %s %s %s hold %.2f" $label $corner $port $clock [expr {-$early}]]
    } else {
      puts [format "arc %s %s %s %s clock_to_output_max %.2f" $label $corner $port $clock [expr {$period - $late}]]
      puts [format "arc %s %s %s %s clock_to_output_min %.2f" $label $corner $port $clock $early]
    }
  }
}

measure $side
if {$side eq "routed"} {
  # the sign-off derates of the SDC, which the timing model leaves out
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
  measure routed_ocv
}

# standard-cell power of one window: openroad -exit scripts/power_ratio.tcl
# with NETLIST, SPEF or ODB, SAIF and REPORT set in the environment
set platform $::env(FLOW_HOME)/platforms/asap7

# typical corner
foreach flavour {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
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
    puts "POWER RATIO FAIL: unparsed annotation line: $line"
    exit 1
  }
  incr pins $count
  if {$origin eq "saif"} {
    incr annotated $count
  }
}
close $stream
if {$pins == 0} {
  puts "POWER RATIO FAIL: no pins in the annotation report"
  exit 1
}

# power by group
set power_file $::env(REPORT)
report_power -digits 6 > $power_file
set stream [open $power_file]
set groups {}
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  set group [lindex $fields 0]
  if {$group in {Sequential Combinational Clock Macro Pad Total} && [llength $fields] >= 5} {
    if {![string is double -strict [lindex $fields 4]]} {
      puts "POWER RATIO FAIL: unparsed power line: $line"
      exit 1
    }
    dict set groups $group [lindex $fields 4]
  }
}
close $stream
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "POWER RATIO FAIL: no $group line in $power_file"
    exit 1
  }
}

set standard_cell 0.0
foreach group {Sequential Combinational Clock} {
  set standard_cell [expr {$standard_cell + [dict get $groups $group]}]
}
puts [format "annotated %d of %d pins" $annotated $pins]
puts [format "standard_cell_mw %.4f" [expr {1000.0 * $standard_cell}]]
puts [format "macro_mw %.4f" [expr {1000.0 * [dict get $groups Macro]}]]
puts [format "total_mw %.4f" [expr {1000.0 * [dict get $groups Total]}]]

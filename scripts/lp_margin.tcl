set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report $::env(REPORT)

proc stop {message} {
  puts "LP MARGIN FAIL: $message"
  exit 1
}

foreach file [concat [list $database] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# slow corner libraries, as in the recovery
suppress_message STA 1212
suppress_message STA 1111
foreach flavour {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "database $database: [llength [$block getInsts]] instances"

# the slack limits below are in ps
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  stop "the time unit of this session is not 1 ps"
}

# net names
# the recovery renames a net that shares an instance's name before it extracts
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# parasitics
# without a SPEF they are extracted and read back as in the recovery. A given
# SPEF is read with the hierarchy divider of its own header.
if {$spef eq ""} {
  set spef [file rootname $report].spef
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set divider /
  set channel [open $spef r]
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
puts "parasitics: $spef"

# annotation
# a driver without parasitics is harmless only where its net has no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "unparsed parasitic annotation report"
}
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} continue
  set net [[$inst findITerm [file tail $name]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr signal_nets
  }
}
puts "annotation: $signal_nets signal nets with a load, $unannotated drivers without parasitics ($unloaded of them without a load), $partial partially annotated"
if {[llength $loaded] || $partial > 0} {
  stop "[llength $loaded] loaded drivers without parasitics and $partial partially annotated, [lrange $loaded 0 3]"
}
if {$signal_nets == 0} {
  stop "no signal nets in $database"
}
puts "annotated nets: [expr {$signal_nets - [llength $loaded]}]"

puts [format "worst setup slack %.2f ps, total negative slack %.2f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# setup endpoints
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
  set name [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
    dict set ends $name [list $slack [string map {" " _} [$end check_role]]]
  }
}

# clock network, traced as in the recovery
set clock_cells {}
set frontier {}
foreach port {core_clk obs_clk ring_clk scan_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [dict exists $clock_cells [$inst getId]]} continue
      dict set clock_cells [$inst getId] 1
      if {![regexp {^(BUF|INV|HB|AO22|ICG|CK)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set frontier $next
}

# recovery candidates below 60 ps
set cells {}
set candidates 0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$db_inst isDoNotTouch] || [dict exists $clock_cells [$db_inst getId]]} continue
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} $master_name]} continue
  if {![regexp {_ASAP7_75t_(SL|L)$} $master_name]} continue
  incr candidates
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < 60} {
    dict set cells [$db_inst getName] [list $worst $master_name]
  }
}
puts "endpoints under 200 ps: [dict size $ends], candidate cells: $candidates, under 60 ps: [dict size $cells]"
if {[dict size $ends] == 0 || [dict size $cells] == 0} {
  stop "no endpoints or no cells to report"
}

# table
set channel [open $report.partial w]
puts $channel "kind\tname\tslack_ps\tdetail"
foreach name [lsort [dict keys $ends]] {
  lassign [dict get $ends $name] slack role
  puts $channel [format "endpoint\t%s\t%.4f\t%s" $name $slack $role]
}
foreach name [lsort [dict keys $cells]] {
  lassign [dict get $cells $name] slack master_name
  puts $channel [format "cell\t%s\t%.4f\t%s" $name $slack $master_name]
}
puts $channel "end\t[dict size $ends]\t[dict size $cells]\t$database"
close $channel
file rename -force $report.partial $report
puts "LP MARGIN written $report"

source flow/common.tcl

read_db $build/3_2_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# timing-driven global placement
# placed afresh, since the incremental mode skips a legal placement. the chains
# keep the order of the wirelength placement, and their nets hold the flops
# near it. the resizer's trial buffering is dropped after each net
# reweighting, because keeping it added about 34,000 buffers and ran past half an hour.
set density 0.60
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# electrical repair
# scan_en is left free here, because under the SDC's case analysis the resizer
# leaves the net of 8,754 scan enables unbuffered. every port gets a buffer.
# the clock gates take scan_en at SE, and a dont_touch load stops the
# buffering of the net (RSZ-3006), so their dont_touch is lifted for this
# repair, and any gate that the repair resized gets its cell back.
unset_case_analysis [get_ports scan_en]
set gate_masters {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_icg$} [$inst getName]]} {
    dict set gate_masters [$inst getName] [$inst getMaster]
    $inst setDoNotTouch 0
  }
}
buffer_ports
estimate_parasitics -placement
repair_design
dict for {name master} $gate_masters {
  set inst [$block findInst $name]
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
  $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout $tie_low/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

# setup repair
# limited passes, because the worst paths are RTL depth that the resizer cannot remove
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 4
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report $build/3_place_timing.txt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set channel [open $report w]
puts $channel "corner SS, ideal clocks, uncertainty and derates from the SDC"
puts $channel "worst_setup_slack_ps [format %.1f $worst]"
puts $channel "total_negative_slack_ps [format %.1f $total]"
puts $channel "violating_endpoints [sta::endpoint_violation_count max]"
close $channel
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary >> $report
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report

# violating endpoints by module
# a module is the first two levels of the register's instance path
set modules {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [$path_end pin]]
  set start [get_full_name [get_property $path_end startpoint]]
  set parts [split [lindex [split $endpoint /] 0] .]
  set module [expr {[llength $parts] > 1 ? [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .] : "top"}]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $modules $module]} {
    dict set modules $module [list 0 $slack $start $endpoint]
  }
  dict set modules $module [lreplace [dict get $modules $module] 0 0 [expr {[lindex [dict get $modules $module] 0] + 1}]]
  if {$slack < [lindex [dict get $modules $module] 1]} {
    dict set modules $module [list [lindex [dict get $modules $module] 0] $slack $start $endpoint]
  }
}
set channel [open $report a]
puts $channel "\nviolating endpoints by module (endpoints, worst slack ps, worst path)"
foreach entry [lsort -real -index 2 [lmap {module figures} $modules {list $module {*}$figures}]] {
  lassign $entry module count slack start endpoint
  puts $channel "$module $count [format %.1f $slack] $start -> $endpoint"
}
close $channel

set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
# utilisation over the L, taps left out as in the outline formula
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set l_area [expr {double([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin]) / $dbu / $dbu}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set l_area [expr {$l_area - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

set channel [open $report a]
puts $channel "standard_cell_area_um2 [format %.1f $cell_area]"
puts $channel "utilisation_over_l_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $l_area}]]"
puts $channel "standard cells $cells"
dict for {flavour count} $flavours {
  puts $channel "flavour $flavour $count [format %.1f [expr {100.0 * $count / $cells}]]%"
}
close $channel

write_db $build/3_place.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/3_place.png

# congestion estimate
# a global route that is kept only for its overflow figures, at the kit's
# usual 25% layer adjustment
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/3_place_congestion.rpt

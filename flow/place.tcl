source flow/common.tcl

read_db $build/2_2_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# constraints before any change
if {![check_setup -verbose]} {
  error "check_setup is not clean"
}

# supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid of $net is not connected"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# clock cells
# the muxes and gates are placed by hand at the trunk taps later, so the
# resizer leaves them and their inputs as the wrappers name them. scan_clk is
# no clock in this mode and would otherwise be buffered as data.
set clock_cells 0
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)u_(mux|select_inverter|icg)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr clock_cells
  if {[regexp {u_icg$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "clock cells kept: $clock_cells"

# global placement
# routability mode is left off: at 54% the L has room, and its inflation loop
# took most of the stage's time without lowering the overflow
set density 0.60
global_placement -timing_driven -density $density

# repair
estimate_parasitics -placement
repair_design
repair_tie_fanout $tie_low/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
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
report_design_area >> $report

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
set channel [open $report a]
puts $channel "standard cells $cells"
dict for {flavour count} $flavours {
  puts $channel "flavour $flavour $count [format %.1f [expr {100.0 * $count / $cells}]]%"
}
close $channel

write_db $build/3_place.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/3_place.png

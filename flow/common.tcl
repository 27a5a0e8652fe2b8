set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set top dpd_observer
set_thread_count $::env(THREADS)

# slow corner only until the tree is built, and both corners from then on
# the kit's timing groups on output pins are harmless (STA-1212)
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
suppress_message STA 1212
# the fast RVT view of a few XOR and half-adder cells has arcs that the slow one lacks (STA-1111)
suppress_message STA 1111
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {L R SL} {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeram7_256x32.lib
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set macro_master fakeram7_256x32
set tie_low TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7

# setup and hold summary of a stage after the tree, then its worst paths
proc report_stage_timing {report heading} {
  set channel [open $report w]
  puts $channel "corners slow and fast, propagated clocks, $heading"
  puts $channel "worst_setup_slack_ps [format %.1f [sta::worst_slack -max]]"
  puts $channel "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $channel "violating_endpoints [sta::endpoint_violation_count max]"
  puts $channel "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
  puts $channel "hold_violating_endpoints [sta::endpoint_violation_count min]"
  close $channel
  report_checks -path_delay max -group_path_count 10 -format summary >> $report
  report_checks -path_delay min -group_path_count 10 -format summary >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
}


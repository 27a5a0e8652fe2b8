# a fresh sta session with the hand-off netlist, parasitics and constraints
# and the kit's Liberty alone: sta -no_init -exit scripts/handoff_sdc_check.tcl
# with CORNER (SS or FF), NETLIST, SPEF, SDC and MODE set in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# kit views of the corner
foreach flavour {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_verilog $::env(NETLIST)
link_design dpd_observer
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff_slack %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
report_parasitic_annotation

# leakage of one SLVT inverter at SS with its input held low, held high and at a
# duty of one half: sta -no_init -no_splash -exit tests/power/leakage_states.tcl
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
set netlist [file join [file dirname [info script]] leakage_states.v]
read_verilog $netlist
link_design leakage_states
create_clock -name clock -period 1

foreach duty {0.0 1.0 0.5} {
  set_power_activity -input_ports input_bit -activity 0.0 -duty $duty
  set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
  puts [format "duty %.1f leakage_nw %.2f" $duty [expr {$leakage * 1e9}]]
}

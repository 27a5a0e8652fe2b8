set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set top dpd_observer
set_thread_count $::env(THREADS)

# slow corner only until the tree is built
# the kit's timing groups on output pins are harmless (STA-1212)
suppress_message STA 1212
foreach flavour {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macro_master fakeram7_256x32
set tie_low TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7

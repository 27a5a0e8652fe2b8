source flow/common.tcl

read_db $build/5_1_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
detailed_route \
  -output_drc $build/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $build/5_2_route.odb

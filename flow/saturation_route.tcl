source flow/common.tcl

read_db $build/7_1_edit.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route of the nets that the patch touched and of those the router moves
detailed_route \
  -output_drc $build/7_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $build/7_2_route.odb

set corners {slow fast}
source flow/common.tcl

read_db $build/7_2_route.odb
set block [ord::get_db_block]

# fill, in every flavour as in release 1.0's finish
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# a net may not share an instance's name in the written netlist
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# parasitics and timing at both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set report $build/6_final_timing.txt
report_stage_timing $report "extracted parasitics, functional mode, after the saturation ECO"
report_clock_skew >> $report
report_design_area >> $report

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png

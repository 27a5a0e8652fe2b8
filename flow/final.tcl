set corners {slow fast}
source flow/common.tcl

read_db $build/5_5_hold_eco.odb
set block [ord::get_db_block]

# fill
# filler cells only, because decap cells placed after routing can break spacing
# to the wires, in every flavour, because a gap takes the implant of its neighbours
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

# the database and the DEF are written before extraction, which drops the router's patches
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

# parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# timing at both corners on the extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set report $build/6_final_timing.txt
report_stage_timing $report "extracted parasitics, functional mode"
report_clock_skew >> $report
report_design_area >> $report

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png

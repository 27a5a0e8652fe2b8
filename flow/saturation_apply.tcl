set corners {slow fast}
source flow/common.tcl

# the recovery's swaps on the filled database, whose wires they leave as they are
read_db $build/7_3_fill.odb
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $build/7_3_swaps.txt r]
set applied 0
while {[gets $channel line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [$db findMaster $to] eq "NULL"} {
    error "7_3_swaps.txt: cannot apply '$line'"
  }
  $inst swapMaster [$db findMaster $to]
  incr applied
}
close $channel
puts "swaps applied: $applied"

write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v
file copy -force $build/7_3_fill.spef $build/6_final.spef

# timing at both corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set report $build/6_final_timing.txt
report_stage_timing $report "extracted parasitics, functional mode, after the saturation ECO"
report_clock_skew >> $report
report_design_area >> $report

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png

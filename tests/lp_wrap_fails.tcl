# bad input for flow/lp_wrap.tcl (make lp-wrap-fails): a stage script that
# moves one synchroniser stage from LVT to RVT and then writes its database,
# which the wrapper must refuse
source flow/common.tcl
read_db $build/4_cts.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DFFASRHQNx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_R]
    set moved 1
    break
  }
}
if {!$moved} {
  error "no LVT synchroniser stage in $build/4_cts.odb"
}
write_db $build/wrap_fails/changed.odb

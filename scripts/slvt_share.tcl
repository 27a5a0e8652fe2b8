# share of SLVT cells in a database: openroad -exit scripts/slvt_share.tcl
# with DATABASE set in the environment, and LIMIT_PCT (default 32)
read_db $::env(DATABASE)

set limit 32
if {[info exists ::env(LIMIT_PCT)]} {
  set limit $::env(LIMIT_PCT)
}

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  # fill, taps and decaps carry no logic and are left out of the count
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}

if {$total == 0} {
  puts "SLVT SHARE FAIL: no cells found"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt cells %d of %d (%.1f%%), limit %s%%" $slvt $total $share $limit]
if {$share > $limit} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"

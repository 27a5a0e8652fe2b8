set build $::env(BUILD)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_place.odb"}]
set start [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "$build/2_2_pdn.odb"}]
foreach file [list $placed $start] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# notch: one hard placement blockage in the north-east corner
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
verdict [expr {[llength $notch] == 4}] notch_blockage "hard placement blockage at the north-east corner"
if {![llength $notch]} {
  puts "FAIL checks stopped without a notch"
  exit 1
}
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
set notch_width_pct [expr {100.0 * ($notch_x2 - $notch_x1) / $width}]
set notch_height_pct [expr {100.0 * ($notch_y2 - $notch_y1) / $height}]
verdict [expr {abs($notch_width_pct - 40) <= 3 && abs($notch_height_pct - 35) <= 3}] notch_size \
  "[format %.1f $notch_width_pct]% of width by [format %.1f $notch_height_pct]% of height"

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box xMin] <= $notch_x1 && [$box yMin] <= $notch_y1 && [$box xMax] >= $notch_x2 && [$box yMax] >= $notch_y2} {
      set covered 1
    }
  }
  verdict $covered notch_routing_$layer "routing blockage over the notch"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] notch_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    incr rows_inside
  }
}
verdict [expr {!$rows_inside}] notch_rows "$rows_inside rows inside"

# utilisation over the L at the start of placement, taps left out as in the outline formula
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set l_area [expr {[microns $width] * [microns $height] - [microns [expr {$notch_x2 - $notch_x1}]] * [microns [expr {$notch_y2 - $notch_y1}]]}]
set utilisation [expr {100.0 * $area / $l_area}]
verdict [expr {abs($utilisation - 54.0) <= 1.0}] utilisation "[format %.2f $utilisation]% of the L at the start of placement (54 +- 1)"

# pins
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $width} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == $height} {
    set side north
  } else {
    set side none
  }
  set expected ""
  switch -glob -- $name {
    ref_* - coef_* { set expected west }
    fb_* - obs_clk - obs_rst_n - core_clk - core_rst_n - scan_clk { set expected south }
    ring_* - scan_* { set expected north }
  }
  if {$side ne $expected} {
    lappend sides "$name on $side, not $expected"
  } elseif {$side eq "north" && [$box xMax] > $notch_x1} {
    lappend sides "$name over the notch"
  }
}
verdict [expr {![llength $sides]}] pin_sides "[llength $sides] misplaced [lrange $sides 0 4]"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 18}] macro_count "[llength $macros] macros"
set faults {}
set highest 0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set highest [expr {max($highest, [$box yMax])}]
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name in [$macro getOrient]"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height || [overlaps $box {*}$notch]} {
    lappend faults "$name outside the L"
  }
  if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
    lappend faults "$name not fixed"
  }
  # pins face a channel of at least 6 um
  set facing_left [expr {[$macro getOrient] in {R0 MX}}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$facing_left} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {$gap >= 0 && $gap < 6 * $dbu} {
      lappend faults "$name pin channel [format %.2f [microns $gap]] um"
    }
  }
}
verdict [expr {![llength $faults]}] macros "[llength $faults] faults [lrange $faults 0 4]"
set strip [microns [expr {$height - $highest}]]
verdict [expr {$strip >= 10.0}] north_strip "[format %.2f $strip] um between the macros and the north edge"

# scan
set plain {}
set unconnected {}
set scan_flops 0
set synchroniser_flops 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ($enable ne $scan_enable && ![string match *scan_en* [$enable getName]])} {
      lappend unconnected [$inst getName]
    }
  } elseif {[string match DFFASRHQN* $master]} {
    incr synchroniser_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
verdict [expr {$scan_flops > 0 && ![llength $plain]}] scan_flops \
  "$scan_flops scan flops, $synchroniser_flops synchroniser flops, [llength $plain] others [lrange $plain 0 4]"
verdict [expr {![llength $unconnected]}] scan_enable "[llength $unconnected] scan flops without scan_en on SE"

# routing layers
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top eq "M7" && [$block getMinRoutingLayer] >= 1}] routing_layers "signals on $lowest to $top"

if {$failures} {
  puts "FAIL $failures checks failed"
  exit 1
}
puts "PASS every floorplan and scan check"

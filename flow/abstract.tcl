# the block's abstract: the L outline, its pins, and M1 to M7 blocked over the L
if {![info exists build]} {
  set build $::env(BUILD)
  set top dpd_observer
}
if {[ord::get_db_block] eq "NULL"} {
  read_db $build/6_final.odb
}
if {![info exists views]} {
  set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
}
file mkdir $views

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set clock_ports {core_clk obs_clk ring_clk scan_clk}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# notch
# the floorplan blocks every routing layer over the notch at the die's north-east corner
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
  dict set notch $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $blocked_layers {
  if {![dict exists $notch $layer]} {
    error "no obstruction on $layer at the north-east corner, so the notch is unknown"
  }
}
set notch_box [dict get $notch M1]
foreach layer $blocked_layers {
  if {[dict get $notch $layer] ne $notch_box} {
    error "the notch obstruction on $layer differs from the one on M1"
  }
}
set outline [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::newSetFromRect {*}$notch_box]]

# pins
set signal_pins {}
set supply_pins {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "port [$bterm getName] has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [list [$bterm getName] [$bterm getSigType] $shapes]
  } else {
    lappend signal_pins [list [$bterm getName] [$bterm getIoType] $shapes]
  }
}
foreach use {POWER GROUND} {
  if {[lsearch -index 1 $supply_pins $use] < 0} {
    error "no $use port with pin shapes"
  }
}

# openings
# each pin stays reachable through an opening of one spacing around it on its own layer
set openings {}
foreach pin [concat $signal_pins $supply_pins] {
  foreach shape [lindex $pin 2] {
    lassign $shape layer xl yl xh yh
    if {$layer ni $blocked_layers} {
      error "pin [lindex $pin 0] lies on $layer, outside M1 to M7"
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    set opening [odb::bloatSet [odb::newSetFromRect $xl $yl $xh $yh] $spacing]
    if {[dict exists $openings $layer]} {
      set opening [odb::orSet [dict get $openings $layer] $opening]
    }
    dict set openings $layer $opening
  }
}

set lef_path $views/$top.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

proc write_ports {lef shapes} {
  puts $lef "    PORT"
  set current ""
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer xl yl xh yh
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        RECT [um $xl] [um $yl] [um $xh] [um $yh] ;"
  }
  puts $lef "    END"
}

foreach pin $signal_pins {
  lassign $pin name direction shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}] ;"
  write_ports $lef $shapes
  puts $lef "  END $name"
}
foreach pin $supply_pins {
  lassign $pin name use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  write_ports $lef $shapes
  puts $lef "  END $name"
}

# obstructions
# OVERLAP comes last: a reader whose technology has no OVERLAP layer (the kit's
# has it commented out) drops what follows it in OBS, and keeps the metals
puts $lef "  OBS"
foreach layer $blocked_layers {
  set covered $outline
  if {[dict exists $openings $layer]} {
    set covered [odb::subtractSet $outline [dict get $openings $layer]]
  }
  puts $lef "    LAYER $layer ;"
  foreach rect [odb::getRectangles $covered] {
    puts $lef "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;"
  }
}
puts $lef "    LAYER OVERLAP ;"
foreach rect [odb::getRectangles $outline] {
  puts $lef "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;"
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "abstract $lef_path: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins, notch [lmap value $notch_box {um $value}]"

source flow/common.tcl

# kit views, kept in every checkpoint
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef

read_verilog $build/1_synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# every plain flop takes its scan twin, with the shift enable on scan_en and the
# scan input tied low until the chains are stitched. the asynchronous-reset flops
# of the synchroniser wrappers have no scan twin and stay out of scan.
set scan_enable [$block findNet scan_en]
set scan_input_low [odb::dbNet_create $block scan_input_low]
set tie [odb::dbInst_create $block [$db findMaster $tie_low] scan_input_tie]
[$tie findITerm L] connect $scan_input_low
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_input_low
  incr swapped
}
puts "scan flops: $swapped"

# outline
# frozen at the RTL freeze (205.2 by 205.2 um, notch 82.08 by 71.28 um), so that
# a later synthesis cannot move the die. the cell area is still measured for the
# starting utilisation over the L.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width 205.20
set height 205.20
set notch_width 82.08
set notch_height 71.28
set notch_left [expr {$width - $notch_width}]
set notch_bottom [expr {$height - $notch_height}]
set outline_area [expr {$width * $height - $notch_width * $notch_height}]

# placement sizes snap to 2.16 um, which holds whole rows, sites and M4 tracks
set grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set report [open $build/floorplan_size.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "scan_flops $swapped"
puts $report "width_um [format %.2f $width]"
puts $report "height_um [format %.2f $height]"
puts $report "notch_um [format %.2f $notch_width] [format %.2f $notch_height]"
puts $report "l_area_um2 [format %.1f $outline_area]"
puts $report "utilisation_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $outline_area}]]"
close $report

# a two-row margin keeps the edge rails and their vias inside the die
set margin 0.54
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site $site
source $platform/openRoad/make_tracks.tcl

# notch
# rows stop at the notch, and the notch is kept clear of cells and of every routing layer.
# the row just below the notch stops there too, because its upper rail would lie
# on the notch edge and be cut by the blockage.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set row_top [[$row getBBox] yMax]
  if {$row_top < round($notch_bottom * $dbu)} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {(round($notch_left * $dbu) - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $count $spacing
}
set notch [list $notch_left $notch_bottom $width $height]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $notch -layer $layer
}

# macros
# face-to-face pairs: the left bank is mirrored so that both pin edges face a
# common channel. only R0 and MY keep the M4 pins on their tracks.
set macro_width 8.36
set macro_height 42.0
set channel 6.48
set pair_width [expr {2 * $macro_width + $channel}]
set groups {reference {} feedback {} log {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {[regexp -nocase {log} $name]} {
    dict lappend groups log $inst
  } elseif {[regexp -nocase {(^|[._])(ref|reference)} $name]} {
    dict lappend groups reference $inst
  } elseif {[regexp -nocase {(^|[._])(fb|feedback)} $name]} {
    dict lappend groups feedback $inst
  } else {
    error "macro $name belongs to no group"
  }
}
foreach {group count} {reference 8 feedback 8 log 2} {
  set members [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $groups $group]]
  if {[llength $members] != $count} {
    error "$group group has [llength $members] macros, expected $count"
  }
  dict set groups $group $members
}

set channels {}
proc place_pairs {members x y columns row_pitch} {
  global macro_width pair_width channel channels
  set index 0
  foreach {left right} $members {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set pair_x [expr {$x + $column * $pair_width}]
    set pair_y [expr {$y - $row * $row_pitch}]
    place_macro -macro_name [$left getName] -location [list $pair_x $pair_y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$pair_x + $macro_width + $channel}] $pair_y] -orientation R0
    lappend channels [list [expr {$pair_x + $macro_width}] $pair_y [expr {$pair_x + $macro_width + $channel}] [expr {$pair_y + 42.0}]]
    incr index
  }
}

# reference banks: one row of four pairs along the notch, 10 um clear of the north edge
set reference_x [expr {$notch_left - 2.16 - 4 * $pair_width}]
set reference_y [expr {floor(($height - 10.8 - $macro_height) / $grid) * $grid}]
place_pairs [dict get $groups reference] $reference_x $reference_y 4 0

# feedback banks: two rows of two pairs under the notch
set row_gap 4.32
set feedback_x [expr {$notch_left + 2.16}]
set feedback_y [expr {$notch_bottom - 4.32 - $macro_height}]
place_pairs [dict get $groups feedback] $feedback_x $feedback_y 2 [expr {$macro_height + $row_gap}]

# log pair: lower leg, east of the coefficient pins
set log_x [snap [expr {0.2 * $width}] $grid]
set log_y [snap [expr {0.15 * $height}] $grid]
place_pairs [dict get $groups log] $log_x $log_y 1 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
set pin_width 0.024
set pin_length 0.5
set centre [snap [expr {$width / 2}] 0.048]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$centre + 2.016}] 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$centre - 2.016}] 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
set feedback_start [snap [expr {$width * 0.55}] 0.048]
place_pin -pin_name obs_clk -layer M5 -location [list $feedback_start 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
place_pin -pin_name obs_rst_n -layer M5 -location [list [expr {$feedback_start + 2.016}] 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list 6.048 $height] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
place_pin -pin_name ring_rst_n -layer M5 -location [list 8.064 $height] -pin_size [list $pin_width $pin_length] -force_to_die_boundary

set_io_pin_constraint -pin_names {fb_valid fb_data*} -region bottom:[expr {$feedback_start + 4}]-[expr {$width - 4}]
set_io_pin_constraint -pin_names {ref_valid ref_data* ref_trigger} -region left:$notch_bottom-[expr {$height - 4}]
set_io_pin_constraint -pin_names {coef_strobe coef_data*} -region left:[expr {0.25 * $height}]-[expr {$notch_bottom - 2}]
set_io_pin_constraint -pin_names {ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_node_id*} \
  -region top:12-[expr {0.3 * $width}]
set_io_pin_constraint -pin_names {scan_mode scan_en scan_in* scan_out*} \
  -region top:[expr {0.3 * $width}]-[expr {$notch_left - 4}]
place_pins -hor_layers M4 -ver_layers M5

# pin channels
# soft blockages keep global placement out of the channels, so that the later
# hold buffers of the macro inputs (about five each) still find room there
foreach region $channels {
  create_blockage -region $region -soft
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.08 -halo_width_y 1.08

write_db $build/2_1_floorplan.odb

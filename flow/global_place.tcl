source flow/common.tcl

read_db $build/2_2_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# constraints before any change
if {![check_setup -verbose]} {
  error "check_setup is not clean"
}

# supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid of $net is not connected"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# clock cells
# the muxes and gates are placed by hand at the trunk taps later, so the
# resizer leaves them and their inputs as the wrappers name them. scan_clk is
# no clock in this mode and would otherwise be buffered as data.
set clock_cells 0
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)u_(mux|select_inverter|icg)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr clock_cells
  if {[regexp {u_icg$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "clock cells kept: $clock_cells"

# global placement
# wirelength only. timing-driven placement and repair belong to the place stage,
# which starts from this checkpoint. routability mode is left off: at 54% the L
# has room, and its inflation loop took most of the time without lowering the overflow.
global_placement -density 0.60

write_db $build/3_1_global.odb

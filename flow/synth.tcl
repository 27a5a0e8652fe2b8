yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set top dpd_observer

# liberty, slow corner, every threshold flavour
file mkdir $build/lib
set libraries {}
foreach flavour {L R SL} {
  foreach pattern {AO_*VT_SS_nldm_211120.lib.gz INVBUF_*VT_SS_nldm_220122.lib.gz OA_*VT_SS_nldm_211120.lib.gz
                   SIMPLE_*VT_SS_nldm_211120.lib.gz SEQ_*VT_SS_nldm_220123.lib} {
    set name asap7sc7p5t_[string map [list * $flavour] $pattern]
    set plain $build/lib/[file rootname [file tail $name]]
    if {[file extension $name] eq ".gz"} {
      exec gzip -dc $platform/lib/NLDM/$name > $plain
    } else {
      file copy -force $platform/lib/NLDM/$name $build/lib/$name
      set plain $build/lib/$name
    }
    lappend libraries $plain
  }
}
set flop_library [lsearch -inline $libraries *SEQ_LVT_SS*]
set memory_library $platform/lib/NLDM/fakeram7_256x32.lib

# DFFHQx4 has no scan twin, so the flops map to DFFHQN and take scan by swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}

foreach library [concat $libraries [list $memory_library]] {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions \
  -G MULTIPLIER_COUNT=$::env(MULTIPLIER_COUNT) {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# mapping partitions
# ABC maps a module to the delay of its slowest path whenever the target is out
# of reach, so mapped flat the whole block was relaxed to the single slowest
# path (745 ps by ABC's estimate, run 6). Each unit of the plan is therefore
# mapped in an ABC run of its own and flattened afterwards. The small
# arithmetic modules and the wrappers are flattened into their units first,
# so that constant operands still fold.
set partitions {}
if {$::env(SYNTH_PARTITIONS)} {
  set partitions {basis_generator capture_control capture_memory coefficient_bank complex_multiplier
                  cordic correlator estimation_engine fb_crossing fractional_delay lms_update log_writer
                  product_scheduler reciprocal register_file ring_node rls_update sample_reader sequencer}
}
foreach module $partitions {
  # the module exists, by name or by parameterised name
  select -assert-min 1 $module*
  select -clear
  setattr -mod -set keep_hierarchy 1 $module*
}

# the stock carry lookahead is Brent-Kung. Kogge-Stone took the worst
# unplaced path from -310 to -148 ps for 8% more cells.
synth -top $top -flatten -noabc -booth -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -flatten -noabc -run fine:

# registers keep their rtl names
opt -purge
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_library {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
# ABC maps to 650 ps and not to the 941 ps period, because it stretches every
# stage to its target and placement then adds 150 to 200 ps of wire
set mapping_target $::env(MAPPING_TARGET)
abc -D $mapping_target {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr

# cells and area of each mapped unit, before the units are flattened
tee -o $build/synth_units.txt stat {*}$liberty_args -liberty $memory_library

# one flat netlist again, with the instance path in every name
setattr -mod -unset keep_hierarchy
flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $build/synth_check.txt check
tee -o $build/synth_stats.txt stat {*}$liberty_args -liberty $memory_library
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

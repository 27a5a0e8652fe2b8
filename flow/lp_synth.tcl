# release 1.2: the release's synthesis, with ABC given only the Liberty of the
# flavours in LP_MAPPING_FLAVOURS. the wrapper is defined ahead of the script,
# since yosys -import keeps a command of the same name that already exists.
proc abc {args} {
  set kept {}
  foreach argument $args {
    if {[llength $kept] && [lindex $kept end] eq "-liberty"
        && [regexp {_(L|R|SL)VT_} [file tail $argument] -> flavour] && $flavour ni $::env(LP_MAPPING_FLAVOURS)} {
      set kept [lrange $kept 0 end-1]
      continue
    }
    lappend kept $argument
  }
  puts "abc mapping libraries: [llength [lsearch -all $kept -liberty]] of [llength [lsearch -all $args -liberty]]"
  yosys abc {*}$kept
}

source flow/synth.tcl

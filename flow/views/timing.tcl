# Port timing of a view

foreach name {DESIGN CORNER LIBS VIEW_SDC SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 2
  }
}
suppress_msg 1212
source [file join [file dirname [info script]] port_slacks.tcl]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# A level's early views, read for hold, where the level holds one
if {[info exists ::env(EARLY_LIBS)]} {
  foreach lib $::env(EARLY_LIBS) {
    read_liberty -min $lib
  }
}

# Time the routed netlist with its parasitics, or the Liberty view in a wrapper of the same ports
if {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne ""} {
  # The view gives the latest path to each output and the early view its earliest, read for hold
  if {![info exists ::env(MODEL_EARLY_LIB)] || $::env(MODEL_EARLY_LIB) eq ""} {
    puts "views: MODEL_EARLY_LIB is not set"
    exit 2
  }
  read_liberty -max $::env(MODEL_LIB)
  read_liberty -min $::env(MODEL_EARLY_LIB)

  # Copy the port declarations from the head of the netlist
  set netlist [open $::env(PORTS_NETLIST) r]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+);} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $::env(SLACKS).wrapper.v
  set out [open $wrapper w]
  puts $out "module $::env(DESIGN)_view ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out " $::env(DESIGN) u_view ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design $::env(DESIGN)_view
  puts "views: wrapped the $::env(DESIGN) cell of $::env(MODEL_LIB) in its [llength $names] ports"
} else {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
  puts "views: read $::env(DESIGN) and $::env(SPEF) at the $::env(CORNER) corner"
}

# Time the ports with the stand-alone constraints
# With INPUT_TRANSITION_PS the inputs are driven as the Liberty views are written: no driving cell,
# and that transition at every input.
if {[info exists ::env(INPUT_TRANSITION_PS)] && $::env(INPUT_TRANSITION_PS) ne ""} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(VIEW_SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_input_transition $::env(INPUT_TRANSITION_PS) [all_inputs]
  puts "views: read $::env(VIEW_SDC), inputs switching in $::env(INPUT_TRANSITION_PS) ps without driving cells"
} else {
  read_sdc $::env(VIEW_SDC)
  puts "views: read $::env(VIEW_SDC)"
}
write_port_slacks $::env(SLACKS)

# Constraints and their checks

# Leave scan_en free, so that shift paths are timed and repaired too
set ::flow_scan_free 1

# Read the SDC and fail on any warning, which includes a name that matches nothing
utl::teeStringBegin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $sdc_log]
if {[llength $sdc_warnings]} {
  error "constraints: [llength $sdc_warnings] warnings while reading the SDC, first: [lindex $sdc_warnings 0]"
}

# Estimate wires with the kit's values, clock wires as on M5 rather than the kit's slower average
source $::env(RC_TCL)
set_wire_rc -clock -layer M5

# Fail on an unconstrained endpoint, an unclocked register, a loop or a stray generated clock
# Resets have no input delay on purpose: set_max_delay bounds them, and a pin that such a bound
# reaches is constrained although check_setup lists it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unconstrained {}
set floating 0
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*unconstrained endpoint*" $section]} {
      error "constraints: check_setup: $section"
    }
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  set endpoint [get_pins -quiet $pin]
  if {$endpoint eq ""} {
    set endpoint [get_ports $pin]
  } elseif {[string match */SI $pin] && [get_nets -quiet -of_objects $endpoint] in {"" NULL}} {
    incr floating
    continue
  }
  set paths [find_timing_paths -to $endpoint -path_delay max]
  if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend unconstrained $pin
  }
}
if {[llength $unconstrained]} {
  error "constraints: [llength $unconstrained] unconstrained endpoints, first: [lindex $unconstrained 0]"
}

# Scan inputs float until the chains are stitched after global placement
if {$floating} {
  puts "constraints: $floating scan inputs not stitched yet, left out"
}
puts "constraints: read [llength $::env(SDC_FILES)] files, every endpoint constrained"

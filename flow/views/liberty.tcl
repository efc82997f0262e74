# Liberty view of one corner

foreach name {DESIGN CORNER LIBS INPUT_DB SPEF SDC OUTPUT_LIB INPUT_TRANSITION_PS UNCLOCKED_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 2
  }
}

# Read the routed database with this corner's Liberty alone
# With several corners loaded, every view would get the slow corner's clock to output.
read_db $::env(INPUT_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
puts "views: read $::env(DESIGN) from $::env(INPUT_DB) at the $::env(CORNER) corner"

# Read the functional constraints without their port drivers, with the clocks propagated
# write_timing_model would fold a driving cell into every arc, which the level above adds again
# through its own nets. Scan enable is left free, as in the flow, so that shift arcs are kept.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::flow_scan_free 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Give every input the transition that the level above drives into it
set_input_transition $::env(INPUT_TRANSITION_PS) [all_inputs]
read_spef $::env(SPEF)
puts "views: read $::env(SDC) and $::env(SPEF), inputs switching in $::env(INPUT_TRANSITION_PS) ps"

# Write the view
set lib_file $::env(OUTPUT_LIB)
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $lib_file
puts "views: wrote $lib_file"

# List the setup and hold values of the view
# Each entry is {pin clock side edge line value}, side max for setup and min for hold, edge the
# data's transition and line the index of the values line in the file.
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file
set sides {setup_rising max hold_rising min}
set arcs {}
set pin ""
set clock ""
set side ""
set edge ""
set index 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)";} $line -> clock
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    set side [expr {[dict exists $sides $type] ? [dict get $sides $type] : ""}]
  }
  if {$side ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
    lappend arcs [list $pin $clock $side $edge $index $value]
  }
  incr index
}

# Clock each checked input by the clocks of its arcs, with no uncertainty
# Resets and test inputs keep the values that write_timing_model gives them, since exceptions from
# the ports bound their paths, not a clocked input delay.
proc unclocked {pin} {
  foreach pattern $::env(UNCLOCKED_PORTS) {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}
set_clock_uncertainty 0 [all_clocks]
set clocked {}
foreach arc $arcs {
  lassign $arc pin clock
  if {[unclocked $pin] || ([dict exists $clocked $pin] && $clock in [dict get $clocked $pin])} {
    continue
  }
  set extra [expr {[dict exists $clocked $pin] ? "-add_delay" : ""}]
  set_input_delay 0 -clock [get_clocks $clock] {*}$extra [get_ports $pin]
  dict lappend clocked $pin $clock
}
puts "views: [llength $arcs] setup and hold values, [dict size $clocked] inputs timed again"

# Find a margin from the timer: the period less the slack for setup, the negative slack for hold
proc margin {pin clock side edge} {
  set paths [find_timing_paths -path_delay $side -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$side eq "max"} {
    return [expr {[sta::time_sta_ui [[get_clocks $clock] period]] - $slack}]
  }
  return [expr {-$slack}]
}

# Add the on-chip variation that write_timing_model leaves out
# write_timing_model sets the derates aside, so its margins count the data paths and clock tree
# inside the level at nominal delay. Each margin is found again with the SDC's derates, and once
# without them to prove that the timer and the view agree.
set derated {}
foreach arc $arcs {
  lassign $arc pin clock side edge index
  if {[dict exists $clocked $pin]} {
    dict set derated $index [margin $pin $clock $side $edge]
  }
}
unset_timing_derate
set mismatches 0
set largest 0.0
foreach arc $arcs {
  lassign $arc pin clock side edge index value
  if {![dict exists $derated $index] || [dict get $derated $index] eq ""} {
    continue
  }
  set nominal [margin $pin $clock $side $edge]
  if {$nominal eq "" || abs($nominal - $value) > 0.5} {
    puts "views: $pin $side $edge against $clock, the view has $value ps and the timer $nominal ps"
    incr mismatches
    continue
  }
  set margin [dict get $derated $index]
  set largest [expr {max($largest, $margin - $value)}]
  lset lines $index [regsub {values\("[^"]+"\)} [lindex $lines $index] [format {values("%.5f")} $margin]]
}
if {$mismatches} {
  puts "views: $mismatches margins differ between the view and the timer"
  file delete $lib_file
  exit 1
}

puts [format "views: derated %d margins, by up to %.1f ps" [dict size $derated] $largest]

# Limit every data input's transition to the one that the margins assume
# The margins hold for inputs that switch in that transition, so the level above must drive the
# pins no slower. Clock pins keep the limit of their tree.
set limited {}
foreach line $lines next [lrange $lines 1 end] {
  lappend limited $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && ![regexp {clock : true;} $next]} {
    lappend limited [format {%smax_transition : %.4f;} $indent $::env(INPUT_TRANSITION_PS)]
  }
}
puts "views: [expr {[llength $limited] - [llength $lines]}] data inputs limited to $::env(INPUT_TRANSITION_PS) ps"

# Write the view again
set file [open $lib_file w]
puts -nonewline $file [join $limited "\n"]
close $file
puts "views: wrote $lib_file with the derated margins and the limits"

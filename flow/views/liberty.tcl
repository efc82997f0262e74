# Liberty view of one corner

foreach name {DESIGN CORNER LIBS INPUT_DB SPEF SDC OUTPUT_LIB OUTPUT_EARLY_LIB INPUT_TRANSITION_PS UNCLOCKED_PORTS} {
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
# A level's early views, read for hold, where the level holds one
if {[info exists ::env(EARLY_LIBS)]} {
  foreach lib $::env(EARLY_LIBS) {
    read_liberty -min $lib
  }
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

# Write the early view
# write_timing_model gives each output one arc from each clock, from the latest path, so a level
# above that reads hold from it sees the output change later than it can. The early view moves the
# delays of each clock to output arc by the difference between the earliest and the latest
# register-launched path to its output, found without derates as the arcs were written, and keeps
# everything else. The level above reads it for hold (read_liberty -min) beside the view itself.
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend ports [get_full_name $source] $clock
    }
  }
  return $ports
}

# Arrival at an output through a path launched by a register on one of the clocks, latest or earliest
proc register_arrival {port clocks edge side} {
  set found ""
  foreach clock $clocks {
    foreach path [find_timing_paths -path_delay $side -from $clock -${edge}_to [get_ports $port] \
        -group_path_count 20 -endpoint_path_count 20] {
      if {[[get_property $path startpoint] instance] eq "NULL"} {
        continue
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
        set found $arrival
      }
      break
    }
  }
  return $found
}

set clock_sources [clock_ports]
set early $limited
set pin ""
set direction ""
set related ""
set type ""
set table ""
set shifts {}
set moved 0
set index 0
foreach line $limited {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
  if {$direction eq "output" && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} \
      && [regexp {values\("([^"]+)"\)} $line -> values]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set key "$pin $related $edge"
    if {![dict exists $shifts $key]} {
      if {![dict exists $clock_sources $related]} {
        puts "views: $pin has an arc from $related, which is no clock's source"
        exit 1
      }
      set clocks [dict get $clock_sources $related]
      set latest [register_arrival $pin $clocks $edge max]
      set earliest [register_arrival $pin $clocks $edge min]
      if {$latest eq "" || $earliest eq ""} {
        puts "views: no register-launched path from $related to $pin $edge, so its early arc is unknown"
        exit 1
      }
      dict set shifts $key [expr {min(0.0, $earliest - $latest)}]
    }
    set shift [dict get $shifts $key]
    set shifted [lmap value [split $values ","] { format %.5f [expr {[string trim $value] + $shift}] }]
    lset early $index [regsub {values\("[^"]+"\)} $line "values(\"[join $shifted ,]\")"]
    incr moved
  }
  incr index
}
if {![dict size $shifts]} {
  puts "views: no clock to output arc found for the early view"
  exit 1
}
set largest 0.0
dict for {key shift} $shifts {
  set largest [expr {min($largest, $shift)}]
}
set early [lmap line $early {
  regsub "^library \\($::env(DESIGN)_$::env(CORNER)\\)" $line "library ($::env(DESIGN)_$::env(CORNER)_early)"
}]
set file [open $::env(OUTPUT_EARLY_LIB) w]
puts -nonewline $file [join $early "\n"]
close $file
puts [format "views: wrote %s, %d clock to output arcs of %d outputs and edges moved earlier by up to %.1f ps" \
  $::env(OUTPUT_EARLY_LIB) $moved [dict size $shifts] [expr {-$largest}]]

# Partition abstract

read_db $::env(ABSTRACT_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
source $::env(RC_TCL)

# Write the physical view once
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "abstract: wrote $::env(ABSTRACT_LEF)"
}

# Read the constraints without their port drivers, with the clock tree propagated
# write_timing_model would otherwise fold the driving cell into every arc (about 25 ps on ASAP7),
# which the top adds again through its own nets. Scan enable is left free so that shift arcs are kept.
# The port delays are set aside by write_timing_model, so they are read against the bare clock here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::flow_scan_free 1
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Give every input the transition that the top drives into the partition's pins
# Without a driving cell the ports switch in no time, which makes the first cell behind each pin
# and the root of the clock tree about 20 ps faster than they are at the top.
set input_transition [expr {[info exists ::env(INPUT_TRANSITION_PS)] ? $::env(INPUT_TRANSITION_PS) : 60}]
set_input_transition $input_transition [all_inputs]
puts "abstract: inputs switch in $input_transition ps"

# Time the routed wires from their extraction, or a placed partition's wires from their estimate
# The estimate serves only the early views that continuous integration places the top against.
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
  puts "abstract: wires estimated from placement"
}
report_checks -path_delay max -format end -group_path_count 3

# Report clk_core's insertion from the partition's pin to its sinks, as the view is timed
# The top adds this to its own arrival at the pin. The routed partition's report counts the SDC's
# driving cell on the clock port too, about 29 ps more on the placed partition, which the top's own
# net replaces.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "INF" && $arrival ne "-INF"} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "abstract: no clk_core sink has an arrival"
}
set sorted [lsort -real $arrivals]
set clock_report [open $::env(REPORT_DIR)/abstract_clock_$::env(CORNER).txt w]
puts $clock_report [format "clk_core sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f" [llength $arrivals] \
  [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end]]
close $clock_report
puts "abstract: clk_core insertion from the pin at $::env(CORNER): [exec cat $::env(REPORT_DIR)/abstract_clock_$::env(CORNER).txt]"

# Write this corner's timing view
# One corner is loaded in each session, or every view gets the slow corner's clock to output.
set lib_file $::env(ABSTRACT_LIB)
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $lib_file
puts "abstract: wrote $lib_file at $::env(CORNER)"

# Read the setup and hold values of the view
# Each is {pin clock side edge line value}: side max for setup and min for hold, edge the data
# pin's transition, line the index of its values line in the file.
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file
set sides {setup_rising max hold_rising min}
set arcs {}
set pin ""
set related ""
set side ""
set edge ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set side [expr {[dict exists $sides $type] ? [dict get $sides $type] : ""}]
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$side ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
    lappend arcs [list $pin $related $side $edge $index $value]
  }
}

# Find an input's setup or hold margin from the timer, on a clocked input delay of 0
# With no uncertainty and the capture one period later, the setup margin is the period less the
# slack, and the hold margin is the negative slack. An arc with no such path keeps its value.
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

# Clock every checked input by its arc's clock, with no uncertainty
# The resets and test inputs keep the values that write_timing_model gives them: their paths are
# bounded by exceptions from the ports, not by a clocked input delay.
set unclocked {core_rst_n rx_rst_n ring_rst_n scan_en test_mode}
set_clock_uncertainty 0 [all_clocks]
set checked {}
foreach arc $arcs {
  lassign $arc pin clock
  if {$pin ni $unclocked && ![dict exists $checked $pin]} {
    dict set checked $pin $clock
  }
}
dict for {pin clock} $checked {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
}
puts "abstract: [llength $arcs] setup and hold values in the view, [dict size $checked] inputs checked again"

# Add the on-chip variation that write_timing_model leaves out
# write_timing_model sets the derates aside, so its margins count the data paths and the clock tree
# inside the partition at their nominal delays, where a flat run derates them by 5% each way. The
# margins are found again with the derates, and once without them to prove that they match the view.
set derated {}
foreach arc $arcs {
  lassign $arc pin clock side edge index value
  if {[dict exists $checked $pin] && [dict get $checked $pin] eq $clock} {
    dict set derated $index [margin $pin $clock $side $edge]
  }
}
unset_timing_derate
set mismatches 0
set largest 0
foreach arc $arcs {
  lassign $arc pin clock side edge index value
  if {![dict exists $derated $index] || [dict get $derated $index] eq ""} {
    continue
  }
  set nominal [margin $pin $clock $side $edge]
  if {$nominal eq "" || abs($nominal - $value) > 0.5} {
    puts "abstract: $pin $side $edge against $clock, the view has $value ps and the timer $nominal ps"
    incr mismatches
    continue
  }
  set margin [dict get $derated $index]
  set largest [expr {max($largest, $margin - $value)}]
  lset lines $index [regsub {values\("[^"]+"\)} [lindex $lines $index] [format {values("%.5f")} $margin]]
}
if {$mismatches} {
  puts "abstract: $mismatches margins differ from the view, so it is left without the derates"
  exit 1
}

# Write the view again with the derated margins
set file [open $lib_file w]
puts -nonewline $file [join $lines "\n"]
close $file
puts [format "abstract: derated [dict size $derated] margins in $lib_file, by up to %.1f ps" $largest]

# Limit every data input's transition to the one that the margins assume
# The view's margins hold for inputs that switch in the given transition, so the top's repair must
# deliver no slower a slope at the pins. Clock pins keep the tree's own limit.
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file
set limited 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[regexp {^\s*direction : input;} [lindex $lines $index]]
      && ![regexp {clock : true;} [lindex $lines [expr {$index + 1}]]]} {
    set indent [regsub {direction.*} [lindex $lines $index] ""]
    set lines [linsert $lines [expr {$index + 1}] [format {%smax_transition : %.4f;} $indent $input_transition]]
    incr limited
  }
}
set file [open $lib_file w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "abstract: $limited data inputs limited to a $input_transition ps transition"

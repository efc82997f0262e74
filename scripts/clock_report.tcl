# Clock latency and skew by region

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "clock_report: $name is not set"
    exit 2
  }
  return $default
}

# Stop on anything that cannot be read
proc cannot_judge {message} {
  puts "clock_report: cannot judge: $message"
  puts "clock_report: FAIL, cannot judge"
  exit 2
}

# Take a limit, which a setting may tighten but never loosen
proc limit {name value} {
  set given [setting $name $value]
  if {![string is double -strict $given]} {
    cannot_judge "$name is $given, not a number"
  }
  if {$given > $value} {
    cannot_judge "$name $given is looser than the specification's $value"
  }
  return $given
}

# Read the inputs and limits
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set peer_netlist [setting PEER_NETLIST]
set peer_spef [setting PEER_SPEF]
set libs [setting LIBS]
set sdc_files [setting SDC flow/sdc/tte_top.func.sdc]
set clocks [setting CLOCKS propagated]
set report [setting REPORT]
set max_latency [limit MAX_LATENCY_PS 595]
set max_skew [limit MAX_SKEW_PS 100]
set port_center 545
set port_window [limit PORT_WINDOW_PS 25]
set port_earliest_limit [expr {$port_center - $port_window}]
set port_latest_limit [expr {$port_center + $port_window}]
if {$clocks ni {propagated ideal}} {
  cannot_judge "CLOCKS is $clocks, not propagated or ideal"
}
foreach file [concat $libs [list $top_netlist $top_spef $peer_netlist $peer_spef] $sdc_files] {
  if {![file readable $file]} {
    cannot_judge "$file: no such file"
  }
}
foreach lib $libs {
  if {[regexp {^asap7sc7p5t_} [file tail $lib]] && ![regexp {_SS_} [file tail $lib]]} {
    cannot_judge "$lib is not a slow corner library"
  }
}
catch {suppress_msg 1212}

# Read the slow corner's Liberty and both netlists
foreach lib $libs {
  if {[catch {read_liberty $lib} error]} {
    cannot_judge "$lib: $error"
  }
}
foreach netlist [list $peer_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} error] || !$error} {
    cannot_judge "$netlist: $error"
  }
}
if {[catch {link_design tte_top} linked] || !$linked} {
  cannot_judge "tte_top does not link: $linked"
}
puts "clock_report: linked tte_top from $top_netlist and $peer_netlist"

# Fail on a cell without Liberty, other than taps and fill
set references {}
foreach cell [get_cells -hierarchical *] {
  dict incr references [get_property $cell ref_name]
}
set missing {}
dict for {name count} $references {
  if {$name ne "tte_peer" && ![llength [get_lib_cells -quiet */$name]]
      && ![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[RLS]+$} $name]} {
    lappend missing "$name ($count)"
  }
}
if {[llength $missing]} {
  cannot_judge "cells without Liberty: [join $missing {, }]"
}

# Find the partitions, SRAMs and regional gates by cell
set partitions [lsort [lmap cell [get_cells -filter "ref_name == tte_peer" *] { get_full_name $cell }]]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_R" *]
puts "clock_report: [llength $partitions] partitions, [llength $sram_cells] SRAMs, [llength $gate_cells] regional gates"
if {[llength $partitions] != 8} {
  cannot_judge "[llength $partitions] instances of tte_peer, the plan has 8"
}
if {[llength $sram_cells] != 10} {
  cannot_judge "[llength $sram_cells] SRAMs, the plan has 10"
}

# Read the parasitics of the top and of each partition copy
if {[catch {read_spef $top_spef} error] || !$error} {
  cannot_judge "$top_spef: $error"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $peer_spef} error] || !$error} {
    cannot_judge "$peer_spef for $partition: $error"
  }
}
puts "clock_report: read $top_spef, and $peer_spef for each partition"

# Read the functional constraints
# The port delays do not move a clock arrival, so they are read without the tree's reference pins,
# which would time the flat design once for each port group.
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} error]} {
    cannot_judge "$sdc: $error"
  }
  puts "clock_report: read $sdc"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "clock_report: $clocks clocks"

# Time the design
sta::worst_slack_cmd max
set core_clock [get_clocks clk_core]
set rise_edge [expr {[$core_clock time rise] * 1e12}]

# Collect every clk_core sink: register clock pins and SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  if {![regexp {^(ICG|fakeram)} [[[$pin instance] cell] name]]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
foreach sram $sram_cells {
  set pin [get_pins -quiet [get_full_name $sram]/clk]
  if {![llength $pin]} {
    cannot_judge "[get_full_name $sram] has no clk pin"
  }
  lappend sinks $pin
}
puts "clock_report: $register_count registers and [llength $sram_cells] SRAM clock pins on clk_core"

# Find each sink's late arrival and the gate on its clock path
# With ideal clocks the timer still adds the wire and cell delays of the clock network to a clock
# pin's arrival, though the checks ignore them, so every sink is given 0 ps instead.
set latency {}
set gate_of {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    cannot_judge "no clk_core arrival at $name"
  }
  if {$clocks eq "ideal"} {
    dict set latency $name 0.0
  } else {
    dict set latency $name [expr {[$path arrival] * 1e12 - $rise_edge}]
  }
  set gate ""
  foreach step [$path pins] {
    set instance [$step instance]
    if {$instance ne "NULL" && [string match ICG* [[$instance cell] name]]} {
      set gate [get_full_name $instance]
    }
  }
  dict set gate_of $name $gate
}

# Group the sinks by region
# A partition's sinks are those under its instance, a top region's those behind its gate. A gate's
# region is the name of its wrapper instance (u_gate_corr holds the corr gate).
proc gate_region {gate} {
  if {$gate eq ""} {
    return none
  }
  if {[regexp {u_gate_(\w+?)[./]} $gate -> region]} {
    return $region
  }
  return $gate
}
set regions {}
foreach partition $partitions {
  dict set regions $partition {}
}
foreach gate $gate_cells {
  dict set regions [gate_region [get_full_name $gate]] {}
}
dict set regions "always on" {}
dict set regions SRAM {}
set sram_pins [lmap sram $sram_cells { string cat [get_full_name $sram]/clk }]
dict for {name gate} $gate_of {
  set partition [lindex [split $name /] 0]
  if {$name in $sram_pins} {
    dict lappend regions SRAM $name
  } elseif {$partition in $partitions} {
    dict lappend regions $partition $name
  } elseif {$gate eq ""} {
    dict lappend regions "always on" $name
  } else {
    dict lappend regions [gate_region $gate] $name
  }
}
foreach region [list {*}$partitions corr servo msg "always on" SRAM] {
  if {![llength [dict get $regions $region]]} {
    cannot_judge "region $region has no clk_core sink"
  }
}

# Find the timing interface port registers
# They launch the paths to corr_out_* and end those from tod_in_*, through the port buffers.
set port_registers {}
set output_registers {}
set output_paths [find_timing_paths -to [get_ports {corr_out_word[*] corr_out_peer[*] corr_out_valid}] \
  -path_delay max -group_path_count 10000 -endpoint_path_count 10 -unique_paths_to_endpoint]
foreach path_end $output_paths {
  set start [get_property $path_end startpoint]
  if {[$start instance] eq "NULL"} {
    continue
  }
  set name [get_full_name [$start instance]]/CLK
  if {[dict exists $latency $name] && $name ni $output_registers} {
    lappend output_registers $name
  }
}
set input_registers {}
set input_paths [find_timing_paths -from [get_ports {tod_in_time[*] tod_in_strobe}] \
  -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $input_paths {
  set name [get_full_name [[get_property $path_end endpoint] instance]]/CLK
  if {[dict exists $latency $name] && $name ni $input_registers} {
    lappend input_registers $name
  }
}
puts "clock_report: [llength $output_registers] registers drive corr_out_*, [llength $input_registers] take tod_in_*"
if {[llength $output_registers] < 52 || [llength $input_registers] < 65} {
  cannot_judge "port registers: [llength $output_registers] drive the 52 corr_out ports,\
    [llength $input_registers] take the 65 tod_in ports"
}
set port_registers [lsort -unique [concat $output_registers $input_registers]]
dict set regions "port registers" $port_registers

# Sum up a list of sinks as count, min, mean, max and spread
proc summary {names latency} {
  set values [lmap name $names { dict get $latency $name }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Write the table
set lines {}
lappend lines "Latten-TTE clk_core insertion delay by region"
lappend lines ""
lappend lines "Insertion delay from the clk_core port to each register and SRAM clock pin: the late arrival of the"
lappend lines "rising edge at the slow corner (SS Liberty), with the SDC's 5% OCV and $clocks clocks."
lappend lines ""
lappend lines "Top: $top_netlist, $top_spef"
lappend lines "Partition: $peer_netlist, $peer_spef"
lappend lines "Constraints: [join $sdc_files {, }]"
lappend lines ""
set header "%-16s %-14s %7s %9s %8s %8s %8s"
set row "%-16s %-14s %7d %9.1f %8.1f %8.1f %8.1f"
lappend lines [format $header region "behind gate" sinks "earliest" mean latest spread]
foreach region [dict keys $regions] {
  set names [dict get $regions $region]
  if {![llength $names]} {
    continue
  }
  lassign [summary $names $latency] count low mean high spread
  set behind [lsort -unique [lmap name $names { gate_region [dict get $gate_of $name] }]]
  lappend lines [format $row $region [join $behind " "] $count $low $mean $high $spread]
}
set all [dict keys $latency]
lassign [summary $all $latency] count low mean high skew
lappend lines [format $row "all sinks" "" $count $low $mean $high $skew]
lappend lines ""
lappend lines "Figures are in ps. The port registers also count in their own region. A region's spread is its skew."
lappend lines ""
lappend lines [format "%-32s %-14s %8s" "SRAM clock pin" "behind gate" "ps"]
foreach name [lsort [dict get $regions SRAM]] {
  lappend lines [format "%-32s %-14s %8.1f" $name [gate_region [dict get $gate_of $name]] [dict get $latency $name]]
}
set ranked [lsort -real -stride 2 -index 1 $latency]
lappend lines ""
lappend lines [format "Earliest sink: %s at %.1f ps" [lindex $ranked 0] [lindex $ranked 1]]
lappend lines [format "Latest sink: %s at %.1f ps" [lindex $ranked end-1] [lindex $ranked end]]

# Name the sinks over the insertion limit, latest first
set late_sinks {}
foreach {name value} [lsort -real -decreasing -stride 2 -index 1 $latency] {
  if {$value <= $max_latency} {
    break
  }
  lappend late_sinks $name $value
}
foreach {name value} [lrange $late_sinks 0 39] {
  lappend lines [format "Over %s ps: %s at %.1f ps" $max_latency $name $value]
}
if {[llength $late_sinks] > 40} {
  lappend lines "Over $max_latency ps: [expr {[llength $late_sinks] / 2 - 20}] more sinks"
}

# Name the earliest and the latest port register
set port_ranked [lsort -real -stride 2 -index 1 [concat {*}[lmap name $port_registers { list $name [dict get $latency $name] }]]]
lassign [lrange $port_ranked 0 1] port_earliest port_low
lassign [lrange $port_ranked end-1 end] port_latest port_high
lassign [summary $port_registers $latency] port_count - port_average
lappend lines ""
lappend lines [format "Earliest port register: %s at %.1f ps" $port_earliest $port_low]
lappend lines [format "Latest port register: %s at %.1f ps" $port_latest $port_high]
lappend lines [format "Port register mean: %.1f ps over %d registers, the reference of the port budgets" $port_average $port_count]

# Check the targets
set misses {}
set checks {}
set late_count 0
dict for {name value} $latency {
  incr late_count [expr {$value > $max_latency}]
}
lappend checks [list "every sink at most $max_latency ps" [format "latest %.1f ps, %d over" $high $late_count] \
  [expr {$high <= $max_latency}]]
lappend checks [list "skew across all sinks at most $max_skew ps" [format "%.1f ps" $skew] [expr {$skew <= $max_skew}]]
lappend checks [list "earliest port register at least $port_earliest_limit ps" \
  [format "%.1f ps, %s" $port_low $port_earliest] [expr {$port_low >= $port_earliest_limit}]]
lappend checks [list "latest port register at most $port_latest_limit ps" \
  [format "%.1f ps, %s" $port_high $port_latest] [expr {$port_high <= $port_latest_limit}]]
lappend lines ""
foreach check $checks {
  lassign $check name figure passed
  if {$clocks eq "ideal"} {
    set status "not judged"
  } elseif {$passed} {
    set status pass
  } else {
    set status MISS
    lappend misses $name
  }
  lappend lines [format "%-44s %-34s %s" $name $figure $status]
}
if {$clocks eq "ideal"} {
  set verdict "NOT JUDGED, ideal clocks have no insertion delay"
} elseif {[llength $misses]} {
  set verdict "FAIL, [llength $misses] misses"
} else {
  set verdict PASS
}
lappend lines "" "Verdict: $verdict"

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
foreach line $lines {
  puts "clock_report: $line"
}
puts "clock_report: wrote $report"
if {$clocks eq "ideal"} {
  exit 2
}
exit [expr {[llength $misses] ? 1 : 0}]

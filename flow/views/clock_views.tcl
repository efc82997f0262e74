# Clock arrival by region

foreach name {LEVEL CORNER LIBS NETLISTS SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_views: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
suppress_msg 1212

# Read the level flat, every partition copy with its own parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
read_spef $::env(SPEF)
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == tte_peer" *] { get_full_name $cell }]]
foreach partition $partitions {
  read_spef -path $partition $::env(PEER_SPEF)
}
puts "clock_views: read $level at the $::env(CORNER) corner, [llength $partitions] partition copies"

# Read the constraints before the clocks are propagated
# The port delays then take no reference pin, which would time the flat design once for each port group.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
puts "clock_views: read $::env(SDC), propagated clocks"

# Name a sink's region: its partition, else the regional gate on its clock path, else always on
proc region_of {name path} {
  global partitions level
  if {$level eq "tte_peer"} {
    return tte_peer
  }
  set partition [lindex [split $name /] 0]
  if {$partition in $partitions} {
    return $partition
  }
  foreach step [$path pins] {
    set instance [$step instance]
    if {$instance ne "NULL" && [string match ICG* [[$instance cell] name]]} {
      if {[regexp {u_gate_(\w+?)[./]} [get_full_name $instance] -> region]} {
        return $region
      }
      return [get_full_name $instance]
    }
  }
  return "always on"
}

# Find the registers that launch paths to some ports or end paths from others
proc port_registers {clock inputs outputs} {
  set names {}
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 \
        -endpoint_path_count 10 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      if {[$start instance] ne "NULL"} {
        lappend names [get_full_name [$start instance]]/CLK
      }
    }
  }
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_property $path_end endpoint]
      if {[$end instance] ne "NULL"} {
        lappend names [get_full_name [$end instance]]/CLK
      }
    }
  }
  return [lsort -unique $names]
}

# Port groups by clock and level
# Each entry is a group name, its clock, its input ports and its output ports.
if {$level eq "tte_top"} {
  set groups {
    {"timing interface registers" clk_core {tod_in_time[*] tod_in_strobe} {corr_out_word[*] corr_out_peer[*] corr_out_valid}}
    {"message port registers" clk_core {msg_in_valid msg_in_data[*] msg_out_ready} {msg_in_ready msg_out_valid msg_out_data[*]}}
    {"ring port registers" ring_clk {ring_in_data[*] ring_in_valid} {ring_out_data[*] ring_out_valid}}
  }
  for {set peer 0} {$peer < 8} {incr peer} {
    lappend groups [list "sample capture registers" rx_clk_$peer "rx_data_${peer}\[*\] rx_valid_$peer" {}]
  }
} else {
  set groups {
    {"report and window registers" clk_core {rpt_ready srv_mu[*] win_valid win_event[*]} {rpt_valid rpt_data[*] rpt_last win_busy}}
    {"ring port registers" ring_clk {ring_in_data[*] ring_in_valid} {ring_out_data[*] ring_out_valid cfg_pending}}
    {"sample capture registers" rx_clk {rx_data[*] rx_valid} {rx_beat}}
  }
}

# Sum up arrivals as count, min, mean, max and spread
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Measure every clock's sinks
set lines {}
lappend lines "$level clock arrival by region, $::env(CORNER) corner"
lappend lines ""
lappend lines "Arrival of the rising edge from each clock port to every register clock pin and SRAM clock pin, with"
lappend lines "the SDC's 5% OCV and propagated clocks. Late is the arrival that setup checks take, early the one"
lappend lines "that hold checks take. Skew is the spread of the late arrivals in the region. The SDC's driving cell"
lappend lines "on each clock port is included."
lappend lines ""
lappend lines "Netlists: [string trim $::env(NETLISTS)]"
lappend lines "Parasitics: $::env(SPEF)[expr {[llength $partitions] ? ", and $::env(PEER_SPEF) for each partition" : ""}]"
lappend lines "Constraints: $::env(SDC)"
set header "%-28s %6s %8s %8s %8s %8s %8s %8s"
set banner [format "%-35s %-35s %s" "" "late arrival" "early arrival"]
set row "%-28s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f"
set missing {}
foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
  set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]

  # Collect register clock pins, then the SRAM clock pins, which all_registers lists as well
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![regexp {^(ICG|fakeram)} [[[$pin instance] cell] name]]} {
      lappend sinks $pin
    }
  }
  if {$clock eq "clk_core"} {
    foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
      lappend sinks [get_pins [get_full_name $sram]/clk]
    }
  }
  if {![llength $sinks]} {
    lappend missing $clock
    continue
  }

  # Take each sink's late and early arrival and its region
  set late {}
  set early {}
  set regions {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late_path eq "NULL" || $early_path eq "NULL"} {
      lappend missing $name
      continue
    }
    dict set late $name [expr {[$late_path arrival] * 1e12 - $edge}]
    dict set early $name [expr {[$early_path arrival] * 1e12 - $edge}]
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
      set region SRAM
    } else {
      set region [region_of $name $late_path]
    }
    dict lappend regions $region $name
  }

  # Add the port register groups of this clock
  foreach group $groups {
    lassign $group label group_clock inputs outputs
    if {$group_clock ne $clock} {
      continue
    }
    set input_ports [get_ports -quiet $inputs]
    set output_ports [get_ports -quiet $outputs]
    set names [lmap name [port_registers $clock $input_ports $output_ports] {
      if {[dict exists $late $name]} { set name } else { continue }
    }]
    if {![llength $names]} {
      lappend missing "$label of $clock"
      continue
    }
    dict set regions $label $names
  }

  # Write one table per clock
  lappend lines "" "Clock $clock" ""
  lappend lines $banner [format $header region sinks min mean max skew min mean]
  foreach region [lsort -dictionary [dict keys $regions]] {
    set names [dict get $regions $region]
    lassign [summary [lmap name $names { dict get $late $name }]] count low mean high spread
    lassign [summary [lmap name $names { dict get $early $name }]] - early_low early_mean
    lappend lines [format $row $region $count $low $mean $high $spread $early_low $early_mean]
  }
  set all [dict keys $late]
  lassign [summary [dict values $late]] count low mean high spread
  lassign [summary [dict values $early]] - early_low early_mean
  lappend lines [format $row "all sinks" $count $low $mean $high $spread $early_low $early_mean]
  puts "clock_views: $clock, [llength $all] sinks in [dict size $regions] regions"
}

# Fail on a clock or group without sinks
if {[llength $missing]} {
  puts "clock_views: no arrival for [join [lrange $missing 0 9] {, }]"
  exit 1
}
lappend lines "" "Figures are in ps. Port register groups also count in their own region."
file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
foreach line $lines {
  puts "clock_views: $line"
}
puts "clock_views: wrote $::env(REPORT)"

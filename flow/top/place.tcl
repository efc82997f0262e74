# Top repair and detailed placement

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/constraints.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Give each constant load a tie cell of its own
# Synthesis leaves one tie cell of each kind, whose nets reach loads across the die.
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  repair_tie_fanout -separation 1 [lindex $tie 0]/[lindex $tie 1]
}

# Buffer every data port, and by hand those that case analysis holds, which buffer_ports skips
# The floorplan has already buffered the west ports in their column, so they are left out here.
set die [[ord::get_db_block] getDieArea]
set west_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin] && [$port getNet] ne "NULL"} {
    lappend west_nets [[$port getNet] getName]
  }
}
set_dont_touch $west_nets
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match rx_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
unset_dont_touch $west_nets
puts "place: [llength $west_nets] west ports buffered in the floorplan"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $::env(HELD_PORTS) {
  set port [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$port getNet] getName] -buffer_name ${name}_buffer \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Repair slew, capacitance and fanout, then legalize around the fixed macros
# repair_design skips a net that case analysis holds, yet test_mode reaches every regional gate
# and partition across the die, so the held ports are freed for the repair and the SDC read again.
estimate_parasitics -placement
foreach name $::env(HELD_PORTS) {
  unset_case_analysis [get_ports $name]
}
repair_design -slew_margin 10 -cap_margin 10
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
detailed_placement

# Record the slack that the logic gives before timing repair
estimate_parasitics -placement
set design_wns [sta::worst_slack_cmd max]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/3_place_paths_before_repair.txt

# Repair setup by sizing, LVT swaps and buffers
repair_timing -setup -repair_tns 100

# Repair slew again, since timing repair can take out a repeater of a long wire, then legalize
estimate_parasitics -placement
foreach name $::env(HELD_PORTS) {
  unset_case_analysis [get_ports $name]
}
repair_design -slew_margin 10 -cap_margin 10
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/3_place_electrical.txt

# List the worst endpoints with the unit that each path starts and ends in
# A unit is the first level of a name, so a path between the top's own registers reads "top".
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+?)(_[0-9]+)?[./]} $name -> unit]} {
    return $unit
  }
  return top
}
set worst [open $::env(REPORT_DIR)/3_place_worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $worst [format "%8.1f  %-12s %-12s %s -> %s" [get_property $path slack] \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
close $worst

# Count the top's own cells and their share of its rows
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]

set report $::env(REPORT_DIR)/3_place.txt
set summary [open $report w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "wns_before_timing_repair_ps %.1f" [sta::time_sta_ui $design_wns]]
puts $summary [format "top_cells %d" $cell_count]
puts $summary [format "top_cell_area_um2 %.1f" $cell_area]
puts $summary [format "top_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $summary
puts "place: [join [split [string trim [exec cat $report]] \n] {, }]"

write_db $::env(OUTPUT_DB)

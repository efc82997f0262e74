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

# Drive every partition input on the east edge from a buffer of its own, across the buffer column
# The partition's timing views take at most 60 ps of slew at its inputs. Its east pins face the
# correlation buffers, so the nearest rows lie across that column, and repair_design left nets whose
# loads were spread over up to 120 um driving such pins (180 ps at u_peer_6/core_rst_n on run t09).
# A buffer at the first row east of the column, at the pin's height, drives only the pin, and its net
# is kept from repair, which would otherwise take the buffer out for setup. Clock pins have their own
# trees, and the rx pins on the west edge have the rx buffer column.
set block [ord::get_db_block]
set column_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set column_east [expr {max($column_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set pin_buffer_x [expr {$column_east + $::env(SRAM_HALO_UM) + 0.5}]
set pin_buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set pin_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tte_peer"} {
    continue
  }
  set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getName] in {clk_core ring_clk} || [[$iterm getBBox] xMin] < $middle} {
      continue
    }
    set name [string map {[ _ ] _ / _ . _} "[$inst getName]_[[$iterm getMTerm] getName]"]_pin_buffer
    set buffer [odb::dbInst_create $block $pin_buffer_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    set pin_y [expr {double([[$iterm getBBox] yCenter]) / $dbu}]
    $buffer setLocation [expr {round($pin_buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend pin_buffers $name
  }
}
global_connect
set_dont_touch [get_nets [lmap name $pin_buffers {string cat $name _net}]]
puts "place: [llength $pin_buffers] partition inputs driven by a buffer beside the pin"

# Keep each regional gate's enable net free of repeaters
# The clock tree stage places every enable register beside its gate, which it drives with no logic
# between, and it stops on a gate whose enable comes from anything else. Timing-driven global
# placement had put a buffer on u_gate_peer_2's enable net (run t19), so such buffers are taken out
# and the nets kept from repair.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set enable_gates {}
set enable_buffers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_gate_* [$inst getName]]} {
    continue
  }
  lappend enable_gates $inst
  set driver [net_driver [[$inst findITerm ENA] getNet]]
  while {$driver ne "NULL" && ![[$driver getMaster] isSequential]} {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "place: the enable of [$inst getName] passes [$driver getName], which is not a buffer"
    }
    lappend enable_buffers [$driver getName]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}
if {[llength $enable_buffers] > 0} {
  remove_buffers [get_cells $enable_buffers]
}
foreach inst $enable_gates {
  [[$inst findITerm ENA] getNet] setDoNotTouch 1
}
puts "place: [llength $enable_gates] gate enable nets kept from repair, [llength $enable_buffers] buffers taken out"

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

# Global route, repair and antennas

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the three corners, so that setup is repaired at the slow one, and hold and slew at every one
define_corners slow typical fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Reserve part of each layer's tracks for the detailed router
# M2 carries the cells' pin access, so it keeps the most room.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, then repair slew, setup and hold on the routed estimate
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_wns [sta::worst_slack_cmd max]
set routed_hold [sta::worst_slack_cmd min]

repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)

# Repair slew again where hold buffers loaded a net
# At the top, hold repair left 28 pins over their slew limit on run t10 (up to 547 ps against 320 ps
# at sign-off); a level's settings ask for this second pass with REPAIR_AFTER_HOLD.
if {[info exists ::env(REPAIR_AFTER_HOLD)] && $::env(REPAIR_AFTER_HOLD)} {
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair.rpt

# Add diodes where a long wire breaks the antenna rule
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/5_1_antennas.txt

# Report setup at the slow corner and hold at every corner
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORT_DIR)/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/5_1_grt_electrical.txt

set block [ord::get_db_block]
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr cell_count
  }
}
set report $::env(REPORT_DIR)/5_1_grt.txt
set summary [open $report w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach corner {slow typical fast} {
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
puts $summary [format "wns_before_repair_ps %.1f" [sta::time_sta_ui $routed_wns]]
puts $summary [format "hold_wns_before_repair_ps %.1f" [sta::time_sta_ui $routed_hold]]
puts $summary [format "cells %d" $cell_count]
close $summary
foreach line [split [string trim [exec cat $report]] "\n"] {
  puts "global_route: $line"
}

write_db $::env(OUTPUT_DB)

# Clock tree and repair

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read both corners, so that setup is repaired at the slow one and hold at both
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

source $::env(FLOW_DIR)/scripts/constraints.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Build each clock's tree from its port
# clk_core enters on the east edge, rx_clk on the west and ring_clk on the east.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the tree built
# at_mean_arrival then gives each port delay its reference pin, so port budgets follow the tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_wns [sta::worst_slack_cmd max]
set tree_hold [sta::worst_slack_cmd min]

# Repair setup, then hold at both corners with a margin for the top's flat timing
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

# Report setup at the slow corner and hold at both
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/4_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/4_cts_electrical.txt
report_clock_latency -scenes slow -include_internal_latency > $::env(REPORT_DIR)/4_cts_latency.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]

set report $::env(REPORT_DIR)/4_cts.txt
set summary [open $report w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "wns_before_repair_ps %.1f" [sta::time_sta_ui $tree_wns]]
puts $summary [format "hold_wns_before_repair_ps %.1f" [sta::time_sta_ui $tree_hold]]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area * $dbu * $dbu / ([$core dx] * [$core dy])}]]
close $summary
foreach line [split [string trim [exec cat $report]] "\n"] {
  puts "cts: $line"
}

write_db $::env(OUTPUT_DB)

# Extracted timing of the routed top

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the three corners and the routed design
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
set ::clock_tree_built 1
set ::flow_scan_free 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and read them at every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORT_DIR)/../5_3_eco_input.spef
write_spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}

# Slack and electrical figures of the current parasitics
proc figures {} {
  set values [dict create setup [sta::worst_slack -max]]
  foreach corner {slow typical fast} {
    dict set values hold_$corner [sta::worst_slack -min -corner $corner]
  }
  dict set values slew [sta::max_slew_violation_count]
  dict set values capacitance [sta::max_capacitance_violation_count]
  return $values
}

# Compare the global route's estimate with the extraction
set estimate [dict create]
set report [open $::env(REPORT_DIR)/5_1_grt.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+) (\S+)$} $line -> key value]} {
    dict set estimate $key $value
  }
}
close $report
set extracted [figures]
set compare [open $::env(REPORT_DIR)/5_3_estimate.txt w]
puts $compare [format "%-14s %12s %12s" figure estimate extracted]
foreach {key name} {setup wns_ps hold_slow hold_wns_slow_ps hold_typical hold_wns_typical_ps hold_fast hold_wns_fast_ps \
    slew slew_violations capacitance capacitance_violations} {
  if {![dict exists $estimate $name]} {
    error "eco: 5_1_grt.txt has no $name"
  }
  puts $compare [format "%-14s %12s %12s" $key [dict get $estimate $name] [format %.1f [dict get $extracted $key]]]
}
close $compare
puts "eco: [join [split [string trim [exec cat $::env(REPORT_DIR)/5_3_estimate.txt]] \n] {; }]"

# Report the extracted figures; no repair is made on the routed database
# Repair that adds or resizes cells needs the touched nets routed again, and on this database the router
# then lost the pin access of nets that were not touched (287 nets touched by 137 cells, run t09). A
# threshold-swap repair, which keeps every footprint, stopped the timer. Slew, setup and hold are left
# to the stages before routing, and the misses that remain are listed.
set report $::env(REPORT_DIR)/5_3_eco.txt
set summary [open $report w]
foreach key {setup hold_slow hold_typical hold_fast slew capacitance} {
  puts $summary [format "%s %.1f" $key [dict get $extracted $key]]
}
puts $summary "cells_changed 0"
puts $summary "nets_rerouted 0"
close $summary
foreach line [split [string trim [exec cat $report]] "\n"] {
  puts "eco: $line"
}
file delete $spef

write_db $::env(OUTPUT_DB)

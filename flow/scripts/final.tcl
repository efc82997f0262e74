# Fill, extraction and hand-off files

set_thread_count $::env(THREADS)
suppress_message STA 1212

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

# Fill the rows and tie the new cells to the rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Stop on an instance named like a port bit
# The SPEF names a wire node NET:N, and a reader that finds an instance called NET takes the node for
# one of its pins (OpenSTA warning 1652), so the level above would time that net without its wires.
set clashes {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[[ord::get_db_block] findInst [$term getName]] ne "NULL"} {
    lappend clashes [$term getName]
  }
}
if {[llength $clashes]} {
  puts "final: [llength $clashes] instances are named like ports, such as [lindex $clashes 0]"
  exit 1
}
puts "final: no instance is named like a port"

# Write the netlists, the DEF for streaming and the database
# They are written ahead of extraction, which drops the router's patches.
write_verilog $::env(RESULT_NETLIST)
write_verilog -include_pwr_gnd $::env(RESULT_POWER_NETLIST)
write_def $::env(RESULT_DEF)
write_db $::env(OUTPUT_DB)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULT_SPEF)
read_spef -corner slow $::env(RESULT_SPEF)
read_spef -corner fast $::env(RESULT_SPEF)

# Report setup at the slow corner and hold at both, from the extracted wires
set ::clock_tree_built 1
set ::flow_scan_free 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/6_final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/6_final_electrical.txt

set report $::env(REPORT_DIR)/6_final.txt
set summary [open $report w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
foreach line [split [string trim [exec cat $report]] "\n"] {
  puts "final: $line"
}

# Report each clock's arrival at its sinks at the slow corner, for the level above
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set latency [open $::env(REPORT_DIR)/6_final_clock.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $name] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $latency [format "%s sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f" $name [llength $arrivals] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
}
close $latency
foreach line [split [string trim [exec cat $::env(REPORT_DIR)/6_final_clock.txt]] "\n"] {
  puts "final: $line"
}


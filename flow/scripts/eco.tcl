# ECO on the routed top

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
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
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

# Record every net's pins and every cell's master and place
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}
lassign [snapshot $block] cells_before nets_before

# Drive each clock gate's enable straight from its register
# Slew repair may put a buffer between the register and the gate, where it also drives the register's
# scan successor. The gate then goes on the register's own net, and the buffer keeps the rest.
proc direct_enables {block} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    foreach iterm [[$enable getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        break
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          $enable disconnect
          $enable connect [$pin getNet]
          puts "eco: [$inst getName] enable taken off [$driver getName] onto [[$pin getNet] getName]"
          break
        }
      }
    }
  }
}

# Repair slew at every corner, then setup and hold, on the extracted wires
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
direct_enables $block
set repaired [figures]

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved or changed
lassign [snapshot $block] cells_after nets_after
set changed_cells {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    lappend changed_cells $name
  }
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [llength $changed_cells] cells added or changed, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_3_congestion.rpt

# Route the touched nets in detail and count the router's remaining violations
detailed_route -output_drc $::env(REPORT_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
set drc [open $::env(REPORT_DIR)/5_3_eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc

set report $::env(REPORT_DIR)/5_3_eco.txt
set summary [open $report w]
foreach key {setup hold_slow hold_typical hold_fast slew capacitance} {
  puts $summary [format "%s_before %.1f" $key [dict get $extracted $key]]
  puts $summary [format "%s_after %.1f" $key [dict get $repaired $key]]
}
puts $summary "cells_changed [llength $changed_cells]"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations $markers"
close $summary
foreach line [split [string trim [exec cat $report]] "\n"] {
  puts "eco: $line"
}
file delete $spef

write_db $::env(OUTPUT_DB)

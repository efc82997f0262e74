# Extracted timing of the routed top, and its repair
# ECO_STAGE names the stage's reports (5_3 unless set). A later round on a repaired top sets
# ECO_TARGETS, which adds the targeted repairs of flow/scripts/eco_targets.tcl and estimates from
# placement only the nets that the round changes.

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

# Extract the routed wires in a session of their own and read them at every corner
# Extraction in this session would drop the router's patches from the database that it writes.
proc extract {db spef} {
  file delete -force $spef
  exec env INPUT_DB=$db RESULT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(THREADS) \
    -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: extraction wrote no $spef"
  }
}
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3"}]
set targeted [expr {[info exists ::env(ECO_TARGETS)] && $::env(ECO_TARGETS)}]
set spef $::env(REPORT_DIR)/../${stage}_eco_input.spef
extract $::env(INPUT_DB) $spef

# A targeted round estimates every net from placement first and then reads the extracted wires over
# them, so that the resizer estimates only the nets that it changes afterwards; without an estimate it
# gives a changed net no wire at all.
proc read_extracted {spef} {
  if {$::targeted} {
    source $::env(RC_TCL)
    estimate_parasitics -placement
  }
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $spef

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

# Compare the global route's estimate with the extraction, in the first repair after routing
set extracted [figures]
if {$stage eq "5_3"} {
  set estimate [dict create]
  set report [open $::env(REPORT_DIR)/5_1_grt.txt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+) (\S+)$} $line -> key value]} {
      dict set estimate $key $value
    }
  }
  close $report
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
}

# Repair what extraction shows, on the routed database
# Only the cells that the repair adds or resizes move, and only the nets that they touch, with the
# nets of the cells that abut them, lose their wires: a new cell beside another takes part of that
# cell's pin access, and on run t09, where the neighbours kept their wires, the router stopped on
# their pins ("pin not visited") after a repair of 287 nets.
# The balance script, sourced at this level, uses the name report for its own channel, which left run
# t13c's summary in a file named after that channel in the working folder, so the path has its own name
set eco_report $::env(REPORT_DIR)/${stage}_eco.txt
if {![info exists ::env(ECO_REPAIR)] || !$::env(ECO_REPAIR)} {
  write_db $::env(OUTPUT_DB)
  set summary [open $eco_report w]
  foreach key {setup hold_slow hold_typical hold_fast slew capacitance} {
    puts $summary [format "%s %.1f" $key [dict get $extracted $key]]
  }
  puts $summary "cells_changed 0"
  puts $summary "nets_rerouted 0"
  close $summary
  foreach line [split [string trim [exec cat $eco_report]] "\n"] {
    puts "eco: $line"
  }
  file delete $spef
  exit
}

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record every net's pins and every cell's master, place and orientation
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

# Balance the clock branches on the extracted wires, then repair slew and hold at every corner and
# setup at the slow one
global_route -start_incremental
set sized_pads 0
if {[info exists ::env(ECO_BALANCE)] && $::env(ECO_BALANCE)} {
  set ::dbu [$block getDbUnitsPerMicron]
  set ::block $block
  source $::env(FLOW_DIR)/top/eco_balance.tcl
  set sized_pads [llength $::eco_balance_sized]
}
set targets_changed 0
if {$targeted} {
  set ::dbu [$block getDbUnitsPerMicron]
  set ::block $block
  source $::env(FLOW_DIR)/scripts/eco_targets.tcl
  set targets_changed [llength $::eco_targets_changed]
  # The nets that the targeted repairs changed have new names, so reading the extracted wires again
  # leaves them estimated from placement
  read_extracted $spef
  set targeted_figures [figures]
  puts "eco: after the targeted repairs: [join [lmap {key value} $targeted_figures {format "%s %.1f" $key $value}] {, }]"
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
# In a targeted round the resizer may not take buffers out: joining two routed nets stops the incremental
# global route (GRT-0703, in a scratch session on run t13c's database), and eco_targets.tcl has taken out
# the hold buffers that it could
set setup_options {}
if {$targeted} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION) \
  {*}$setup_options
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
set repaired [figures]

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that were added, resized or moved, the nets that they touch and their neighbours' nets
lassign [snapshot $block] cells_after nets_after
set changed_cells {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    lappend changed_cells $name
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set neighbours [dict create]
foreach name $changed_cells {
  set box [[$block findInst $name] getBBox]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  dict set neighbours $name [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

# Index the cells by a 5 um grid, then take the nets of every cell that a changed cell's reach meets
set cell_grid [dict create]
set grid [expr {5 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cell_grid "[expr {[$box xMin] / $grid}],[expr {[$box yMin] / $grid}]" $inst
}
set neighbour_cells 0
dict for {name area} $neighbours {
  lassign $area x0 y0 x1 y1
  for {set gx [expr {$x0 / $grid - 1}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid - 1}]} {$gy <= $y1 / $grid} {incr gy} {
      if {![dict exists $cell_grid "$gx,$gy"]} {
        continue
      }
      foreach inst [dict get $cell_grid "$gx,$gy"] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        incr neighbour_cells
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
      }
    }
  }
}

# Take the wires off the touched nets and route them again
# With ECO_REROUTE_ALL, every signal wire goes and the router starts again on the kept guides. On run
# t12b the leaf sizing and repair touched 12,559 nets, and the router on them alone went from 18,433
# to 993 violations in two hours before it stopped, while the whole top routes on its guides with no
# violation in 78 minutes (run t13). The touched nets are counted either way.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set nets_touched $rerouted
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: [llength $changed_cells] cells added or changed, $nets_touched nets touched, $rerouted nets rerouted, $neighbour_cells cells in reach"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt

# Keep the repaired and legalized design before the detailed route, which takes over an hour at the top,
# so that a stop in the route does not lose the repair
write_db $::env(REPORT_DIR)/../${stage}_eco_repaired.odb

# Route the touched nets, and again wherever the router finds an untouched pin with no access point
# On run t09 the router stopped on such a pin (DRT-1231) after a repair; the pin's net then loses its
# wires too, as do the nets of the pins that it names on later tries. After three tries every signal
# wire goes and the design routes again on the kept guides.
# tee hands its command on as written, without substitution (run t13b routed with no violation and then
# stopped, since the router was given the report's path as the literal text \$::env(REPORT_DIR)/...), so
# the command is built as a list.
set router_log $::env(REPORT_DIR)/${stage}_eco_route.log
set router_drc $::env(REPORT_DIR)/${stage}_eco_drc.rpt
set tries 0
while {[catch {tee -file $router_log [list detailed_route -output_drc $router_drc -droute_end_iter 64 -verbose 1]} \
    message]} {
  incr tries
  if {$message ne "DRT-1231" || $tries > 3} {
    error "eco: the detailed router stopped with $message after $tries tries"
  }
  set pins [regexp -all -inline {Pin (\S+) does not have} [exec cat $router_log]]
  set named {}
  foreach {line pin} $pins {
    # The router's log keeps the escapes of the database's names (run t12b named
    # u_diff.summary_held\[7\]\[40\]/SI), so the name is looked up as written, then unescaped
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm [lindex [split $pin /] end]]] eq "NULL"} {
      error "eco: the router names $pin, which the database does not hold"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend named [$iterm getNet]
    }
  }
  if {$tries == 3} {
    set named [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
    puts "eco: the router stopped on a pin with no access point three times; every signal wire is routed again"
  } elseif {![llength $named]} {
    error "eco: the router stopped with DRT-1231 and named no pin in $router_log"
  }
  foreach net $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: try [expr {$tries + 1}] of the detailed route, [llength $named] more nets without wires"
}
set markers 0
set drc [open $router_drc]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
if {$markers} {
  puts "eco: $markers router violations left"
  exit 1
}

# Write the repaired database, then read its extracted wires at every corner
write_db $::env(OUTPUT_DB)
extract $::env(OUTPUT_DB) $spef
read_extracted $spef
set final [figures]
set summary [open $eco_report w]
foreach key {setup hold_slow hold_typical hold_fast slew capacitance} {
  puts $summary [format "%s_before %.1f" $key [dict get $extracted $key]]
  puts $summary [format "%s_repaired_estimate %.1f" $key [dict get $repaired $key]]
  puts $summary [format "%s_after %.1f" $key [dict get $final $key]]
}
puts $summary "cells_changed [llength $changed_cells]"
puts $summary "pads_sized $sized_pads"
puts $summary "targeted_changes $targets_changed"
puts $summary "nets_touched $nets_touched"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_tries [expr {$tries + 1}]"
puts $summary "router_violations $markers"
close $summary
foreach line [split [string trim [exec cat $eco_report]] "\n"] {
  puts "eco: $line"
}
file delete $spef

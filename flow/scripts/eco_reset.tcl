# Reset trunk of the routed top
# A reset port's buffer tree is taken apart and built again as a trunk of strong buffers, one about
# every ECO_RESET_SPAN_UM along its loads, each driving the loads up to the next. The resizer built
# the tree at placement for slew alone, as a chain of mixed small buffers, and on run t15 ring_rst_n
# reached the last partition's pin 603 ps after the port. The partition's own path from that pin to its
# registers takes up to 455 ps at the slow corner, setup included, so the flat design missed the
# one-period bound by 116.5 ps while the top's abstract, whose setup arc subtracts the partition's
# ring_clk insertion, read it as met.

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the three corners and the routed design
define_corners slow typical fast
foreach corner {slow typical fast} libs {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
  foreach lib $::env($libs) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set ::flow_scan_free 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires in a session of their own
# Extraction in this session would drop the router's patches from the database that it writes.
proc extract {db spef} {
  file delete -force $spef
  exec env INPUT_DB=$db RESULT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(THREADS) \
    -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco_reset: extraction wrote no $spef"
  }
}

# Estimate every net from placement, then read the extracted wires over it
# A net that the trunk changes gets a new name, so it keeps its estimate until it is routed.
proc read_extracted {spef} {
  estimate_parasitics -placement
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
set spef $::env(REPORT_DIR)/../5_6_reset_input.spef
extract $::env(INPUT_DB) $spef
read_extracted $spef

proc figures {} {
  set values [dict create setup [sta::worst_slack -max]]
  foreach corner {slow typical fast} {
    dict set values hold_$corner [sta::worst_slack -min -corner $corner]
  }
  dict set values slew [sta::max_slew_violation_count]
  dict set values capacitance [sta::max_capacitance_violation_count]
  return $values
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

# Latest arrival at each partition's reset pin, in ps
proc pin_arrivals {port} {
  set arrivals [dict create]
  foreach pin [get_pins -quiet u_peer_*/$port] {
    dict set arrivals [get_full_name $pin] [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  if {![dict size $arrivals]} {
    error "eco_reset: no partition pin named $port"
  }
  return $arrivals
}

# Walk the port's tree: its buffers, up to the partitions' pin buffers, and the pins that it drives
# A partition pin buffer stays, since every partition input gets one beside its pin.
proc walk_tree {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![string match $::env(ECO_RESET_KEEP) [$inst getName]]} {
      lappend buffers $inst
      lassign [walk_tree [[$inst findITerm Y] getNet]] below_buffers below_loads
      lappend buffers {*}$below_buffers
      lappend loads {*}$below_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

set port_name $::env(ECO_RESET_PORT)
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  error "eco_reset: the top has no port $port_name"
}
set root [$port getNet]
lassign [walk_tree $root] buffers loads

# The port drives buffers only. The one nearest the port is kept as the trunk's first stage: the
# resizer may have put more than one on the port's net before routing (run t19 had a slew buffer and
# a wire repeater there), and the others go with the rest of the tree.
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set first ""
set first_distance 0
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $buffers $inst] < 0} {
    error "eco_reset: $port_name drives [pin_name $iterm], which is not a buffer of its tree"
  }
  lassign [location $inst] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$first eq "" || $distance < $first_distance} {
    set first $inst
    set first_distance $distance
  }
}
if {$first eq ""} {
  error "eco_reset: $port_name drives no buffer"
}
set buffers [concat [list $first] [lsearch -all -inline -exact -not $buffers $first]]
if {[llength [$root getITerms]] > 1} {
  puts "eco_reset: $port_name drives [llength [$root getITerms]] buffers; [$first getName] is kept as the first stage"
}
set before [figures]
set arrivals_before [pin_arrivals $port_name]
puts "eco_reset: $port_name drives [llength $loads] pins through [llength $buffers] buffers"

# Order the loads by their distance from the port buffer
set origin [location $first]
set ordered {}
foreach iterm $loads {
  lassign [location [$iterm getInst]] x y
  set distance [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu)}]
  lappend ordered [list $distance [pin_name $iterm] $x $y]
}
set ordered [lsort -real -index 0 $ordered]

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
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  return [list $cells $nets]
}
lassign [snapshot $block] cells_before nets_before
global_route -start_incremental

# Take the old tree apart, keeping the port buffer
set old_nets [lmap inst $buffers {[[$inst findITerm Y] getNet] getName}]
foreach iterm $loads {
  disconnect_pin [[$iterm getNet] getName] [get_pins [pin_name $iterm]]
}
set first_name [$first getName]
disconnect_pin [lindex $old_nets 0] [get_pins $first_name/Y]
foreach inst [lrange $buffers 1 end] {
  delete_instance [get_cells [$inst getName]]
}
foreach name $old_nets {
  delete_net [get_nets $name]
}
replace_cell [get_cells $first_name] [lindex [get_lib_cells */$::env(ECO_RESET_BUFFER)] 0]

# Build the trunk: a buffer at the first load past each span, driving the loads up to the next
# make_net adds a number to the name that it is given, so the name is read back.
proc trunk_net {} {
  set name [get_full_name [make_net "$::env(ECO_RESET_PORT)_trunk_[incr ::trunk_nets]"]]
  [$::block findNet $name] setSigType [$::root getSigType]
  return $name
}
set trunk_nets 0
set span [expr {$::env(ECO_RESET_SPAN_UM)}]
set net [trunk_net]
connect_pin $net [get_pins $first_name/Y]
set stages [list $first_name]
set reach $span
foreach entry $ordered {
  lassign $entry distance load x y
  if {$distance >= $reach} {
    set name "$::env(ECO_RESET_PORT)_trunk_buffer_[llength $stages]"
    make_instance $name [lindex [get_lib_cells */$::env(ECO_RESET_BUFFER)] 0]
    connect_pin $net [get_pins $name/A]
    set net [trunk_net]
    connect_pin $net [get_pins $name/Y]
    set inst [$block findInst $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend stages $name
    set reach [expr {$distance + $span}]
  }
  connect_pin $net [get_pins $load]
}
puts "eco_reset: [llength $stages] trunk buffers of $::env(ECO_RESET_BUFFER) in place of [llength $buffers] buffers"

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

# Stop before routing when the estimate misses the aim at any partition pin
read_extracted $spef
set estimate [figures]
set arrivals_estimate [pin_arrivals $port_name]
set aim [expr {$::env(ECO_RESET_PIN_PS)}]
dict for {pin arrival} $arrivals_estimate {
  puts [format "eco_reset: %s before %.1f ps, estimate %.1f ps" $pin [dict get $arrivals_before $pin] $arrival]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals_estimate]]
if {$latest > $aim} {
  error [format "eco_reset: the trunk's estimate reaches a partition pin at %.1f ps, over the aim of %.1f ps" $latest $aim]
}

# Find the cells that changed, the nets that they touch and their neighbours' nets
# A new cell beside another takes part of that cell's pin access, so the neighbours' nets are routed
# again too, as in the repair rounds.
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
set margin [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set changed_boxes {}
foreach name $changed_cells {
  set box [[$block findInst $name] getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbour_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    incr neighbour_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    break
  }
}

# Take the wires off the touched nets and route them again
set rerouted 0
foreach name [dict keys $touched] {
  set touched_net [$block findNet $name]
  if {$touched_net ne "NULL" && [$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
  }
  if {$touched_net ne "NULL"} {
    incr rerouted
  }
}

# With ECO_REROUTE_ALL, every signal wire goes and the router starts again on the kept guides, as in the
# repair rounds. On run t19 the incremental route of the 93 touched nets stopped on DRT-1231 at a scan
# input beside a new trunk buffer, and its second try left 180 violations.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach other [$block getNets] {
    if {[$other getSigType] ni {POWER GROUND} && [$other getWire] ne "NULL"} {
      odb::dbWire_destroy [$other getWire]
      incr rerouted
    }
  }
}
puts "eco_reset: [llength $changed_cells] cells added or changed, $rerouted nets rerouted, $neighbour_cells cells in reach"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_6_congestion.rpt
write_db $::env(REPORT_DIR)/../5_6_reset_repaired.odb

# Route, and again wherever the router finds an untouched pin with no access point
# The router's log keeps the escapes of the database's names, so a named pin is looked up as written,
# then unescaped. tee hands its command on without substitution, so the command is built as a list.
set router_log $::env(REPORT_DIR)/5_6_reset_route.log
set router_drc $::env(REPORT_DIR)/5_6_reset_drc.rpt
set tries 0
while {[catch {tee -file $router_log [list detailed_route -output_drc $router_drc -droute_end_iter 64 -verbose 1]} \
    message]} {
  incr tries
  if {$message ne "DRT-1231" || $tries > 3} {
    error "eco_reset: the detailed router stopped with $message after $tries tries"
  }
  set named {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have} [exec cat $router_log]] {
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm [lindex [split $pin /] end]]] eq "NULL"} {
      error "eco_reset: the router names $pin, which the database does not hold"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend named [$iterm getNet]
    }
  }
  if {![llength $named]} {
    error "eco_reset: the router stopped with DRT-1231 and named no pin in $router_log"
  }
  foreach named_net $named {
    if {[$named_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$named_net getWire]
      incr rerouted
    }
  }
  puts "eco_reset: try [expr {$tries + 1}] of the detailed route, [llength $named] more nets without wires"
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
  error "eco_reset: $markers router violations left"
}

# Write the database, then read its extracted wires and report
write_db $::env(OUTPUT_DB)
extract $::env(OUTPUT_DB) $spef
read_extracted $spef
set after [figures]
set arrivals_after [pin_arrivals $port_name]
set summary [open $::env(REPORT_DIR)/5_6_reset.txt w]
dict for {pin arrival} $arrivals_after {
  puts $summary [format "arrival %s before %.1f estimate %.1f after %.1f" $pin [dict get $arrivals_before $pin] \
    [dict get $arrivals_estimate $pin] $arrival]
}
foreach key {setup hold_slow hold_typical hold_fast slew capacitance} {
  puts $summary [format "%s_before %.1f" $key [dict get $before $key]]
  puts $summary [format "%s_estimate %.1f" $key [dict get $estimate $key]]
  puts $summary [format "%s_after %.1f" $key [dict get $after $key]]
}
puts $summary "buffers_removed [expr {[llength $buffers] - 1}]"
puts $summary "trunk_buffers [llength $stages]"
puts $summary "cells_changed [llength $changed_cells]"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_tries [expr {$tries + 1}]"
puts $summary "router_violations $markers"
close $summary
foreach line [split [string trim [exec cat $::env(REPORT_DIR)/5_6_reset.txt]] "\n"] {
  puts "eco_reset: $line"
}
file delete $spef
set latest [tcl::mathfunc::max {*}[dict values $arrivals_after]]
if {$latest > $aim} {
  error [format "eco_reset: the routed trunk reaches a partition pin at %.1f ps, over the aim of %.1f ps" $latest $aim]
}

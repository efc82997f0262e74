# Clock pin slew of the routed top at the typical corner, and its repair
# Sign-off holds every clock pin to 60 ps of slew at the typical corner on ASAP7. No earlier stage works
# to that figure: the tree builder and the repair rounds keep Liberty's limits, which bind at the slow
# corner, and the repair rounds and the ring reset's trunk route every signal net again, which moves
# the clock wires. A clean make signoff of commit 9d37863, whose last stage before this one was the
# ring reset's trunk, left cmd_mu[12]/CLK and one more clock pin at 63.0 ps in both modes.
#
# This stage reads the extraction of its input and measures every clock pin at the typical corner:
# the registers' and the macros' clock pins and every other pin that Liberty marks as a clock. A pin
# over ECO_CLOCK_SLEW_PS gets the driver of its net sized up within its family, to the smallest size
# that brings every pin of the net under the aim. Where no size does and the pin is over the limit
# (ECO_CLOCK_SLEW_LIMIT_PS), the net's loads beyond half the distance to the pin move onto a repeater
# (ECO_CLOCK_REPEATER) halfway along the wire, unless the net reaches a partition or a clock gate. Up to
# ECO_CLOCK_PASSES passes run, since a larger driver loads the net ahead of it. The changed cells'
# nets and their neighbours' nets are routed again, or every signal net with ECO_REROUTE_ALL; with no
# pin over the aim the database passes on unchanged and nothing is routed. Where a clock net changed,
# the resizer repairs setup and hold with ECO_SETUP_MARGIN_PS and ECO_HOLD_MARGIN_PS before the route.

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
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set stage $::env(ECO_STAGE)
set aim [expr {$::env(ECO_CLOCK_SLEW_PS)}]
set limit [expr {$::env(ECO_CLOCK_SLEW_LIMIT_PS)}]

# Extract the routed wires in a session of their own
# Extraction in this session would drop the router's patches from the database that it writes.
proc extract {db spef} {
  file delete -force $spef
  exec env INPUT_DB=$db RESULT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(THREADS) \
    -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco_clock_slew: extraction wrote no $spef"
  }
}

# Estimate every net from placement, then read the extracted wires over it
# A net that this stage makes gets a new name, so it keeps its estimate until it is routed.
proc read_extracted {spef} {
  estimate_parasitics -placement
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
set spef $::env(REPORT_DIR)/../${stage}_input.spef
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

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc free_name {prefix} {
  set index 0
  while {[$::block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# The clock pins: register and macro clock pins, and every pin that Liberty marks as a clock
# (the clock gates' CLK and the partitions' clock pins among them)
set clock_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical -filter "is_clock==1" *]] {
  dict set clock_pins [get_full_name $pin] 1
}
set clock_pins [dict keys $clock_pins]
if {![llength $clock_pins]} {
  error "eco_clock_slew: no clock pin found"
}

# A pin's slew at the typical corner, the later of rise and fall, in ps
set typical [sta::find_scenes typical]
proc typical_slew {pin_name} {
  set worst ""
  foreach vertex [[get_pins $pin_name] vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $::typical max 0 3]
      if {![string is double -strict $value]} {
        error "eco_clock_slew: unread slew '$value' at $pin_name"
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    error "eco_clock_slew: no slew at $pin_name"
  }
  return $worst
}

# Every clock pin over a slew, worst first, as {slew pin}
proc pins_over {slew} {
  set over {}
  foreach pin_name $::clock_pins {
    set value [typical_slew $pin_name]
    if {$value > $slew} {
      lappend over [list $value $pin_name]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc worst_clock_pin {} {
  set worst {0 none}
  foreach pin_name $::clock_pins {
    set value [typical_slew $pin_name]
    if {$value > [lindex $worst 0]} {
      set worst [list $value $pin_name]
    }
  }
  return $worst
}

# The larger sizes of a cell in its family, smallest first
# A clock gate's sizes are dont_use for the resizer, which must not pick them, and are allowed here.
proc larger_sizes {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)_(ASAP7_75t_[RLS])$} $master -> base drive fast vt]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}*_$vt] {
    set name [get_property $cell name]
    if {[regexp "^[string map {. \\.} $base](\[0-9\]+)f?_$vt\$" $name -> larger] && $larger > $drive
        && (![get_property $cell dont_use] || [string match ICG* $name])} {
      dict set sizes $name $larger
    }
  }
  return [dict keys [lsort -stride 2 -index 1 -integer $sizes]]
}

# The slowest load pin of a net at the typical corner
proc net_worst {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set value [typical_slew [pin_name $iterm]]
      if {$value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set before [figures]
set worst_before [worst_clock_pin]
puts [format "eco_clock_slew: worst clock pin at typical %.1f ps, %s; aim %.1f ps, limit %.1f ps" \
  {*}$worst_before $aim $limit]

# Record every net's pins and every cell's master, place and orientation
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Repair, pass by pass
set sized 0
set repeaters 0
set changes {}
set global_route_started 0
set stays [dict create]
for {set pass 1} {$pass <= $::env(ECO_CLOCK_PASSES)} {incr pass} {
  set over {}
  foreach entry [pins_over $aim] {
    set net_name [get_full_name [get_nets -of_objects [get_pins [lindex $entry 1]]]]
    if {![dict exists $stays $net_name]} {
      lappend over $entry
    }
  }
  puts "eco_clock_slew: pass $pass, [llength $over] clock pins over $aim ps that may change"
  if {![llength $over]} {
    break
  }
  if {!$global_route_started} {
    global_route -start_incremental
    set global_route_started 1
  }
  set done_nets [dict create]
  foreach entry $over {
    lassign $entry value pin_name
    set pin [get_pins $pin_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $done_nets [$net getName]]} {
      continue
    }
    dict set done_nets [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || [[[$driver getInst] getMaster] isBlock]} {
      lappend changes [format "%s at %.1f ps has no cell driving it alone and stays" $pin_name $value]
      dict set stays [get_full_name [get_nets -of_objects $pin]] 1
      continue
    }
    set cell [get_cells [[$driver getInst] getName]]
    set first [get_property [get_lib_cells -of_objects $cell] name]
    set kept 0
    foreach size [larger_sizes $first] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      if {[net_worst $net] <= $aim} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr sized
      lappend changes [format "%s at %.1f ps: sized %s from %s to %s, net now %.1f ps" $pin_name $value \
        [get_full_name $cell] $first [get_property [get_lib_cells -of_objects $cell] name] [net_worst $net]]
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$first] 0]

    # A repeater moves the loads beyond it later by its own delay. On a net that reaches a partition's
    # clock pin or a clock gate, that shifts a whole balanced region, so such a net stays as it is, and
    # so does a pin still under the limit: on t22's detailed route, u_peer_4/clk_core read 54.4 ps
    # behind its regional gate (ICGx5, the largest size), under the limit of 60 ps.
    if {$value <= $limit} {
      lappend changes [format "%s at %.1f ps: no size of %s (%s) brings it under %.1f ps; under the limit, it stays" \
        $pin_name $value [get_full_name $cell] $first $aim]
      dict set stays [get_full_name [get_nets -of_objects $pin]] 1
      continue
    }
    set balanced 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
        set balanced 1
      }
    }
    if {$balanced} {
      lappend changes [format "%s at %.1f ps: no size of %s (%s) brings it under %.1f ps, and its net\
        reaches a partition or a clock gate, so it stays" $pin_name $value [get_full_name $cell] $first $aim]
      dict set stays [get_full_name [get_nets -of_objects $pin]] 1
      continue
    }

    # A repeater halfway from the driver to the pin drives every load at least as far from the driver
    set origin [location [$driver getInst]]
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set reach [expr {[distance_um $origin [location $load]] / 2.0}]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [distance_um $origin [location [$iterm getInst]]] >= $reach} {
        lappend far [pin_name $iterm]
      }
    }
    # Both parts get new nets, so that the old net's extracted wires, which no longer fit it, are not
    # read onto either: they are estimated from placement until they are routed. make_net adds a
    # number to the name that it is given, so the names are read back.
    set kind [$net getSigType]
    set old_name [$net getName]
    set name [free_name eco_clock_repeater]
    make_instance $name [lindex [get_lib_cells */$::env(ECO_CLOCK_REPEATER)] 0]
    set near_net [get_full_name [make_net "${name}_in"]]
    set far_net [get_full_name [make_net "${name}_out"]]
    foreach iterm [$net getITerms] {
      set moved [pin_name $iterm]
      disconnect_pin $old_name [get_pins $moved]
      connect_pin [expr {$moved in $far ? $far_net : $near_net}] [get_pins $moved]
    }
    delete_net [get_nets $old_name]
    connect_pin $near_net [get_pins $name/A]
    connect_pin $far_net [get_pins $name/Y]
    [$::block findNet $near_net] setSigType $kind
    [$::block findNet $far_net] setSigType $kind
    dict set done_nets $near_net 1
    dict set done_nets $far_net 1
    lassign $origin x0 y0
    lassign [location $load] x1 y1
    set inst [$::block findInst $name]
    $inst setLocation [expr {($x0 + $x1) / 2 - [[$inst getMaster] getWidth] / 2}] \
      [expr {($y0 + $y1) / 2 - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr repeaters
    lappend changes [format "%s at %.1f ps: no size of %s (%s) brings it under %.1f ps, so %s drives %d loads\
      from halfway, %.1f um out" $pin_name $value [get_full_name $cell] $first $aim $name [llength $far] $reach]
  }
  # The old wires of a net with new pins no longer fit it, so it is estimated again from placement
  read_extracted $spef
}
foreach line $changes {
  puts "eco_clock_slew: $line"
}

# Repair setup and hold around the changed clock nets
# A larger leaf driver clocks its registers a few picoseconds earlier, and a repeater clocks the loads
# beyond it later by its own delay: on the routed partition of run t22, one BUFx12 repeater on a leaf
# with 16 registers took hold at FF from +4.4 to -14.9 ps at registers behind it. The resizer repairs
# both with the repair rounds' margins, without taking buffers out (joining two routed nets stops the
# incremental global route), and only where the stage changed a clock net.
if {$sized || $repeaters} {
  repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -max_utilization $::env(MAX_UTILIZATION) -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
}
set estimate [figures]
set worst_estimate [worst_clock_pin]

# Legalize only the new and resized cells, then route what they touch
lassign [snapshot] cells_after nets_after
set changed_cells {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    lappend changed_cells $name
  }
}
set rerouted 0
set tries 0
set markers 0
set router_runs 0
if {[llength $changed_cells]} {
  set locked {}
  foreach inst [$::block getInsts] {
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

  # The touched nets: those whose pins changed and those of every cell within ECO_NEIGHBOUR_UM of a
  # changed cell, since a new or larger cell takes part of its neighbours' pin access
  lassign [snapshot] cells_after nets_after
  set touched [dict create]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set margin [expr {round($::env(ECO_NEIGHBOUR_UM) * $::dbu)}]
  set changed_boxes {}
  foreach name $changed_cells {
    set box [[$::block findInst $name] getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach inst [$::block getInsts] {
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
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      break
    }
  }
  foreach name [dict keys $touched] {
    set touched_net [$::block findNet $name]
    if {$touched_net eq "NULL"} {
      continue
    }
    if {[$touched_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched_net getWire]
    }
    incr rerouted
  }
  puts "eco_clock_slew: [llength $changed_cells] cells added or changed, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt
  write_db $::env(REPORT_DIR)/../${stage}_repaired.odb

  # Route the touched nets. Where the router stops on a pin with no access point (DRT-1231), that
  # pin's net loses its wires too; after three such stops, or where the route leaves violations, every
  # signal wire goes and the design routes again on the kept guides. With ECO_REROUTE_ALL, every
  # signal wire goes at once, as in the repair rounds: on the routed partition a round that changed
  # 39 clock buffers stopped twice on pins with no access point and then left 562 violations on the
  # touched nets alone.
  # tee hands its command on without substitution, so the command is built as a list.
  set router_log $::env(REPORT_DIR)/${stage}_route.log
  set router_drc $::env(REPORT_DIR)/${stage}_drc.rpt
  proc route_all {} {
    set count 0
    foreach net [$::block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    return $count
  }
  proc count_markers {file} {
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
    return $count
  }
  set all_routed 0
  if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    incr rerouted [route_all]
    set all_routed 1
  }
  while 1 {
    incr router_runs
    if {![catch {tee -file $router_log [list detailed_route -output_drc $router_drc -droute_end_iter 64 -verbose 1]} \
        message]} {
      set markers [count_markers $router_drc]
      if {!$markers || $all_routed} {
        break
      }
      puts "eco_clock_slew: $markers router violations on the touched nets; every signal wire is routed again"
      incr rerouted [route_all]
      set all_routed 1
      continue
    }
    incr tries
    if {$message ne "DRT-1231" || $tries > 4} {
      error "eco_clock_slew: the detailed router stopped with $message after $tries tries"
    }
    if {$tries == 3} {
      puts "eco_clock_slew: the router stopped on a pin with no access point three times; every signal wire is routed again"
      incr rerouted [route_all]
      set all_routed 1
      continue
    }
    set named {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have} [exec cat $router_log]] {
      set inst_name [join [lrange [split $pin /] 0 end-1] /]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [set iterm [$inst findITerm [lindex [split $pin /] end]]] eq "NULL"} {
        error "eco_clock_slew: the router names $pin, which the database does not hold"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend named [$iterm getNet]
      }
    }
    if {![llength $named]} {
      error "eco_clock_slew: the router stopped with DRT-1231 and named no pin in $router_log"
    }
    foreach named_net $named {
      if {[$named_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$named_net getWire]
        incr rerouted
      }
    }
    puts "eco_clock_slew: try [expr {$tries + 1}] of the detailed route, [llength $named] more nets without wires"
  }
  if {$markers} {
    error "eco_clock_slew: $markers router violations left"
  }
  write_db $::env(OUTPUT_DB)
  extract $::env(OUTPUT_DB) $spef
  read_extracted $spef
} else {
  write_db $::env(OUTPUT_DB)
}
set after [figures]
set worst_after [worst_clock_pin]
set over_limit [pins_over $limit]

# Report
set summary [open $::env(REPORT_DIR)/${stage}.txt w]
puts $summary [format "clock_pins %d" [llength $clock_pins]]
puts $summary [format "worst_clock_pin_before %.1f %s" {*}$worst_before]
puts $summary [format "worst_clock_pin_estimate %.1f %s" {*}$worst_estimate]
puts $summary [format "worst_clock_pin_after %.1f %s" {*}$worst_after]
puts $summary [format "clock_pins_over_limit_after %d" [llength $over_limit]]
foreach entry $over_limit {
  puts $summary [format "over_limit %.1f %s" {*}$entry]
}
foreach line $changes {
  puts $summary "change $line"
}
foreach key {setup hold_slow hold_typical hold_fast slew capacitance} {
  puts $summary [format "%s_before %.1f" $key [dict get $before $key]]
  puts $summary [format "%s_estimate %.1f" $key [dict get $estimate $key]]
  puts $summary [format "%s_after %.1f" $key [dict get $after $key]]
}
puts $summary "drivers_sized $sized"
puts $summary "repeaters $repeaters"
puts $summary "cells_changed [llength $changed_cells]"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_runs $router_runs"
puts $summary "router_violations $markers"
close $summary
foreach line [split [string trim [exec cat $::env(REPORT_DIR)/${stage}.txt]] "\n"] {
  puts "eco_clock_slew: $line"
}
file delete $spef

# Targeted repairs of a routed top on its extracted wires, ahead of the resizer's own repair
# Sourced by eco.tcl when ECO_TARGETS is set, with ::block and ::dbu set and every corner's extracted
# wires read. Each step names what it changes, so that the round touches tens of nets, not thousands:
#   1. a buffer between a regional clock gate's enable and its register is taken out, and the enable
#      net is kept from the repairs, since the specification wants each enable straight from its register;
#      any other load of the register (a scan input) moves onto a buffer of its own, which the repairs reach;
#   2. a port register whose clock arrives further from the port registers' mean than the aim allows is
#      moved onto the nearest leaf of the port tree of its own region;
#   3. a hold buffer on a path that misses setup is taken out where every corner's hold slack through it
#      covers its delay and the hold margin, after the moves of step 2, which change both;
#   4. the clock sinks of a leaf that lie far from its driver get a buffer beside them on the leaf's net,
#      so that the long wire no longer reaches their clock pins at a slow slew;
#   5. a partition pin buffer whose partition pin is over its slew limit is sized up, since the repairs
#      leave the pin buffers' nets as they are;
#   6. with ECO_LOAD_SLEW_PCT, a pin over its slew limit gets a larger driver, or a repeater halfway
#      along the wire where no size of the driver brings it under, since the resizer's repair_design left
#      two such pins on run t14;
#   7. with ECO_SKEW_BUFFER, a register that misses setup gets a buffer in front of its clock pin, where
#      the hold slack into it and the setup slack out of it at every corner cover the buffer's delay.

set ::eco_targets_changed {}
set ::eco_net_count 0

proc eco_note {message} {
  puts "eco_targets: $message"
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc eco_is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Name a new cell after the first free index of its kind
# Each round numbers its cells from 0, and make_instance crashed on a name that an earlier round had
# used (run t19, 5_5_eco on eco_enable_split_0).
proc eco_free_name {prefix} {
  set index 0
  while {[$::block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# Put every pin of some nets onto one new net, and delete the old nets
# A net whose pins change gets a name of its own, so that the extracted wires read afterwards do not
# fit it a parasitic network without its new pins: it is estimated from placement until it is routed.
proc eco_renew {nets {skip {}}} {
  # make_net adds a number to the name that it is given, so the name is read back
  set name [get_full_name [make_net "eco_net_[incr ::eco_net_count]"]]
  foreach net $nets {
    set net_name [$net getName]
    foreach iterm [$net getITerms] {
      set pin_name [eco_pin_name $iterm]
      disconnect_pin $net_name [get_pins $pin_name]
      if {$pin_name ni $skip} {
        connect_pin $name [get_pins $pin_name]
      }
    }
    delete_net [get_nets $net_name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_targets: make_net made no $name"
  }
  return $net
}

# Take a buffer out: its input's driver drives its loads on a new net
# The resizer's remove_buffers refused the hold buffers on the paths that missed setup on run t13c
# (RSZ-0097) with no constraint on them, so the nets are joined here.
proc eco_bypass_buffer {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![eco_is_buffer $inst]} {
    error "eco_targets: $name is not a buffer in the design"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach net [list $input $output] {
    if {[llength [$net getBTerms]]} {
      return 0
    }
  }
  set kind [$input getSigType]
  set net [eco_renew [list $input $output] [list $name/A $name/Y]]
  $net setSigType $kind
  delete_instance [get_cells $name]
  lappend ::eco_targets_changed $name
  return 1
}

# Late clk_core arrival of a clock pin at a corner, in ps
proc eco_clock_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::edges $vertex rise max]
  set key [list clk_core $corner rise]
  if {![dict exists $found $key]} {
    error "eco_targets: $pin_name has no clk_core arrival at $corner, found: $found"
  }
  return [sta::time_sta_ui [dict get $found $key]]
}

# 1. Regional gate enables straight from their registers
set gate_enables 0
set enable_splits 0
foreach inst [$::block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  for {set hop 0} {$hop < 4} {incr hop} {
    set driver [eco_driver [$enable getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[eco_is_register $source] || ![eco_is_buffer $source]} {
      break
    }
    set buffer_name [$source getName]
    if {![eco_bypass_buffer $buffer_name]} {
      break
    }
    eco_note "took out $buffer_name between [$inst getName]'s enable and its register"
  }
  set driver [eco_driver [$enable getNet]]
  if {$driver eq "NULL" || ![eco_is_register [$driver getInst]]} {
    continue
  }

  # Move the enable register's other loads behind a buffer of their own
  # The scan input of the next flop in the chain shares the kept net, so hold repair could not reach it:
  # u_collector_4.beat[47]/SI behind peer_disable_register[4] missed hold by 29.6 ps at FF on run t19.
  set others {}
  foreach iterm [[$enable getNet] getITerms] {
    if {[$iterm isInputSignal] && [eco_pin_name $iterm] ne [eco_pin_name $enable]
        && ![string match eco_enable_split_* [[$iterm getInst] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    set name [eco_free_name eco_enable_split]
    set other_names [lmap iterm $others {eco_pin_name $iterm}]
    set xs [lmap iterm $others {lindex [eco_location [$iterm getInst]] 0}]
    set ys [lmap iterm $others {lindex [eco_location [$iterm getInst]] 1}]
    [$enable getNet] setDoNotTouch 0
    set near [eco_renew [list [$enable getNet]] $other_names]
    make_instance $name [lindex [get_lib_cells $::env(ECO_ENABLE_BUFFER)] 0]
    connect_pin [$near getName] [get_pins $name/A]
    set far [eco_renew {}]
    connect_pin [$far getName] [get_pins $name/Y]
    foreach pin_name $other_names {
      connect_pin [$far getName] [get_pins $pin_name]
    }
    set placed [$::block findInst $name]
    $placed setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$placed getMaster] getWidth] / 2}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$placed getMaster] getHeight] / 2}]
    $placed setPlacementStatus PLACED
    lappend ::eco_targets_changed $name
    incr enable_splits
    eco_note "$name takes [join $other_names {, }] off [$inst getName]'s enable net"
  }
  set_dont_touch [get_nets [[$enable getNet] getName]]
  incr gate_enables
}
eco_note "$gate_enables gate enables straight from their registers, kept from the repairs, $enable_splits other loads moved off"

# 2. Port registers onto a leaf near the mean
# The port registers end the paths from the timing interface's inputs and start those to its outputs.
# ECO_PORT_RULE=timing takes them as sign-off's clock check does (flow/scripts/eco_ports.tcl); without it,
# as the first round did, from the interface's data ports against the port registers' own mean at the
# typical corner, onto their own region's port tree.
if {[info exists ::env(ECO_PORT_RULE)] && $::env(ECO_PORT_RULE) eq "timing"} {
  source $::env(FLOW_DIR)/scripts/eco_ports.tcl
} else {
  set port_window [expr {$::env(ECO_PORT_WINDOW_PS)}]
  set port_pins {}
  set skipped {clk_core ring_clk core_rst_n ring_rst_n scan_en test_mode rx_* scan_in* scan_out*}
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {[llength [lmap pattern $skipped {expr {[string match $pattern $name] ? 1 : [continue]}}]] ? [continue] : $port}
  }]
  set outputs [lmap port [all_outputs] {
    set name [get_full_name $port]
    expr {[llength [lmap pattern $skipped {expr {[string match $pattern $name] ? 1 : [continue]}}]] ? [continue] : $port}
  }]
  set ends {}
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    # A port's own pin has the top as its cell, which has no database instance
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1 || [catch {sta::sta_to_db_inst $cell} inst] || $inst in {NULL ""}
        || ![eco_is_register $inst]} {
      continue
    }
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock] && ![catch {eco_clock_arrival [get_full_name $clock] typical}]} {
      lappend port_pins [get_full_name $clock]
    }
  }
  set port_pins [lsort -unique $port_pins]
  set arrivals [dict create]
  foreach name $port_pins {
    dict set arrivals $name [eco_clock_arrival $name typical]
  }
  set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  eco_note "[llength $port_pins] port registers, mean clock arrival [format %.1f $port_mean] ps at the typical corner"
  set moved_registers 0
  dict for {name arrival} $arrivals {
    if {abs($arrival - $port_mean) <= $port_window} {
      continue
    }
    set pin [get_pins $name]
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    set tree [expr {[string match *msg* [$net getName]] ? "u_clk_msg_ports" : "u_clk_ports"}]
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set here [eco_location $register]
    # The nearest leaf of that tree, one that drives registers, whose own registers arrive inside the window
    set best ""
    set best_distance 1e9
    foreach candidate [$::block getNets] {
      if {[$candidate getSigType] ne "CLOCK" || ![string match *${tree}_net* [$candidate getName]]} {
        continue
      }
      set driver [eco_driver $candidate]
      if {$driver eq "NULL"} {
        continue
      }
      set sink ""
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [eco_is_register [$iterm getInst]]} {
          set sink [eco_pin_name $iterm]
          break
        }
      }
      if {$sink eq "" || abs([eco_clock_arrival $sink typical] - $port_mean) > $port_window / 2.0} {
        continue
      }
      set distance [eco_distance_um $here [eco_location [$driver getInst]]]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      eco_note "no leaf of $tree within the window for $name"
      continue
    }
    set pin_name [get_full_name $pin]
    set old_name [$net getName]
    set best_name [$best getName]
    set rest [eco_renew [list $net] [list $pin_name]]
    $rest setSigType CLOCK
    set joined [eco_renew [list $best]]
    $joined setSigType CLOCK
    connect_pin [$joined getName] [get_pins $pin_name]
    lappend ::eco_targets_changed [$register getName]
    incr moved_registers
    eco_note "moved $name from $old_name at [format %.1f $arrival] ps onto $best_name (now [$joined getName]),\
      [format %.1f $best_distance] um away"
  }
  eco_note "$moved_registers port registers moved onto their port tree"
}

# 3. Hold buffers on paths that miss setup
set setup_margin [expr {$::env(ECO_SETUP_MARGIN_PS)}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS)}]
set hold_buffers_removed 0
for {set round 0} {$round < 8} {incr round} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max [sta::time_ui_sta $setup_margin] \
      -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[string match hold* $name] && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        dict set candidates $name [get_full_name $pin]
      }
    }
  }
  set removed 0
  dict for {name output} $candidates {
    if {[llength [get_cells -quiet $name]] != 1} {
      continue
    }
    # The buffer goes only if every corner's hold slack through it covers its delay and the margin
    set fits 1
    foreach corner {slow typical fast} {
      set path [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $output]] 0]
      if {$path eq ""} {
        set fits 0
        break
      }
      set input_arrival ""
      set output_arrival ""
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {$pin_name eq "$name/A"} {
          set input_arrival [get_property $point arrival]
        } elseif {$pin_name eq $output} {
          set output_arrival [get_property $point arrival]
        }
      }
      if {$input_arrival eq "" || $output_arrival eq ""} {
        set fits 0
        break
      }
      set delay [expr {$output_arrival - $input_arrival}]
      if {[get_property $path slack] - $delay < $hold_margin} {
        set fits 0
        break
      }
    }
    if {$fits && [eco_bypass_buffer $name]} {
      incr removed
    }
  }
  incr hold_buffers_removed $removed
  if {!$removed} {
    break
  }
}
eco_note "$hold_buffers_removed hold buffers taken out of paths that miss setup by less than ${setup_margin} ps of margin"

# 4. Far clock sinks get a buffer of their own beside them
# The buffer is put in front of the far sinks on the leaf's own net, so that only that net changes: a copy
# of the leaf driver fed from its input net changed the input net of a whole region's leaves, which the
# estimate then read 50 to 130 ps off on run t13c's database.
# With ECO_FAR_SKIP_PORTS, the port registers keep their leaf: the buffer made msg_out_data_reg[122] 29 ps
# later on run t14 and put it outside the port registers' window.
set far_um [expr {$::env(ECO_FAR_SINK_UM)}]
set skip_ports [expr {[info exists ::env(ECO_FAR_SKIP_PORTS)] && $::env(ECO_FAR_SKIP_PORTS)}]
if {$skip_ports && ![info exists ::eco_port_registers]} {
  error "eco_targets: ECO_FAR_SKIP_PORTS needs the port registers of ECO_PORT_RULE=timing"
}
set splits 0
set clock_nets [lmap net [$::block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
foreach clock_net $clock_nets {
  set net [$::block findNet $clock_net]
  if {$net eq "NULL"} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
    continue
  }
  set source [$driver getInst]
  set origin [eco_location $source]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_is_register [$iterm getInst]]
        && [eco_distance_um $origin [eco_location [$iterm getInst]]] > $far_um
        && !($skip_ports && [dict exists $::eco_port_registers [[$iterm getInst] getName]])} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set xs [lmap iterm $far {lindex [eco_location [$iterm getInst]] 0}]
  set ys [lmap iterm $far {lindex [eco_location [$iterm getInst]] 1}]
  set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $::dbu}]
  set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $::dbu}]
  # insert_buffer stops here with EST-0104 (inconsistent parasitics state), so the buffer is made by hand
  set name [eco_free_name eco_clock_split]
  set far_names [lmap iterm $far {eco_pin_name $iterm}]
  set near [eco_renew [list $net] $far_names]
  $near setSigType CLOCK
  make_instance $name [lindex [get_lib_cells $::env(ECO_CLOCK_BUFFER)] 0]
  connect_pin [$near getName] [get_pins $name/A]
  set far_net [eco_renew {}]
  $far_net setSigType CLOCK
  connect_pin [$far_net getName] [get_pins $name/Y]
  foreach pin_name $far_names {
    connect_pin [$far_net getName] [get_pins $pin_name]
  }
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $::dbu) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::eco_targets_changed [$inst getName]
  incr splits
  eco_note "[llength $far] sinks of $clock_net over $far_um um from [$source getName] now hang on [$inst getName]"
}
eco_note "$splits clock buffers for far clock sinks"

# 5. Partition pin buffers whose partition pin is over its slew limit
set pin_slew [expr {$::env(ECO_PIN_SLEW_PS)}]
set sizes $::env(ECO_PIN_BUFFERS)
set pin_buffers_sized 0
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [eco_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match *_pin_buffer [[$driver getInst] getName]]} {
      continue
    }
    set pin [get_pins [eco_pin_name $iterm]]
    set buffer [get_cells [[$driver getInst] getName]]
    set before [get_property [get_lib_cells -of_objects $buffer] name]
    while {[get_property $pin slew_max] > $pin_slew} {
      set now [get_property [get_lib_cells -of_objects $buffer] name]
      set at [lsearch $sizes $now]
      if {$at < 0 || $at == [llength $sizes] - 1} {
        eco_note "[eco_pin_name $iterm] stays at [format %.1f [get_property $pin slew_max]] ps behind\
          [get_full_name $buffer] ($now), which has no larger size here"
        break
      }
      replace_cell $buffer [lindex [get_lib_cells */[lindex $sizes [expr {$at + 1}]]] 0]
    }
    set after [get_property [get_lib_cells -of_objects $buffer] name]
    if {$after ne $before} {
      lappend ::eco_targets_changed [get_full_name $buffer]
      incr pin_buffers_sized
      eco_note "sized [get_full_name $buffer] from $before to $after for [eco_pin_name $iterm],\
        now [format %.1f [get_property $pin slew_max]] ps"
    }
  }
}
eco_note "$pin_buffers_sized partition pin buffers sized up"

# 6. Pins over their slew limit: a larger driver, else a repeater halfway along the wire
# On run t14 place7311/A (an INVx2 driving 32.5 fF of wire) came to 376.4 ps and output9735/A (a BUFx16f
# driving 120 um of wire) to 348.5 ps against 320 ps at the slow corner, and the resizer's repair_design,
# run again on t14's extracted wires, did not list them. Each pin is brought under its limit less
# ECO_LOAD_SLEW_PCT percent; the driver's sizes are the cells of its name with a larger drive.
proc eco_violators {kind} {
  set file $::env(REPORT_DIR)/eco_targets_$kind.rpt
  report_check_types -$kind -violators -no_line_splits > $file
  set found {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      lappend found [list $pin $limit $value]
    } elseif {[string match *VIOLATED* $line]} {
      close $channel
      error "eco_targets: unread line in $file: $line"
    }
  }
  close $channel
  return $found
}

proc eco_larger_sizes {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)_(ASAP7_75t_[RLS])$} $master -> base drive fast corner_vt]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}*_$corner_vt] {
    set name [get_property $cell name]
    if {[regexp "^[string map {. \\.} $base](\[0-9\]+)f?_$corner_vt\$" $name -> larger] && $larger > $drive
        && ![get_property $cell dont_use]} {
      dict set sizes $name $larger
    }
  }
  return [lsort -stride 2 -index 1 -integer $sizes]
}

set repeaters 0
set drivers_sized 0
if {[info exists ::env(ECO_LOAD_SLEW_PCT)]} {
  set slew_pct [expr {$::env(ECO_LOAD_SLEW_PCT)}]
  foreach violator [eco_violators max_slew] {
    lassign $violator pin_name limit value
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      eco_note "$pin_name at $value ps is no cell's input pin and stays"
      continue
    }
    set target [expr {$limit * (1.0 - $slew_pct / 100.0)}]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || [[[$driver getInst] getMaster] isBlock]} {
      eco_note "$pin_name at $value ps has no cell driving it alone and stays"
      continue
    }
    set cell [get_cells [[$driver getInst] getName]]
    set before [get_property [get_lib_cells -of_objects $cell] name]
    set kept 0
    foreach {size drive} [eco_larger_sizes $before] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      if {[get_property $pin slew_max] <= $target} {
        set kept 1
        break
      }
    }
    if {$kept} {
      lappend ::eco_targets_changed [get_full_name $cell]
      incr drivers_sized
      eco_note "sized [get_full_name $cell] from $before to [get_property [get_lib_cells -of_objects $cell] name]\
        for $pin_name, now [format %.1f [get_property $pin slew_max]] ps"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$before] 0]
    # A repeater halfway from the driver to the pin drives every load at least as far from the driver
    set origin [eco_location [$driver getInst]]
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set reach [expr {[eco_distance_um $origin [eco_location $load]] / 2.0}]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [eco_distance_um $origin [eco_location [$iterm getInst]]] >= $reach} {
        lappend far [eco_pin_name $iterm]
      }
    }
    set kind [$net getSigType]
    set name [eco_free_name eco_repeater]
    set near [eco_renew [list $net] $far]
    $near setSigType $kind
    make_instance $name [lindex [get_lib_cells $::env(ECO_REPEATER)] 0]
    connect_pin [$near getName] [get_pins $name/A]
    set far_net [eco_renew {}]
    $far_net setSigType $kind
    connect_pin [$far_net getName] [get_pins $name/Y]
    foreach far_pin $far {
      connect_pin [$far_net getName] [get_pins $far_pin]
    }
    lassign $origin x0 y0
    lassign [eco_location $load] x1 y1
    set inst [$::block findInst $name]
    $inst setLocation [expr {($x0 + $x1) / 2 - [[$inst getMaster] getWidth] / 2}] \
      [expr {($y0 + $y1) / 2 - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::eco_targets_changed $name
    incr repeaters
    eco_note "$pin_name at $value ps: no size of [get_full_name $cell] ($before) brings it under\
      [format %.1f $target] ps, so $name drives [llength $far] loads from halfway, [format %.1f $reach] um out"
  }
}
eco_note "$drivers_sized drivers sized up and $repeaters repeaters put in for pins over their slew limit"

# 7. Useful skew at registers that miss setup
# The path from u_peer_1/rpt_valid to u_scheduler.msg_disable_register missed setup by 38.7 ps on run t14,
# after the first round's resizer read +5.3 ps on its estimate of the nets that it had changed, while
# the register's hold slack was 47.7 ps and its own outputs' setup slack 179.3 ps. A buffer beside the
# clock pin delays the capture with short new wires, which the estimate reads well. The figures are read
# again from the extraction and the estimate after each buffer, and a buffer that leaves the hold slack
# into the register or the setup slack out of it under its margin at any corner is taken out again.
proc eco_register_slack {inst side direction} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [$mterm getName] eq "CLK"
        || [$mterm getIoType] ne $direction} {
      continue
    }
    set slack [get_property [get_pins [eco_pin_name $iterm]] slack_$side]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set skew_buffers 0
if {[info exists ::env(ECO_SKEW_BUFFER)]} {
  set setup_margin [expr {$::env(ECO_SETUP_MARGIN_PS)}]
  set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS)}]
  read_extracted $::spef

  # Try the worst registers only, since each trial reads the extracted wires again (about 90 s at the top)
  set ends {}
  set register_count [expr {[info exists ::env(ECO_SKEW_MAX_REGISTERS)] ? $::env(ECO_SKEW_MAX_REGISTERS) : 100}]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count $register_count -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cell] != 1 || [catch {sta::sta_to_db_inst $cell} inst] || $inst in {NULL ""}
        || ![eco_is_register $inst] || [$inst findITerm CLK] eq "NULL"
        || ([info exists ::eco_port_registers] && [dict exists $::eco_port_registers [$inst getName]])} {
      continue
    }
    lappend ends [$inst getName]
  }
  foreach name [lsort -unique $ends] {
    for {set step 0} {$step < $::env(ECO_SKEW_MAX_BUFFERS)} {incr step} {
      set inst [$::block findInst $name]
      set before [list [eco_register_slack $inst max INPUT] [eco_register_slack $inst min INPUT] \
        [eco_register_slack $inst max OUTPUT]]
      if {[lindex $before 0] >= $setup_margin} {
        break
      }
      set clock_pin "$name/CLK"
      set net [[$inst findITerm CLK] getNet]
      set buffer [eco_free_name eco_skew]
      set near [eco_renew [list $net] [list $clock_pin]]
      $near setSigType CLOCK
      make_instance $buffer [lindex [get_lib_cells $::env(ECO_SKEW_BUFFER)] 0]
      connect_pin [$near getName] [get_pins $buffer/A]
      set far [eco_renew {}]
      $far setSigType CLOCK
      connect_pin [$far getName] [get_pins $buffer/Y]
      connect_pin [$far getName] [get_pins $clock_pin]
      set placed [$::block findInst $buffer]
      lassign [eco_location $inst] x y
      $placed setLocation [expr {$x - [[$placed getMaster] getWidth] / 2}] \
        [expr {$y - [[$placed getMaster] getHeight] / 2}]
      $placed setPlacementStatus PLACED
      read_extracted $::spef
      set after [list [eco_register_slack $inst max INPUT] [eco_register_slack $inst min INPUT] \
        [eco_register_slack $inst max OUTPUT]]
      set figures "setup in [format %.1f [lindex $before 0]] to [format %.1f [lindex $after 0]] ps,\
        hold in [format %.1f [lindex $before 1]] to [format %.1f [lindex $after 1]] ps,\
        setup out [format %.1f [lindex $before 2]] to [format %.1f [lindex $after 2]] ps"
      if {[lindex $after 1] < $hold_margin || [lindex $after 2] < $setup_margin} {
        eco_bypass_buffer $buffer
        set ::eco_targets_changed [lsearch -all -inline -not -exact $::eco_targets_changed $buffer]
        read_extracted $::spef
        eco_note "took $buffer out again in front of $clock_pin: $figures"
        break
      }
      lappend ::eco_targets_changed $buffer
      incr skew_buffers
      eco_note "$buffer ($::env(ECO_SKEW_BUFFER)) in front of $clock_pin: $figures"
    }
  }
}
eco_note "$skew_buffers clock buffers for useful skew"

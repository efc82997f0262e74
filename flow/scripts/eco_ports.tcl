# Port registers onto a clock leaf near the mean, as sign-off's clock check reads them
# Sourced by eco_targets.tcl with ECO_PORT_RULE=timing. Sign-off holds every register on a path from a
# data input or to an output, the scan ports among them but not the resets, within a window of the mean
# clock arrival of all the clock's registers at every corner. The first round took the interface's data
# ports alone and the port registers' own mean at the typical corner, which left out tod[17], the head
# of a scan chain, 48 ps late at the typical corner on run t14.
# A register outside ECO_PORT_WINDOW_PS at any corner moves onto the nearest leaf, within ECO_PORT_REACH_UM
# of it, whose registers lie within ECO_PORT_LEAF_PS of the mean at every corner and which hangs below the
# same clock gate, so that the register is clocked on the same cycles as before.
# Sets ::eco_port_registers, the port registers' names, for the steps that follow.

set port_window [expr {$::env(ECO_PORT_WINDOW_PS)}]
set leaf_window [expr {$::env(ECO_PORT_LEAF_PS)}]
set port_reach [expr {$::env(ECO_PORT_REACH_UM)}]
set ::eco_means [dict create]
foreach corner {slow typical fast} {
  dict set ::eco_means $corner [mean_clock_arrival clk_core $corner]
}

# A clock pin's clk_core latency at a corner as sign-off reads it, midway between early and late, in ps
proc eco_latency {pin_name corner} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core $corner]} {
    error "eco_ports: $pin_name has no clk_core latency at $corner, found: $found"
  }
  return [sta::time_sta_ui [dict get $found clk_core $corner]]
}

# The largest offset of a clock pin from the mean over the corners, with its sign, in ps
proc eco_offset {pin_name} {
  set worst 0.0
  foreach corner {slow typical fast} {
    set offset [expr {[eco_latency $pin_name $corner] - [dict get $::eco_means $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# The first clock gate above a clock net, or "port" where the net's source is the clock port
proc eco_clock_domain {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "eco_ports: [$inst getName] on the clock above [$net getName] is neither a buffer nor a gate"
    }
    set net [$input getNet]
  }
  error "eco_ports: no gate or port within 64 cells above [$net getName]"
}

# The port registers: ends of paths from the data inputs and starts of paths to the outputs
set skipped $::env(ECO_PORT_SKIP)
proc eco_kept_ports {ports skipped} {
  return [lmap port $ports {
    set name [get_full_name $port]
    set hit 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    expr {$hit ? [continue] : $port}
  }]
}
set inputs [eco_kept_ports [all_inputs] $skipped]
set outputs [eco_kept_ports [all_outputs] $skipped]
set ends {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -from $inputs -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay $side -to $outputs -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
}
set ::eco_port_registers [dict create]
set port_pins {}
foreach pin $ends {
  # A port's own pin has the top as its cell, which has no database instance
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1 || [catch {sta::sta_to_db_inst $cell} inst] || $inst in {NULL ""}
      || ![eco_is_register $inst]} {
    continue
  }
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock] && ![catch {eco_latency [get_full_name $clock] typical}]} {
    dict set ::eco_port_registers [$inst getName] 1
    lappend port_pins [get_full_name $clock]
  }
}
set port_pins [lsort -unique $port_pins]
if {![llength $port_pins]} {
  error "eco_ports: no port register found"
}
eco_note "[llength $port_pins] port registers; mean clock arrival of all registers\
  [join [lmap {corner mean} $::eco_means {format "%.1f ps at %s" $mean $corner}] {, }]"

# The leaves: clock nets driven by a buffer that clock registers, with their gate, place and offset
set leaves [dict create]
foreach net [$::block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
    continue
  }
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_is_register [$iterm getInst]]} {
      set sink [eco_pin_name $iterm]
      break
    }
  }
  if {$sink eq "" || [catch {eco_offset $sink} offset] || abs($offset) > $leaf_window} {
    continue
  }
  dict set leaves [$net getName] [list [eco_clock_domain $net] [eco_location [$driver getInst]] $offset]
}
eco_note "[dict size $leaves] clock leaves within [format %.1f $leaf_window] ps of the mean at every corner"

# The flow leaves scan_en free, where sign-off's functional mode holds it, so ECO_PORT_SKIP names it;
# a set that puts more than ECO_PORT_MAX_MOVES registers outside the window stops the stage, since moving
# that many is no longer a targeted repair
set outside {}
foreach name $port_pins {
  set offset [eco_offset $name]
  if {abs($offset) > $port_window} {
    lappend outside $name $offset
  }
}
if {[llength $outside] / 2 > $::env(ECO_PORT_MAX_MOVES)} {
  error "eco_ports: [expr {[llength $outside] / 2}] port registers lie outside the window, more than\
    $::env(ECO_PORT_MAX_MOVES): [lrange $outside 0 9]"
}
set moved_registers 0
foreach {name offset} $outside {
  set pin [get_pins $name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$register findITerm CLK]
  set net [$iterm getNet]
  set domain [eco_clock_domain $net]
  set here [eco_location $register]
  set best ""
  set best_distance 1e9
  dict for {leaf facts} $leaves {
    lassign $facts leaf_domain origin leaf_offset
    if {$leaf_domain ne $domain || $leaf eq [$net getName]} {
      continue
    }
    set distance [eco_distance_um $here $origin]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $port_reach} {
    eco_note "$name stays at [format %+.1f $offset] ps: no leaf below $domain within $port_reach um is near the mean"
    continue
  }
  set old_name [$net getName]
  set old_driver [eco_driver $net]
  # The database's names keep the escapes of the bus brackets, which the timer's names drop
  set rest [eco_renew [list $net] [list [eco_pin_name $iterm]]]
  $rest setSigType CLOCK
  set joined [eco_renew [list [$::block findNet $best]]]
  $joined setSigType CLOCK
  connect_pin [$joined getName] [get_pins $name]
  set facts [dict get $leaves $best]
  dict unset leaves $best
  dict set leaves [$joined getName] $facts
  lappend ::eco_targets_changed [$register getName]
  incr moved_registers
  eco_note "moved $name from $old_name at [format %+.1f $offset] ps onto $best (now [$joined getName],\
    [format %+.1f [lindex $facts 2]] ps), [format %.1f $best_distance] um away"
  # A buffer of the first round that clocked this register alone now drives nothing and goes, with its net
  if {[llength [$rest getITerms]] == 1 && $old_driver ne "NULL" && [eco_is_buffer [$old_driver getInst]]} {
    set buffer [$old_driver getInst]
    set buffer_name [$buffer getName]
    set above [[$buffer findITerm A] getNet]
    set kept [eco_renew [list $above] [list $buffer_name/A]]
    $kept setSigType CLOCK
    delete_instance [get_cells $buffer_name]
    delete_net [get_nets [$rest getName]]
    lappend ::eco_targets_changed $buffer_name
    eco_note "took out $buffer_name, which clocked $name alone"
  }
}
eco_note "$moved_registers port registers moved onto a leaf near the mean"

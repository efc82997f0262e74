# Procedures that the top's clock stages share: placement units, drivers, clock buffers and arrivals
# Sourced by flow/top/cts.tcl and flow/top/balance.tcl, which set ::block and ::dbu first.

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: net [$net getName] has no driving cell"
}

# Insert a buffer on a net, in front of some of its loads or all, and return the net that it drives
# insert_buffer appends a number to the names that it is given, so the net's name is read back. The new
# net is marked as a clock net, or the wire estimate and the router would treat it as a signal.
proc add_buffer {cell name net location {loads {}}} {
  if {[llength $loads]} {
    set made [insert_buffer -net $net -load_pins $loads -buffer_cell $cell -location $location \
      -buffer_name $name -net_name ${name}_net]
  } else {
    set made [insert_buffer -net $net -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_net]
  }
  set inst [sta::sta_to_db_inst $made]
  if {$inst eq "NULL" || $inst eq ""} {
    error "clock: insert_buffer made no $name on $net"
  }
  set output [[$inst findITerm Y] getNet]
  $output setSigType CLOCK
  [$::block findNet $net] setSigType CLOCK
  return [$output getName]
}

# Late clk_core arrival of a set of clock pins at the slow corner, in ps
# The clock's own paths are read at each pin, so that no data arrival or other clock counts.
proc arrivals {pins} {
  sta::worst_slack_cmd max
  set values {}
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found [::clock_arrival::edges $vertex rise max]
    set key [list clk_core slow rise]
    if {![dict exists $found $key]} {
      error "clock: $name has no clk_core arrival, found: $found"
    }
    lappend values [sta::time_sta_ui [dict get $found $key]]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

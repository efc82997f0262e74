# Flat timing across the top and its partitions

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "flat_timing: $name is not set"
    exit 2
  }
  return $default
}

# Stop on anything that cannot be read
proc cannot_time {message} {
  puts "flat_timing: cannot time: $message"
  puts "flat_timing: FAIL, cannot time"
  exit 2
}

# Read the inputs
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set peer_netlist [setting PEER_NETLIST]
set peer_spef [setting PEER_SPEF]
set clocks [setting CLOCKS propagated]
set margin [setting SLACK_MARGIN_PS 0]
set output_dir [setting OUTPUT_DIR]
set threads [setting THREADS 1]
set at_once [setting SESSIONS_AT_ONCE 2]
set mode_names [setting MODES "func shift"]
set corner_names [setting CORNERS "slow fast"]
if {$clocks ni {propagated ideal}} {
  cannot_time "CLOCKS is $clocks, not propagated or ideal"
}
if {![string is double -strict $margin] || $margin < 0} {
  cannot_time "SLACK_MARGIN_PS is $margin, not a margin of 0 ps or more"
}
foreach {name value} [list THREADS $threads SESSIONS_AT_ONCE $at_once] {
  if {![string is integer -strict $value] || $value < 1} {
    cannot_time "$name is $value, not a count of 1 or more"
  }
}

# Run every mode and corner, each in a session of its own, SESSIONS_AT_ONCE at a time
# With several corners loaded in one session, views and generated clocks mix corners, so each
# session reads one corner's Liberty alone.
if {![info exists ::env(FLAT_MODE)]} {
  set sdcs [dict create func [setting FUNC_SDC flow/sdc/tte_top.func.sdc] shift [setting SHIFT_SDC flow/sdc/tte_top.shift.sdc]]
  set libraries [dict create slow [setting SLOW_LIBS] fast [setting FAST_LIBS]]
  file mkdir $output_dir
  set sessions {}
  foreach mode $mode_names {
    if {![dict exists $sdcs $mode]} {
      cannot_time "MODES names $mode, not func or shift"
    }
    foreach corner $corner_names {
      if {![dict exists $libraries $corner]} {
        cannot_time "CORNERS names $corner, not slow or fast"
      }
      lappend sessions [list $mode $corner [dict get $sdcs $mode] [dict get $libraries $corner]]
    }
  }

  set results {}
  set failed {}
  for {set first 0} {$first < [llength $sessions]} {incr first $at_once} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $at_once - 1}]] {
      lassign $session mode corner sdc libs
      set log [file join $output_dir flat_${mode}_$corner.log]
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_SDC) $sdc
      set ::env(FLAT_LIBS) $libs
      puts "flat_timing: $mode at the $corner corner, log $log"
      set channel [open "|[list [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script]] >& $log" w]
      lappend running $mode $corner $channel $log
    }
    foreach {mode corner channel log} $running {
      catch {close $channel}
      set text [read [set file [open $log]]]
      close $file
      set found [regexp -line {^flat_timing: result (\S+) (\S+) (\S+) (\S+) (\S+)$} $text \
        -> setup_wns setup_tns hold_wns hold_tns violations]
      set warnings 0
      foreach spef [list $top_spef $peer_spef] {
        incr warnings [llength [regexp -all -inline -line "^Warning \\d+: [string map {. \\.} $spef] line " $text]]
      }
      if {$warnings} {
        puts "flat_timing: $mode at the $corner corner gave $warnings warnings on the parasitics, see $log"
        set found 0
      }
      if {!$found} {
        # The session's own reason goes to this log too, so that a fault case is judged on its cause
        foreach line [regexp -all -inline -line {^flat_timing: (?:cannot time|FAIL).*$} $text] {
          puts "flat_timing: $mode at the $corner corner: [string range $line 13 end]"
        }
        puts "flat_timing: $mode at the $corner corner gave no result, see $log"
        lappend failed "$mode $corner"
        lappend results [list $mode $corner - - - - -]
        continue
      }
      puts "flat_timing: $mode at the $corner corner: setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"
      lappend results [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $violations]
    }
  }

  # Write the summary table
  set lines {}
  lappend lines "Latten-TTE flat timing, tte_top with its eight tte_peer copies"
  lappend lines ""
  lappend lines "Top: $top_netlist, $top_spef"
  lappend lines "Partition: $peer_netlist, $peer_spef"
  lappend lines "Clocks: $clocks, with the SDC's 5% OCV and uncertainty, one corner a session"
  lappend lines ""
  set row "%-6s %-6s %14s %14s %13s %13s %11s"
  lappend lines [format $row mode corner "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps" "violations"]
  set misses 0
  foreach result $results {
    lassign $result mode corner setup_wns setup_tns hold_wns hold_tns violations
    lappend lines [format $row $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $violations]
    if {$setup_wns ne "-" && ($setup_wns < $margin || $hold_wns < $margin)} {
      incr misses
    }
  }
  lappend lines ""
  lappend lines "Port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off:\
    the registers inside the partitions and the SRAM clock pins are left out of the mean."
  lappend lines "Each partition's bound on its clk_core to rx_clk crossings, one core period, is added to the top's\
    constraints, as the partition's own constraints set it."
  lappend lines "Every driven net is annotated in full, from the top's SPEF and each copy's, and no SPEF line was\
    left unread: the session stops otherwise."
  lappend lines "Violations are endpoints with setup or hold slack under $margin ps."
  if {[llength $failed]} {
    set verdict "FAIL, cannot time [join $failed {, }]"
  } elseif {$misses} {
    set verdict "FAIL, $misses of [llength $sessions] sessions with slack under $margin ps"
  } else {
    set verdict PASS
  }
  lappend lines "" "Verdict: $verdict"
  set summary [file join $output_dir flat_timing.txt]
  set out [open $summary w]
  puts $out [join $lines "\n"]
  close $out
  foreach line $lines {
    puts "flat_timing: $line"
  }
  puts "flat_timing: wrote $summary"
  if {[llength $failed]} {
    exit 2
  }
  exit [expr {$misses ? 1 : 0}]
}

# One session: a mode at a corner
set start [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set libs $::env(FLAT_LIBS)
foreach file [concat $libs [list $top_netlist $top_spef $peer_netlist $peer_spef $sdc]] {
  if {![file readable $file]} {
    cannot_time "$file: no such file"
  }
}
catch {suppress_msg 1212}

# Read the corner's Liberty and both netlists
foreach lib $libs {
  if {[catch {read_liberty $lib} error]} {
    cannot_time "$lib: $error"
  }
}
foreach netlist [list $peer_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} error] || !$error} {
    cannot_time "$netlist: $error"
  }
}
if {[catch {link_design tte_top} linked] || !$linked} {
  cannot_time "tte_top does not link: $linked"
}
puts "flat_timing: linked tte_top from $top_netlist and $peer_netlist"

# Fail on a cell without Liberty, other than taps and fill
set references {}
foreach cell [get_cells -hierarchical *] {
  dict incr references [get_property $cell ref_name]
}
set missing {}
dict for {name count} $references {
  if {$name ne "tte_peer" && ![llength [get_lib_cells -quiet */$name]]
      && ![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[RLS]+$} $name]} {
    lappend missing "$name ($count)"
  }
}
if {[llength $missing]} {
  cannot_time "cells without Liberty: [join $missing {, }]"
}

# Read the parasitics of the top, then of each partition copy
# A copy's SPEF adds its side of every boundary net to the network that the top's SPEF made for that
# net, so the top's file is always read first. A node that the reader cannot place (warning 1652, for
# example) leaves part of a net without its wires, so the calling session fails on any warning from it.
set partitions [lsort [lmap cell [get_cells -filter "ref_name == tte_peer" *] { get_full_name $cell }]]
if {[llength $partitions] != 8} {
  cannot_time "[llength $partitions] instances of tte_peer, the plan has 8"
}
proc read_parasitics {} {
  global top_spef peer_spef partitions
  if {[catch {read_spef $top_spef} error] || !$error} {
    cannot_time "$top_spef: $error"
  }
  foreach partition $partitions {
    if {[catch {read_spef -path $partition $peer_spef} error] || !$error} {
      cannot_time "$peer_spef for $partition: $error"
    }
  }
}
read_parasitics
puts "flat_timing: read $top_spef, and $peer_spef for [llength $partitions] partitions"

# Fail on a driven net without parasitics, wholly or in part
# A driver with no load has no wire to extract (the tree's dummy loads, an unused test input), so
# those are left out of the unannotated count.
proc has_load {name} {
  if {[catch {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set net NULL
    } elseif {[$pin is_top_level_port]} {
      set net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
      set net [$pin net]
    }
  }] || $pin eq "NULL"} {
    return 1
  }
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}
proc check_annotation {step} {
  global output_dir mode corner
  set report [file join $output_dir flat_${mode}_${corner}_annotation.txt]
  report_parasitic_annotation -report_unannotated > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text \
      -> listed names partial]} {
    cannot_time "no driver count in $report"
  }
  set unannotated 0
  set unloaded 0
  foreach name [regexp -all -inline -line {^ \S+$} $names] {
    if {[has_load [string trim $name]]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  if {$unannotated + $unloaded != $listed} {
    cannot_time "$listed unannotated drivers in $report, $unannotated and $unloaded read"
  }
  if {$unannotated || $partial} {
    cannot_time "$step, $unannotated drivers without parasitics and $partial with part of their net, see $report"
  }
  puts "flat_timing: every driven net is annotated in full $step ($unloaded drivers without a load)"
}
check_annotation "after reading"

# Count the top's own registers alone in the mean clock arrival, as the top's sign-off does
# Sign-off reads each partition and SRAM as a macro, which the mean leaves out. In this session they
# are cells and netlists, so the register list that the SDC's helper reads is narrowed while it is read.
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories [get_name $cell]
  }
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set pins [::sta::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $pins
  }
  set top_pins {}
  foreach pin $pins {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $::partitions && [get_property [$pin instance] ref_name] ni $::memories} {
      lappend top_pins $pin
    }
  }
  return $top_pins
}

# Read the mode's constraints with the tree built, so that port budgets follow the mean arrival
# The SDC's set_load comes after the parasitics, so every SPEF is read again in the same order to time
# the port nets with it.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set failure [catch {read_sdc $sdc} error]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$failure} {
  cannot_time "$sdc: $error"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "flat_timing: [lindex [split $key ,] 0] budgets count from [get_full_name $pin], the register nearest the top's mean"
}
read_parasitics
check_annotation "after the constraints"
puts "flat_timing: read $sdc, $clocks clocks"

# Add the partitions' bounds on their clk_core to rx_clk crossings, which the top's constraints leave out
# Inside each copy the FIFO clear and the arm level cross from clk_core into rx_clk through
# synchronizers. The partition's own constraints bound them by one core period in both modes and check
# no hold, and the top's constraints cannot name them, since the top reads the partition as an abstract.
# Without these bounds the timer checks the crossing between two asynchronous clocks edge to edge.
set crossing_bound 941
foreach partition $partitions {
  if {![regexp {u_peer_(\d+)$} $partition -> index] || ![llength [set rx_clock [get_clocks -quiet rx_clk_$index]]]} {
    cannot_time "no rx clock for $partition in $sdc"
  }
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $rx_clock
  set_false_path -hold -from [get_clocks clk_core] -to $rx_clock
}

# Report the worst paths
set stem [file join $output_dir flat_${mode}_$corner]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${stem}_hold.txt

# Count the endpoints under the margin
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set violations 0
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -slack_max [expr {$margin - 0.01}] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  incr violations [llength $ends]
}
puts [format "flat_timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d endpoints under %s ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $violations $margin]
puts "flat_timing: session took [expr {[clock seconds] - $start}] s"
puts [format "flat_timing: result %.1f %.1f %.1f %.1f %d" $setup_wns $setup_tns $hold_wns $hold_tns $violations]

# Balance the top's clock branches again on the global route's wires
# A stage of its own between the tree and the global route stage, which routes the design again.
# The tree stage balances on an M7 estimate of the clock wires, and on run t09 the routed msg and corr
# branches came 88 and 53 ps later than that estimate: their runs took M4 to M6 and detours around
# the timestamp buffers. Here the design is routed globally, each branch's mean arrival is read on the
# routed wires, and pads at the branch's root are taken out or added toward the tree stage's aims, by
# the delay that one of its pads gives on these wires. The changes are made together in the database,
# since both the resizer's buffer commands and a second estimate in this session failed on it (run
# t10: signal 8 in the legalizer, and EST-0104).

set_thread_count $::env(THREADS)
suppress_message STA 1212
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/top/clock_procs.tcl
source $::env(CLOCK_BRANCHES)

set target $::env(TARGET_INSERTION_PS)
set window $::env(TARGET_WINDOW_PS)

# How much later the global route reads each branch than extraction does
# Measured on run t10, from this stage's report and the clock report on the extracted layout: the
# tree builder's nets carry a non-default rule of double spacing, which the global route's estimate
# does not see. The trunk to the partitions read 27 ps late there, once the partitions' own insertion
# is counted from their pins without the SDC's driving cell. The trunk's quarters share one bias.
set bias [dict create {*}$::env(BALANCE_BIAS_PS)]

# Late clk_core arrival at one pin of the tree, in ps
proc pin_arrival {name} {
  return [lindex [arrivals [list $name]] 0]
}

# The net that a branch's root drives, where its pads begin
proc root_net {driver} {
  set inst [$::block findInst $driver]
  if {$inst eq "NULL"} {
    error "balance: no root $driver"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "balance: $driver drives no net"
}

# Read every branch and its pads' delay on the routed wires
set pad_delays {}
set plan [dict create]
foreach group $::clock_branch_order {
  if {![dict exists $::clock_branches $group]} {
    continue
  }
  set branch [dict get $::clock_branches $group]
  set delays {}
  foreach pad [dict get $branch pads] {
    lappend delays [expr {[pin_arrival $pad/Y] - [pin_arrival $pad/A]}]
  }
  lappend pad_delays {*}$delays
  dict set plan $group [dict create mean [mean [arrivals [dict get $branch pins]]] delays $delays]
}
if {![llength $pad_delays]} {
  error "balance: the tree stage left no pad to read a pad's delay from"
}
set typical_pad [mean $pad_delays]
puts [format "balance: a pad gives %.1f ps on average over %d pads" $typical_pad [llength $pad_delays]]

# Choose each branch's change, in the tree stage's order and toward its aims
# The partitions' pins aim their insertion before the target, the top regions at the partitions'
# sinks within the window, and the port registers at the target, each as extraction will read it.
set report [open $::env(REPORT_DIR)/5_0_balance.txt w]
puts $report [format "%-10s %6s %6s %9s %9s %9s" branch pads_0 pads mean_0_ps planned_ps aim_ps]
set changes {}
# The trunk's quarters aim at the latest of them, and the partitions' mean then moves with them
set quarter_aim [tcl::mathfunc::max {*}[lmap group [dict keys $plan] {
  expr {[string match quarter_* $group] ? [dict get $plan $group mean] : "-1e9"}
}]]
dict set bias quarter 0.0
foreach group [dict keys $plan] {
  set mean_now [dict get $plan $group mean]
  regsub {^quarter_\d$} $group quarter bias_group
  if {![dict exists $bias $bias_group]} {
    error "balance: BALANCE_BIAS_PS has no $group"
  }
  if {$group eq "partitions"} {
    set quarters [lsearch -all -inline [dict keys $plan] quarter_*]
    if {[llength $quarters]} {
      set mean_now [mean [lmap quarter $quarters {dict get $plan $quarter planned}]]
    }
  }
  if {[string match quarter_* $group]} {
    set aim $quarter_aim
  } elseif {$group eq "partitions"} {
    set aim [expr {$target - [lindex $::clock_partition_insertion 1]}]
  } elseif {[string match *ports $group]} {
    set aim $target
  } else {
    set aim [expr {min(max($partition_sinks, $target - $window), $target + $window)}]
  }
  set aim [expr {$aim + [dict get $bias $bias_group]}]
  set pads [dict get $::clock_branches $group pads]
  set delays [dict get $plan $group delays]

  # The port registers behind a region's gate hang below that region's pads and move with them
  if {[regexp {^(.+)_ports$} $group -> region] && [dict exists $plan $region planned]} {
    set mean_now [expr {$mean_now + [dict get $plan $region planned] - [dict get $plan $region mean]}]
    dict set plan $group mean $mean_now
  }
  set planned $mean_now
  set count 0
  if {$mean_now > $aim} {
    # Take out pads while each brings the mean nearer the aim
    # Taking out any pad of a chain leaves the others to drive the same loads, so each takes out the
    # delay of the chain's least loaded pad, not that of the pad which drives the tree (run t10: 60 ps).
    # Rounding a late branch down instead, by up to a pad, left the always-on registers 24 ps early
    # against the partitions on run t11, and the partitions' outputs missed setup into them by 50 ps.
    set removed 0
    set delay [expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : 0.0}]
    while {$removed < [llength $pads]} {
      if {abs($planned - $delay - $aim) >= abs($planned - $aim)} {
        break
      }
      set planned [expr {$planned - $delay}]
      lappend changes [list remove $group [lindex $pads end-$removed]]
      incr removed
    }
    set count [expr {-$removed}]
  } else {
    # A branch with pads of its own adds what they give, since a quarter's pads drive one buffer alone
    set pad_step [expr {[llength $delays] ? [mean $delays] : $typical_pad}]
    while {abs($planned + $pad_step - $aim) < abs($planned - $aim)} {
      set planned [expr {$planned + $pad_step}]
      lappend changes [list add $group [dict get $::clock_branches $group driver]]
      incr count
    }
  }
  dict set plan $group aim $aim
  dict set plan $group planned $planned
  dict set plan $group pads_after [expr {[llength $pads] + $count}]

  # The regions after the partitions aim at the partitions' sinks as planned
  if {$group eq "partitions"} {
    set partition_sinks [expr {$planned - [dict get $bias $group] + [lindex $::clock_partition_insertion 1]}]
  }
}

# Make the changes, legalize the new pads and route the design again
# Routing only the changed nets left the estimator's parasitics inconsistent (EST-0104, run t10).
set added 0
foreach change $changes {
  lassign $change kind group name
  if {$kind eq "remove"} {
    if {[$block findInst $name] eq "NULL" || ![string match u_clk_pad_* $name]} {
      error "balance: $group has no pad $name"
    }
    # Edited in the database: the resizer's remove_buffers found the global route's parasitics
    # inconsistent here (EST-0104, run t10)
    set pad [$block findInst $name]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  } else {
    # The pad is made in the database, since insert_buffer's legalizer stops on this database
    # (signal 8 in Opendp::pointOffMacro, run t10); it is legalized with the others below.
    # A quarter's pads go in front of its buffer, where a pad drives that buffer alone
    set root [$block findInst $name]
    set branch [dict get $::clock_branches $group]
    if {[dict exists $branch front] && [dict get $branch front]} {
      set net [[$root findITerm A] getNet]
      set loads [list [$root findITerm A]]
    } else {
      set net [root_net $name]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PAD_BUFFER)] u_clk_pad_grt_$added]
    set pad_net [odb::dbNet_create $block u_clk_pad_grt_${added}_net]
    $pad_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $pad_net
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    lassign [$root getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr added
  }
}
global_connect
detailed_placement
check_placement -verbose
foreach group [dict keys $plan] {
  set line [format "%-10s %6d %6d %9.1f %9.1f %9.1f" $group [llength [dict get $::clock_branches $group pads]] \
    [dict get $plan $group pads_after] [dict get $plan $group mean] [dict get $plan $group planned] \
    [dict get $plan $group aim]]
  puts $report $line
  puts "balance: $line"
}
close $report
puts "balance: [llength $changes] pads taken out or added"
write_db $::env(OUTPUT_DB)

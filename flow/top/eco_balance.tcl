# Balance the top's clock branches on the extracted wires by sizing their pads
# Sourced by flow/scripts/eco.tcl on the routed top, once the extraction is read at every corner.
# The tree and global route stages balance each branch with whole pads (30 to 43 ps each) on estimated
# wires, and the global route's error against extraction moved by 10 to 44 ps a branch between runs
# t10 and t11, so a bias measured on one run does not hold on the next. Here each branch's mean is read
# on the routed design's own extraction, and its pads, then a quarter's or the spine's buffer, are sized
# one at a time, keeping the size that brings the mean nearest its aim. A size keeps the cell's nets and
# their extracted wires, so each trial is timed on the routed parasitics; the sized cells are legalized
# and routed again with the repair.
# Needs ::block and ::dbu, CLOCK_BRANCHES (the tree stage's record), TARGET_INSERTION_PS and
# TARGET_WINDOW_PS. Writes REPORT_DIR/5_3_balance.txt and leaves ::eco_balance_sized.

source $::env(FLOW_DIR)/top/clock_procs.tcl
source $::env(CLOCK_BRANCHES)

set eco_target $::env(TARGET_INSERTION_PS)
set eco_window $::env(TARGET_WINDOW_PS)

# Sizes a pad may take, slowest first: the kit's buffers of both thresholds
set eco_pad_sizes {}
foreach vt {R L} {
  foreach size {2 3 4 4f 5 6f 8 10 12} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "eco_balance: no master BUFx${size}_ASAP7_75t_$vt"
    }
    lappend eco_pad_sizes $master
  }
}

# Sizes that a quarter's or the spine's buffer may take, which a branch without pads sizes instead
set eco_driver_sizes {}
foreach vt {R L} {
  foreach size {6f 8 10 12 12f 16f 24} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "eco_balance: no master BUFx${size}_ASAP7_75t_$vt"
    }
    lappend eco_driver_sizes $master
  }
}

# A branch's pads as the database holds them after the balance stage, nearest the root first
# Pads of a quarter and of the partitions stand in front of the branch's buffer; those of a region
# follow its root, each driving the next pad alone, and the balance stage adds its own after them.
# A region's record names the pad nearest the tree as its driver, and the balance stage takes out a
# late region's pads from that end (run t12 stopped here at the corr branch): the record's pads that
# the database still holds are then the branch's pads, in their order.
proc branch_pads {group} {
  set branch [dict get $::clock_branches $group]
  set driver [$::block findInst [dict get $branch driver]]
  if {$driver eq "NULL"} {
    if {[dict get $branch front]} {
      error "eco_balance: no driver [dict get $branch driver] for $group"
    }
    set pads {}
    foreach name [dict get $branch pads] {
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        lappend pads $inst
      }
    }
    return $pads
  }
  set pads {}
  if {[dict get $branch front]} {
    set net [[$driver findITerm A] getNet]
    while {[string match u_clk_pad_* [[set inst [driver_of $net]] getName]]} {
      set pads [linsert $pads 0 $inst]
      set net [[$inst findITerm A] getNet]
    }
  } else {
    # The tree stage inserts a region's pads at its root, each in front of the last, so the record
    # names the pad nearest the tree as the branch's driver: the pads before it come first.
    set inst $driver
    while {[string match u_clk_pad_* [$inst getName]]} {
      set pads [linsert $pads 0 $inst]
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      error "eco_balance: [$driver getName] drives no net"
    }
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![string match u_clk_pad_* [[set inst [[lindex $loads 0] getInst]] getName]]} {
        break
      }
      lappend pads $inst
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $pads
}

# Mean late clk_core arrival of a branch's pins at the slow corner, in ps
# Reading a pin's arrival searches only up to its own level, which leaves the data paths behind the
# clock pins untimed between trials.
proc branch_mean {group} {
  set values {}
  foreach name [dict get $::clock_branches $group pins] {
    set pin [get_pins $name]
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::edges $vertex rise max]
    set key [list clk_core slow rise]
    if {![dict exists $found $key]} {
      error "eco_balance: $name has no clk_core arrival, found: $found"
    }
    lappend values [sta::time_sta_ui [dict get $found $key]]
  }
  return [mean $values]
}

# Mean late arrival of a leaf's registers at the slow corner, in ps
proc leaf_mean {pins} {
  set values {}
  foreach name $pins {
    set pin [get_pins $name]
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::edges $vertex rise max]
    if {![dict exists $found [list clk_core slow rise]]} {
      error "eco_balance: $name has no clk_core arrival"
    }
    lappend values [sta::time_sta_ui [dict get $found [list clk_core slow rise]]]
  }
  return [mean $values]
}

# Worst rising clock slew at a leaf's registers at the slow corner, in ps
proc leaf_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew rise max]])}]
  }
  return $worst
}

# The aims, as the tree stage sets them, with no bias: extraction is what sign-off reads
# The quarters aim at the latest of them, the partitions' pins at the target less the partition's own
# insertion, the top regions at the partitions' sinks within the window, and the port registers at
# the target.
set eco_groups [lmap group $::clock_branch_order {expr {[dict exists $::clock_branches $group] ? $group : [continue]}}]
set quarter_aim -1e9
foreach group $eco_groups {
  if {[string match quarter_* $group]} {
    set quarter_aim [expr {max($quarter_aim, [branch_mean $group])}]
  }
}
# A size change must keep the wires' extracted parasitics: a pad sized and sized back must read the
# same. An estimate in place of the extraction drops the nets' parasitics on each change (seen in a
# scratch session on the tree stage's database), and the balance is then not made.
set ::eco_balance_sized {}
set eco_balance_skip ""
set probe_group [lindex $eco_groups 0]
set probe [lindex [concat [branch_pads $probe_group] \
  [list [$::block findInst [dict get $::clock_branches $probe_group driver]]]] 0]
set probe_master [$probe getMaster]
set probe_before [branch_mean $probe_group]
$probe swapMaster [lindex $eco_pad_sizes 0]
branch_mean $probe_group
$probe swapMaster $probe_master
set probe_after [branch_mean $probe_group]
if {abs($probe_after - $probe_before) > 0.1} {
  set eco_balance_skip [format "%s reads %.1f ps after a size change and back, against %.1f ps" \
    $probe_group $probe_after $probe_before]
}
set eco_aims [dict create]
set report [open $::env(REPORT_DIR)/5_3_balance.txt w]
puts $report [format "%-10s %5s %9s %9s %9s  %s" branch pads mean_0_ps mean_ps aim_ps cells]
foreach group [expr {$eco_balance_skip eq "" ? $eco_groups : {}}] {
  set before [branch_mean $group]
  if {[string match quarter_* $group]} {
    set aim $quarter_aim
  } elseif {$group eq "partitions"} {
    set aim [expr {$eco_target - [lindex $::clock_partition_insertion 1]}]
  } elseif {[string match *ports $group]} {
    set aim $eco_target
  } else {
    set aim [expr {min(max($partition_sinks, $eco_target - $eco_window), $eco_target + $eco_window)}]
  }

  # Size each pad in turn, nearest the root first, keeping the size whose mean lies nearest the aim
  # A quarter's or the spine's own buffer is sized last, as it drives nothing but the branch.
  set best $before
  set pads [branch_pads $group]
  set cells $pads
  set driver [$::block findInst [dict get $::clock_branches $group driver]]
  if {[dict get $::clock_branches $group front] && [string match BUF* [[$driver getMaster] getName]]} {
    lappend cells $driver
  }
  foreach pad $cells {
    if {abs($best - $aim) < 1.0} {
      break
    }
    set start [$pad getMaster]
    set chosen $start
    set sizes [expr {$pad eq $driver ? $::eco_driver_sizes : $::eco_pad_sizes}]
    foreach master $sizes {
      if {$master eq $start} {
        continue
      }
      $pad swapMaster $master
      set mean_now [branch_mean $group]
      if {abs($mean_now - $aim) < abs($best - $aim) - 0.5} {
        set best $mean_now
        set chosen $master
      }
    }
    $pad swapMaster $chosen
    if {$chosen ne $start} {
      lappend ::eco_balance_sized [$pad getName]
    }
  }
  set after [branch_mean $group]
  if {abs($after - $best) > 0.5} {
    error [format "eco_balance: %s reads %.1f ps after sizing, where its trial read %.1f ps" $group $after $best]
  }
  if {$group eq "partitions"} {
    set partition_sinks [expr {$after + [lindex $::clock_partition_insertion 1]}]
  }
  dict set eco_aims $group $aim
  set line [format "%-10s %5d %9.1f %9.1f %9.1f  %s" $group [llength $pads] $before $after $aim \
    [join [lmap pad $cells {string cat [$pad getName] = [[$pad getMaster] getName]}] " "]]
  puts $report $line
  puts "eco_balance: $line"
}

# Size the leaves of each top region whose registers arrive outside the window around the region's aim
# On run t10 the msg and always-on regions each spread over 91 to 92 ps, across leaves whose inputs
# arrive apart, against a skew of 100 ps over every sink. A leaf buffer is sized toward its region's
# aim, keeping its registers' clock slew at the slow corner within ECO_LEAF_SLEW_PS or at most what it
# was. Only leaves outside the window change, so that few cells move.
set leaf_window [expr {[info exists ::env(ECO_LEAF_WINDOW_PS)] ? $::env(ECO_LEAF_WINDOW_PS) : ""}]
if {$leaf_window ne "" && $eco_balance_skip eq ""} {
  set leaf_sizes {}
  foreach vt {R L} {
    foreach size {3 4 5 6f 8 10 12 12f} {
      lappend leaf_sizes [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
    }
  }
  set leaf_count 0
  set leaf_sized 0
  puts $report [format "%-10s %6s %6s %9s %9s" region leaves sized spread_0 spread]
  foreach group $eco_groups {
    if {[string match quarter_* $group] || $group eq "partitions"} {
      continue
    }
    set aim [dict get $eco_aims $group]
    set leaves [dict create]
    foreach name [dict get $::clock_branches $group pins] {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_balance: no clock net at $name"
      }
      set leaf [driver_of [$iterm getNet]]
      if {[string match BUF* [[$leaf getMaster] getName]] && ![string match u_clk_pad_* [$leaf getName]]} {
        dict lappend leaves [$leaf getName] $name
      }
    }
    set means_before {}
    set means_after {}
    set sized 0
    dict for {name pins} $leaves {
      incr leaf_count
      set leaf [$::block findInst $name]
      set mean_now [leaf_mean $pins]
      lappend means_before $mean_now
      if {abs($mean_now - $aim) <= $leaf_window} {
        lappend means_after $mean_now
        continue
      }
      set slew_limit [expr {max($::env(ECO_LEAF_SLEW_PS), [leaf_slew $pins])}]
      set start [$leaf getMaster]
      set chosen $start
      set best $mean_now
      foreach master $leaf_sizes {
        if {$master eq $start} {
          continue
        }
        $leaf swapMaster $master
        set trial [leaf_mean $pins]
        if {abs($trial - $aim) < abs($best - $aim) - 1.0 && [leaf_slew $pins] <= $slew_limit} {
          set best $trial
          set chosen $master
        }
      }
      $leaf swapMaster $chosen
      if {$chosen ne $start} {
        lappend ::eco_balance_sized $name
        incr sized
      }
      lappend means_after [leaf_mean $pins]
    }
    incr leaf_sized $sized
    if {[llength $means_before]} {
      set line [format "%-10s %6d %6d %9.1f %9.1f" $group [dict size $leaves] $sized \
        [expr {[tcl::mathfunc::max {*}$means_before] - [tcl::mathfunc::min {*}$means_before]}] \
        [expr {[tcl::mathfunc::max {*}$means_after] - [tcl::mathfunc::min {*}$means_after]}]]
      puts $report $line
      puts "eco_balance: leaves $line"
    }
  }
  puts "eco_balance: $leaf_sized of $leaf_count leaves sized toward their region's aim"
}
if {$eco_balance_skip ne ""} {
  puts $report "not balanced: $eco_balance_skip"
  puts "eco_balance: not balanced, $eco_balance_skip"
}
close $report
puts "eco_balance: [llength $::eco_balance_sized] clock cells sized"

# Top clock trunk, trees and repair

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the three corners, so that setup is repaired at the slow one, hold at every one and slew at every one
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
source $::env(FLOW_DIR)/scripts/constraints.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Estimate clock wires as M7
# On the first routed top, M7's figures read the extracted insertion 3 to 22 ps early at every kind of
# sink, where M5's read 12 to 64 ps late and unevenly, so the trunk and the trees are balanced on M7.
set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set trunk_buffer $::env(TRUNK_BUFFER)
set pad_buffer $::env(PAD_BUFFER)
source $::env(FLOW_DIR)/top/clock_procs.tcl

proc place_beside {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}


proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of each group of sinks
proc clock_pins {instances} {
  set pins {}
  foreach name $instances {
    foreach iterm [[$::block findInst $name] getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend pins [pin_name $iterm]
      }
    }
  }
  return $pins
}

# Find the regional gates, their enable registers and their regions' sinks
# Each gate's ENA is driven straight from its enable register's QN.
set gates {}
set regions [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^u_gate_([a-z]+(?:_[0-7])?)\.} [$inst getName] -> region]} {
    error "cts: unexpected clock gate [$inst getName]"
  }
  set enable [driver_of [[$inst findITerm ENA] getNet]]
  if {![[$enable getMaster] isSequential]} {
    error "cts: the enable of [$inst getName] comes from [$enable getName], not a register"
  }
  set gated [[$inst findITerm GCLK] getNet]
  dict set regions $region [dict create gate $inst enable $enable net $gated \
    sinks [lmap iterm [loads_of $gated] {[$iterm getInst] getName}]]
  lappend gates $inst
}
if {[llength $gates] != 11} {
  error "cts: found [llength $gates] regional gates, not 11"
}
foreach gate $gates {
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
set core_net [$block findNet clk_core]
set always_on [lmap iterm [loads_of $core_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  [$iterm getInst] getName
}]
puts "cts: 11 regional gates, [llength $always_on] always-on sinks"

# Place each partition's gate at the height of the partition's clk_core pin, its enable register beside it
# The collector channel east of the correlation buffers holds them. Its rows begin at the buffers' halo.
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set column_east [expr {max($column_east, [microns [[$inst getBBox] xMax]])}]
  }
}
set gap_x [expr {$column_east + $::env(SRAM_HALO_UM) + 0.5}]
set spine_x [expr {$gap_x + 6.0}]
set partition_pins {}
for {set peer 0} {$peer < 8} {incr peer} {
  set region [dict get $regions peer_$peer]
  set pin [[$block findInst u_peer_$peer] findITerm clk_core]
  set pin_y [microns [[$pin getBBox] yCenter]]
  set row_y [expr {$row_height * floor($pin_y / $row_height)}]
  place_beside [dict get $region gate] $gap_x $row_y
  place_beside [dict get $region enable] [expr {$gap_x + 2.0}] $row_y
  lappend partition_pins $pin_y
}

# Place the corr, servo and msg gates at the middle of their regions' registers, enable registers beside them
# Hung on the spine, west of their registers, these regions would need a long run back east and
# would arrive later than the partitions allow. Their gates hang on the trunk at the port instead.
set spine_y [expr {([lindex $partition_pins 0] + [lindex $partition_pins end]) / 2.0}]
foreach region {corr servo msg} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name [dict get $regions $region sinks] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr count
  }
  set row_y [expr {$row_height * floor($sum_y / $count / $row_height)}]
  place_beside [dict get $regions $region gate] [expr {$sum_x / $count}] $row_y
  place_beside [dict get $regions $region enable] [expr {$sum_x / $count + 2.0}] $row_y
}

# Repeat each enable register's data input along the run from its logic
# The enable registers stand beside their gates, far from the scheduler's logic that feeds them, and
# on run t09 an AND3x1 drove such a register over 66 um with 300 ps of slew, which repair left alone
# (corr_disable_register missed setup by 61 ps). A repeater every 40 um of the straight run is placed
# here, ahead of repair.
set repeat_count 0
dict for {region info} $regions {
  set register [dict get $info enable]
  set data [$register findITerm D]
  set net [$data getNet]
  set source [driver_of $net]
  lassign [$source getLocation] x0 y0
  lassign [$register getLocation] x1 y1
  set run [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set repeaters [expr {int(floor($run / 40.0))}]
  set load [pin_name $data]
  for {set step $repeaters} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set made [insert_buffer -net [$net getName] -load_pins [list $load] -buffer_cell $::env(REPEATER_BUFFER) \
      -location [list [microns [expr {$x0 + $share * ($x1 - $x0)}]] [microns [expr {$y0 + $share * ($y1 - $y0)}]]] \
      -buffer_name u_enable_repeat_${region}_$step]
    set load "[[sta::sta_to_db_inst $made] getName]/A"
    incr repeat_count
  }
}
puts "cts: $repeat_count repeaters on the enable registers' data inputs"

# Size every gate to drive its pin or tree root
set gate_master [[ord::get_db] findMaster $::env(GATE_CELL)]
foreach gate $gates {
  $gate swapMaster $gate_master
}

# Take the SRAMs' clock pins off their nets while the trees are built
# The tree builder would give them a macro tree of their own, clocked far from the registers.
set sram_pins {}
dict for {region info} $regions {
  foreach iterm [loads_of [dict get $info net]] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ne "tte_peer"} {
      lappend sram_pins [list $region $iterm]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the trees"

# Build the trunk: a root buffer at the port, one run west to the spine, and four quarters
# The spine splits into four quarter buffers, each beside the two partitions' gates that it drives, so
# that every partition gate sees the same buffers. On run t09 two halves of four gates each reached
# the gates' clock pins at up to 72 ps of slew at the typical corner, over sign-off's 60 ps.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [microns [$port_box xMin]]
set port_y [microns [$port_box yCenter]]
set partition_gate_pins [lmap peer {0 1 2 3 4 5 6 7} {string cat [[dict get $regions peer_$peer gate] getName] /CLK}]

set root_net [add_buffer $::env(ROOT_BUFFER) u_clk_root clk_core [list [expr {$port_x - 4.0}] $port_y]]
set spine_net [add_buffer $::env(ROOT_BUFFER) u_clk_spine $root_net [list $spine_x $spine_y] $partition_gate_pins]
set quarter_nets {}
foreach quarter {0 1 2 3} {
  set first [expr {2 * $quarter}]
  set quarter_y [expr {([lindex $partition_pins $first] + [lindex $partition_pins [expr {$first + 1}]]) / 2.0}]
  lappend quarter_nets [add_buffer $trunk_buffer u_clk_spine_$quarter $spine_net [list $spine_x $quarter_y] \
    [lrange $partition_gate_pins $first [expr {$first + 1}]]]
}

# Find the always-on registers on port paths, through the port buffers
# A port register captures an input port or launches an output port, with at most buffers and
# inverters between, so that the port's budget counts from its clock.
proc through_buffers {net direction} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {($direction eq "in") != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}
              && (($direction eq "in") ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set port_registers {}
set gated_ports [dict create]
foreach port [$block getBTerms] {
  if {![regexp {^(tod_|corr_out_|msg_)} [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$port getIoType] eq "INPUT" ? "in" : "out"}]
  foreach name [through_buffers [$port getNet] $direction] {
    if {$name in $always_on} {
      lappend port_registers $name
      continue
    }
    foreach region {corr servo msg} {
      if {$name in [dict get $regions $region sinks]} {
        dict lappend gated_ports $region $name
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]
puts "cts: [llength $port_registers] always-on port registers"
dict for {region names} $gated_ports {
  dict set gated_ports $region [lsort -unique $names]
  puts "cts: [llength [dict get $gated_ports $region]] port registers behind the $region gate"
}

# Give the top regions' gates, the port registers and the other always-on registers roots of their own at the port
set region_gate_pins [lmap region {corr servo msg} {string cat [[dict get $regions $region gate] getName] /CLK}]
add_buffer $trunk_buffer u_clk_regions $root_net [list [expr {$port_x - 8.0}] $port_y] $region_gate_pins
set port_register_pins [clock_pins $port_registers]
set ports_net [add_buffer $trunk_buffer u_clk_ports $root_net [list [expr {$port_x - 6.0}] $port_y] $port_register_pins]
set always_on_pins [lmap iterm [loads_of [$block findNet $root_net]] {
  if {[regexp {^u_clk_(spine|regions|ports)} [[$iterm getInst] getName]]} {
    continue
  }
  pin_name $iterm
}]
set always_on_net [add_buffer $trunk_buffer u_clk_always_on $root_net [list [expr {$port_x - 8.0}] $port_y] $always_on_pins]

# Drive each top region's gate clock pin from a buffer beside it
# The run from the port reached the corr and msg gates' clock pins at 136 ps of slew at the typical
# corner on run t09, against sign-off's 60 ps at every register clock pin, which counts the gates'.
foreach region {corr servo msg} {
  set gate [dict get $regions $region gate]
  lassign [$gate getLocation] x y
  add_buffer $trunk_buffer u_clk_drive_$region [[[$gate findITerm CLK] getNet] getName] \
    [list [microns $x] [microns $y]] [list [$gate getName]/CLK]
}

# Give the port registers behind a region's gate a root of their own after the gate
# All port registers are then on balanced trees of their own, padded to the same target.
set tree_nets [list $always_on_net $ports_net ring_clk]
set gated_port_nets [dict create]
dict for {region names} $gated_ports {
  set gate [dict get $regions $region gate]
  lassign [$gate getLocation] x y
  dict set gated_port_nets $region [add_buffer $trunk_buffer u_clk_${region}_ports [[[$gate findITerm GCLK] getNet] getName] \
    [list [microns $x] [microns $y]] [clock_pins $names]]
  lappend tree_nets [dict get $gated_port_nets $region]
}

# Build a tree under the always-on and port roots, under each top region's gate and on the ring clock
# The partitions' gated nets hold only the partition's pin beside its gate and need no tree.
foreach region {corr servo msg} {
  lappend tree_nets [[[[dict get $regions $region gate] findITerm GCLK] getNet] getName]
}
puts "cts: trees on [join $tree_nets {, }]"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Find the nets of a tree that drive registers or macros
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set has_register 1
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}
# Split each leaf whose registers spread further than a cluster may
# The tree builder let some clusters along the collector channel and the east edge stretch up to
# 142 um (run t09), whose leaves reached 105 ps of slew at the typical corner. The registers of such a
# leaf are cut into runs along its longer side, and each run after the first gets a copy of the leaf
# buffer, fed from the same input net, so that every run sees the same arrival at its buffer's input.
# Cutting at every span of the diameter, with the tree builder's dummy loads left on the leaf, put
# copies up to 220 um from their input's driver on run t11, whose input nets reached 409 ps of slew
# and took the always-on region's latest register to 688.6 ps; the cut by count stands until the
# copies get a driver of their own. A leaf that holds one of the tree builder's dummy loads stays
# whole: cut with its dummy loads left on it (run t12), the always-on leaf of 104 um put a copy
# 178 um from its input's driver, and u_scheduler.peer_disable_register[0] came at 673 ps on the
# global route, 133 ps short of setup from the partitions.
set leaf_span $::env(CTS_CLUSTER_DIAMETER)
set split_count 0
set split_done [dict create]
foreach root $tree_nets {
  foreach net [tree_leaves [$block findNet $root]] {
    set sinks [loads_of $net]
    set leaf [driver_of $net]
    if {[llength $sinks] < 2 || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    # A tree below another's root lists its leaves twice: each leaf is cut once
    if {[dict exists $split_done [$leaf getName]]} {
      continue
    }
    dict set split_done [$leaf getName] 1
    set registers_only 1
    foreach iterm $sinks {
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set registers_only 0
      }
    }
    if {!$registers_only} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      lappend xs [microns [$box xCenter]]
      lappend ys [microns [$box yCenter]]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set runs [expr {int(ceil(($dx + $dy) / $leaf_span))}]
    if {$runs < 2} {
      continue
    }
    set axis [expr {$dy > $dx ? 1 : 0}]
    set order [lsort -real -indices [expr {$axis ? $ys : $xs}]]
    set per_run [expr {int(ceil(double([llength $sinks]) / $runs))}]
    set input [[$leaf findITerm A] getNet]
    for {set run 0} {$run < $runs} {incr run} {
      set members [lrange $order [expr {$run * $per_run}] [expr {($run + 1) * $per_run - 1}]]
      if {![llength $members]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach index $members {
        set sum_x [expr {$sum_x + [lindex $xs $index]}]
        set sum_y [expr {$sum_y + [lindex $ys $index]}]
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$row_height * floor($sum_y / [llength $members] / $row_height)}]
      if {$run == 0} {
        place_beside $leaf $centre_x $centre_y
        continue
      }
      incr split_count
      set name [$leaf getName]_run$run
      set copy [odb::dbInst_create $block [$leaf getMaster] $name]
      if {$copy eq "NULL"} {
        error "cts: could not make the leaf copy $name"
      }
      [$copy findITerm A] connect $input
      set run_net [odb::dbNet_create $block ${name}_net]
      $run_net setSigType CLOCK
      [$copy findITerm Y] connect $run_net
      foreach index $members {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $run_net
      }
      place_beside $copy $centre_x $centre_y
    }
  }
}
puts "cts: $split_count leaf copies for registers spread over more than $leaf_span um"

# Hang each SRAM's clock pin on the nearest leaf buffer of its region's tree
foreach entry $sram_pins {
  lassign $entry region iterm
  set box [$iterm getBBox]
  set best ""
  set best_distance 1e12
  foreach net [tree_leaves [[[dict get $regions $region gate] findITerm GCLK] getNet]] {
    set driver [driver_of $net]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  # Drive the SRAM's pin from a buffer of its own on the leaf's input net, beside the pin
  # The buffer sees the same arrival at its input as the leaf. It is sized for the SRAM's 25 fF clock
  # pin, which a copy of a small leaf would drive over the 60 ps clock slew limit and late.
  set name [string map {. _ / _} [[$iterm getInst] getName]]_clock
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      [$driver findITerm A] connect [$pin getNet]
    }
  }
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$driver findITerm Y] connect $clock_net
  $iterm connect $clock_net
  place_beside $driver [microns [$box xCenter]] [expr {$row_height * floor([microns [$box yCenter]] / $row_height)}]
  puts [format "cts: %s on a buffer beside it, fed from the input of %s, which stood %.1f um away" [pin_name $iterm] [$best getName] [microns $best_distance]]
}
global_connect
detailed_placement

# Time the trees as built
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the partition's own clk_core insertion from its routed report
set partition_insertion ""
set report [open $::env(PEER_CLOCK_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^clk_core sinks \d+ min_ps ([-0-9.]+) mean_ps ([-0-9.]+) max_ps ([-0-9.]+)} $line -> low mean high]} {
    set partition_insertion [list $low $mean $high]
  }
}
close $report
if {$partition_insertion eq ""} {
  error "cts: no clk_core line in $::env(PEER_CLOCK_REPORT)"
}
puts "cts: partition clk_core insertion [join $partition_insertion { / }] ps (min / mean / max)"



set plain_always_on {}
foreach name $always_on {
  if {$name ni $port_registers} {
    lappend plain_always_on $name
  }
}
set groups [dict create always_on [clock_pins $plain_always_on] ports $port_register_pins]
foreach region {corr servo msg} {
  set plain {}
  set ported [expr {[dict exists $gated_ports $region] ? [dict get $gated_ports $region] : {}}]
  foreach name [dict get $regions $region sinks] {
    if {$name ni $ported} {
      lappend plain $name
    }
  }
  dict set groups $region [clock_pins $plain]
  if {[llength $ported]} {
    dict set groups ${region}_ports [clock_pins $ported]
  }
}
dict set groups partitions [lmap peer {0 1 2 3 4 5 6 7} {string cat u_peer_$peer /clk_core}]

# Pad each branch's root so that its mean arrival reaches the target
# A partition's sinks arrive its own insertion after its pin, so its pins aim that much earlier. If they
# still come later, the top's regions aim at the partitions' sinks, within 20 ps of the target, so that
# skew stays low while the port registers keep their window.
# Pads go where the branch begins: on the trunk for the partitions, after the gate for a top region,
# and after the always-on and port roots. Each round measures the delay that a pad gave and corrects
# the count, to the nearest whole pad.
set target [expr {$::env(TARGET_INSERTION_PS) - $::env(ESTIMATE_OFFSET_PS)}]
foreach gate $gates {
  puts [format "cts: %s clock at %.1f ps" [$gate getName] [lindex [arrivals [list [$gate getName]/CLK]] 0]]
}
set branch_nets [dict create partitions $spine_net always_on $always_on_net ports $ports_net]
foreach region {corr servo msg} {
  dict set branch_nets $region [get_full_name [get_nets -of_objects [get_pins [[dict get $regions $region gate] getName]/GCLK]]]
}
dict for {region net} $gated_port_nets {
  dict set branch_nets ${region}_ports $net
}
set pad_count 0
set group_pads [dict create]

# Bring the trunk's four quarters to the latest of them
# The spine's buffer stands at the middle of the strip stack, so the middle quarters' runs are the
# shorter: on run t10 the sinks of partitions 2 to 5 came 25 to 39 ps before those of partitions 0, 1,
# 6 and 7. Pads go in front of each early quarter's buffer, where a pad drives that buffer alone and
# gives a small step, and the partitions' pads below then move all four together. A pad after the
# quarter buffer, driving the runs to both gates, gave 43 ps.
set quarter_means {}
set quarter_buffers {}
foreach quarter {0 1 2 3} {
  set pins [lrange [dict get $groups partitions] [expr {2 * $quarter}] [expr {2 * $quarter + 1}]]
  dict set groups quarter_$quarter $pins
  dict set branch_nets quarter_$quarter [lindex $quarter_nets $quarter]
  lappend quarter_buffers [driver_of [$block findNet [lindex $quarter_nets $quarter]]]
  lappend quarter_means [mean [arrivals $pins]]
}
set latest_quarter [tcl::mathfunc::max {*}$quarter_means]
foreach quarter {0 1 2 3} {
  set pins [dict get $groups quarter_$quarter]
  set buffer [lindex $quarter_buffers $quarter]
  set mean_now [lindex $quarter_means $quarter]
  lassign [$buffer getLocation] x y
  set step 15.0
  set added 0
  while {$latest_quarter - $mean_now > $step / 2.0} {
    incr pad_count
    set input [[[$buffer findITerm A] getNet] getName]
    set pad_net [add_buffer $pad_buffer u_clk_pad_$pad_count $input [list [microns $x] [microns $y]] [list [$buffer getName]/A]]
    estimate_parasitics -placement
    set after [mean [arrivals $pins]]

    # Take the pad out again if it leaves the quarter further from the latest than it was
    if {abs($latest_quarter - $after) > abs($latest_quarter - $mean_now)} {
      remove_buffers [list [[driver_of [$block findNet $pad_net]] getName]]
      estimate_parasitics -placement
      puts [format "cts: quarter_%d pad taken out again, it would have left the quarter %.1f ps past the latest" \
        $quarter [expr {$after - $latest_quarter}]]
      break
    }
    set step [expr {max(5.0, $after - $mean_now)}]
    set mean_now $after
    incr added
    dict lappend group_pads quarter_$quarter [[driver_of [$block findNet $pad_net]] getName]
  }
  puts [format "cts: quarter_%d pads +%d, mean %.1f ps, latest quarter %.1f" $quarter $added $mean_now $latest_quarter]
}
foreach group [list partitions corr servo msg always_on ports {*}[lmap region [dict keys $gated_port_nets] {string cat $region _ports}]] {
  set aim [expr {$group eq "partitions" ? $target - [lindex $partition_insertion 1] : $target}]
  if {[string match *ports $group]} {
    set aim [expr {$::env(TARGET_INSERTION_PS) - $::env(ESTIMATE_OFFSET_PS)}]
  }
  if {$group eq "corr"} {
    set partition_sinks [expr {[mean [arrivals [dict get $groups partitions]]] + [lindex $partition_insertion 1]}]
    set target [expr {min(max($partition_sinks, $target - $::env(TARGET_WINDOW_PS)), $target + $::env(TARGET_WINDOW_PS))}]
    puts [format "cts: partition sinks at %.1f ps, top regions aim at %.1f ps" $partition_sinks $target]
    set aim $target
  }
  set step 33.0
  set net [dict get $branch_nets $group]
  set mean_now [mean [arrivals [dict get $groups $group]]]
  set added 0
  while {$aim - $mean_now > $step / 2.0} {
    set root [driver_of [$block findNet $net]]
    lassign [$root getLocation] x y
    incr pad_count
    if {$group eq "partitions"} {
      # In front of the spine's buffer: a pad on the spine itself drove all four quarters' runs and
      # gave 110 ps
      set input [[[$root findITerm A] getNet] getName]
      set pad_net [add_buffer $pad_buffer u_clk_pad_$pad_count $input [list [microns $x] [microns $y]] [list [$root getName]/A]]
    } else {
      set pad_net [add_buffer $pad_buffer u_clk_pad_$pad_count $net [list [microns $x] [microns $y]]]
    }
    estimate_parasitics -placement
    set after [mean [arrivals [dict get $groups $group]]]

    # Take the pad out again if it leaves the mean further from the aim than it was
    if {abs($after - $aim) > abs($mean_now - $aim)} {
      set pad [[driver_of [$block findNet $pad_net]] getName]
      if {![string match u_clk_pad_* $pad]} {
        error "cts: the pad on $net is $pad, not a pad"
      }
      remove_buffers [list $pad]
      # The resizer may keep the net in front of the pad in place of the branch's own, which the
      # branch's root then drives (msg_ports, run t12)
      if {[$block findNet $net] eq "NULL"} {
        set kept ""
        foreach iterm [$root getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set kept [[$iterm getNet] getName]
          }
        }
        if {$kept eq ""} {
          error "cts: [$root getName] drives no net after the $group pad was taken out"
        }
        dict set branch_nets $group $kept
        set net $kept
      }
      estimate_parasitics -placement
      puts [format "cts: %s pad taken out again, it would have left the mean %.1f ps past the aim" $group [expr {$after - $aim}]]
      break
    }
    set step [expr {max(5.0, $after - $mean_now)}]
    set mean_now $after
    incr added
    dict lappend group_pads $group [[driver_of [$block findNet $pad_net]] getName]
  }
  puts [format "cts: %s pads +%d, mean %.1f ps, aim %.1f" $group $added $mean_now $aim]
}

# Record each branch for the global route stage, which balances the branches again on routed wires
# The tree stage estimates clock wires as M7, and on run t09 the routed msg and corr branches came
# 88 and 53 ps later than this estimate, where their runs took lower layers and detours.
set record [open $::env(CLOCK_BRANCHES) w]
puts $record "# Clock branches of the top as the tree stage left them, written by flow/top/cts.tcl"
puts $record [list set ::clock_branch_order [list quarter_0 quarter_1 quarter_2 quarter_3 partitions corr servo msg always_on ports \
  {*}[lmap region [dict keys $gated_port_nets] {string cat $region _ports}]]]
puts $record [list set ::clock_partition_insertion $partition_insertion]
# The pads of a quarter and of the partitions stand in front of its buffer, which the record names as
# the place for more.
foreach group [dict keys $branch_nets] {
  set pads [expr {[dict exists $group_pads $group] ? [dict get $group_pads $group] : {}}]
  set driver [[driver_of [$block findNet [dict get $branch_nets $group]]] getName]
  set front [expr {[string match quarter_* $group] || $group eq "partitions"}]
  puts $record [list dict set ::clock_branches $group [dict create driver $driver \
    pins [dict get $groups $group] pads $pads front $front]]
}
close $record
detailed_placement
estimate_parasitics -placement
set tree_wns [sta::worst_slack_cmd max]
set tree_hold [sta::worst_slack_cmd min]

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# Report arrival per group, setup at the slow corner and hold at both
estimate_parasitics -placement
set latency [open $::env(REPORT_DIR)/4_cts_latency.txt w]
dict for {group pins} $groups {
  set values [lsort -real [arrivals $pins]]
  if {$group eq "partitions" || [string match quarter_* $group]} {
    set values [lmap value $values {expr {$value + [lindex $partition_insertion 1]}}]
    set low [expr {[lindex $values 0] - [lindex $partition_insertion 1] + [lindex $partition_insertion 0]}]
    set high [expr {[lindex $values end] - [lindex $partition_insertion 1] + [lindex $partition_insertion 2]}]
  } else {
    set low [lindex $values 0]
    set high [lindex $values end]
  }
  puts $latency [format "%-10s sinks %5d min_ps %6.1f mean_ps %6.1f max_ps %6.1f" $group [llength $pins] $low [mean $values] $high]
}
close $latency
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/4_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/4_cts_electrical.txt

# List the clock pins whose slew at the typical corner is over sign-off's 60 ps
set_max_transition -clock_path 60 [all_clocks]
report_check_types -max_slew -violators -corner typical > $::env(REPORT_DIR)/4_cts_clock_slew.txt

set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
    incr cell_count
  }
}
set report $::env(REPORT_DIR)/4_cts.txt
set summary [open $report w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "wns_before_repair_ps %.1f" [sta::time_sta_ui $tree_wns]]
puts $summary [format "hold_wns_before_repair_ps %.1f" [sta::time_sta_ui $tree_hold]]
puts $summary [format "clock_pads %d" $pad_count]
puts $summary [format "top_cells %d" $cell_count]
close $summary
foreach line [split [string trim [exec cat $report $::env(REPORT_DIR)/4_cts_latency.txt]] "\n"] {
  puts "cts: $line"
}

write_db $::env(OUTPUT_DB)

# Floorplan

source $::env(FLOW_DIR)/scripts/open.tcl

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

source $::env(FLOW_DIR)/scripts/constraints.tcl

# Remove the synthesis buffers, which repair replaces once cells are placed
# A cell that drives an output port straight from an input port stays, or the two ports would share one net.
set feed_throughs {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inputs [lmap pin [[$iterm getInst] getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set pin
    }]
    if {[$iterm isOutputSignal] && [llength $inputs] == 1
        && [lsearch -exact [lmap other [[[lindex $inputs 0] getNet] getBTerms] {$other getIoType}] INPUT] >= 0} {
      lappend feed_throughs [[$iterm getInst] getName]
    }
  }
}
if {[llength $feed_throughs]} {
  set_dont_touch [get_cells $feed_throughs]
}
remove_buffers
if {[llength $feed_throughs]} {
  unset_dont_touch [get_cells $feed_throughs]
  puts "floorplan: kept the feed-through buffers [join $feed_throughs {, }]"
}

# Give every tied pin a tie cell of its own, so no constant net has a long slew
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Leave the new tie cells unplaced, as their loads still are
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# Measure the cell area, each flop at the size of the scan flop that replaces it
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(FLOP_CELL)} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  incr cell_count
}
set core_area [expr {$cell_area / ($::env(UTILIZATION) / 100.0)}]

# Shape the strip so that the top's die is square
# The top's die is STRIP_COUNT strip dies high plus TOP_HEIGHT_ADDED_UM, and one strip die wide plus
# TOP_WIDTH_ADDED_UM. Equal sides give core_width = STRIP_COUNT core_height + offset, and the core
# area then fixes the height. The height is snapped up to whole rows, the width up to whole sites.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set strips $::env(STRIP_COUNT)
set margin_x [expr {$::env(MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(MARGIN_ROWS) * $row_height}]
set offset [expr {$strips * 2 * $margin_y + $::env(TOP_HEIGHT_ADDED_UM) - $::env(TOP_WIDTH_ADDED_UM) - 2 * $margin_x}]
set square_height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $strips * $core_area)) / (2.0 * $strips)}]
set core_height [expr {ceil($square_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: %d cells, %.1f um2 with scan flops, core %.1f um2 at %s%%" $cell_count $cell_area $core_area $::env(UTILIZATION)]
set top_width [expr {$die_width + $::env(TOP_WIDTH_ADDED_UM)}]
set top_height [expr {$strips * $die_height + $::env(TOP_HEIGHT_ADDED_UM)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, top die about %.1f x %.1f um" \
  $core_width $core_height $die_width $die_height $top_width $top_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(SITE)
source $::env(TRACKS_TCL)

# Insert taps and end caps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

# Record the sizes for the stages that follow
set size_file [open $::env(REPORT_DIR)/floorplan.txt w]
puts $size_file [format "cells %d\ncell_area_um2 %.1f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\ntop_die_um %.1f %.1f" \
  $cell_count $cell_area $core_width $core_height $die_width $die_height $top_width $top_height]
close $size_file

write_db $::env(OUTPUT_DB)

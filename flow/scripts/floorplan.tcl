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
remove_buffers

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

# Keep the plan's strip shape and scale it to the measured area
# The height is snapped up to whole rows, the width up to whole sites.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set scale [expr {sqrt($core_area / ($::env(PLAN_WIDTH) * $::env(PLAN_HEIGHT)))}]
set core_height [expr {ceil($::env(PLAN_HEIGHT) * $scale / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {$::env(MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(MARGIN_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: %d cells, %.1f um2 with scan flops, core %.1f um2 at %s%%" $cell_count $cell_area $core_area $::env(UTILIZATION)]
puts [format "floorplan: plan shape scaled by %.3f, core %.3f x %.3f um, die %.3f x %.3f um" $scale $core_width $core_height $die_width $die_height]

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
puts $size_file [format "cells %d\ncell_area_um2 %.1f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\nscale %.3f" \
  $cell_count $cell_area $core_width $core_height $die_width $die_height $scale]
close $size_file

write_db $::env(OUTPUT_DB)

# Wire-length placement for the floorplan check

source $::env(FLOW_DIR)/scripts/open.tcl

# Place for wire length only, or legalize what is placed
# Timing needs the routed partition's views, which continuous integration does not build, so this
# placement serves only the floorplan check.
if {$::env(GLOBAL)} {
  global_placement -density $::env(PLACE_DENSITY)
} else {
  detailed_placement
  check_placement -verbose
}

write_db $::env(OUTPUT_DB)

# Global placement

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/constraints.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place for wire length and timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(OUTPUT_DB)

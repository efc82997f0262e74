# Top synthesis
yosys -import

# Read the partition and the SRAMs as black boxes
# Only their ports are read here, so the top's own RTL files that follow instantiate them as cells.
foreach file $::env(BLACKBOX_FILES) {
  read_verilog -sv -lib $file
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# Map the top's own logic as the partition is mapped
source $::env(FLOW_SCRIPTS)/synth.tcl

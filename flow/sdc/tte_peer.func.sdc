# Peer partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks
set core_period 941
set rx_period 2034.5
set ring_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Set uncertainty to 3% of each period, rounded up, and 8 ps for hold
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 61.1 [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs in functional mode
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en too, except in the flow, which leaves it free so that shift paths get hold repair
# There it is given no setup check: it settles over many shift cycles, and the shift mode holds it.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay -clock clk_core 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Sample interface, timed from rx_clk at its pin
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 916 $rx_inputs
set_input_delay -clock rx_clk -min 0 $rx_inputs

# Report and window ports
# Each meets a top register in the next cycle. The top keeps 376 ps of the cycle (40%, as for
# its message port) for its register, the wire across the 14 um gap and the column, and its logic.
# The partition keeps the other 565 ps, less uncertainty.
set core_outside [at_mean_arrival clk_core]
set core_budget 376
set core_inputs [get_ports {rpt_ready srv_mu[*] win_valid win_event[*]}]
set core_outputs [get_ports {rpt_valid rpt_data[*] rpt_last win_busy}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Configuration ring, half a ring period each side as at the top
set ring_outside [at_mean_arrival ring_clk]
set ring_budget 5000
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid cfg_pending}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Heartbeat, 40% of the rx period outside like the core ports
set rx_outside [at_mean_arrival rx_clk]
set rx_budget 814
set_output_delay {*}$rx_outside -max $rx_budget [get_ports rx_beat]
set_output_delay {*}$rx_outside -min 0 [get_ports rx_beat]

# Scan ports of each chain, timed like the other ports of its clock
set scan_budget [dict create clk_core $core_budget rx_clk $rx_budget ring_clk $ring_budget]
source [file join [file dirname [info script]] tte_peer.scan.sdc]

# Bound the asynchronous resets by one core period
# Each asserts asynchronously and is released through a synchronizer, so hold is not checked.
set resets [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# Bound the rx reset's feed-through to the east edge by half a core period
# rx_rst_n_east is the raw reset, asynchronous, for the top's own rx reset synchronizer, which gets
# the other half for its wire. Hold is not checked, as for the reset itself.
set_max_delay -ignore_clock_latency [expr {$core_period / 2.0}] -from [get_ports rx_rst_n] -to [get_ports rx_rst_n_east]

# Leave the raw ring reset to ring_out_valid untimed
# The reset only forces the outgoing valid low while the next node is held in the same reset, and as
# a path from port to port it cannot meet both the ring budget and the one-period bound.
set_false_path -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]

# Bound the rx and core crossings by one core period
# Gray pointers, the arm level, the write-side reset and the heartbeat pass synchronizers, and the
# FIFO words are read only after their pointer has crossed, so hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# Bound the ring and core crossings by one core period
# The apply request and acknowledge toggles pass synchronizers, and the shadow registers are
# copied only after the request has crossed, so hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

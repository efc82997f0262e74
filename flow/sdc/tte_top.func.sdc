# Top level, functional mode

source /opt/signoff/sdc.tcl

# Clocks
set core_period 941
set rx_period 2034.5
set ring_period 10000
set peers {0 1 2 3 4 5 6 7}

create_clock -name clk_core -period $core_period [get_ports clk_core]
foreach peer $peers {
  create_clock -name rx_clk_$peer -period $rx_period [get_ports rx_clk_$peer]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set rx_clocks [get_clocks rx_clk_*]

# Set uncertainty to 3% of each period, rounded up, and 8 ps for hold
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 61.1 $rx_clocks
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% each way
# The kit gives fakeram_256x64 and fakeram7_64x256 a typical view only, so the slow and fast corners
# take that view with twice the cells' derate in place of their own.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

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

# Sample inputs of each chain, timed from its rx_clk at the pin
foreach peer $peers {
  set rx_inputs [get_ports "rx_data_${peer}[*] rx_valid_$peer"]
  set_input_delay -clock rx_clk_$peer -max 916 $rx_inputs
  set_input_delay -clock rx_clk_$peer -min 0 $rx_inputs
}

# Radio timing unit, from the mean clock at the port registers
set core_outside [at_mean_arrival clk_core]
set tod_inputs [get_ports {tod_in_time[*] tod_in_strobe}]
set corr_outputs [get_ports {corr_out_word[*] corr_out_peer[*] corr_out_valid}]
set_input_delay {*}$core_outside -max 612 $tod_inputs
set_input_delay {*}$core_outside -min 0 $tod_inputs
set_output_delay {*}$core_outside -max 612 $corr_outputs
set_output_delay {*}$core_outside -min 0 $corr_outputs

# Message port
set msg_inputs [get_ports {msg_in_valid msg_in_data[*] msg_out_ready}]
set msg_outputs [get_ports {msg_in_ready msg_out_valid msg_out_data[*]}]
set_input_delay {*}$core_outside -max 376 $msg_inputs
set_input_delay {*}$core_outside -min 0 $msg_inputs
set_output_delay {*}$core_outside -max 376 $msg_outputs
set_output_delay {*}$core_outside -min 0 $msg_outputs

# Configuration ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports of each chain, timed like the other ports of its clock
set scan_budget [dict create clk_core 376 rx_clk 814 ring_clk 5000]
source [file join [file dirname [info script]] tte_top.scan.sdc]

# Bound the asynchronous resets by one core period
# Each asserts asynchronously and is released through a synchronizer, so hold is not checked.
set resets [get_ports {core_rst_n ring_rst_n rx_rst_n_*}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# Leave the raw ring reset through each node's ring valid gating untimed
# The top's own node and each partition's node gate their outgoing valid with the raw ring reset, and
# the top's node drives u_peer_0's ring_in_valid. The gating only forces the valid low while
# ring_rst_n is low. As it asserts, the next node's input register is held in reset by the same reset
# through its synchronizer, and as it is released the gated register stays low for three more ring
# cycles, so no edge passes this way. The last partition's gating drives the ring_out_valid port,
# which also cannot meet both the ring budget and the one-period bound as a path from port to port.
set_false_path -from [get_ports ring_rst_n] -through [get_pins {u_peer_*/ring_out_valid u_peer_0/ring_in_valid}]

# Leave the raw core reset through each partition's report and busy gating untimed
# The gating only forces rpt_valid and win_busy low while core_rst_n is low. As it asserts, the top
# is reset too, and what its registers capture meanwhile is overwritten before the reset ends, which
# lasts at least four cycles of the slowest clock. As it is released, both stay low until the
# partition's own synchronizer releases its registers, so no edge passes this way. The partition bench
# checks both low while core_rst_n is low and in the two cycles after it rises.
set_false_path -from [get_ports core_rst_n] -through [get_pins {u_peer_*/rpt_valid u_peer_*/win_busy}]

# Bound the rx and core crossings by one core period
# Each partition's heartbeat passes a synchronizer in the scheduler, so hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from $rx_clocks -to [get_clocks clk_core]
set_false_path -hold -from $rx_clocks -to [get_clocks clk_core]

# Bound the ring and core crossings by one core period
# Apply handshakes and the partitions' pending flags pass synchronizers, and shadow registers are
# copied only after the request has crossed, so hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

# Peer partition scan ports

# Time each chain's ports against the clock of its flops: chains 0 and 1 core, 2 rx, 3 ring
set scan_clocks {clk_core clk_core rx_clk ring_clk}

foreach chain {0 1 2 3} {
  set clock [lindex $scan_clocks $chain]
  set outside [at_mean_arrival $clock]
  set budget [dict get $scan_budget $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

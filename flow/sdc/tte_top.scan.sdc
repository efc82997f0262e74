# Top level scan ports

# Time each chain's ports against the clock of its flops
# Chains 0 to 7 are core, chain 8 the ring, and chains 9 to 16 the rx side of partitions 0 to 7.
for {set chain 0} {$chain < 17} {incr chain} {
  if {$chain < 8} {
    set clock clk_core
    set budget [dict get $scan_budget clk_core]
  } elseif {$chain == 8} {
    set clock ring_clk
    set budget [dict get $scan_budget ring_clk]
  } else {
    set clock rx_clk_[expr {$chain - 9}]
    set budget [dict get $scan_budget rx_clk]
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

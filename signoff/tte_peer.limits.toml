# Peer partition limits

kind = "block"
kit = "asap7"

# Planned size is twice the 24,000-instance estimate
cells = 48000

[timing]
# One core period bounds every crossing and asynchronous input
max_delay_ns = 0.941

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Share of the 2.5% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# One sample per rx_clk cycle, never stalled
[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "bench_sustained_samples"
min = 4096

# Outline at RTL freeze, from the specification's 58% starting utilization
# About 5,570 um2 of cells, scan flops counted, over a 9,610 um2 core and its border, rounded up.
[[goal]]
figure = "die_area_um2"
max = 10200

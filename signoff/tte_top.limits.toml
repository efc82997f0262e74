# Top level limits

kind = "block"
kit = "asap7"

# Planned size is twice the 16,000-instance estimate of the top's own cells
cells = 32000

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

# Radio timing unit, referenced to clk_core at the port registers
[[timing.port]]
name = "tod_*"
modes = ["func"]
input_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sample inputs, timed from the forwarded clock at its pin
[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.0, 0.916]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_valid_*"
modes = ["func"]
input_ns = [0.0, 0.916]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Message port
[[timing.port]]
name = "msg_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Share of the 2.5% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate for IR analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0

# One peer update every 8 core cycles
[[goal]]
figure = "bench_peer_update_cycles"
max = 8

# Peak report to correction word, without contention
[[goal]]
figure = "bench_report_to_correction_cycles"
max = 20

# Outline at RTL freeze, from the specification's 52% starting utilization at the top
# Eight partitions at 10,159 um2 with their channels (about 85,000 um2), ten SRAMs with their halos
# (about 10,100 um2), the top's own 8,250 um2 of cells at 52% (15,900 um2), a west column of rows for
# the sample ports' buffers and the core border: about 115,300 um2, rounded up.
[[goal]]
figure = "die_area_um2"
max = 116000

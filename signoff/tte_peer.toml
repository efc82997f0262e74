include = "signoff/tte_peer.limits.toml"
design = "designs/tte_peer.json"

[vars]
stage = "6_final"

# The routed database by default; -D stage=3_place judges the placed one
[files]
synth = "build/tte_peer/1_synth.v"
odb = "build/tte_peer/$stage.odb"
gds = "build/tte_peer/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/tte_peer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tte_peer.shift.sdc"]

# Sample inputs, timed from the forwarded clock at its pin
[[timing.port]]
name = "rx_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.916]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.916]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Report and window ports, 40% of the core period outside
[[timing.port]]
name = "rpt_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "srv_mu*"
modes = ["func", "shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "win_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "win_event*"
modes = ["func", "shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rpt_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rpt_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rpt_last"
modes = ["func", "shift"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "win_busy"
modes = ["func", "shift"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Configuration ring, half a ring period outside
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_pending"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Heartbeat, 40% of the rx period outside
[[timing.port]]
name = "rx_beat"
modes = ["func", "shift"]
output_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports, by the clock of their chain in functional mode and 3 ns in shift
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no clock gate; its regional gate at the top takes test_mode, and the port is kept so that every level has the plan's test ports"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_write_pointer_sync.data_in", "u_sample_fifo.read_gray", "u_sample_fifo.read_binary[3]", "arm", "rx_beat", "u_rx_capture.write_open", "u_config.request", "u_config.acknowledge", "u_config.core_open"]
reason = "Gray FIFO pointers, the arm level, the heartbeat, the write side's out-of-reset flag and the apply handshake toggles, each through a two-stage synchronizer; synthesis merged the top bit of the read pointer's Gray copy with its binary count, which is the same bit"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n"]
to = ["u_sample_fifo.u_rx_reset_sync.sync_stage1"]
reason = "the core side watches the raw rx reset through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "ring_rst_n", "u_sample_fifo.fifo_clear"]
to = ["*_reset_sync.sync_stage*", "*_rst_n_sync", "u_config.u_*_cross_reset.sync_stage*", "u_config.*_cross_rst_n", "u_sample_fifo.u_write_reset_sync.sync_stage*", "u_rx_capture.write_open"]
reason = "each domain's reset, and the FIFO clear into the write side, assert asynchronously and are released through a reset synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entries"]
to = ["sample_data"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.ref_shadow", "u_config.enable_shadow"]
to = ["ref_table", "u_config.windows_enabled"]
reason = "shadow registers are held during an apply and copied into the core only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "the raw reset forces each port valid and ready inactive from the moment it asserts, so that no transfer is taken in that cycle; a register that samples it then is held in synchronous reset from the next edge, and on release the synchronized reset holds it for three more cycles"

# Macros: none at this level

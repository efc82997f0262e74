include = "signoff/tte_top.limits.toml"
design = "design.json"

[vars]
stage = "6_final"

[files]
synth = "build/tte_top/1_synth.v"
odb = "build/tte_top/$stage.odb"
gds = "build/tte_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/tte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tte_top.shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/top/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/top/models/fakeram7_64x256.sv"]

# Peer partition, from its abstract and its own layout
[[macro]]
name = "tte_peer"
lef = "build/tte_top/abstract/tte_peer.lef"
gds = "build/tte_peer/6_final.gds"
lib = { slow = "build/tte_top/abstract/tte_peer_slow.lib", typical = "build/tte_top/abstract/tte_peer_typical.lib", fast = "build/tte_top/abstract/tte_peer_fast.lib" }

# Port budgets in shift mode, where the SDC keeps the functional ones

# Radio timing unit
[[timing.port]]
name = "tod_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "corr_*"
modes = ["shift"]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Message port
[[timing.port]]
name = "msg_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "msg_*"
modes = ["shift"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode, by the clock of their chain as in the partition
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_in[16]"]
modes = ["func"]
input_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]"]
modes = ["func"]
output_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_peer_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the stitcher rewires each partition's scan inputs into the top's chains, and with scan_en held low a partition ignores them, as its own run's comparison shows"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n_*"]
to = ["core_rst_n_sync", "ring_rst_n_sync", "ring_rst_n_core", "*_reset_sync.sync_stage*", "*_reset_core_sync.sync_stage*", "u_rx_reset_core_sync_*.sync_stage*",
      "u_config.u_*_cross_reset.sync_stage*", "u_config.*_cross_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n_*"]
modes = ["func"]
reason = "each partition takes its raw resets at its pins and synchronizes them inside, where its own run judges them; at the top the raw reset also forces each port valid and ready inactive from the moment it asserts, so that no transfer is taken in that cycle, and a register that samples it is held in synchronous reset from the next edge"

# Partition heartbeats and apply requests into the scheduler
[[crossing]]
scheme = "synchroniser"
from = ["u_peer_*/rx_beat", "u_peer_*/cfg_pending"]
reason = "level and toggle from the partitions' rx and ring domains, each into its own two-flop synchronizer"

# Configuration apply handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_config.*"]
to = ["u_config.u_request_sync.*", "u_config.u_acknowledge_sync.*", "u_config.u_core_open_sync.*"]
reason = "request and acknowledge toggles and the core's out-of-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.*"]
reason = "shadow registers are copied into the core registers only after the request toggle has crossed"

# Feed points under the package's bumps, written by scripts/bump_sources.py from the grid
# Bumps on a 40 um pitch, VDD and VSS in a checkerboard, 16 um pads
[power]
sources.VDD = [["M9", 18.860, 14.000], ["M9", 18.860, 18.000], ["M9", 18.860, 22.000], ["M9", 18.860, 26.000], ["M9", 18.860, 94.000], ["M9", 18.860, 98.000], ["M9", 18.860, 102.000], ["M9", 18.860, 106.000], ["M9", 18.860, 174.000], ["M9", 18.860, 178.000], ["M9", 18.860, 182.000], ["M9", 18.860, 186.000], ["M9", 18.860, 254.000], ["M9", 18.860, 258.000], ["M9", 18.860, 262.000], ["M9", 18.860, 266.000], ["M9", 18.860, 334.000], ["M9", 18.860, 338.000], ["M9", 18.860, 342.000], ["M9", 62.060, 54.000], ["M9", 62.060, 58.000], ["M9", 62.060, 62.000], ["M9", 62.060, 66.000], ["M9", 62.060, 134.000], ["M9", 62.060, 138.000], ["M9", 62.060, 142.000], ["M9", 62.060, 146.000], ["M9", 62.060, 214.000], ["M9", 62.060, 218.000], ["M9", 62.060, 222.000], ["M9", 62.060, 226.000], ["M9", 62.060, 294.000], ["M9", 62.060, 298.000], ["M9", 62.060, 302.000], ["M9", 62.060, 306.000], ["M9", 105.260, 14.000], ["M9", 105.260, 18.000], ["M9", 105.260, 22.000], ["M9", 105.260, 26.000], ["M9", 94.460, 14.000], ["M9", 94.460, 18.000], ["M9", 94.460, 22.000], ["M9", 94.460, 26.000], ["M9", 105.260, 94.000], ["M9", 105.260, 98.000], ["M9", 105.260, 102.000], ["M9", 105.260, 106.000], ["M9", 94.460, 94.000], ["M9", 94.460, 98.000], ["M9", 94.460, 102.000], ["M9", 94.460, 106.000], ["M9", 105.260, 174.000], ["M9", 105.260, 178.000], ["M9", 105.260, 182.000], ["M9", 105.260, 186.000], ["M9", 94.460, 174.000], ["M9", 94.460, 178.000], ["M9", 94.460, 182.000], ["M9", 94.460, 186.000], ["M9", 105.260, 254.000], ["M9", 105.260, 258.000], ["M9", 105.260, 262.000], ["M9", 105.260, 266.000], ["M9", 94.460, 254.000], ["M9", 94.460, 258.000], ["M9", 94.460, 262.000], ["M9", 94.460, 266.000], ["M9", 105.260, 334.000], ["M9", 105.260, 338.000], ["M9", 105.260, 342.000], ["M9", 94.460, 334.000], ["M9", 94.460, 338.000], ["M9", 94.460, 342.000], ["M9", 137.660, 54.000], ["M9", 137.660, 58.000], ["M9", 137.660, 62.000], ["M9", 137.660, 66.000], ["M9", 137.660, 134.000], ["M9", 137.660, 138.000], ["M9", 137.660, 142.000], ["M9", 137.660, 146.000], ["M9", 137.660, 214.000], ["M9", 137.660, 218.000], ["M9", 137.660, 222.000], ["M9", 137.660, 226.000], ["M9", 137.660, 294.000], ["M9", 137.660, 298.000], ["M9", 137.660, 302.000], ["M9", 137.660, 306.000], ["M9", 180.860, 14.000], ["M9", 180.860, 18.000], ["M9", 180.860, 22.000], ["M9", 180.860, 26.000], ["M9", 180.860, 94.000], ["M9", 180.860, 98.000], ["M9", 180.860, 102.000], ["M9", 180.860, 106.000], ["M9", 180.860, 174.000], ["M9", 180.860, 178.000], ["M9", 180.860, 182.000], ["M9", 180.860, 186.000], ["M9", 180.860, 254.000], ["M9", 180.860, 258.000], ["M9", 180.860, 262.000], ["M9", 180.860, 266.000], ["M9", 180.860, 334.000], ["M9", 180.860, 338.000], ["M9", 180.860, 342.000], ["M9", 224.060, 54.000], ["M9", 224.060, 58.000], ["M9", 224.060, 62.000], ["M9", 224.060, 66.000], ["M9", 213.260, 54.000], ["M9", 213.260, 58.000], ["M9", 213.260, 62.000], ["M9", 213.260, 66.000], ["M9", 224.060, 134.000], ["M9", 224.060, 138.000], ["M9", 224.060, 142.000], ["M9", 224.060, 146.000], ["M9", 213.260, 134.000], ["M9", 213.260, 138.000], ["M9", 213.260, 142.000], ["M9", 213.260, 146.000], ["M9", 224.060, 214.000], ["M9", 224.060, 218.000], ["M9", 224.060, 222.000], ["M9", 224.060, 226.000], ["M9", 213.260, 214.000], ["M9", 213.260, 218.000], ["M9", 213.260, 222.000], ["M9", 213.260, 226.000], ["M9", 224.060, 294.000], ["M9", 224.060, 298.000], ["M9", 224.060, 302.000], ["M9", 224.060, 306.000], ["M9", 213.260, 294.000], ["M9", 213.260, 298.000], ["M9", 213.260, 302.000], ["M9", 213.260, 306.000], ["M9", 267.260, 14.000], ["M9", 267.260, 18.000], ["M9", 267.260, 22.000], ["M9", 267.260, 26.000], ["M9", 256.460, 14.000], ["M9", 256.460, 18.000], ["M9", 256.460, 22.000], ["M9", 256.460, 26.000], ["M9", 267.260, 94.000], ["M9", 267.260, 98.000], ["M9", 267.260, 102.000], ["M9", 267.260, 106.000], ["M9", 256.460, 94.000], ["M9", 256.460, 98.000], ["M9", 256.460, 102.000], ["M9", 256.460, 106.000], ["M9", 267.260, 174.000], ["M9", 267.260, 178.000], ["M9", 267.260, 182.000], ["M9", 267.260, 186.000], ["M9", 256.460, 174.000], ["M9", 256.460, 178.000], ["M9", 256.460, 182.000], ["M9", 256.460, 186.000], ["M9", 267.260, 254.000], ["M9", 267.260, 258.000], ["M9", 267.260, 262.000], ["M9", 267.260, 266.000], ["M9", 256.460, 254.000], ["M9", 256.460, 258.000], ["M9", 256.460, 262.000], ["M9", 256.460, 266.000], ["M9", 267.260, 334.000], ["M9", 267.260, 338.000], ["M9", 267.260, 342.000], ["M9", 256.460, 334.000], ["M9", 256.460, 338.000], ["M9", 256.460, 342.000], ["M9", 299.660, 54.000], ["M9", 299.660, 58.000], ["M9", 299.660, 62.000], ["M9", 299.660, 66.000], ["M9", 299.660, 134.000], ["M9", 299.660, 138.000], ["M9", 299.660, 142.000], ["M9", 299.660, 146.000], ["M9", 299.660, 214.000], ["M9", 299.660, 218.000], ["M9", 299.660, 222.000], ["M9", 299.660, 226.000], ["M9", 299.660, 294.000], ["M9", 299.660, 298.000], ["M9", 299.660, 302.000], ["M9", 299.660, 306.000]]
sources.VSS = [["M9", 26.460, 54.000], ["M9", 26.460, 58.000], ["M9", 26.460, 62.000], ["M9", 26.460, 66.000], ["M9", 15.660, 54.000], ["M9", 15.660, 58.000], ["M9", 15.660, 62.000], ["M9", 15.660, 66.000], ["M9", 26.460, 134.000], ["M9", 26.460, 138.000], ["M9", 26.460, 142.000], ["M9", 26.460, 146.000], ["M9", 15.660, 134.000], ["M9", 15.660, 138.000], ["M9", 15.660, 142.000], ["M9", 15.660, 146.000], ["M9", 26.460, 214.000], ["M9", 26.460, 218.000], ["M9", 26.460, 222.000], ["M9", 26.460, 226.000], ["M9", 15.660, 214.000], ["M9", 15.660, 218.000], ["M9", 15.660, 222.000], ["M9", 15.660, 226.000], ["M9", 26.460, 294.000], ["M9", 26.460, 298.000], ["M9", 26.460, 302.000], ["M9", 26.460, 306.000], ["M9", 15.660, 294.000], ["M9", 15.660, 298.000], ["M9", 15.660, 302.000], ["M9", 15.660, 306.000], ["M9", 58.860, 14.000], ["M9", 58.860, 18.000], ["M9", 58.860, 22.000], ["M9", 58.860, 26.000], ["M9", 58.860, 94.000], ["M9", 58.860, 98.000], ["M9", 58.860, 102.000], ["M9", 58.860, 106.000], ["M9", 58.860, 174.000], ["M9", 58.860, 178.000], ["M9", 58.860, 182.000], ["M9", 58.860, 186.000], ["M9", 58.860, 254.000], ["M9", 58.860, 258.000], ["M9", 58.860, 262.000], ["M9", 58.860, 266.000], ["M9", 58.860, 334.000], ["M9", 58.860, 338.000], ["M9", 102.060, 54.000], ["M9", 102.060, 58.000], ["M9", 102.060, 62.000], ["M9", 102.060, 66.000], ["M9", 102.060, 134.000], ["M9", 102.060, 138.000], ["M9", 102.060, 142.000], ["M9", 102.060, 146.000], ["M9", 102.060, 214.000], ["M9", 102.060, 218.000], ["M9", 102.060, 222.000], ["M9", 102.060, 226.000], ["M9", 102.060, 294.000], ["M9", 102.060, 298.000], ["M9", 102.060, 302.000], ["M9", 102.060, 306.000], ["M9", 145.260, 14.000], ["M9", 145.260, 18.000], ["M9", 145.260, 22.000], ["M9", 145.260, 26.000], ["M9", 134.460, 14.000], ["M9", 134.460, 18.000], ["M9", 134.460, 22.000], ["M9", 134.460, 26.000], ["M9", 145.260, 94.000], ["M9", 145.260, 98.000], ["M9", 145.260, 102.000], ["M9", 145.260, 106.000], ["M9", 134.460, 94.000], ["M9", 134.460, 98.000], ["M9", 134.460, 102.000], ["M9", 134.460, 106.000], ["M9", 145.260, 174.000], ["M9", 145.260, 178.000], ["M9", 145.260, 182.000], ["M9", 145.260, 186.000], ["M9", 134.460, 174.000], ["M9", 134.460, 178.000], ["M9", 134.460, 182.000], ["M9", 134.460, 186.000], ["M9", 145.260, 254.000], ["M9", 145.260, 258.000], ["M9", 145.260, 262.000], ["M9", 145.260, 266.000], ["M9", 134.460, 254.000], ["M9", 134.460, 258.000], ["M9", 134.460, 262.000], ["M9", 134.460, 266.000], ["M9", 145.260, 334.000], ["M9", 145.260, 338.000], ["M9", 134.460, 334.000], ["M9", 134.460, 338.000], ["M9", 177.660, 54.000], ["M9", 177.660, 58.000], ["M9", 177.660, 62.000], ["M9", 177.660, 66.000], ["M9", 177.660, 134.000], ["M9", 177.660, 138.000], ["M9", 177.660, 142.000], ["M9", 177.660, 146.000], ["M9", 177.660, 214.000], ["M9", 177.660, 218.000], ["M9", 177.660, 222.000], ["M9", 177.660, 226.000], ["M9", 177.660, 294.000], ["M9", 177.660, 298.000], ["M9", 177.660, 302.000], ["M9", 177.660, 306.000], ["M9", 220.860, 14.000], ["M9", 220.860, 18.000], ["M9", 220.860, 22.000], ["M9", 220.860, 26.000], ["M9", 220.860, 94.000], ["M9", 220.860, 98.000], ["M9", 220.860, 102.000], ["M9", 220.860, 106.000], ["M9", 220.860, 174.000], ["M9", 220.860, 178.000], ["M9", 220.860, 182.000], ["M9", 220.860, 186.000], ["M9", 220.860, 254.000], ["M9", 220.860, 258.000], ["M9", 220.860, 262.000], ["M9", 220.860, 266.000], ["M9", 220.860, 334.000], ["M9", 220.860, 338.000], ["M9", 264.060, 54.000], ["M9", 264.060, 58.000], ["M9", 264.060, 62.000], ["M9", 264.060, 66.000], ["M9", 253.260, 54.000], ["M9", 253.260, 58.000], ["M9", 253.260, 62.000], ["M9", 253.260, 66.000], ["M9", 264.060, 134.000], ["M9", 264.060, 138.000], ["M9", 264.060, 142.000], ["M9", 264.060, 146.000], ["M9", 253.260, 134.000], ["M9", 253.260, 138.000], ["M9", 253.260, 142.000], ["M9", 253.260, 146.000], ["M9", 264.060, 214.000], ["M9", 264.060, 218.000], ["M9", 264.060, 222.000], ["M9", 264.060, 226.000], ["M9", 253.260, 214.000], ["M9", 253.260, 218.000], ["M9", 253.260, 222.000], ["M9", 253.260, 226.000], ["M9", 264.060, 294.000], ["M9", 264.060, 298.000], ["M9", 264.060, 302.000], ["M9", 264.060, 306.000], ["M9", 253.260, 294.000], ["M9", 253.260, 298.000], ["M9", 253.260, 302.000], ["M9", 253.260, 306.000], ["M9", 307.260, 14.000], ["M9", 307.260, 18.000], ["M9", 307.260, 22.000], ["M9", 307.260, 26.000], ["M9", 296.460, 14.000], ["M9", 296.460, 18.000], ["M9", 296.460, 22.000], ["M9", 296.460, 26.000], ["M9", 307.260, 94.000], ["M9", 307.260, 98.000], ["M9", 307.260, 102.000], ["M9", 307.260, 106.000], ["M9", 296.460, 94.000], ["M9", 296.460, 98.000], ["M9", 296.460, 102.000], ["M9", 296.460, 106.000], ["M9", 307.260, 174.000], ["M9", 307.260, 178.000], ["M9", 307.260, 182.000], ["M9", 307.260, 186.000], ["M9", 296.460, 174.000], ["M9", 296.460, 178.000], ["M9", 296.460, 182.000], ["M9", 296.460, 186.000], ["M9", 307.260, 254.000], ["M9", 307.260, 258.000], ["M9", 307.260, 262.000], ["M9", 307.260, 266.000], ["M9", 296.460, 254.000], ["M9", 296.460, 258.000], ["M9", 296.460, 262.000], ["M9", 296.460, 266.000], ["M9", 307.260, 334.000], ["M9", 307.260, 338.000], ["M9", 296.460, 334.000], ["M9", 296.460, 338.000]]

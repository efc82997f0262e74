# Top level settings

TOP := build/tte_top
TOP_JSON := design.json
TOP_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC := flow/sdc/tte_top.func.sdc
TOP_SDC_FILES := $(TOP_SDC) flow/sdc/tte_top.scan.sdc

# The partition is synthesized and placed on its own, so the top reads only its ports
TOP_RTL := $(filter-out rtl/peer/%,$(TOP_FILES))
TOP_BLACKBOX_RTL := rtl/peer/tte_peer.sv

# SRAM views from the kit
SRAM_NAMES := fakeram_256x64 fakeram7_64x256
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)

# Partition abstract, from the partition's routed database and its extracted wires
ABSTRACT := $(TOP)/abstract
ABSTRACT_SOURCE ?= $(PEER)/6_final.odb
ABSTRACT_SPEF := $(PEER)/6_final.spef
ABSTRACT_RAW_LEF := $(ABSTRACT)/tte_peer_raw.lef
ABSTRACT_LEF := $(ABSTRACT)/tte_peer.lef
ABSTRACT_SLOW_LIB := $(ABSTRACT)/tte_peer_slow.lib
ABSTRACT_TYPICAL_LIB := $(ABSTRACT)/tte_peer_typical.lib
ABSTRACT_FAST_LIB := $(ABSTRACT)/tte_peer_fast.lib

# Synthesis, mapped as the partition is
TOP_SYNTH_ENV := DESIGN=tte_top CLOCK_PERIOD_PS=941 FLOW_SCRIPTS=flow/scripts \
  VERILOG_FILES="$(TOP_RTL)" BLACKBOX_FILES="$(TOP_BLACKBOX_RTL)" MACRO_LIBS="$(SRAM_LIBS)" \
  SLOW_LIBS="$(SLOW_LIBS_RVT)" DONT_USE="$(DONT_USE)" \
  FLOP_CELL=$(FLOP_CELL) ASYNC_FLOP_CELL=$(ASYNC_FLOP_CELL) PORT_DRIVER=$(PORT_DRIVER) \
  TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" BUFFER_CELL="$(BUFFER_CELL)"

# Floorplan: the top's own cells at 52% of its rows, unless the strips and columns need more
TOP_FLOORPLAN_ENV := DESIGN=tte_top UTILIZATION=$(TOP_UTILIZATION) TAP_DISTANCE=25 \
  MACRO_LEFS="$(SRAM_LEFS) $(ABSTRACT_LEF)"

# Scan: synchronizer stages stay plain, chains 0 to 7 core, 8 ring, 9 to 16 the partitions' rx chains
TOP_SCAN_ENV := FLOP_CELL=$(FLOP_CELL) SCAN_FLOP_CELL=$(SCAN_FLOP_CELL) \
  SCAN_EXCLUDE="*sync_stage*" SCAN_ENABLE=scan_en SCAN_COLUMN_UM=6

# Placement: the top routes signals up to M7
TOP_CLOCK_LAYERS := M4-M7
TOP_PLACE_ENV := PLACE_DENSITY=0.60 SRAM_HALO_UM=1.08 SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  DONT_USE="$(DONT_USE)" SDC_FILES="$(TOP_SDC)" RC_TCL=$(RC_TCL) \
  TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" PORT_BUFFER=$(PORT_DRIVER) HELD_PORTS="test_mode scan_en"

# Settings every OpenROAD stage reads
TOP_COMMON_ENV := FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) REPORT_DIR=$(TOP)/reports \
  LIBS="$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(SRAM_LIBS) $(ABSTRACT_SLOW_LIB)"
TOP_KIT_ENV := TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SITE=$(SITE) TRACKS_TCL=$(TRACKS_TCL) \
  TAP_CELL=$(TAP_CELL) FLOP_CELL=$(FLOP_CELL) SCAN_FLOP_CELL=$(SCAN_FLOP_CELL)

# Clock trunk and trees
# The trunk takes BUFx16f and BUFx12f, which the tree builder does not use, since it skips a net that one of its own
# buffers drives. Pads that set each branch's insertion are BUFx4. The branches are balanced on an M7 estimate
# of the clock wires, which read the extracted insertion 3 to 22 ps early on the first routed top, so each aims
# 15 ps before the target.
TOP_LIBS_SLOW := $(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(SRAM_LIBS) $(ABSTRACT_SLOW_LIB)
TOP_LIBS_TYPICAL := $(TYPICAL_LIBS_RVT) $(TYPICAL_LIBS_LVT) $(SRAM_LIBS) $(ABSTRACT_TYPICAL_LIB)
TOP_LIBS_FAST := $(FAST_LIBS_RVT) $(FAST_LIBS_LVT) $(SRAM_LIBS) $(ABSTRACT_FAST_LIB)
TOP_CTS_ENV := SLOW_LIBS="$(TOP_LIBS_SLOW)" TYPICAL_LIBS="$(TOP_LIBS_TYPICAL)" FAST_LIBS="$(TOP_LIBS_FAST)" \
  ROOT_BUFFER=BUFx16f_ASAP7_75t_R TRUNK_BUFFER=BUFx12f_ASAP7_75t_R GATE_CELL=ICGx5_ASAP7_75t_R PAD_BUFFER=BUFx4_ASAP7_75t_R SRAM_CLOCK_BUFFER=BUFx12_ASAP7_75t_R CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_R REPEATER_BUFFER=BUFx6f_ASAP7_75t_R \
  CTS_BUFFERS="BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R" CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=40 \
  SRAM_HALO_UM=1.08 TARGET_INSERTION_PS=545 TARGET_WINDOW_PS=20 HOLD_MARGIN_PS=5 PEER_CLOCK_REPORT=$(ABSTRACT)/reports/abstract_clock_slow.txt \
  CLOCK_ESTIMATE_LAYER=M7 ESTIMATE_OFFSET_PS=15 CLOCK_BRANCHES=$(TOP)/4_cts_branches.tcl
# Repair at global route covers the estimate's error against extraction: slew to a 25% margin, setup
# to 5 ps and hold to 12 ps, since the first routed top lost up to 22 ps of hold and 34 pins of slew
# from that estimate to sign-off. The resizer counts the partitions and SRAMs, 83% of the core, into its
# utilization, so its limit is lifted and the rows alone bound the cells. Before that stage the clock
# branches are balanced again on a global route (flow/top/balance.tcl), by how much later the global
# route read each branch than extraction did on run t10, whose trunk this one keeps (the msg port
# registers, which t10 did not read apart, as on run t09).
TOP_ROUTE_ENV := LAYER_ADJUSTMENTS="M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25" MAX_UTILIZATION=100 \
  SLEW_MARGIN_PCT=25 SETUP_MARGIN_PS=5 HOLD_MARGIN_PS=12 REPAIR_AFTER_HOLD=1 \
  BALANCE_BIAS_PS="partitions 27 corr 0 servo 20 msg 23 always_on 17 ports 20 msg_ports 21"
# Repair after routing, on the extracted wires: the clock branches' pads are sized toward their aims
# as extraction reads them (flow/top/eco_balance.tcl), then slew, setup and hold are repaired, and the
# cells that this adds or changes and the nets of their neighbours within half a micron are routed
# again. Where the router stops on a pin with no access point (DRT-1231, run t09 after 46 minutes),
# that pin's net loses its wires too and the route runs again.
# The leaf sizing and repair touched 12,559 nets on run t12b, where the router did not finish on them in
# two hours, so every signal net is routed again on the kept guides (ECO_REROUTE_ALL), as the whole top
# routed clean in 78 minutes on run t13. A new route moves slack by a few picoseconds, so setup and hold
# are repaired with 8 ps of margin.
TOP_ECO_ENV := ECO_REPAIR=1 ECO_BALANCE=1 ECO_REROUTE_ALL=1 OPENROAD_EXE=$(OPENROAD) ECO_SLEW_MARGIN_PCT=10 \
  ECO_SETUP_MARGIN_PS=8 ECO_HOLD_MARGIN_PS=8 ECO_NEIGHBOUR_UM=0.5 CLOCK_BRANCHES=$(TOP)/4_cts_branches.tcl TARGET_INSERTION_PS=545 \
  TARGET_WINDOW_PS=20 ECO_LEAF_WINDOW_PS=20 ECO_LEAF_SLEW_PS=70
# A round of targeted repair on the repaired and routed top, on its own extraction (flow/scripts/eco_targets.tcl):
# gate enables straight from their registers, port registers onto their port tree, hold buffers out of
# paths that miss setup where hold allows, far clock sinks on a buffer of their own and partition pin
# buffers sized up, then the resizer's repair with 4 ps of margin. Only the nets that this touches and their
# neighbours' nets are routed again, as run t13c left 19 setup, 23 hold and 5 slew endpoints after the first
# repair, on wires that a new route had moved.
# On run t19 the router stopped on a pin with no access point (DRT-1231) in its third pass over the touched
# nets, and its second try then stayed at 330 violations for five passes, so every signal net is routed
# again on the kept guides here too, as in the first repair, which left no violation. The enable
# registers' other loads get a buffer of their own (ECO_ENABLE_BUFFER), which the repairs can reach.
TOP_ECO_ROUND_ENV := ECO_STAGE=5_4 ECO_REPAIR=1 ECO_BALANCE=0 ECO_REROUTE_ALL=1 ECO_TARGETS=1 OPENROAD_EXE=$(OPENROAD) \
  ECO_SLEW_MARGIN_PCT=10 ECO_SETUP_MARGIN_PS=4 ECO_HOLD_MARGIN_PS=4 ECO_NEIGHBOUR_UM=0.5 ECO_PORT_WINDOW_PS=55 \
  ECO_FAR_SINK_UM=60 ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_R ECO_PIN_SLEW_PS=54 ECO_ENABLE_BUFFER=BUFx2_ASAP7_75t_R \
  ECO_PIN_BUFFERS="BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R"
# A second round on the first round's routed top. Run t14 left one setup and one hold endpoint, two pins
# over their slew limit and two port registers outside the window: the port registers are taken as
# sign-off takes them, with the scan ports and against the mean of all registers at every corner, and
# moved onto a leaf near the mean below the same gate; far sinks among them keep their leaf; a pin over
# its slew limit gets a larger driver or a repeater; a register that misses setup gets a clock buffer
# where hold and its own outputs allow. The margins are 6 ps, since the first round's estimate of the
# nets that it changed was 9 ps off for hold. Up to four clock buffers go in front of one register, since
# the first round of run t19 left u_scheduler.msg_disable_register at -71.1 ps, which two do not cover.
# Every signal net is routed again, as in the first round.
TOP_ECO_ROUND2_ENV := ECO_STAGE=5_5 ECO_REPAIR=1 ECO_BALANCE=0 ECO_REROUTE_ALL=1 ECO_TARGETS=1 OPENROAD_EXE=$(OPENROAD) \
  ECO_SLEW_MARGIN_PCT=10 ECO_SETUP_MARGIN_PS=6 ECO_HOLD_MARGIN_PS=6 ECO_NEIGHBOUR_UM=0.5 \
  ECO_PORT_RULE=timing ECO_PORT_WINDOW_PS=40 ECO_PORT_LEAF_PS=30 ECO_PORT_REACH_UM=60 ECO_PORT_MAX_MOVES=8 \
  ECO_PORT_SKIP="clk_core ring_clk rx_clk_* core_rst_n ring_rst_n rx_rst_n_* scan_en test_mode" \
  ECO_FAR_SINK_UM=60 ECO_FAR_SKIP_PORTS=1 ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_R ECO_PIN_SLEW_PS=54 ECO_ENABLE_BUFFER=BUFx2_ASAP7_75t_R \
  ECO_PIN_BUFFERS="BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R" \
  ECO_LOAD_SLEW_PCT=5 ECO_REPEATER=BUFx6f_ASAP7_75t_R ECO_SKEW_BUFFER=BUFx4_ASAP7_75t_R ECO_SKEW_MAX_BUFFERS=4 \
  ECO_SKEW_MAX_REGISTERS=8
# The ring reset's buffer tree rebuilt as a trunk on the routed top (flow/scripts/eco_reset.tcl). On run
# t15 the tree reached u_peer_7's pin 603 ps after the port, and the partition's own path from its pin
# takes up to 455 ps at the slow corner with setup, so flat timing missed the one-period bound of 941 ps.
# The trunk must reach every partition pin by 400 ps, which leaves 86 ps for the route against the
# estimate. BUFx12f over spans of 80 um is the repeater that the clock trunk uses over similar spans.
# Every signal net is routed again, as in the repair rounds, since run t19's incremental route of the
# trunk's nets stopped on a pin with no access point and kept 180 violations.
TOP_RESET_ENV := OPENROAD_EXE=$(OPENROAD) ECO_RESET_PORT=ring_rst_n ECO_RESET_KEEP="*_pin_buffer" \
  ECO_RESET_BUFFER=BUFx12f_ASAP7_75t_R ECO_RESET_SPAN_UM=80 ECO_RESET_PIN_PS=400 ECO_NEIGHBOUR_UM=0.5 \
  ECO_REROUTE_ALL=1
# Clock pin slew at the typical corner on the routed top (flow/scripts/eco_clock_slew.tcl), after the
# last stage that routes every signal net again. Sign-off holds each clock pin to 60 ps there, which
# no earlier stage measures; a clean make signoff of commit 9d37863 left two pins at 63.0 ps. Pins
# over 54 ps, the margin of 10% that the repair rounds keep on pin slews, get a larger driver, or a
# repeater of the tree's largest leaf buffer halfway along the wire where a pin is over 60 ps and its
# net reaches no partition or clock gate. Where a clock net changes, setup and hold are repaired with
# the second round's margins of 6 ps, and every signal net is routed again on the kept guides, as in
# the repair rounds.
TOP_CLOCK_SLEW_ENV := OPENROAD_EXE=$(OPENROAD) ECO_STAGE=5_7_clock ECO_CLOCK_SLEW_PS=54 ECO_CLOCK_SLEW_LIMIT_PS=60 \
  ECO_CLOCK_PASSES=3 ECO_CLOCK_REPEATER=BUFx12_ASAP7_75t_R ECO_NEIGHBOUR_UM=0.5 ECO_REROUTE_ALL=1 \
  ECO_SETUP_MARGIN_PS=6 ECO_HOLD_MARGIN_PS=6
TOP_FINAL_ENV := FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) SDC_FILES="$(TOP_SDC_FILES)" \
  SLOW_LIBS="$(TOP_LIBS_SLOW)" TYPICAL_LIBS="$(TOP_LIBS_TYPICAL)" FAST_LIBS="$(TOP_LIBS_FAST)"

# Peer partition

PEER := build/tte_peer
PEER_JSON := designs/tte_peer.json
PEER_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PEER_JSON)"))["files"]))')
PEER_SDC := flow/sdc/tte_peer.func.sdc flow/sdc/tte_peer.scan.sdc

# Synthesis
PEER_SYNTH_ENV := DESIGN=tte_peer CLOCK_PERIOD_PS=941 \
  VERILOG_FILES="$(PEER_RTL)" SLOW_LIBS="$(SLOW_LIBS_RVT)" DONT_USE="$(DONT_USE)" \
  FLOP_CELL=$(FLOP_CELL) ASYNC_FLOP_CELL=$(ASYNC_FLOP_CELL) PORT_DRIVER=$(PORT_DRIVER) \
  TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" BUFFER_CELL="$(BUFFER_CELL)"

# Floorplan: a strip shaped so that the top's die comes out square
# The top stacks 8 strips with 7 channels of 2.16 um and margins of 2.16 um, so its height is
# 8 h + 19.44 um. East of one strip it adds a 1.08 um halo, the 15.12 um gate gap, the two
# timestamp buffers (33.25 um each, wider than the correlation columns) around a 15.12 um
# channel with their halos, the 14 um east region and both margins, so its width is w + 120.9 um.
# With w = wc + 2.16 and h = hc + 2.16 (core plus margins), a square die needs
# wc = 8 hc - 86.34, and the core area A at 58% fixes hc from hc (8 hc - 86.34) = A.
PEER_FLOORPLAN_ENV := DESIGN=tte_peer UTILIZATION=58 STRIP_COUNT=8 TOP_HEIGHT_ADDED_UM=19.44 \
  TOP_WIDTH_ADDED_UM=120.9 MARGIN_SITES=20 MARGIN_ROWS=4 TAP_DISTANCE=25

# Pins from north to south on each edge, in the order of the data flow
PEER_WEST_PINS := rx_data[31:16] rx_valid rx_clk rx_rst_n rx_data[15:0]
PEER_EAST_PINS := ring_in_valid ring_in_data* ring_clk ring_rst_n cfg_pending \
  win_valid win_event* srv_mu* win_busy clk_core core_rst_n \
  rpt_ready rpt_valid rpt_last rpt_data* rx_beat \
  rx_rst_n_east test_mode scan_en scan_in* scan_out* ring_out_valid ring_out_data*
PEER_PINS_ENV := PIN_LAYER=$(PIN_LAYER) PIN_MARGIN_UM=1 \
  WEST_PINS="$(PEER_WEST_PINS)" EAST_PINS="$(PEER_EAST_PINS)"

# Scan: synchronizer stages stay plain, chains 0 and 1 core, 2 rx, 3 ring
PEER_SCAN_ENV := FLOP_CELL=$(FLOP_CELL) SCAN_FLOP_CELL=$(SCAN_FLOP_CELL) \
  SCAN_EXCLUDE="*sync_stage*" SCAN_ENABLE=scan_en \
  SCAN_CHAIN_CLOCKS="clk_core clk_core rx_clk ring_clk" SCAN_COLUMN_UM=6

# Power grid
PEER_PDN_ENV := STRAP_PITCH=5.4

# Placement
PEER_PLACE_ENV := PLACE_DENSITY=0.66 SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
  DONT_USE="$(DONT_USE)" SDC_FILES="$(PEER_SDC)" RC_TCL=$(RC_TCL)

# Timing repair at placement may grow the cells to 75% of the core
PEER_REPAIR_ENV := MAX_UTILIZATION=75 PORT_BUFFER=$(PORT_DRIVER)

# Clock tree: BUFx16f at the root, BUFx8 to BUFx16f below, hold repaired at both corners
# Large buffers and clusters of 30 keep the insertion short, since the top's trunk must reach the
# partition's pin early enough for every sink to arrive by 595 ps.
# The hold margin covers the 4 to 6 ps by which flat timing at the top reads a block's hold worse.
PEER_CTS_ENV := CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_R \
  CTS_BUFFERS="BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R" CTS_CLUSTER_SIZE=30 CTS_CLUSTER_DIAMETER=50 \
  HOLD_MARGIN_PS=10 SLOW_LIBS="$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT)" TYPICAL_LIBS="$(TYPICAL_LIBS_RVT) $(TYPICAL_LIBS_LVT)" \
  FAST_LIBS="$(FAST_LIBS_RVT) $(FAST_LIBS_LVT)"

# Kit views and cells that the floorplan reads
PEER_KIT_ENV := TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SITE=$(SITE) TRACKS_TCL=$(TRACKS_TCL) \
  TAP_CELL=$(TAP_CELL) FLOP_CELL=$(FLOP_CELL) SCAN_FLOP_CELL=$(SCAN_FLOP_CELL) \
  TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)"

# Settings every OpenROAD stage reads
PEER_COMMON_ENV := FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) REPORT_DIR=$(PEER)/reports \
  LIBS="$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT)"

peer: $(PEER)/3_place.odb

# Add the clock tree and its repair
peer-cts: $(PEER)/4_cts.odb

# Run through global placement, with every constraint and supply check
ci-peer: $(PEER)/3_1_place_global.odb

# Check the constraints and taps of the placed partition
early-peer: $(PEER)/3_place.odb
	$(SIGNOFF) run signoff/tte_peer.toml --early $<

clean-peer:
	rm -rf $(PEER)

# 1 synthesis
$(PEER)/1_synth.hash: $(PEER_JSON) $(PEER_RTL) flow/scripts/synth.tcl FORCE
	$(call stamp,$(PEER_SYNTH_ENV))

$(PEER)/1_synth.v: $(PEER)/1_synth.hash
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "1_synth: synth.tcl"
	@start=$$(date +%s); \
	env $(PEER_SYNTH_ENV) RESULT=$@ REPORT_DIR=$(@D)/reports BUILD_DIR=$(@D) \
	  $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/scripts/synth.tcl; \
	status=$$?; echo "1_synth $$(( $$(date +%s) - start )) s" >> $(@D)/reports/runtimes.txt; exit $$status
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(@D)/reports/synth_stat.txt

# 2.1 floorplan: die, rows, tracks and taps
$(PEER)/2_1_floorplan.hash: $(PEER)/1_synth.v $(PEER_SDC) flow/scripts/floorplan.tcl flow/scripts/open.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(PEER_FLOORPLAN_ENV) $(PEER_PLACE_ENV) $(PEER_KIT_ENV) $(THREADS))

$(PEER)/2_1_floorplan.odb: $(PEER)/2_1_floorplan.hash
	$(call openroad_stage,floorplan.tcl,2_1_floorplan,$(PEER_COMMON_ENV) $(PEER_FLOORPLAN_ENV) $(PEER_PLACE_ENV) $(PEER_KIT_ENV) NETLIST=$(PEER)/1_synth.v)

# 2.2 scan flop swap
$(PEER)/2_2_scan_swap.hash: $(PEER)/2_1_floorplan.odb flow/scripts/scan_swap.py FORCE
	$(call stamp,$(PEER_SCAN_ENV))

$(PEER)/2_2_scan_swap.odb: $(PEER)/2_2_scan_swap.hash
	$(call python_stage,scan_swap.py,2_2_scan_swap,$(PEER_SCAN_ENV) INPUT_DB=$(PEER)/2_1_floorplan.odb)

# 2.3 pins
$(PEER)/2_3_pins.hash: $(PEER)/2_2_scan_swap.odb flow/scripts/pins.py FORCE
	$(call stamp,$(PEER_PINS_ENV))

$(PEER)/2_3_pins.odb: $(PEER)/2_3_pins.hash
	$(call python_stage,pins.py,2_3_pins,$(PEER_PINS_ENV) INPUT_DB=$(PEER)/2_2_scan_swap.odb)

# 2.4 power grid
$(PEER)/2_4_pdn.hash: $(PEER)/2_3_pins.odb flow/scripts/pdn.tcl flow/scripts/fixed_check.tcl flow/scripts/open.tcl FORCE
	$(call stamp,$(PEER_PDN_ENV) $(THREADS))

$(PEER)/2_4_pdn.odb: $(PEER)/2_4_pdn.hash
	$(call openroad_stage,pdn.tcl,2_4_pdn,$(PEER_COMMON_ENV) $(PEER_PDN_ENV) INPUT_DB=$(PEER)/2_3_pins.odb)

# 3.1 global placement
$(PEER)/3_1_place_global.hash: $(PEER)/2_4_pdn.odb $(PEER_SDC) flow/scripts/global_place.tcl flow/scripts/open.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(PEER_PLACE_ENV) $(THREADS))

$(PEER)/3_1_place_global.odb: $(PEER)/3_1_place_global.hash
	$(call openroad_stage,global_place.tcl,3_1_place_global,$(PEER_COMMON_ENV) $(PEER_PLACE_ENV) INPUT_DB=$(PEER)/2_4_pdn.odb)

# 3.2 scan chains, stitched by location
$(PEER)/3_2_scan_stitch.hash: $(PEER)/3_1_place_global.odb flow/scripts/scan_stitch.py FORCE
	$(call stamp,$(PEER_SCAN_ENV))

$(PEER)/3_2_scan_stitch.odb: $(PEER)/3_2_scan_stitch.hash
	$(call python_stage,scan_stitch.py,3_2_scan_stitch,$(PEER_SCAN_ENV) INPUT_DB=$(PEER)/3_1_place_global.odb)

# 3.3 repair and detailed placement
$(PEER)/3_place.hash: $(PEER)/3_2_scan_stitch.odb $(PEER_SDC) flow/scripts/place.tcl flow/scripts/open.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(PEER_PLACE_ENV) $(PEER_REPAIR_ENV) $(THREADS))

$(PEER)/3_place.odb: $(PEER)/3_place.hash
	$(call openroad_stage,place.tcl,3_place,$(PEER_COMMON_ENV) $(PEER_PLACE_ENV) $(PEER_REPAIR_ENV) INPUT_DB=$(PEER)/3_2_scan_stitch.odb)

# 4 clock tree, then setup and hold repair
$(PEER)/4_cts.hash: $(PEER)/3_place.odb $(PEER_SDC) flow/scripts/cts.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(PEER_PLACE_ENV) $(PEER_REPAIR_ENV) $(PEER_CTS_ENV) $(THREADS))

$(PEER)/4_cts.odb: $(PEER)/4_cts.hash
	$(call openroad_stage,cts.tcl,4_cts,$(PEER_COMMON_ENV) $(PEER_PLACE_ENV) $(PEER_REPAIR_ENV) $(PEER_CTS_ENV) \
	  INPUT_DB=$(PEER)/3_place.odb)

# Global route, repair and antennas
# M2 keeps half its tracks for pin access, the upper layers a quarter.
PEER_ROUTE_ENV := LAYER_ADJUSTMENTS="M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25" SLEW_MARGIN_PCT=10 SETUP_MARGIN_PS=0
PEER_FINAL_ENV := FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) \
  SLOW_LIBS="$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT)" FAST_LIBS="$(FAST_LIBS_RVT) $(FAST_LIBS_LVT)" SDC_FILES="$(PEER_SDC)"

peer-route: $(PEER)/5_2_route.odb

peer-final: $(PEER)/6_final.gds

# 5.1 global route
$(PEER)/5_1_grt.hash: $(PEER)/4_cts.odb $(PEER_SDC) flow/scripts/global_route.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(PEER_PLACE_ENV) $(PEER_REPAIR_ENV) $(PEER_CTS_ENV) $(PEER_ROUTE_ENV) $(THREADS))

$(PEER)/5_1_grt.odb: $(PEER)/5_1_grt.hash
	$(call openroad_stage,global_route.tcl,5_1_grt,$(PEER_COMMON_ENV) $(PEER_PLACE_ENV) $(PEER_REPAIR_ENV) $(PEER_CTS_ENV) \
	  $(PEER_ROUTE_ENV) INPUT_DB=$(PEER)/4_cts.odb)

# 5.2 detailed route
$(PEER)/5_2_route.hash: $(PEER)/5_1_grt.odb flow/scripts/detail_route.tcl FORCE
	$(call stamp,$(PEER_PLACE_ENV) $(THREADS))

$(PEER)/5_2_route.odb: $(PEER)/5_2_route.hash
	$(call openroad_stage,detail_route.tcl,5_2_route,$(PEER_COMMON_ENV) $(PEER_PLACE_ENV) INPUT_DB=$(PEER)/5_1_grt.odb)

# 6 fill, extraction, netlists and DEF
$(PEER)/6_final.hash: $(PEER)/5_2_route.odb $(PEER_SDC) flow/scripts/final.tcl FORCE
	$(call stamp,$(PEER_FINAL_ENV) $(THREADS))

$(PEER)/6_final.odb: $(PEER)/6_final.hash
	$(call openroad_stage,final.tcl,6_final,$(PEER_COMMON_ENV) $(PEER_FINAL_ENV) INPUT_DB=$(PEER)/5_2_route.odb \
	  RESULT_SPEF=$(PEER)/6_final.spef RESULT_NETLIST=$(PEER)/6_final.v RESULT_POWER_NETLIST=$(PEER)/6_final_power.v \
	  RESULT_DEF=$(PEER)/6_final.def)

# The final stage also writes the extraction, the netlists and the DEF, so a parallel make finds them
$(PEER)/6_final.spef $(PEER)/6_final_power.v $(PEER)/6_final.def: $(PEER)/6_final.odb ;

# GDS, streamed with the cells' layouts
$(PEER)/6_final.gds: $(PEER)/6_final.odb flow/scripts/stream.sh
	@echo "6_final: stream.sh"
	@FLOW_HOME=$(FLOW_HOME) flow/scripts/stream.sh tte_peer $(PEER)/6_final.def $@ "$(TECH_LEF) $(CELL_LEFS)" "$(CELL_GDS)" \
	  > $(PEER)/logs/6_stream.log 2>&1 || { tail -20 $(PEER)/logs/6_stream.log; exit 1; }

# Top level stages

# Starting utilization of the top's rows and its signal layers, set here for the floorplan check
TOP_UTILIZATION := 52
TOP_SIGNAL_LAYERS := M2-M7

include flow/tte_top.mk

.PHONY: top ci-top early-top abstract clean-top

top: $(TOP)/3_place.odb $(TOP)/reports/3_place.png abstract

# Run through global placement, with every constraint, macro and supply check
ci-top: $(TOP)/3_1_place_global.odb

# Check the constraints and taps of the placed top
early-top: $(TOP)/3_place.odb
	$(SIGNOFF) run signoff/tte_top.toml --early $< --out build/signoff/tte_top.early

abstract: $(ABSTRACT_SLOW_LIB) $(ABSTRACT_TYPICAL_LIB) $(ABSTRACT_FAST_LIB)

clean-top:
	rm -rf $(TOP)

# 1 synthesis, the partition and SRAMs as black boxes
$(TOP)/1_synth.hash: $(TOP_JSON) $(TOP_RTL) $(TOP_BLACKBOX_RTL) flow/top/synth.tcl flow/scripts/synth.tcl FORCE
	$(call stamp,$(TOP_SYNTH_ENV))

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "1_synth: top/synth.tcl"
	@start=$$(date +%s); \
	env $(TOP_SYNTH_ENV) RESULT=$@ REPORT_DIR=$(@D)/reports BUILD_DIR=$(@D) \
	  $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/top/synth.tcl; \
	status=$$?; echo "1_synth $$(( $$(date +%s) - start )) s" >> $(@D)/reports/runtimes.txt; exit $$status
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(@D)/reports/synth_stat.txt

# Partition abstract: LEF, and Liberty for each corner in a session of its own
$(ABSTRACT)/abstract.hash: $(ABSTRACT_SOURCE) $(ABSTRACT_SPEF) $(PEER_SDC) flow/scripts/abstract.tcl FORCE
	$(call stamp,$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(TYPICAL_LIBS_RVT) $(TYPICAL_LIBS_LVT) $(FAST_LIBS_RVT) $(FAST_LIBS_LVT))

ABSTRACT_ENV := DESIGN=tte_peer ABSTRACT_DB=$(ABSTRACT_SOURCE) ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_SDC=$(firstword $(PEER_SDC)) \
  RC_TCL=$(RC_TCL) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) REPORT_DIR=$(ABSTRACT)/reports

$(ABSTRACT_SLOW_LIB): $(ABSTRACT)/abstract.hash
	$(call openroad_stage,abstract.tcl,abstract_slow,$(ABSTRACT_ENV) CORNER=slow \
	  CORNER_LIBS="$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT)" ABSTRACT_LIB=$@ ABSTRACT_LEF=$(ABSTRACT_RAW_LEF))

$(ABSTRACT_TYPICAL_LIB): $(ABSTRACT)/abstract.hash
	$(call openroad_stage,abstract.tcl,abstract_typical,$(ABSTRACT_ENV) CORNER=typical \
	  CORNER_LIBS="$(TYPICAL_LIBS_RVT) $(TYPICAL_LIBS_LVT)" ABSTRACT_LIB=$@ ABSTRACT_LEF=)

$(ABSTRACT_FAST_LIB): $(ABSTRACT)/abstract.hash
	$(call openroad_stage,abstract.tcl,abstract_fast,$(ABSTRACT_ENV) CORNER=fast \
	  CORNER_LIBS="$(FAST_LIBS_RVT) $(FAST_LIBS_LVT)" ABSTRACT_LIB=$@ ABSTRACT_LEF=)

$(ABSTRACT_RAW_LEF): $(ABSTRACT_SLOW_LIB)

# Supply pins in pieces along the straps, so that sign-off's IR analysis draws the partition's
# current where the top's vias meet them
$(ABSTRACT_LEF): $(ABSTRACT_RAW_LEF) flow/scripts/split_supply_pins.py
	$(PYTHON) flow/scripts/split_supply_pins.py $< $@ 2.7

# 2.1 floorplan: die, strips, SRAMs, pins, rows and taps
$(TOP)/2_1_floorplan.hash: $(TOP)/1_synth.v $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) $(TOP_SDC_FILES) flow/top/floorplan.py \
    flow/scripts/open.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(TOP_FLOORPLAN_ENV) $(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_KIT_ENV))

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.hash
	$(call python_stage,../top/floorplan.py,2_1_floorplan,$(TOP_COMMON_ENV) $(TOP_FLOORPLAN_ENV) $(TOP_PLACE_ENV) \
	  $(TOP_KIT_ENV) NETLIST=$(TOP)/1_synth.v)

# 2.2 scan flop swap
$(TOP)/2_2_scan_swap.hash: $(TOP)/2_1_floorplan.odb flow/scripts/scan_swap.py FORCE
	$(call stamp,$(TOP_SCAN_ENV))

$(TOP)/2_2_scan_swap.odb: $(TOP)/2_2_scan_swap.hash
	$(call python_stage,scan_swap.py,2_2_scan_swap,$(TOP_SCAN_ENV) INPUT_DB=$(TOP)/2_1_floorplan.odb)

# 2.3 power grid, with the supply and macro checks
$(TOP)/2_3_pdn.hash: $(TOP)/2_2_scan_swap.odb flow/top/pdn.tcl flow/scripts/open.tcl FORCE
	$(call stamp,$(TOP_COMMON_ENV))

$(TOP)/2_3_pdn.odb: $(TOP)/2_3_pdn.hash
	$(call openroad_stage,../top/pdn.tcl,2_3_pdn,$(TOP_COMMON_ENV) INPUT_DB=$(TOP)/2_2_scan_swap.odb)

# 3.1 global placement around the fixed macros
$(TOP)/3_1_place_global.hash: $(TOP)/2_3_pdn.odb $(TOP_SDC_FILES) flow/scripts/global_place.tcl flow/scripts/open.tcl \
    flow/scripts/constraints.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV))

$(TOP)/3_1_place_global.odb: $(TOP)/3_1_place_global.hash
	$(call openroad_stage,global_place.tcl,3_1_place_global,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) INPUT_DB=$(TOP)/2_3_pdn.odb)

# 3.2 scan chains through the top's flops and the partitions' chains
$(TOP)/3_2_scan_stitch.hash: $(TOP)/3_1_place_global.odb flow/top/scan_stitch.py FORCE
	$(call stamp,$(TOP_SCAN_ENV))

$(TOP)/3_2_scan_stitch.odb: $(TOP)/3_2_scan_stitch.hash
	$(call python_stage,../top/scan_stitch.py,3_2_scan_stitch,$(TOP_SCAN_ENV) INPUT_DB=$(TOP)/3_1_place_global.odb)

# 3.3 repair, detailed placement and the timing report
$(TOP)/3_place.hash: $(TOP)/3_2_scan_stitch.odb $(TOP_SDC_FILES) flow/top/place.tcl flow/scripts/open.tcl \
    flow/scripts/constraints.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV))

$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call openroad_stage,../top/place.tcl,3_place,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) INPUT_DB=$(TOP)/3_2_scan_stitch.odb)

# Layout picture of the placed top
$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/top/image.tcl
	@echo "3_place: image.tcl"
	@env QT_QPA_PLATFORM=offscreen INPUT_DB=$< IMAGE=$(CURDIR)/$@ IMAGE_WIDTH=1600 $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl > $(TOP)/logs/3_place_image.log 2>&1
	@test -s $@

top-cts: $(TOP)/4_cts.odb

top-route: $(TOP)/5_2_route.odb

top-final: $(TOP)/6_final.gds

# 4 trunk, trees and repair
$(TOP)/4_cts.hash: $(TOP)/3_place.odb $(TOP_SDC_FILES) $(ABSTRACT_SLOW_LIB) $(ABSTRACT_TYPICAL_LIB) $(ABSTRACT_FAST_LIB) $(PEER)/6_final.odb flow/top/cts.tcl \
    flow/top/clock_procs.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_CTS_ENV))

$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(call openroad_stage,../top/cts.tcl,4_cts,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) \
	  SDC_FILES="$(TOP_SDC_FILES)" INPUT_DB=$(TOP)/3_place.odb)

# 5.0 clock branches balanced again on a global route
$(TOP)/5_0_balance.hash: $(TOP)/4_cts.odb $(TOP_SDC_FILES) flow/top/balance.tcl flow/top/clock_procs.tcl \
    flow/scripts/constraints.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV))

$(TOP)/5_0_balance.odb: $(TOP)/5_0_balance.hash
	$(call openroad_stage,../top/balance.tcl,5_0_balance,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) \
	  SDC_FILES="$(TOP_SDC)" INPUT_DB=$(TOP)/4_cts.odb)

# 5.1 global route
$(TOP)/5_1_grt.hash: $(TOP)/5_0_balance.odb $(TOP_SDC_FILES) flow/scripts/global_route.tcl flow/scripts/constraints.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV))

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.hash
	$(call openroad_stage,global_route.tcl,5_1_grt,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_CTS_ENV) $(TOP_ROUTE_ENV) \
	  SDC_FILES="$(TOP_SDC_FILES)" INPUT_DB=$(TOP)/5_0_balance.odb)

# 5.2 detailed route
$(TOP)/5_2_route.hash: $(TOP)/5_1_grt.odb flow/scripts/detail_route.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV))

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.hash
	$(call openroad_stage,detail_route.tcl,5_2_route,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) INPUT_DB=$(TOP)/5_1_grt.odb)

# 5.3 extracted timing of the routed top beside the global route's estimate
$(TOP)/5_3_eco.hash: $(TOP)/5_2_route.odb $(TOP_SDC_FILES) flow/scripts/eco.tcl flow/scripts/extract.tcl \
    flow/top/eco_balance.tcl flow/top/clock_procs.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV))

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.hash
	$(call openroad_stage,eco.tcl,5_3_eco,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) \
	  INPUT_DB=$(TOP)/5_2_route.odb)

# 5.4 a round of targeted repair on the routed top
$(TOP)/5_4_eco.hash: $(TOP)/5_3_eco.odb $(TOP_SDC_FILES) flow/scripts/eco.tcl flow/scripts/eco_targets.tcl \
    flow/scripts/extract.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ROUND_ENV))

$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.hash
	$(call openroad_stage,eco.tcl,5_4_eco,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) \
	  $(TOP_ECO_ROUND_ENV) INPUT_DB=$(TOP)/5_3_eco.odb)

# 5.5 a second round of targeted repair
$(TOP)/5_5_eco.hash: $(TOP)/5_4_eco.odb $(TOP_SDC_FILES) flow/scripts/eco.tcl flow/scripts/eco_targets.tcl \
    flow/scripts/eco_ports.tcl flow/scripts/extract.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ROUND2_ENV))

$(TOP)/5_5_eco.odb: $(TOP)/5_5_eco.hash
	$(call openroad_stage,eco.tcl,5_5_eco,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) \
	  $(TOP_ECO_ROUND2_ENV) INPUT_DB=$(TOP)/5_4_eco.odb)

# 5.6 the ring reset's trunk
$(TOP)/5_6_reset.hash: $(TOP)/5_5_eco.odb $(TOP_SDC_FILES) flow/scripts/eco_reset.tcl flow/scripts/extract.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) $(TOP_RESET_ENV))

$(TOP)/5_6_reset.odb: $(TOP)/5_6_reset.hash
	$(call openroad_stage,eco_reset.tcl,5_6_reset,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) \
	  $(TOP_RESET_ENV) INPUT_DB=$(TOP)/5_5_eco.odb)

# 5.7 clock pin slew at the typical corner
$(TOP)/5_7_clock.hash: $(TOP)/5_6_reset.odb $(TOP_SDC_FILES) flow/scripts/eco_clock_slew.tcl flow/scripts/extract.tcl FORCE
	$(call stamp,$(TOP_PLACE_ENV) $(TOP_COMMON_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) $(TOP_CLOCK_SLEW_ENV))

$(TOP)/5_7_clock.odb: $(TOP)/5_7_clock.hash
	$(call openroad_stage,eco_clock_slew.tcl,5_7_clock,$(TOP_COMMON_ENV) $(TOP_PLACE_ENV) $(TOP_FINAL_ENV) $(TOP_ROUTE_ENV) \
	  $(TOP_CLOCK_SLEW_ENV) INPUT_DB=$(TOP)/5_6_reset.odb)

# 6 fill, extraction, netlists and DEF
$(TOP)/6_final.hash: $(TOP)/5_7_clock.odb $(TOP_SDC_FILES) flow/scripts/final.tcl FORCE
	$(call stamp,$(TOP_FINAL_ENV) $(TOP_COMMON_ENV))

$(TOP)/6_final.odb: $(TOP)/6_final.hash
	$(call openroad_stage,final.tcl,6_final,$(TOP_COMMON_ENV) $(TOP_FINAL_ENV) INPUT_DB=$(TOP)/5_7_clock.odb \
	  RESULT_SPEF=$(TOP)/6_final.spef RESULT_NETLIST=$(TOP)/6_final.v RESULT_POWER_NETLIST=$(TOP)/6_final_power.v \
	  RESULT_DEF=$(TOP)/6_final.def)

# The final stage also writes the extraction, the netlists and the DEF, so a parallel make finds them
$(TOP)/6_final.spef $(TOP)/6_final_power.v $(TOP)/6_final.def: $(TOP)/6_final.odb ;

# GDS, streamed with the cells' and the partition's layouts
# The kit's SRAMs have no layout, so their cells stay empty.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PEER)/6_final.gds flow/scripts/stream.sh
	@echo "6_final: stream.sh"
	@FLOW_HOME=$(FLOW_HOME) flow/scripts/stream.sh tte_top $(TOP)/6_final.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(ABSTRACT_LEF)" "$(CELL_GDS) $(PEER)/6_final.gds" "fakeram.*" \
	  > $(TOP)/logs/6_stream.log 2>&1 || { tail -20 $(TOP)/logs/6_stream.log; exit 1; }

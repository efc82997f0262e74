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
$(ABSTRACT)/abstract.hash: $(ABSTRACT_SOURCE) $(PEER_SDC) flow/scripts/abstract.tcl FORCE
	$(call stamp,$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(TYPICAL_LIBS_RVT) $(TYPICAL_LIBS_LVT) $(FAST_LIBS_RVT) $(FAST_LIBS_LVT))

ABSTRACT_ENV := DESIGN=tte_peer ABSTRACT_DB=$(ABSTRACT_SOURCE) ABSTRACT_SDC=$(firstword $(PEER_SDC)) \
  RC_TCL=$(RC_TCL) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) REPORT_DIR=$(ABSTRACT)/reports

$(ABSTRACT_SLOW_LIB): $(ABSTRACT)/abstract.hash
	$(call openroad_stage,abstract.tcl,abstract_slow,$(ABSTRACT_ENV) CORNER=slow \
	  CORNER_LIBS="$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT)" ABSTRACT_LIB=$@ ABSTRACT_LEF=$(ABSTRACT_LEF))

$(ABSTRACT_TYPICAL_LIB): $(ABSTRACT)/abstract.hash
	$(call openroad_stage,abstract.tcl,abstract_typical,$(ABSTRACT_ENV) CORNER=typical \
	  CORNER_LIBS="$(TYPICAL_LIBS_RVT) $(TYPICAL_LIBS_LVT)" ABSTRACT_LIB=$@ ABSTRACT_LEF=)

$(ABSTRACT_FAST_LIB): $(ABSTRACT)/abstract.hash
	$(call openroad_stage,abstract.tcl,abstract_fast,$(ABSTRACT_ENV) CORNER=fast \
	  CORNER_LIBS="$(FAST_LIBS_RVT) $(FAST_LIBS_LVT)" ABSTRACT_LIB=$@ ABSTRACT_LEF=)

$(ABSTRACT_LEF): $(ABSTRACT_SLOW_LIB)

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
	@env QT_QPA_PLATFORM=offscreen INPUT_DB=$< IMAGE=$(CURDIR)/$@ $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl > $(TOP)/logs/3_place_image.log 2>&1
	@test -s $@

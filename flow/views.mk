# Hand-off views

# The views read the final databases of both levels and depend on no stage of the flow, so that
# make views never rebuilds a level. A hash of the files that they read stands in for those files.
VIEWS = build/views
VIEW_CHECK = $(VIEWS)/check
VIEW_LOGS = $(VIEWS)/logs
VIEW_THREADS = 4
VIEW_LEVELS = tte_peer tte_top
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_STA = $(STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_SCRIPTS = flow/views

# Final database of each level
view_build = $(if $(filter tte_top,$(1)),$(TOP),$(PEER))
VIEW_INPUTS = $(foreach level,$(VIEW_LEVELS),$(foreach suffix,.odb .v _power.v .spef .gds .def,\
  $(call view_build,$(level))/6_final$(suffix)))

# Liberty of each corner: the kit's cells, and at the top the SRAMs and the partition's own view
VIEW_CELLS_slow = $(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT)
VIEW_CELLS_typical = $(call lib_set,RVT,TT) $(call lib_set,LVT,TT)
VIEW_CELLS_fast = $(FAST_LIBS_RVT) $(FAST_LIBS_LVT)
view_libs = $(VIEW_CELLS_$(2)) $(if $(filter tte_top,$(1)),$(SRAM_LIBS) $(VIEWS)/tte_peer/tte_peer_$(2).lib)
view_peer_lib = $(if $(filter tte_top,$(1)),$(VIEWS)/tte_peer/tte_peer_$(2).lib)
view_peer_early_lib = $(if $(filter tte_top,$(1)),$(VIEWS)/tte_peer/tte_peer_$(2)_early.lib)

# Inputs without a budget of their own
# Each reset is bounded by one core period to every register, a bound that a Liberty view cannot carry.
VIEW_RESETS = core_rst_n ring_rst_n rx_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3 rx_rst_n_4 \
  rx_rst_n_5 rx_rst_n_6 rx_rst_n_7

# Transition at every input of a Liberty view, and the inputs whose margins keep their nominal values
# Without a transition the ports switch in no time, which makes the first cell behind each pin and
# the clock tree's root faster than they are when the level above drives them.
VIEW_INPUT_TRANSITION_PS = 60
VIEW_UNCLOCKED_PORTS = core_rst_n ring_rst_n rx_rst_n* scan_en test_mode

# Largest difference of a port's slack between a Liberty view and the routed database
# Both are timed with the view's stand-alone SDC, each input driven as the view was written. On
# runs p07 and t06 the outputs' setup differed by up to 1.8 ps, since the view interpolates its
# clock to output table in the load.
VIEW_LIB_TOLERANCE_PS = 3

.PHONY: views views-fault

# Run a view session and keep its log, printing its progress lines
# $(1): the log's name, $(2): the command
define view_session
	@mkdir -p $(VIEW_LOGS) $(VIEW_CHECK) $(@D)
	@echo "views: $(1)"
	@$(2) 2>&1 | tee $(VIEW_LOGS)/$(1).log | grep -E '^(views|clock_views|check_gds): |^Error|^\[ERROR'; \
	  status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ]; then echo "views: $(1) failed, see $(VIEW_LOGS)/$(1).log"; exit 1; fi
endef

# Refresh the hash of the final databases when their content changes
$(VIEWS)/inputs.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEW_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty, so its level is not built to GDS"; exit 1; }; \
	done
	@new=$@.new.$$$$; sha256sum $(VIEW_INPUTS) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "views: the final databases changed"; fi

# Views of one level
define level_views
$(VIEWS)/$(1)/$(1).gds: $(VIEWS)/inputs.hash
	@mkdir -p $$(@D)
	cp $(call view_build,$(1))/6_final.gds $$@

$(VIEWS)/$(1)/$(1).v: $(VIEWS)/inputs.hash
	@mkdir -p $$(@D)
	cp $(call view_build,$(1))/6_final.v $$@

# One extraction serves every corner, since the kit has one set of extraction rules
$(VIEWS)/$(1)/$(1).spef: $(VIEWS)/inputs.hash
	@mkdir -p $$(@D)
	cp $(call view_build,$(1))/6_final.spef $$@

# The abstract and the netlist with supplies, both with supply pins on the top layer of the grid
$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1)_power.v &: $(VIEWS)/inputs.hash $(VIEW_SCRIPTS)/physical.tcl
	$$(call view_session,$(1)_physical,env INPUT_DB=$(call view_build,$(1))/6_final.odb \
	  OUTPUT_LEF=$(VIEWS)/$(1)/$(1).lef OUTPUT_NETLIST=$(VIEWS)/$(1)/$(1)_power.v \
	  $$(VIEW_OPENROAD) $(VIEW_SCRIPTS)/physical.tcl)

$(VIEW_CHECK)/$(1)_gds.txt: $(VIEWS)/$(1)/$(1).gds $(VIEW_SCRIPTS)/check_gds.py $(if $(filter tte_top,$(1)),$(VIEWS)/tte_peer/tte_peer.gds)
	$$(call view_session,$(1)_gds,$$(PYTHON_EXE) $(VIEW_SCRIPTS)/check_gds.py $$< $(call view_build,$(1))/6_final.def \
	  $(if $(filter tte_top,$(1)),--partition-gds $(VIEWS)/tte_peer/tte_peer.gds --partition-count 8 \
	  --empty fakeram_256x64=8 fakeram7_64x256=2))
	@grep -h '^check_gds: PASS' $(VIEW_LOGS)/$(1)_gds.log > $$@
endef

# Liberty, port timing and constraints of one level at one corner
# The Liberty view is written as the partition's abstract is, in a session of its own, and with it the
# early view, which gives each output's earliest path for hold. At the top, every session that reads
# the partition's view reads its early view too.
define corner_views
$(VIEWS)/$(1)/$(1)_$(2).lib $(VIEWS)/$(1)/$(1)_$(2)_early.lib &: $(VIEWS)/inputs.hash $(VIEW_SCRIPTS)/liberty.tcl \
    flow/sdc/$(1).func.sdc $(call view_peer_lib,$(1),$(2)) $(call view_peer_early_lib,$(1),$(2))
	$$(call view_session,$(1)_$(2)_lib,env DESIGN=$(1) CORNER=$(2) INPUT_DB=$(call view_build,$(1))/6_final.odb \
	  SPEF=$(call view_build,$(1))/6_final.spef SDC=flow/sdc/$(1).func.sdc LIBS="$$(call view_libs,$(1),$(2))" \
	  EARLY_LIBS="$(call view_peer_early_lib,$(1),$(2))" OUTPUT_LIB=$(VIEWS)/$(1)/$(1)_$(2).lib \
	  OUTPUT_EARLY_LIB=$(VIEWS)/$(1)/$(1)_$(2)_early.lib INPUT_TRANSITION_PS=$$(VIEW_INPUT_TRANSITION_PS) \
	  UNCLOCKED_PORTS="$$(VIEW_UNCLOCKED_PORTS)" $$(VIEW_OPENROAD) $(VIEW_SCRIPTS)/liberty.tcl)

# Time the routed netlist and the Liberty view in a wrapper of the same ports, both driven as the view was written
$(VIEW_CHECK)/$(1)_func_$(2).layout.txt: $(VIEWS)/$(1)/$(1)_func_$(2).sdc $(VIEW_SCRIPTS)/timing.tcl \
    $(VIEW_SCRIPTS)/port_slacks.tcl $(call view_peer_lib,$(1),$(2)) $(call view_peer_early_lib,$(1),$(2))
	$$(call view_session,$(1)_func_$(2)_layout,env DESIGN=$(1) CORNER=$(2) LIBS="$$(call view_libs,$(1),$(2))" \
	  EARLY_LIBS="$(call view_peer_early_lib,$(1),$(2))" \
	  NETLISTS=$(call view_build,$(1))/6_final.v SPEF=$(call view_build,$(1))/6_final.spef \
	  VIEW_SDC=$(VIEWS)/$(1)/$(1)_func_$(2).sdc INPUT_TRANSITION_PS=$$(VIEW_INPUT_TRANSITION_PS) \
	  SLACKS=$$@ $$(VIEW_STA) $(VIEW_SCRIPTS)/timing.tcl)

$(VIEW_CHECK)/$(1)_func_$(2).model.txt: $(VIEWS)/$(1)/$(1)_$(2).lib $(VIEWS)/$(1)/$(1)_$(2)_early.lib \
    $(VIEWS)/$(1)/$(1)_func_$(2).sdc $(VIEW_SCRIPTS)/timing.tcl $(VIEW_SCRIPTS)/port_slacks.tcl
	$$(call view_session,$(1)_func_$(2)_model,env DESIGN=$(1) CORNER=$(2) LIBS="$$(call view_libs,$(1),$(2))" \
	  MODEL_LIB=$(VIEWS)/$(1)/$(1)_$(2).lib MODEL_EARLY_LIB=$(VIEWS)/$(1)/$(1)_$(2)_early.lib \
	  PORTS_NETLIST=$(call view_build,$(1))/6_final.v \
	  VIEW_SDC=$(VIEWS)/$(1)/$(1)_func_$(2).sdc INPUT_TRANSITION_PS=$$(VIEW_INPUT_TRANSITION_PS) \
	  SLACKS=$$@ $$(VIEW_STA) $(VIEW_SCRIPTS)/timing.tcl)
endef

# Constraints of one level in one mode at one corner, and the port timing that the flow's and the view's give
define mode_views
$(VIEWS)/$(1)/$(1)_$(3)_$(2).sdc $(VIEW_CHECK)/$(1)_$(3)_$(2).flow.txt &: $(VIEWS)/inputs.hash flow/sdc/$(1).$(3).sdc \
    $(VIEW_SCRIPTS)/sdc.tcl $(VIEW_SCRIPTS)/port_slacks.tcl $(call view_peer_lib,$(1),$(2)) $(call view_peer_early_lib,$(1),$(2))
	$$(call view_session,$(1)_$(3)_$(2)_sdc,env DESIGN=$(1) CORNER=$(2) MODE=$(3) LIBS="$$(call view_libs,$(1),$(2))" \
	  EARLY_LIBS="$(call view_peer_early_lib,$(1),$(2))" \
	  NETLISTS=$(call view_build,$(1))/6_final.v SPEF=$(call view_build,$(1))/6_final.spef MODE_SDC=flow/sdc/$(1).$(3).sdc \
	  OUTPUT_SDC=$(VIEWS)/$(1)/$(1)_$(3)_$(2).sdc SLACKS=$(VIEW_CHECK)/$(1)_$(3)_$(2).flow.txt \
	  $$(VIEW_STA) $(VIEW_SCRIPTS)/sdc.tcl)

$(VIEW_CHECK)/$(1)_$(3)_$(2).database.txt: $(VIEWS)/$(1)/$(1)_$(3)_$(2).sdc \
    $(VIEW_SCRIPTS)/timing.tcl $(VIEW_SCRIPTS)/port_slacks.tcl
	$$(call view_session,$(1)_$(3)_$(2)_database,env DESIGN=$(1) CORNER=$(2) LIBS="$$(call view_libs,$(1),$(2))" \
	  EARLY_LIBS="$(call view_peer_early_lib,$(1),$(2))" \
	  NETLISTS=$(call view_build,$(1))/6_final.v SPEF=$(call view_build,$(1))/6_final.spef \
	  VIEW_SDC=$(VIEWS)/$(1)/$(1)_$(3)_$(2).sdc SLACKS=$(VIEW_CHECK)/$(1)_$(3)_$(2).database.txt \
	  $$(VIEW_STA) $(VIEW_SCRIPTS)/timing.tcl)
endef

# Clock arrival by region at the slow and fast corners, the top read flat with every partition copy
define clock_views
$(VIEWS)/$(1)/$(1)_clocks_$(2).txt: $(VIEWS)/inputs.hash flow/sdc/$(1).func.sdc $(VIEW_SCRIPTS)/clock_views.tcl
	$$(call view_session,$(1)_clocks_$(2),env LEVEL=$(1) CORNER=$(2) LIBS="$$(VIEW_CELLS_$(2)) $$(SRAM_LIBS)" \
	  NETLISTS="$(if $(filter tte_top,$(1)),$$(PEER)/6_final.v) $(call view_build,$(1))/6_final.v" \
	  SPEF=$(call view_build,$(1))/6_final.spef PEER_SPEF=$$(PEER)/6_final.spef SDC=flow/sdc/$(1).func.sdc REPORT=$$@ \
	  $$(VIEW_STA) $(VIEW_SCRIPTS)/clock_views.tcl)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(level),$(corner)))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(eval $(call mode_views,$(level),$(corner),$(mode))))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,slow fast,$(eval $(call clock_views,$(level),$(corner)))))

# The project's clock report of the top at SS
# Its verdict judges the design, not the view: a miss (exit 1) still writes the report, a report
# that cannot be judged (exit 2) fails.
$(VIEWS)/tte_top/tte_top_clock_report_slow.txt: $(VIEWS)/inputs.hash scripts/clock_report.tcl flow/sdc/tte_top.func.sdc
	@mkdir -p $(VIEW_LOGS) $(@D)
	@echo "views: tte_top_clock_report_slow"
	@env $(LEVEL_VIEWS) LIBS="$(VIEW_CELLS_slow) $(SRAM_LIBS)" SDC=flow/sdc/tte_top.func.sdc REPORT=$@.new \
	  $(VIEW_STA) scripts/clock_report.tcl > $(VIEW_LOGS)/tte_top_clock_report_slow.log 2>&1; \
	status=$$?; grep -h 'Verdict' $@.new 2>/dev/null | sed 's/^/views: clock report /'; \
	if [ $$status -gt 1 ] || [ ! -s $@.new ]; then echo "views: the clock report could not run, see $(VIEW_LOGS)/tte_top_clock_report_slow.log"; exit 1; fi
	@mv $@.new $@

# Every view, and the check of each against the databases
VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level),.gds .v _power.v .spef .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner)_early.lib $(foreach mode,$(VIEW_MODES),_$(mode)_$(corner).sdc)) \
  _clocks_slow.txt _clocks_fast.txt)) $(VIEWS)/tte_top/tte_top_clock_report_slow.txt
VIEW_TABLES = $(foreach level,$(VIEW_LEVELS),$(VIEW_CHECK)/$(level)_gds.txt $(foreach corner,$(VIEW_CORNERS),\
  $(VIEW_CHECK)/$(level)_func_$(corner).model.txt $(VIEW_CHECK)/$(level)_func_$(corner).layout.txt \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK)/$(level)_$(mode)_$(corner).database.txt)))

$(VIEWS)/views_report.txt: $(VIEW_FILES) $(VIEW_TABLES) $(VIEW_SCRIPTS)/check_views.py
	$(PYTHON) $(VIEW_SCRIPTS)/check_views.py --views $(VIEWS) --check $(VIEW_CHECK) --levels $(VIEW_LEVELS) \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --resets $(VIEW_RESETS) --lib-tolerance $(VIEW_LIB_TOLERANCE_PS) \
	  --def-files tte_peer=$(PEER)/6_final.def tte_top=$(TOP)/6_final.def --supply-layers tte_peer=M6 tte_top=M9 \
	  --kit-libs $(foreach corner,$(VIEW_CORNERS),$(corner)=$(lastword $(VIEW_CELLS_$(corner)))) \
	  --same-as $(VIEWS)/tte_peer/tte_peer.lef=$(ABSTRACT_LEF) --compare-to $(foreach corner,$(VIEW_CORNERS),\
	  $(VIEWS)/tte_peer/tte_peer_$(corner).lib=$(ABSTRACT)/tte_peer_$(corner).lib) --report $@.new
	@mv $@.new $@

# A Liberty view from the wrong corner, one with a single arc moved, and a view read for hold in place
# of its early view must fail the comparison
views-fault: $(VIEW_TABLES) tests/cases/views/bad_liberty.sh
	@for fault in wrong_corner shifted_arc late_as_early; do \
	  env VIEWS=$(VIEWS) VIEW_CHECK=$(VIEW_CHECK) VIEW_LIBS="$(VIEW_CELLS_slow)" VIEW_NETLIST=$(PEER)/6_final.v \
	    VIEW_SDC=$(VIEWS)/tte_peer/tte_peer_func_slow.sdc VIEW_INPUT_TRANSITION_PS=$(VIEW_INPUT_TRANSITION_PS) \
	    VIEW_LIB_TOLERANCE_PS=$(VIEW_LIB_TOLERANCE_PS) STA="$(STA)" \
	    tests/cases/views/bad_liberty.sh $$fault $(VIEWS)/fault/$$fault || exit 1; \
	done

# Run one session at a time, since each is a heavy job
.NOTPARALLEL: views views-fault $(VIEWS)/views_report.txt $(VIEW_FILES) $(VIEW_TABLES)

views: $(VIEWS)/views_report.txt views-fault
	@echo "views: every view written and checked, in $(VIEWS)"

# Latten-TTE implementation

SHELL := /bin/bash
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
FLOW_DIR := $(CURDIR)/flow

include flow/asap7.mk

.PHONY: all peer peer-cts peer-route peer-final ci-peer early-peer clean-peer FORCE
.DELETE_ON_ERROR:

all: peer

FORCE:

# Refresh a stamp only when the hash of its inputs and settings changes
include flow/stamp.mk

# Run an OpenROAD stage and keep its log and run time
# $(1): the script, $(2): the log's name, $(3): its settings
define openroad_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	env $(3) OUTPUT_DB=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/scripts/$(1) 2>&1 \
	  | tee $(@D)/logs/$(2).log | grep -E '^(Error|\[ERROR|[a-z_]+: )'; \
	status=$${PIPESTATUS[0]}; echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/reports/runtimes.txt; exit $$status
endef

# Run a Python stage on OpenDB
define python_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	env $(3) OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/scripts/$(1) 2>&1 | tee $(@D)/logs/$(2).log | grep -E '^(Error|\[ERROR|Traceback|[a-z_]+: )'; \
	status=$${PIPESTATUS[0]}; echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/reports/runtimes.txt; exit $$status
endef

# Partition
include flow/tte_peer.mk

# Top level: flow/top/ adds the stages of tte_top and the targets top, ci-top and early-top
-include flow/top/tte_top.mk

# Hand-off views of both levels
-include flow/views.mk

# Continuous integration: the README's test command
# Function, coverage and mutants at both levels, the partition through global placement
# with its scan chains, the floorplan check and its fault case, and the early
# constraint checks of both levels.
CI_OUT := build/signoff
CI_CORES := 7

.PHONY: ci ci-function-peer ci-function-top ci-flow ci-early-peer ci-early-top ci-top-placed

ci: ci-function-peer ci-function-top ci-flow ci-early-peer ci-early-top ci-top-placed check-gate-lead check-reset-gating \
  check-bench-probes check-bench-reserved \
  check-pending-rows check-stamps
	@echo "ci: every step passed"

# The top placed against an early abstract of the placed partition, with its floorplan check
# The top's stages run in a folder of their own, so that the routed top in build/tte_top stays as it is.
# Its placement is for wire length only, since timing needs the routed partition's views.
CI_TOP := build/ci_top

ci-top-placed: $(PEER)/3_2_scan_stitch.odb
	$(MAKE) TOP=$(CI_TOP) ABSTRACT_SOURCE=$(PEER)/3_2_scan_stitch.odb ABSTRACT_SPEF= $(CI_TOP)/2_3_pdn.odb
	env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) LIBS= PLACE_DENSITY=0.60 GLOBAL=1 INPUT_DB=$(CI_TOP)/2_3_pdn.odb \
	  OUTPUT_DB=$(CI_TOP)/3_1_place_global.odb $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/ci_place.tcl \
	  > $(CI_TOP)/logs/3_1_place_ci.log 2>&1 || { tail -20 $(CI_TOP)/logs/3_1_place_ci.log; exit 1; }
	$(MAKE) TOP=$(CI_TOP) ABSTRACT_SOURCE=$(PEER)/3_2_scan_stitch.odb ABSTRACT_SPEF= -o $(CI_TOP)/3_1_place_global.odb \
	  $(CI_TOP)/3_2_scan_stitch.odb
	env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) LIBS= GLOBAL=0 INPUT_DB=$(CI_TOP)/3_2_scan_stitch.odb \
	  OUTPUT_DB=$(CI_TOP)/3_place.odb $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/ci_place.tcl \
	  > $(CI_TOP)/logs/3_place_ci.log 2>&1 || { tail -20 $(CI_TOP)/logs/3_place_ci.log; exit 1; }
	$(MAKE) TOP=$(CI_TOP) ABSTRACT_SOURCE=$(PEER)/3_2_scan_stitch.odb ABSTRACT_SPEF= -o $(CI_TOP)/3_place.odb ci-top-floorplan

ci-function-peer:
	$(SIGNOFF) run signoff/tte_peer.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci.tte_peer

ci-function-top:
	$(SIGNOFF) run signoff/tte_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci.tte_top

ci-flow: $(PEER)/3_2_scan_stitch.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py tte_peer $<
	$(OPENROAD) -python -no_splash -exit tests/cases/floorplan/move_rx_pin.py $< $(PEER)/fault_rx_pin.odb
	@if $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py tte_peer $(PEER)/fault_rx_pin.odb \
	    > $(PEER)/fault_rx_pin.log 2>&1; then \
	  echo "ci: the floorplan check passed a design with rx_valid on the east edge"; exit 1; \
	elif ! grep -q '^check_floorplan: pin sides: MISS' $(PEER)/fault_rx_pin.log; then \
	  echo "ci: the floorplan check failed on the moved rx pin, but not on the pin sides"; exit 1; \
	else echo "ci: the floorplan check failed on the moved rx pin, as it must"; fi

# Floorplan check of the placed top, and a copy with rx_valid_0 wired past its buffer that it must fail
.PHONY: ci-top-floorplan
TOP_FLOORPLAN_FAULT := $(CI_OUT)/floorplan/fault_rx_buffer

ci-top-floorplan: $(TOP)/3_place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py tte_top $<
	@mkdir -p $(dir $(TOP_FLOORPLAN_FAULT))
	$(OPENROAD) -python -no_splash -exit tests/cases/floorplan/bypass_rx_buffer.py $< $(TOP_FLOORPLAN_FAULT).odb
	@if $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py tte_top $(TOP_FLOORPLAN_FAULT).odb \
	    > $(TOP_FLOORPLAN_FAULT).log 2>&1; then \
	  echo "ci: the floorplan check passed a top with rx_valid_0 past its buffer"; exit 1; \
	elif ! grep -q '^check_floorplan: west buffer column: MISS' $(TOP_FLOORPLAN_FAULT).log; then \
	  echo "ci: the floorplan check failed on the bypassed rx buffer, but not on the buffer column"; exit 1; \
	else echo "ci: the floorplan check failed on the bypassed rx buffer, as it must"; fi

ci-early-peer: $(PEER)/3_2_scan_stitch.odb
	$(SIGNOFF) run signoff/tte_peer.toml --early $< --out $(CI_OUT)/ci.tte_peer.early

ci-early-top: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/tte_top.toml --early $< --out $(CI_OUT)/ci.tte_top.early

# Own checks that the sign-off command does not make
.PHONY: checks check-xcheck check-gates check-slvt check-scan check-bumps
CHECK_NAMES := check-xcheck check-gates check-slvt check-scan check-clock check-flat check-utilization check-bumps \
  check-mutant-proofs check-reset-gating
CHECK_VERDICTS := build/checks/verdicts

checks: $(addprefix verdict-,$(CHECK_NAMES))

# Each wrapper waits for the databases that its check reads, so that the check's own make finds
# every stage built and never runs one beside the make that builds them
verdict-check-gates verdict-check-slvt verdict-check-scan verdict-check-clock verdict-check-flat \
    verdict-check-utilization: $(TOP)/6_final.odb $(PEER)/6_final.odb
verdict-check-utilization verdict-check-bumps: $(TOP)/2_3_pdn.odb
verdict-check-utilization: $(PEER)/2_4_pdn.odb

# Run one check and keep its log and verdict for the run record
# A check that passes under a row of tb/pending is recorded as OPEN.
verdict-%:
	@mkdir -p $(CHECK_VERDICTS)
	@rm -f $(CHECK_VERDICTS)/$* $(CHECK_VERDICTS)/$*.log
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* 2>&1 | tee $(CHECK_VERDICTS)/$*.log; test $${PIPESTATUS[0]} -eq 0; then \
	  if grep -q '^pending: .* OPEN' $(CHECK_VERDICTS)/$*.log; then verdict=OPEN; else verdict=PASS; fi; \
	else verdict=FAIL; fi; \
	echo "$$verdict $$(( $$(date +%s) - start )) s" > $(CHECK_VERDICTS)/$*; \
	test $$verdict != FAIL

check-xcheck:
	@mkdir -p build/checks
	scripts/reset_xcheck.sh
	@if scripts/reset_xcheck.sh --never-reset core_rst_n tte_peer > build/checks/xcheck_fault.log 2>&1; then \
	  echo "checks: the reset check passed with core_rst_n never asserted"; exit 1; \
	else echo "checks: the reset check failed with core_rst_n never asserted, as it must"; fi

# Sign-off's feed points against the package's bumps over the top's grid, and a moved point that must fail
check-bumps: $(TOP)/2_3_pdn.odb
	@mkdir -p build/checks
	$(OPENROAD) -python -no_splash -exit scripts/bump_sources.py --check $< signoff/tte_top.toml
	@sed '0,/sources.VDD = \[\["M9", \([0-9.]*\)/s//sources.VDD = [["M9", 1\1/' signoff/tte_top.toml > build/checks/moved_bump.toml
	@if $(OPENROAD) -python -no_splash -exit scripts/bump_sources.py --check $< build/checks/moved_bump.toml \
	    > build/checks/moved_bump.log 2>&1; then \
	  echo "checks: the bump check passed a moved feed point"; exit 1; \
	else echo "checks: the bump check failed on a moved feed point, as it must"; fi

check-gates: $(TOP)/6_final.odb $(PEER)/6_final.odb
	$(OPENROAD) -python -no_splash -exit scripts/gate_coverage.py $^

check-slvt: $(TOP)/6_final.odb $(PEER)/6_final.odb
	$(OPENROAD) -python -no_splash -exit scripts/slvt_share.py $^

# Scan flush through every chain of both final netlists, and two broken chains that it must fail
$(PEER)/6_final.v: $(PEER)/6_final.odb ;
$(TOP)/6_final.v: $(TOP)/6_final.odb ;

check-scan: $(PEER)/6_final.v $(TOP)/6_final.v
	$(PYTHON) scripts/scan_flush.py tte_peer $(PEER)/6_final.v
	$(PYTHON) scripts/scan_flush.py tte_top $(TOP)/6_final.v $(PEER)/6_final.v
	@for fault in cut enable; do \
	  $(PYTHON) tests/cases/scan/break_chain.py $$fault $(PEER)/6_final.v build/scanflush/fault_$$fault/tte_peer.v || exit 1; \
	  if $(PYTHON) scripts/scan_flush.py tte_peer build/scanflush/fault_$$fault/tte_peer.v --work build/scanflush/fault_$$fault \
	      > build/scanflush/fault_$$fault.log 2>&1; then \
	    echo "checks: the scan flush passed the $$fault fault"; exit 1; \
	  fi; \
	  echo "checks: the scan flush failed on the $$fault fault, as it must"; \
	done

# A project check's miss is open only under its row in tb/pending, and a row whose check passes fails
PENDING_CASES := tests/cases/pending

.PHONY: check-pending-rows
check-pending-rows:
	PENDING=$(PENDING_CASES)/with_row scripts/pending_row.sh clock_report false
	@for case in "with_row true" "without_row false" "missing false" "with_row sh -c 'exit 2'"; do \
	  set -- $$case; rows=$$1; shift; \
	  if PENDING=$(PENDING_CASES)/$$rows eval scripts/pending_row.sh clock_report "$$@"; then \
	    echo "checks: the pending rule passed '$$*' with rows from $$rows"; exit 1; \
	  fi; \
	  echo "checks: the pending rule failed '$$*' with rows from $$rows, as it must"; \
	done

# Stamps walked by several makes at once, as the checks' own makes walk them beside make signoff
# Nothing changes, so no stage may run again; stamps written through one shared file must fail.
.PHONY: check-stamps
check-stamps:
	tests/cases/stamp/concurrent_walk.sh flow/stamp.mk build/stamp_walk/good
	@if tests/cases/stamp/concurrent_walk.sh tests/cases/stamp/shared_file_stamp.mk build/stamp_walk/shared \
	    > build/stamp_walk/shared.log 2>&1; then \
	  echo "checks: the concurrent walk passed stamps written through one shared file"; exit 1; \
	elif ! grep -q '^stamp_walk: FAIL' build/stamp_walk/shared.log; then \
	  echo "checks: the concurrent walk of shared-file stamps could not run, see build/stamp_walk/shared.log"; exit 1; \
	else echo "checks: the concurrent walk failed on stamps written through one shared file, as it must"; fi

# Formal proofs of the mutants that no bench can see, and bad mutations that each must refute
MUTANT_PROOFS := formal/mutants/peak_issue_valid.toml formal/mutants/peak_reduce_valid.toml \
  formal/mutants/report_abort_bit41.toml \
  tests/cases/peer/peak_element_start.toml tests/cases/top/report_abort_flag.toml \
  tests/cases/top/diff_summary_always.toml tests/cases/peer/core_reset_short_lead.toml

.PHONY: check-mutant-proofs check-gate-lead
check-mutant-proofs:
	@for proof in $(MUTANT_PROOFS); do $(PYTHON) formal/prove_mutant.py $$proof --out build/formal || exit 1; done

# Each partition's gate open at least 32 core cycles before its window command, seen at the partition's pins
GATE_LEAD := build/gate_lead
GATE_LEAD_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-ZERODLY

check-gate-lead:
	@mkdir -p $(GATE_LEAD)
	$(GATE_LEAD_VERILATOR) --top-module gate_lead_short_tb --Mdir $(GATE_LEAD)/short -o short \
	  tests/cases/top/gate_lead_short_tb.sv tests/cases/top/tte_top_gate_lead_tb.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	  > $(GATE_LEAD)/short_build.log 2>&1
	$(GATE_LEAD)/short/short | tee $(GATE_LEAD)/short.log
	@grep -q '^BENCH PASS' $(GATE_LEAD)/short.log || { echo "checks: the gate lead check missed a short lead"; exit 1; }
	$(GATE_LEAD_VERILATOR) -j 4 --top-module tte_top_gate_lead_tb --Mdir $(GATE_LEAD)/top -o top \
	  $$($(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	  tests/cases/top/tte_top_gate_lead_tb.sv > $(GATE_LEAD)/top_build.log 2>&1
	@for run in $$($(PYTHON) -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))"); do \
	  $(GATE_LEAD)/top/top +test=$$run +period_ns=0.941 > $(GATE_LEAD)/$$run.log 2>&1; \
	  echo "checks: gate lead, test=$$run: $$(grep '^GATE LEAD \(PASS\|FAIL\)' $(GATE_LEAD)/$$run.log | tail -1)"; \
	  grep -q '^BENCH PASS' $(GATE_LEAD)/$$run.log && grep -q '^GATE LEAD PASS' $(GATE_LEAD)/$$run.log || exit 1; \
	done
	@$(GATE_LEAD)/top/top +test=gating +period_ns=0.941 +gate_lead_cycles=41 > $(GATE_LEAD)/gating_41.log 2>&1; \
	if grep -q '^GATE LEAD PASS' $(GATE_LEAD)/gating_41.log; then \
	  echo "checks: the gate lead check passed a lead of 40 cycles against 41"; exit 1; \
	else echo "checks: the gate lead check failed a lead of 40 cycles against 41, as it must"; fi

# The top bench with its probes bound into the design: the scheduler's gate enable registers under the
# metastability model, runt pulses at the clock gates and the longest wait of a message for the
# differencing unit. The sign-off bench leaves the probes out, since it keeps to the ports. A copy of the
# scheduler that takes the reset levels as data must fail run test=gating on the model.
BENCH_PROBES := build/bench_probes
TOP_BENCH_FILES = $$($(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_SEEDS := +verilator+seed+1 +verilator+rand+reset+1

.PHONY: check-bench-probes
check-bench-probes:
	@mkdir -p $(BENCH_PROBES)
	$(GATE_LEAD_VERILATOR) -j 4 --top-module tte_top_tb --Mdir $(BENCH_PROBES)/bench -o bench \
	  $(TOP_BENCH_FILES) tb/tte_top_probes.sv > $(BENCH_PROBES)/bench_build.log 2>&1
	@for run in $$($(PYTHON) -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))"); do \
	  $(BENCH_PROBES)/bench/bench $(BENCH_SEEDS) +test=$$run +period_ns=0.941 +probes > $(BENCH_PROBES)/$$run.log 2>&1; \
	  echo "checks: bench probes, test=$$run: $$(grep '^BENCH \(PASS\|FAIL\)' $(BENCH_PROBES)/$$run.log | tail -1),$$(grep 'longest message wait' $(BENCH_PROBES)/$$run.log)"; \
	  grep -q '^BENCH PASS' $(BENCH_PROBES)/$$run.log || exit 1; \
	done
	$(PYTHON) tests/cases/top/scheduler_async_levels.py rtl/top/tte_scheduler.sv $(BENCH_PROBES)/tte_scheduler.sv
	$(GATE_LEAD_VERILATOR) -j 4 --top-module tte_top_tb --Mdir $(BENCH_PROBES)/fault -o fault \
	  $$(echo $(TOP_BENCH_FILES) | tr ' ' '\n' | grep -v '^rtl/top/tte_scheduler.sv$$') $(BENCH_PROBES)/tte_scheduler.sv \
	  tb/tte_top_probes.sv > $(BENCH_PROBES)/fault_build.log 2>&1
	@$(BENCH_PROBES)/fault/fault $(BENCH_SEEDS) +test=gating +period_ns=0.941 +probes > $(BENCH_PROBES)/fault.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_PROBES)/fault.log; then \
	  echo "checks: the bench passed a scheduler that takes the reset levels as data"; exit 1; \
	elif ! grep -q 'gate enable and open flag disagree' $(BENCH_PROBES)/fault.log; then \
	  echo "checks: the bench failed the asynchronous reset levels, but not on the gate enable check"; exit 1; \
	else echo "checks: the bench failed a scheduler that takes the reset levels as data, as it must"; fi

# The top bench against a message port that sets a reserved bit of the correlation data beat
# The specification sends every reserved bit of an output beat as 0; run test=readout must fail the copy
# on the reserved bit check, and pass the RTL as it is (make ci-function-top runs every bench run on it).
BENCH_RESERVED := build/bench_reserved

.PHONY: check-bench-reserved
check-bench-reserved:
	@mkdir -p $(BENCH_RESERVED)
	$(PYTHON) tests/cases/top/msg_port_corr_reserved.py rtl/top/tte_msg_port.sv $(BENCH_RESERVED)/tte_msg_port.sv
	$(GATE_LEAD_VERILATOR) -j 4 --top-module tte_top_tb --Mdir $(BENCH_RESERVED)/fault -o fault \
	  $$(echo $(TOP_BENCH_FILES) | tr ' ' '\n' | grep -v '^rtl/top/tte_msg_port.sv$$') $(BENCH_RESERVED)/tte_msg_port.sv \
	  > $(BENCH_RESERVED)/fault_build.log 2>&1
	@$(BENCH_RESERVED)/fault/fault $(BENCH_SEEDS) +test=readout +period_ns=0.941 > $(BENCH_RESERVED)/fault.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_RESERVED)/fault.log; then \
	  echo "checks: the bench passed a correlation data beat with reserved bit 120 set"; exit 1; \
	elif ! grep -q 'correlation data beat for peer [0-9] has reserved bits set' $(BENCH_RESERVED)/fault.log; then \
	  echo "checks: the bench failed the reserved bit, but not on the reserved bit check"; exit 1; \
	else echo "checks: the bench failed a correlation data beat with reserved bit 120 set, as it must"; fi

# The partition's report and busy gating releases no edge with core_rst_n, which the top's SDC relies on
# The partition bench checks it; a copy of the RTL whose rpt_valid pulses after the release must fail it.
RESET_GATING := build/reset_gating
PEER_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tte_peer.json"))["files"]))')

.PHONY: check-reset-gating
check-reset-gating:
	@mkdir -p $(RESET_GATING)
	$(PYTHON) tests/cases/peer/reset_release_pulse.py rtl/peer/tte_peer.sv $(RESET_GATING)/tte_peer.sv
	$(GATE_LEAD_VERILATOR) -j 4 --top-module tte_peer_tb --Mdir $(RESET_GATING)/fault -o fault \
	  $(filter-out rtl/peer/tte_peer.sv,$(PEER_RTL)) $(RESET_GATING)/tte_peer.sv \
	  tb/models/ICGx1_ASAP7_75t_R.sv tb/tte_peer_tb.sv > $(RESET_GATING)/fault_build.log 2>&1
	@$(RESET_GATING)/fault/fault +test=resets > $(RESET_GATING)/fault.log 2>&1; \
	if grep -q '^BENCH PASS' $(RESET_GATING)/fault.log; then \
	  echo "checks: the partition bench passed an rpt_valid pulse after the core reset's release"; exit 1; \
	elif ! grep -q 'within two cycles after core_rst_n rose' $(RESET_GATING)/fault.log; then \
	  echo "checks: the partition bench failed the release pulse, but not on the release check"; exit 1; \
	else echo "checks: the partition bench failed an rpt_valid pulse after the core reset's release, as it must"; fi

# Clock latency and skew by region, flat timing and utilization across both levels
STA ?= sta
CLOCK_CHECK := build/clockcheck
CHECK_THREADS := 2
LEVEL_VIEWS := TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef \
  PEER_NETLIST=$(PEER)/6_final.v PEER_SPEF=$(PEER)/6_final.spef
CHECK_SLOW_LIBS := $(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(SRAM_LIBS)
CHECK_FAST_LIBS := $(FAST_LIBS_RVT) $(FAST_LIBS_LVT) $(SRAM_LIBS)
CLOCK_REPORT := $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl
FLAT_TIMING := $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl
UTILIZATION := $(OPENROAD) -python -no_splash -exit scripts/utilization.py

.PHONY: check-clock check-flat check-utilization check-clock-cts

# The fault cases run first, so that they are judged while the design itself still misses.
check-clock: $(TOP)/6_final.odb $(PEER)/6_final.odb
	@mkdir -p $(CLOCK_CHECK)
	@if env $(LEVEL_VIEWS) LIBS="$(CHECK_SLOW_LIBS)" SDC=$(TOP_SDC) MAX_SKEW_PS=0 REPORT=$(CLOCK_CHECK)/clock_fault.txt \
	    $(CLOCK_REPORT) > $(CLOCK_CHECK)/clock_fault.log 2>&1; then \
	  echo "checks: the clock report passed with no skew allowed"; exit 1; \
	elif ! grep -q '^skew across all sinks .* MISS$$' $(CLOCK_CHECK)/clock_fault.txt; then \
	  echo "checks: the clock report failed with no skew allowed, but not on skew"; exit 1; \
	else echo "checks: the clock report failed with no skew allowed, as it must"; fi
	@if env $(LEVEL_VIEWS) LIBS="$(CHECK_SLOW_LIBS)" SDC="$(TOP_SDC) tests/cases/clock/late_port_register.tcl" \
	    REPORT=$(CLOCK_CHECK)/clock_port_fault.txt $(CLOCK_REPORT) > $(CLOCK_CHECK)/clock_port_fault.log 2>&1; then \
	  echo "checks: the clock report passed with a port register 60 ps late"; exit 1; \
	elif ! grep -q '^latest port register .* MISS$$' $(CLOCK_CHECK)/clock_port_fault.txt; then \
	  echo "checks: the clock report failed with a port register 60 ps late, but not on the port registers"; exit 1; \
	else echo "checks: the clock report failed with a port register 60 ps late, as it must"; fi
	env $(LEVEL_VIEWS) LIBS="$(CHECK_SLOW_LIBS)" SDC=$(TOP_SDC) REPORT=$(CLOCK_CHECK)/clock_report.txt \
	  scripts/pending_row.sh clock_report $(CLOCK_REPORT)

# The fault cases run first, so that they are judged while the design itself still misses.
check-flat: $(TOP)/6_final.odb $(PEER)/6_final.odb
	@mkdir -p $(CLOCK_CHECK)
	@if env $(LEVEL_VIEWS) PEER_SPEF=$(CLOCK_CHECK)/no_such.spef SLOW_LIBS="$(CHECK_SLOW_LIBS)" FAST_LIBS="$(CHECK_FAST_LIBS)" \
	    OUTPUT_DIR=$(CLOCK_CHECK)/flat_fault $(FLAT_TIMING) > $(CLOCK_CHECK)/flat_fault.log 2>&1; then \
	  echo "checks: flat timing passed without the partition's parasitics"; exit 1; \
	else echo "checks: flat timing failed without the partition's parasitics, as it must"; fi
	@for fault in drop node; do \
	  $(PYTHON) tests/cases/flat/break_spef.py $$fault $(PEER)/6_final.spef $(CLOCK_CHECK)/flat_fault_$$fault.spef || exit 1; \
	  if env $(LEVEL_VIEWS) PEER_SPEF=$(CLOCK_CHECK)/flat_fault_$$fault.spef SLOW_LIBS="$(CHECK_SLOW_LIBS)" FAST_LIBS="$(CHECK_FAST_LIBS)" \
	      MODES=func CORNERS=slow OUTPUT_DIR=$(CLOCK_CHECK)/flat_fault_$$fault $(FLAT_TIMING) > $(CLOCK_CHECK)/flat_fault_$$fault.log 2>&1; then \
	    echo "checks: flat timing passed with the $$fault fault in the partition's SPEF"; exit 1; \
	  elif ! grep -q 'parasitics' $(CLOCK_CHECK)/flat_fault_$$fault.log; then \
	    echo "checks: flat timing failed on the $$fault fault for another reason"; exit 1; fi; \
	  echo "checks: flat timing failed on the $$fault fault in the partition's SPEF, as it must"; \
	done
	env $(LEVEL_VIEWS) SLOW_LIBS="$(CHECK_SLOW_LIBS)" FAST_LIBS="$(CHECK_FAST_LIBS)" FUNC_SDC=$(TOP_SDC) \
	  SHIFT_SDC=flow/sdc/tte_top.shift.sdc OUTPUT_DIR=$(CLOCK_CHECK)/flat $(FLAT_TIMING)

check-utilization: $(TOP)/2_3_pdn.odb $(PEER)/2_4_pdn.odb $(TOP)/6_final.odb $(PEER)/6_final.odb
	@mkdir -p $(CLOCK_CHECK)
	@if $(UTILIZATION) --tolerance 0 $(wordlist 1,2,$^) > $(CLOCK_CHECK)/utilization_fault.log 2>&1; then \
	  echo "checks: the utilization check passed with no tolerance"; exit 1; \
	elif ! grep -q '^utilization: .* starts at .*: MISS$$' $(CLOCK_CHECK)/utilization_fault.log; then \
	  echo "checks: the utilization check failed with no tolerance, but not on a level's figure"; exit 1; \
	else echo "checks: the utilization check failed with no tolerance, as it must"; fi
	$(UTILIZATION) $^

# Clock report on the top's tree before routing, with wires estimated from placement
$(CLOCK_CHECK)/tte_top_cts.v: $(TOP)/4_cts.odb tests/cases/clock/placed_views.tcl
	@mkdir -p $(@D)
	env INPUT_DB=$< LIBS="$(CHECK_SLOW_LIBS) $(ABSTRACT_SLOW_LIB)" NETLIST=$@ SPEF=$(CLOCK_CHECK)/tte_top_cts.spef \
	  RC_TCL=$(RC_TCL) $(OPENROAD) -no_init -no_splash -exit tests/cases/clock/placed_views.tcl

check-clock-cts: $(CLOCK_CHECK)/tte_top_cts.v $(PEER)/6_final.odb
	env TOP_NETLIST=$< TOP_SPEF=$(CLOCK_CHECK)/tte_top_cts.spef PEER_NETLIST=$(PEER)/6_final.v \
	  PEER_SPEF=$(PEER)/6_final.spef LIBS="$(CHECK_SLOW_LIBS)" SDC=$(TOP_SDC) \
	  REPORT=$(CLOCK_CHECK)/clock_report_cts.txt $(CLOCK_REPORT)

# Sign-off: both levels to GDS, the command on each, then the own checks
# The partition's run goes to its default folder, where the top's levels check reads its verdict.
SIGNOFF_CORES := 8

.PHONY: signoff signoff-peer signoff-top
signoff: signoff-peer signoff-top checks

signoff-peer: $(PEER)/6_final.gds
	$(SIGNOFF) run signoff/tte_peer.toml -j $(SIGNOFF_CORES)

signoff-top: $(TOP)/6_final.gds signoff-peer
	$(SIGNOFF) run signoff/tte_top.toml -j $(SIGNOFF_CORES)

# Stage times, sign-off verdicts and check verdicts of the last make signoff
.PHONY: run-record
run-record:
	$(PYTHON) scripts/run_record.py --commit $$(git rev-parse --short HEAD) --out build/run_record.txt

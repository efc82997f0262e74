# Latten-TTE implementation

SHELL := /bin/bash
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
FLOW_DIR := $(CURDIR)/flow

include flow/asap7.mk

.PHONY: all peer ci-peer early-peer clean-peer FORCE
.DELETE_ON_ERROR:

all: peer

FORCE:

# Refresh a stamp only when the hash of its inputs and settings changes
# A stage depends on its stamp, so it reruns when content changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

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

# A chain of four stages on stamps, for the concurrent walk
# Each stage copies the one before, so that each stamp hashes a large file as a database's does.
STAMP_MK ?= flow/stamp.mk
WORK ?= build/stamp_walk
include $(STAMP_MK)

.PHONY: all FORCE
all: $(WORK)/stage_4

$(WORK)/stage_1.hash: $(WORK)/input FORCE
	$(call stamp,STAGE=1)

$(WORK)/stage_2.hash: $(WORK)/stage_1 FORCE
	$(call stamp,STAGE=2)

$(WORK)/stage_3.hash: $(WORK)/stage_2 FORCE
	$(call stamp,STAGE=3)

$(WORK)/stage_4.hash: $(WORK)/stage_3 FORCE
	$(call stamp,STAGE=4)

$(WORK)/stage_1: $(WORK)/stage_1.hash
	@echo "stage: $(@F)"; cp $(WORK)/input $@

$(WORK)/stage_2: $(WORK)/stage_2.hash
	@echo "stage: $(@F)"; cp $(WORK)/stage_1 $@

$(WORK)/stage_3: $(WORK)/stage_3.hash
	@echo "stage: $(@F)"; cp $(WORK)/stage_2 $@

$(WORK)/stage_4: $(WORK)/stage_4.hash
	@echo "stage: $(@F)"; cp $(WORK)/stage_3 $@

FORCE:

# Metal-only ECO stage with laypnr, and the functional change's synthesis with gatesyn

ECO_LEVELS := eoc_partition tarazed_eoc
ECO_SOURCES := flow/common/eco.tcl flow/common/eco_timing.tcl flow/common/eco_compare.py flow/common/parasitics.tcl

# Each level starts from its released routed layout unless told otherwise
ECO_START_eoc_partition ?= $(BUILD)/eoc_partition/final/eoc_partition.odb
ECO_START_tarazed_eoc ?= $(BUILD)/tarazed_eoc/final/tarazed_eoc.odb
ECO_THREADS ?= 4

.PHONY: $(addprefix eco-stops-,$(ECO_LEVELS)) synth-id_change

# Run one change: the start's timing, the stage, then timing of the result
# $(1) is the level; the target's folder is the change's.
define eco_stage
	@mkdir -p $(@D)
	@rm -f $@
	@echo "eco: $(notdir $(@D)) on $(1), logs in $(@D)"
	@NUM_CORES=$(ECO_THREADS) ECO_LEVEL=$(1) ECO_CORNER=fast ECO_TIMING_DB=$(ECO_START_$(1)) \
	  ECO_TIMING_TABLE=$(@D)/timing_start_fast.tsv laypnr -exit flow/common/eco_timing.tcl \
	  > $(@D)/timing_start_fast.log 2>&1 || { tail -20 $(@D)/timing_start_fast.log; exit 1; }
	@NUM_CORES=$(ECO_THREADS) ECO_LEVEL=$(1) ECO_CHANGE=$< ECO_DIR=$(@D) ECO_START=$(ECO_START_$(1)) \
	  PNR_HOOKS=tools/hooks/$(1) laypnr -exit flow/common/eco.tcl > $(@D)/eco.log 2>&1; \
	  status=$$?; grep -E '^(eco|compare|stream):' $(@D)/eco.log; \
	  [ $$status -eq 0 ] || { grep -q '^eco: stop:' $(@D)/eco.log || tail -20 $(@D)/eco.log; exit 1; }
	@for corner in fast slow; do \
	  NUM_CORES=$(ECO_THREADS) ECO_LEVEL=$(1) ECO_CORNER=$$corner ECO_TIMING_DB=$(@D)/$(1).odb \
	    ECO_TIMING_TABLE=$(@D)/timing_eco_$$corner.tsv ECO_TIMING_PINS=$(@D)/pins.txt \
	    laypnr -exit flow/common/eco_timing.tcl > $(@D)/timing_eco_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/timing_eco_$$corner.log; exit 1; }; \
	  grep '^eco-timing: .* ns' $(@D)/timing_eco_$$corner.log; \
	done
endef

$(BUILD)/eoc_partition/eco/%/eoc_partition.gds: eco/eoc_partition/%.eco $(ECO_START_eoc_partition) $(ECO_SOURCES) \
  flow/eoc_partition/settings.tcl flow/eoc_partition/9_stream.py $(wildcard tools/hooks/eoc_partition/eco_*.tcl)
	$(call eco_stage,eoc_partition)

$(BUILD)/tarazed_eoc/eco/%/tarazed_eoc.gds: eco/tarazed_eoc/%.eco $(ECO_START_tarazed_eoc) $(ECO_SOURCES) \
  flow/tarazed_eoc/settings.tcl flow/tarazed_eoc/9_stream.py $(wildcard tools/hooks/tarazed_eoc/eco_*.tcl)
	$(call eco_stage,tarazed_eoc)

$(BUILD)/eoc_partition/eco/%/eoc_partition.def: $(BUILD)/eoc_partition/eco/%/eoc_partition.gds
$(BUILD)/tarazed_eoc/eco/%/tarazed_eoc.def: $(BUILD)/tarazed_eoc/eco/%/tarazed_eoc.gds

# The changes that the stage must refuse, each in a folder of its own
# Each must end in a stop before routing, with nothing written; a change
# that routes, or a stage that fails otherwise, fails the target.
$(addprefix eco-stops-,$(ECO_LEVELS)): eco-stops-%:
	@changes="$(sort $(wildcard eco/$*/stop_*.eco))"; \
	[ -n "$$changes" ] || { echo "eco-stops: no stop_*.eco change for $*"; exit 1; }; \
	failed=0; \
	for change in $$changes; do \
	  name=$$(basename $$change .eco); dir=$(BUILD)/$*/eco/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  NUM_CORES=$(ECO_THREADS) ECO_LEVEL=$* ECO_CORNER=fast ECO_TIMING_DB=$(ECO_START_$*) \
	    ECO_TIMING_TABLE=$$dir/timing_start_fast.tsv laypnr -exit flow/common/eco_timing.tcl \
	    > $$dir/timing_start_fast.log 2>&1 || { tail -20 $$dir/timing_start_fast.log; exit 1; }; \
	  NUM_CORES=$(ECO_THREADS) ECO_LEVEL=$* ECO_CHANGE=$$change ECO_DIR=$$dir ECO_START=$(ECO_START_$*) \
	    PNR_HOOKS=tools/hooks/$* laypnr -exit flow/common/eco.tcl > $$dir/eco.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^eco: stop:' $$dir/eco.log && ! ls $$dir/$*.* > /dev/null 2>&1; then \
	    echo "eco-stops: $$name stopped (exit $$status): $$(grep '^eco: stop:' $$dir/eco.log | sed 's/^eco: stop: //')"; \
	  else \
	    echo "eco-stops: FAIL $$name did not stop before routing (exit $$status), see $$dir/eco.log"; failed=1; \
	  fi; \
	done; exit $$failed

# Synthesize the functional change's RTL: the patch on a copy of rtl/
# The script reads rtl/ and constraints/ from its working folder, so it runs
# in the copy, whose constraints are a link to the project's.
ID_CHANGE_DIR := $(BUILD)/tarazed_eoc/eco/id_change
synth-id_change: $(ID_CHANGE_DIR)/synth/tarazed_eoc.v

$(ID_CHANGE_DIR)/synth/tarazed_eoc.v: eco/id_change.patch tools/synth.tcl $(RTL_SOURCES) $(wildcard constraints/*/*.sdc)
	@rm -rf $(ID_CHANGE_DIR)/source
	@mkdir -p $(ID_CHANGE_DIR)/source $(@D)
	@cp -r rtl $(ID_CHANGE_DIR)/source/rtl
	@ln -s $(abspath constraints) $(ID_CHANGE_DIR)/source/constraints
	@patch -d $(ID_CHANGE_DIR)/source -p1 --no-backup-if-mismatch < eco/id_change.patch
	@echo "synth: id_change, log in $(@D)/synth.log"
	@cd $(ID_CHANGE_DIR)/source && gatesyn $(abspath tools/synth.tcl) tarazed_eoc $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	@grep '^synth:' $(@D)/synth.log
	@sed 's/^/synth: /' $(@D)/counts.txt

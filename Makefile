# Tarazed-EOC build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := eoc_partition tarazed_eoc
BUILD := build

# Tool-specific rules: synthesis, layout, equivalence
-include tools/synth.mk
-include tools/pnr.mk
-include tools/pnr_top.mk
-include tools/equiv.mk
-include tools/checks.mk

.PHONY: all tech model bench bench-partition bench-top signoff-bench early check-withdrawn ci clean

# Both levels to GDS, with the partition's views for the top
all: tech synth route-eoc_partition views-eoc_partition finish-top

# Full sign-off of both levels, then the project's own checks
.PHONY: signoff handoff
signoff: all
	$(MAKE) signoff-eoc_partition
	$(MAKE) signoff-top
	$(MAKE) flat-timing-top
	$(MAKE) -k checks

# Hand-off views of both levels
HANDOFF := $(BUILD)/handoff
handoff: all
	@mkdir -p $(HANDOFF)
	@for level in $(LEVELS); do \
	  for file in $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.def $(BUILD)/$$level/final/$$level.v; do \
	    test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; cp $$file $(HANDOFF)/; done; \
	  cp constraints/$$level/func.sdc $(HANDOFF)/$${level}_func.sdc; cp constraints/$$level/shift.sdc $(HANDOFF)/$${level}_shift.sdc; \
	  for spef in $(BUILD)/signoff/$$level/parasitics/*.spef; do \
	    test -f $$spef && cp $$spef $(HANDOFF)/$${level}_$$(basename $$spef) || echo "handoff: no parasitics of $$level yet, run make signoff"; done; \
	done
	@cp $(BUILD)/eoc_partition/views/*.lef $(BUILD)/eoc_partition/views/*.lib $(HANDOFF)/
	@ls $(HANDOFF)

# Remove the withdrawn SRAM from the installed kit
tech:
	tclsh scripts/tech_setup.tcl

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Testbenches in the simulator
bench: bench-partition bench-top

bench-partition:
	bash scripts/run_partition_bench.sh

bench-top:
	bash scripts/run_top_bench.sh

# Sign-off checks on sources
signoff-bench: tech
	signoff run signoff/eoc_partition.toml --only lock,design,bench --out $(BUILD)/signoff/eoc_partition.bench
	signoff run signoff/tarazed_eoc.toml --only lock,design,bench --out $(BUILD)/signoff/tarazed_eoc.bench

# No netlist may hold the withdrawn SRAM
check-withdrawn:
	tclsh scripts/check_withdrawn.tcl $(wildcard $(BUILD)/*/synth/*.v $(BUILD)/*/pnr/*.def)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

# Early sign-off items of the top on its synthesized netlist, until it is placed in CI
.PHONY: early-tarazed_eoc-synth
early-tarazed_eoc-synth: build/tarazed_eoc/synth/tarazed_eoc.v
	signoff run signoff/tarazed_eoc.toml --early $< --out build/early_tarazed_eoc_synth

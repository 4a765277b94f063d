# Tarazed-EOC build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := eoc_partition tarazed_eoc
BUILD := build

# Tool-specific rules: synthesis, layout, equivalence, checks, hand-off
-include tools/synth.mk
-include tools/pnr.mk
-include tools/pnr_top.mk
-include tools/equiv.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/eco.mk

.PHONY: all tech model bench bench-partition bench-top bench-extra signoff-bench early check-withdrawn ci clean

# Both levels to GDS, with the partition's views for the top
all: tech synth route-eoc_partition views-eoc_partition finish-top

# Full sign-off of both levels, then the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv from these runs.
.PHONY: signoff release
signoff: all
	$(MAKE) signoff-eoc_partition
	$(MAKE) signoff-top
	$(MAKE) flat-timing-top
	$(MAKE) pin-timing-top
	$(MAKE) -k check-scan check-xprop check-gating check-power check-skew check-layout-tarazed_eoc \
	  check-spares layout-verdict floorplan-verdict

# Release bars of both levels, on the signed-off layouts as they stand
release:
	signoff run signoff/eoc_partition.toml --release --out $(BUILD)/release/eoc_partition
	signoff run signoff/tarazed_eoc.toml --release --out $(BUILD)/release/tarazed_eoc

# The kit's extra DRC rules on the top as built, which its whole run leaves out
.PHONY: drc-extra-top
drc-extra-top:
	signoff run signoff/tarazed_eoc_extra_rules.toml --only drc -j 4 --out $(BUILD)/drc_extra_rules

# The hand-off files timed in OpenROAD as an integrator reads them, each
# level and corner in a session of its own (the integration notes)
.PHONY: handoff-timing
HANDOFF_TIMING := $(BUILD)/handoff_timing
handoff-timing:
	@mkdir -p $(HANDOFF_TIMING)
	@status=0; for level in $(LEVELS); do for corner in slow fast; do \
	  HANDOFF_DIR=$(BUILD)/handoff LEVEL=$$level CORNER=$$corner openroad -exit scripts/handoff_timing.tcl \
	    > $(HANDOFF_TIMING)/$${level}_$$corner.log 2>&1 || status=1; \
	  grep '^handoff-timing:' $(HANDOFF_TIMING)/$${level}_$$corner.log \
	    || { echo "handoff-timing: FAIL $$level $$corner wrote no result, see $(HANDOFF_TIMING)/$${level}_$$corner.log"; status=1; }; \
	done; done; exit $$status

# Documents parse as reStructuredText
.PHONY: check-docs
check-docs:
	python3 scripts/check_docs.py

# Remove the withdrawn SRAM from the installed kit
tech:
	tclsh scripts/tech_setup.tcl

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Testbenches in the simulator
bench: bench-partition bench-top bench-extra

bench-partition:
	bash scripts/run_partition_bench.sh

bench-top:
	bash scripts/run_top_bench.sh

# Each level's extra benches, as its sign-off configuration lists them
bench-extra:
	bash scripts/run_extra_benches.sh

# Sign-off checks on sources
signoff-bench: tech
	signoff run signoff/eoc_partition.toml --only lock,design,bench --out $(BUILD)/signoff/eoc_partition.bench
	signoff run signoff/tarazed_eoc.toml --only lock,design,bench --out $(BUILD)/signoff/tarazed_eoc.bench

# Floorplan and scan targets of the placed partition, and the partition's
# layout targets, which run the floorplan check again
# A failed item passes here only while signoff/pending lists it with its figure.
.PHONY: floorplan-verdict layout-verdict
floorplan-verdict:
	bash scripts/project_check.sh floorplan_eoc_partition $(MAKE) --no-print-directory check-floorplan-eoc_partition

layout-verdict:
	bash scripts/project_check.sh layout_eoc_partition $(MAKE) --no-print-directory check-layout-eoc_partition

# End-of-column unit against release 1.0.1, by induction
.PHONY: prove-eoc-stage prove-eoc-stage-control
prove-eoc-stage:
	bash scripts/prove_eoc_stage.sh proof

# Without the column handshake the same comparison must show a difference
prove-eoc-stage-control:
	bash scripts/prove_eoc_stage.sh control

# Area of the placed partition by unit and cell class
.PHONY: area-eoc_partition
area-eoc_partition: $(BUILD)/eoc_partition/pnr/5_place.def scripts/area_breakdown.tcl
	@mkdir -p $(BUILD)/eoc_partition/pnr/logs $(BUILD)/eoc_partition/reports
	@AREA_DEF=$< AREA_OUT=$(BUILD)/eoc_partition/reports/area.txt \
	  openroad -exit -no_splash scripts/area_breakdown.tcl > $(BUILD)/eoc_partition/pnr/logs/area.log 2>&1; \
	  status=$$?; grep '^area:' $(BUILD)/eoc_partition/pnr/logs/area.log; exit $$status

# Spare cells of the final layouts: all there, unresized and tied
.PHONY: check-spares
check-spares:
	@mkdir -p $(BUILD)/checks/spares
	@status=0; for level in $(LEVELS); do \
	  SPARES_LEVEL=$$level openroad -exit -no_init scripts/check_spares.tcl > $(BUILD)/checks/spares/$$level.log 2>&1 \
	    || status=1; \
	  grep '^spares:' $(BUILD)/checks/spares/$$level.log; \
	done; exit $$status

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

# Metal-only ECO trials on the routed layouts
# Each change in eco/LEVEL/ goes through the ECO stage into
# build/LEVEL/eco/CHANGE/; `make eco-stops-LEVEL` runs the changes that the
# stage must refuse.
.PHONY: eco-trials eco-stops signoff-eco-eoc_partition signoff-eco-eoc_partition-copy signoff-eco-top signoff-eco-top-id
ECO_TRIALS := $(BUILD)/eoc_partition/eco/hold_buffer/eoc_partition.gds $(BUILD)/tarazed_eoc/eco/hold_buffer/tarazed_eoc.gds \
  $(BUILD)/tarazed_eoc/eco/id_change/tarazed_eoc.gds $(BUILD)/eoc_partition/eco/register_copy/eoc_partition.gds

eco-trials: $(ECO_TRIALS)

eco-stops: eco-stops-eoc_partition eco-stops-tarazed_eoc

# Sign off each trial: both hold-buffer changes and the register copy whole,
# the ID change without the bench, which reads the released ID
signoff-eco-eoc_partition: $(BUILD)/eoc_partition/eco/hold_buffer/eoc_partition.gds
	signoff run signoff/eoc_partition_eco.toml --out $(BUILD)/signoff/eoc_partition_eco

signoff-eco-eoc_partition-copy: $(BUILD)/eoc_partition/eco/register_copy/eoc_partition.gds
	signoff run signoff/eoc_partition_eco_copy.toml --out $(BUILD)/signoff/eoc_partition_eco_copy

signoff-eco-top: $(BUILD)/tarazed_eoc/eco/hold_buffer/tarazed_eoc.gds
	@if pgrep -f "signoff run .*--out [^ ]*signoff/[a-z_]*$$" > /dev/null; then echo "signoff-eco-top: another whole sign-off runs; wait for it"; exit 1; fi
	signoff run signoff/tarazed_eoc_eco.toml --out $(BUILD)/signoff/tarazed_eoc_eco

signoff-eco-top-id: $(BUILD)/tarazed_eoc/eco/id_change/tarazed_eoc.gds $(BUILD)/tarazed_eoc/eco/id_change/synth/tarazed_eoc.v
	signoff run signoff/tarazed_eoc_eco_id.toml --only equiv,frozen,timing,layout,decks --out $(BUILD)/signoff/tarazed_eoc_eco_id

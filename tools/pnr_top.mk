# Layout of the top level with laypnr

TOP_PNR_DIR := $(BUILD)/tarazed_eoc/pnr
TOP_FINAL := $(BUILD)/tarazed_eoc/final
TOP_PNR_STAGES := 1_floorplan 2_scan_swap 3_macros_pins 4_pdn 5_scan_chains 6_place
TOP_NETLIST ?= $(BUILD)/tarazed_eoc/synth/tarazed_eoc.v
TOP_PARTITION_VIEWS := $(BUILD)/eoc_partition/views
TOP_PARTITION_GDS := $(BUILD)/eoc_partition/final/eoc_partition.gds

# Inputs that other rules make: the netlist and the partition's views and GDS
# They are named by absolute path, which no rule makes, so that make takes
# them as they stand: a newer RTL, constraint or partition source then reruns
# neither synthesis nor the partition's flow before the top, while a new
# netlist or view still reruns the top's stages that read it. Rebuild them
# first with their own targets.
top_input = $(abspath $(1))
TOP_NETLIST_IN := $(call top_input,$(TOP_NETLIST))
TOP_ABSTRACT_IN := $(call top_input,$(TOP_PARTITION_VIEWS)/eoc_partition.lef)
TOP_VIEWS_IN := $(call top_input,$(addprefix $(TOP_PARTITION_VIEWS)/eoc_partition_,slow.lib typ.lib fast.lib))
TOP_PARTITION_GDS_IN := $(call top_input,$(TOP_PARTITION_GDS))

# Run with a fixed thread count, so that runs repeat: four, or eight on a quiet machine
TOP_THREADS ?= 4
TOP_PNR_ENV := NUM_CORES=$(TOP_THREADS) PNR_DIR=$(TOP_PNR_DIR) FINAL_DIR=$(TOP_FINAL) TOP_NETLIST=$(TOP_NETLIST) \
  PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) PNR_HOOKS=tools/hooks/tarazed_eoc

.PHONY: place-top picture-top early-top route-top finish-top routed-picture-top signoff-top timing-top flat-timing-top \
  pin-timing-top

place-top: $(TOP_PNR_DIR)/6_place.odb

# Each stage reads the database of the one before
$(TOP_PNR_DIR)/1_floorplan.odb: $(TOP_NETLIST_IN) $(TOP_PNR_DIR)/eoc_partition.lef $(wildcard constraints/tarazed_eoc/*.sdc)
$(TOP_PNR_DIR)/2_scan_swap.odb: $(TOP_PNR_DIR)/1_floorplan.odb
$(TOP_PNR_DIR)/3_macros_pins.odb: $(TOP_PNR_DIR)/2_scan_swap.odb
$(TOP_PNR_DIR)/4_pdn.odb: $(TOP_PNR_DIR)/3_macros_pins.odb
$(TOP_PNR_DIR)/5_scan_chains.odb: $(TOP_PNR_DIR)/4_pdn.odb
$(TOP_PNR_DIR)/6_place.odb: $(TOP_PNR_DIR)/5_scan_chains.odb $(wildcard tools/hooks/tarazed_eoc/place.tcl) flow/common/spares.tcl

$(TOP_PNR_DIR)/7_cts.odb: $(TOP_PNR_DIR)/6_place.odb $(wildcard tools/hooks/tarazed_eoc/cts.tcl tools/hooks/tarazed_eoc/reset_trees.tcl) $(TOP_VIEWS_IN)
$(TOP_PNR_DIR)/8_route.odb: $(TOP_PNR_DIR)/7_cts.odb $(wildcard tools/hooks/tarazed_eoc/route.tcl tools/hooks/tarazed_eoc/reset_trees.tcl) $(TOP_VIEWS_IN)
$(TOP_PNR_DIR)/8_eco.odb: $(TOP_PNR_DIR)/8_route.odb scripts/clock_skew.tcl flow/common/parasitics.tcl $(wildcard tools/hooks/tarazed_eoc/eco.tcl) $(TOP_VIEWS_IN)

# Copy the partition's abstract only where it changed
# The partition's flow writes its abstract anew with its timing views. The
# floorplan follows the copy, so that a rebuilt partition of the same outline
# and pins reruns the top from its clock tree and not from its floorplan.
$(TOP_PNR_DIR)/eoc_partition.lef: $(TOP_ABSTRACT_IN)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp -p $< $@; echo "pnr-top: the partition's abstract changed"; }

$(TOP_PNR_DIR)/%.odb: flow/tarazed_eoc/%.tcl flow/tarazed_eoc/settings.tcl flow/common/kit.tcl flow/common/parasitics.tcl \
  flow/common/wire_rc.tcl flow/common/extract_corners.tcl
	@mkdir -p $(TOP_PNR_DIR)/logs
	@echo "pnr-top: $*, log in $(TOP_PNR_DIR)/logs/$*.log"
	@$(TOP_PNR_ENV) laypnr -exit $< > $(TOP_PNR_DIR)/logs/$*.log 2>&1 || { tail -20 $(TOP_PNR_DIR)/logs/$*.log; exit 1; }
	@grep -E '^(floorplan|scan|macros|pins|place|cts|route): |^worst slack|^tns|^corner slack' $(TOP_PNR_DIR)/logs/$*.log || true

# Route the top and write its final files and GDS
# The GDS takes in the routed partition's own, which is reused as it stands.

route-top: $(TOP_PNR_DIR)/8_eco.odb

finish-top: $(TOP_FINAL)/tarazed_eoc.gds

$(TOP_FINAL)/tarazed_eoc.gds: $(TOP_PNR_DIR)/8_eco.odb flow/tarazed_eoc/9_finish.tcl flow/tarazed_eoc/9_stream.py \
  $(TOP_PARTITION_GDS_IN) $(TOP_PNR_DIR)/eoc_partition.lef
	@mkdir -p $(TOP_PNR_DIR)/logs
	@echo "pnr-top: 9_finish, log in $(TOP_PNR_DIR)/logs/9_finish.log"
	@$(TOP_PNR_ENV) PARTITION_GDS=$(TOP_PARTITION_GDS) laypnr -exit flow/tarazed_eoc/9_finish.tcl \
	  > $(TOP_PNR_DIR)/logs/9_finish.log 2>&1 || { tail -20 $(TOP_PNR_DIR)/logs/9_finish.log; exit 1; }
	@grep -E '^(finish|stream):' $(TOP_PNR_DIR)/logs/9_finish.log

$(TOP_FINAL)/tarazed_eoc.def: $(TOP_FINAL)/tarazed_eoc.gds

# Picture of the placed top
picture-top: doc/images/tarazed_eoc_placed.png

doc/images/tarazed_eoc_placed.png: $(TOP_PNR_DIR)/6_place.odb flow/tarazed_eoc/picture.py
	@mkdir -p $(@D)
	@PICTURE_DEF=$(TOP_PNR_DIR)/6_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	  python3 flow/tarazed_eoc/picture.py | grep '^picture: '

# Picture of the routed top
routed-picture-top: doc/images/tarazed_eoc_routed.png

doc/images/tarazed_eoc_routed.png: $(TOP_FINAL)/tarazed_eoc.gds flow/tarazed_eoc/9_picture.py
	@mkdir -p $(@D)
	@PICTURE_GDS=$< PICTURE_PNG=$@ python3 flow/tarazed_eoc/9_picture.py | grep '^picture: '

# Constraints of the placed top
early-top: $(TOP_PNR_DIR)/6_place.odb
	signoff run signoff/tarazed_eoc.toml --early $(TOP_PNR_DIR)/6_place.def --out $(BUILD)/early_top_placed

# Sign off the routed top, whole or its timing items alone
# The whole run wants the partition's own sign-off under build/signoff and
# takes over 30 GB: start it only while no other whole sign-off runs.
signoff-top: $(TOP_FINAL)/tarazed_eoc.gds
	@if pgrep -f "signoff run .*--out [^ ]*signoff/[a-z_]*$$" > /dev/null; then echo "signoff-top: another whole sign-off runs; wait for it"; exit 1; fi
	signoff run signoff/tarazed_eoc.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tarazed_eoc

timing-top: $(TOP_FINAL)/tarazed_eoc.gds
	signoff run signoff/tarazed_eoc.toml --only slack,electrical --out $(BUILD)/signoff_top_timing

# Time the top and its partitions flat, from both sign-off runs, in each mode
# FLAT_SETUP_MARGIN=0.5 adds that much setup uncertainty, as a shorter period would.
flat-timing-top:
	@mkdir -p $(TOP_PNR_DIR)/logs
	@for mode in func shift; do \
	  FLAT_MODE=$$mode NUM_CORES=$(TOP_THREADS) laypnr -exit scripts/flat_timing.tcl > $(TOP_PNR_DIR)/logs/flat_$$mode.log 2>&1; \
	  status=$$?; grep '^flat: ' $(TOP_PNR_DIR)/logs/flat_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

# Compare the slack at every partition pin with views and flat, at the slow and fast corners
# The sign-off runs of both levels give the layouts, parasitics and constraints.
# PINS_TOP_RUN, PINS_PARTITION_RUN and PINS_VIEWS name other runs and views.
PINS_DIR ?= $(BUILD)/pin_slacks
pin-timing-top:
	@mkdir -p $(PINS_DIR)
	@rm -f $(PINS_DIR)/*.tsv
	@for corner in slow fast; do for model in views flat; do \
	  PINS_MODEL=$$model PINS_CORNER=$$corner PINS_TABLE=$(PINS_DIR)/$${model}_$$corner.tsv NUM_CORES=$(TOP_THREADS) \
	    laypnr -exit scripts/pin_slacks.tcl > $(PINS_DIR)/$${model}_$$corner.log 2>&1; \
	  status=$$?; grep '^pins: ' $(PINS_DIR)/$${model}_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done; done
	@python3 scripts/compare_pin_slacks.py $(PINS_DIR) --label "$(PINS_LABEL)"

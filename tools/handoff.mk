# Hand-off views with laypnr

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := eoc_partition tarazed_eoc
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PARTITION_VIEWS := $(BUILD)/eoc_partition/views
HANDOFF_PARTITION_LOGS := $(BUILD)/eoc_partition/pnr/logs
HANDOFF_TOP_LOGS := $(BUILD)/tarazed_eoc/pnr/logs

# Name of the layout run that the hand-off is made from, for the manifest
HANDOFF_RUN ?=

# Run with a fixed thread count, as the layout stages do
HANDOFF_THREADS ?= 4
HANDOFF_ENV := NUM_CORES=$(HANDOFF_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram HANDOFF_DIR=$(HANDOFF_DIR) \
  FINAL_DIR=$(BUILD)/tarazed_eoc/final PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS)

# Inputs: the final layouts and the partition's views
# They are named by absolute path, which no rule makes, so that a hand-off
# takes them as they stand and never reruns a layout stage.
handoff_input = $(abspath $(1))
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(BUILD)/$(level)/final/$(level).,odb def gds v))
HANDOFF_VIEWS := $(HANDOFF_PARTITION_VIEWS)/eoc_partition.lef \
  $(addprefix $(HANDOFF_PARTITION_VIEWS)/eoc_partition_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
HANDOFF_INPUTS := $(HANDOFF_LAYOUTS) $(HANDOFF_VIEWS)

# Outputs, each named by its level
HANDOFF_FILES := tech_setup.tcl $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(level).,odb def gds v lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef $(level)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc) $(level)_spares.tsv)

.PHONY: handoff handoff-files

# Check the inputs, make every view, then list and check them in the manifest
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: FAIL, build the final layouts and the partition's views first (make all)"; exit 1; }
	@$(MAKE) --no-print-directory -s handoff-files
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" $(HANDOFF_FILES)

handoff-files: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# Run one layout session and report its result lines and time
# Arguments: script, log, settings for the script, files that it writes. A
# failed session removes its files, so that a part-written view is not taken
# as made by the next run.
define handoff_session
@mkdir -p $(HANDOFF_DIR) $(dir $(2))
@echo "handoff: $(strip $(1) $(3)), log in $(2)"
@start=$$(date +%s); \
  $(HANDOFF_ENV) $(3) laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $(4); exit 1; }; \
  grep -E '^(worst slack|\[WARNING)' $(2) | sed 's/^/handoff:   /'; \
  echo "handoff: $(strip $(1) $(3)) done in $$(( $$(date +%s) - start )) s"
endef

define handoff_copy
@mkdir -p $(@D)
@cp -p $< $@
@echo "handoff: $@ copied from $<"
endef

# Copy the final layouts and netlists, the partition's views and the kit set-up
$(addprefix $(HANDOFF_DIR)/eoc_partition.,odb def gds v): $(HANDOFF_DIR)/%: $(call handoff_input,$(BUILD)/eoc_partition/final)/%
	$(handoff_copy)

$(addprefix $(HANDOFF_DIR)/tarazed_eoc.,odb def gds v): $(HANDOFF_DIR)/%: $(call handoff_input,$(BUILD)/tarazed_eoc/final)/%
	$(handoff_copy)

$(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_VIEWS))): $(HANDOFF_DIR)/%: $(call handoff_input,$(HANDOFF_PARTITION_VIEWS))/%
	$(handoff_copy)

$(HANDOFF_DIR)/tech_setup.tcl: scripts/tech_setup.tcl
	$(handoff_copy)

# Partition parasitics, one corner a session
$(HANDOFF_DIR)/eoc_partition_%.spef: $(call handoff_input,$(BUILD)/eoc_partition/final/eoc_partition.odb) \
  flow/eoc_partition/11_handoff.tcl flow/common/handoff.tcl flow/common/parasitics.tcl
	$(call handoff_session,flow/eoc_partition/11_handoff.tcl,$(HANDOFF_PARTITION_LOGS)/handoff_$*.log,HANDOFF_CORNER=$*,$@)

# Top parasitics and timing model, one corner a session
# The top reads the partitions' views of the same corner.
$(HANDOFF_DIR)/tarazed_eoc_%.spef $(HANDOFF_DIR)/tarazed_eoc_%.lib: \
  $(call handoff_input,$(BUILD)/tarazed_eoc/final/tarazed_eoc.odb) $(call handoff_input,$(HANDOFF_PARTITION_VIEWS))/eoc_partition_%.lib \
  flow/tarazed_eoc/11_handoff.tcl flow/common/handoff.tcl flow/common/parasitics.tcl $(wildcard constraints/tarazed_eoc/*.sdc)
	$(call handoff_session,flow/tarazed_eoc/11_handoff.tcl,$(HANDOFF_TOP_LOGS)/handoff_$*.log,HANDOFF_CORNER=$*,$(addprefix $(HANDOFF_DIR)/tarazed_eoc_$*.,spef lib))

# Constraints of each mode, as the routed layout resolves them
$(HANDOFF_DIR)/eoc_partition_%.sdc: $(HANDOFF_DIR)/eoc_partition_slow.spef flow/eoc_partition/12_constraints.tcl \
  $(wildcard constraints/eoc_partition/*.sdc)
	$(call handoff_session,flow/eoc_partition/12_constraints.tcl,$(HANDOFF_PARTITION_LOGS)/handoff_$*.log,HANDOFF_MODE=$*,$@)

$(HANDOFF_DIR)/tarazed_eoc_%.sdc: $(HANDOFF_DIR)/tarazed_eoc_slow.spef $(call handoff_input,$(HANDOFF_PARTITION_VIEWS))/eoc_partition_slow.lib \
  flow/tarazed_eoc/12_constraints.tcl $(wildcard constraints/tarazed_eoc/*.sdc)
	$(call handoff_session,flow/tarazed_eoc/12_constraints.tcl,$(HANDOFF_TOP_LOGS)/handoff_$*.log,HANDOFF_MODE=$*,$@)

# Top abstract, with its supply pins
$(HANDOFF_DIR)/tarazed_eoc.lef: $(call handoff_input,$(BUILD)/tarazed_eoc/final/tarazed_eoc.odb) \
  flow/tarazed_eoc/13_abstract.tcl flow/common/handoff.tcl
	$(call handoff_session,flow/tarazed_eoc/13_abstract.tcl,$(HANDOFF_TOP_LOGS)/handoff_abstract.log,,$@)

# Spare cells of each level, with their places and whether each is free
$(HANDOFF_DIR)/eoc_partition_spares.tsv: $(call handoff_input,$(BUILD)/eoc_partition/final/eoc_partition.def) \
  flow/common/spares_list.tcl
	$(call handoff_session,flow/common/spares_list.tcl,$(HANDOFF_PARTITION_LOGS)/handoff_spares.log,HANDOFF_LEVEL=eoc_partition HANDOFF_DEF=$<,$@)

$(HANDOFF_DIR)/tarazed_eoc_spares.tsv: $(call handoff_input,$(BUILD)/tarazed_eoc/final/tarazed_eoc.def) \
  flow/common/spares_list.tcl
	$(call handoff_session,flow/common/spares_list.tcl,$(HANDOFF_TOP_LOGS)/handoff_spares.log,HANDOFF_LEVEL=tarazed_eoc HANDOFF_DEF=$<,$@)

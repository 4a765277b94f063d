# Partition layout with laypnr

PARTITION := eoc_partition
PARTITION_PNR := build/$(PARTITION)/pnr
PARTITION_VIEWS := build/$(PARTITION)/views
PARTITION_FLOW := flow/$(PARTITION)
PARTITION_STAGES := 1_floorplan 2_scan_swap 3_macros_pins 4_pdn 5_place 7_cts 8_route
PARTITION_FINAL := build/$(PARTITION)/final
PARTITION_CORNERS := slow typ fast
PARTITION_SETTINGS := $(PARTITION_FLOW)/settings.tcl flow/common/kit.tcl flow/common/parasitics.tcl flow/common/wire_rc.tcl \
  flow/common/extract_corners.tcl
PARTITION_NETLIST := build/$(PARTITION)/synth/$(PARTITION).v
PARTITION_SDC := constraints/$(PARTITION)/func.sdc

# Run with a fixed thread count, so that runs repeat: four, or eight on a quiet machine
PARTITION_THREADS ?= 4
PARTITION_ENV := NUM_CORES=$(PARTITION_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram PNR_DIR=$(PARTITION_PNR) \
  PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SDC=$(PARTITION_SDC) PNR_HOOKS=tools/hooks/$(PARTITION)

.PHONY: pnr-$(PARTITION) views-$(PARTITION) picture-$(PARTITION) check-floorplan-$(PARTITION) early-$(PARTITION) \
  route-$(PARTITION) signoff-$(PARTITION) timing-$(PARTITION)

pnr-$(PARTITION): $(PARTITION_PNR)/5_place.def $(PARTITION_PNR)/6_check.passed

# Run one stage on the previous stage's database
$(PARTITION_PNR)/1_floorplan.def: $(PARTITION_NETLIST) $(PARTITION_SDC)
$(PARTITION_PNR)/2_scan_swap.def: $(PARTITION_PNR)/1_floorplan.def
$(PARTITION_PNR)/3_macros_pins.def: $(PARTITION_PNR)/2_scan_swap.def
$(PARTITION_PNR)/4_pdn.def: $(PARTITION_PNR)/3_macros_pins.def
$(PARTITION_PNR)/5_place.def: $(PARTITION_PNR)/4_pdn.def $(wildcard tools/hooks/$(PARTITION)/place.tcl) flow/common/spares.tcl
$(PARTITION_PNR)/7_cts.def: $(PARTITION_PNR)/6_check.passed $(wildcard tools/hooks/$(PARTITION)/cts.tcl)
$(PARTITION_PNR)/8_route.def: $(PARTITION_PNR)/7_cts.def $(wildcard tools/hooks/$(PARTITION)/route.tcl)
$(addprefix $(PARTITION_PNR)/,$(addsuffix .def,$(PARTITION_STAGES))): $(PARTITION_PNR)/%.def: $(PARTITION_FLOW)/%.tcl $(PARTITION_SETTINGS)
	@mkdir -p $(PARTITION_PNR)/logs
	@echo "pnr: $*, log in $(PARTITION_PNR)/logs/$*.log"
	@$(PARTITION_ENV) laypnr -exit $< > $(PARTITION_PNR)/logs/$*.log 2>&1 || { tail -20 $(PARTITION_PNR)/logs/$*.log; exit 1; }
	@grep -E '^(floorplan|scan|macros|pins|regions|Design area|worst slack|tns|corner slack|\[INFO CTS-0901\])' $(PARTITION_PNR)/logs/$*.log \
	  | grep -vE 'holds [0-9]+ (flops|cells)' | sed 's/^/pnr: /' || true

# Fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or a loose supply pin
$(PARTITION_PNR)/6_check.passed: $(PARTITION_PNR)/5_place.def $(PARTITION_FLOW)/6_check.tcl flow/common/flow_checks.tcl $(PARTITION_SDC)
	@echo "pnr: 6_check, log in $(PARTITION_PNR)/logs/6_check.log"
	@rm -f $@
	@$(PARTITION_ENV) laypnr -exit $(PARTITION_FLOW)/6_check.tcl > $(PARTITION_PNR)/logs/6_check.log 2>&1; \
	  status=$$?; grep '^flow-check:' $(PARTITION_PNR)/logs/6_check.log | sed 's/^/pnr: /'; exit $$status
	@touch $@

# Write the final database, DEF, netlist and GDS of the routed partition, and its views
route-$(PARTITION): $(PARTITION_FINAL)/$(PARTITION).gds views-$(PARTITION)

$(PARTITION_FINAL)/$(PARTITION).gds: $(PARTITION_PNR)/8_route.def $(PARTITION_FLOW)/9_finish.tcl $(PARTITION_FLOW)/9_stream.py
	@mkdir -p $(PARTITION_PNR)/logs
	@echo "pnr: 9_finish, log in $(PARTITION_PNR)/logs/9_finish.log"
	@$(PARTITION_ENV) laypnr -exit $(PARTITION_FLOW)/9_finish.tcl > $(PARTITION_PNR)/logs/9_finish.log 2>&1 \
	  || { tail -20 $(PARTITION_PNR)/logs/9_finish.log; exit 1; }
	@grep -E '^(finish|stream):' $(PARTITION_PNR)/logs/9_finish.log | sed 's/^/pnr: /'

$(PARTITION_FINAL)/$(PARTITION).def: $(PARTITION_FINAL)/$(PARTITION).gds

# Write the abstract and one timing view a corner of the routed partition,
# each corner in a session of its own
views-$(PARTITION): $(addprefix $(PARTITION_VIEWS)/$(PARTITION)_,$(addsuffix .lib,$(PARTITION_CORNERS)))

$(PARTITION_VIEWS)/$(PARTITION)_%.lib: $(PARTITION_FINAL)/$(PARTITION).gds $(PARTITION_FLOW)/10_views.tcl \
  flow/common/parasitics.tcl constraints/$(PARTITION)/views.sdc
	@mkdir -p $(PARTITION_PNR)/logs
	@echo "views: $* corner, log in $(PARTITION_PNR)/logs/views_$*.log"
	@$(PARTITION_ENV) PNR_CORNER=$* VIEWS_DIR=$(PARTITION_VIEWS) laypnr -exit $(PARTITION_FLOW)/10_views.tcl \
	  > $(PARTITION_PNR)/logs/views_$*.log 2>&1 || { tail -20 $(PARTITION_PNR)/logs/views_$*.log; exit 1; }

$(PARTITION_VIEWS)/$(PARTITION).lef: $(PARTITION_VIEWS)/$(PARTITION)_slow.lib

# Draw the placed and the routed partition
picture-$(PARTITION): doc/images/$(PARTITION)_placed.png doc/images/$(PARTITION)_routed.png

doc/images/$(PARTITION)_placed.png: $(PARTITION_PNR)/5_place.def $(PARTITION_FLOW)/picture.py
	@PICTURE_DEF=$< PICTURE_PNG=$@ python3 $(PARTITION_FLOW)/picture.py 2>&1 | grep '^picture:'

doc/images/$(PARTITION)_routed.png: $(PARTITION_FINAL)/$(PARTITION).gds $(PARTITION_FLOW)/9_picture.py
	@PICTURE_GDS=$< PICTURE_PNG=$@ python3 $(PARTITION_FLOW)/9_picture.py 2>&1 | grep '^picture:'

# Hold the placed partition to its floorplan and scan targets
check-floorplan-$(PARTITION): $(PARTITION_PNR)/5_place.def
	@mkdir -p $(PARTITION_PNR)/logs
	@CHECK_DEF=$< openroad -exit -no_init scripts/check_floorplan.tcl > $(PARTITION_PNR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check:' $(PARTITION_PNR)/logs/check_floorplan.log; exit $$status

# Run the early sign-off items on the placed partition
early-$(PARTITION): $(PARTITION_PNR)/5_place.def
	@signoff run signoff/$(PARTITION).toml --early $< --out build/early_$(PARTITION)_placed

# Run the whole sign-off on the routed partition, or its timing items alone
signoff-$(PARTITION): $(PARTITION_FINAL)/$(PARTITION).gds
	signoff run signoff/$(PARTITION).toml $(SIGNOFF_ARGS) --out build/signoff/$(PARTITION)

timing-$(PARTITION): $(PARTITION_FINAL)/$(PARTITION).gds
	signoff run signoff/$(PARTITION).toml --only slack,electrical --out build/signoff_part_timing

# Fit the estimates' wire values to sign-off's extraction of both routed levels
# The layout tool measures the lengths that its estimates take on each routed
# database, and OpenROAD extracts the final DEF as sign-off does and fits.
# FIT_BUILD names another build folder, and FIT_LABELS the layouts' names in
# the generated file's header.
FIT_BUILD ?= $(BUILD)
FIT_LABELS ?= eoc_partition tarazed_eoc
FIT_DIR := $(BUILD)/fit_wire_rc
FIT_LAYERS := Metal2 Metal3 Metal4 Metal5 TopMetal1
.PHONY: fit-wire-rc
fit-wire-rc:
	@mkdir -p $(FIT_DIR)
	@LENGTHS_ODB=$(FIT_BUILD)/eoc_partition/pnr/8_route.odb LENGTHS_DIR=$(FIT_DIR)/eoc_partition_lengths \
	  LENGTHS_LAYERS="$(FIT_LAYERS)" NUM_CORES=$(PARTITION_THREADS) \
	  laypnr -exit flow/common/estimate_lengths.tcl > $(FIT_DIR)/eoc_partition_lengths.log 2>&1
	@LENGTHS_ODB=$(FIT_BUILD)/tarazed_eoc/pnr/8_eco.odb LENGTHS_DIR=$(FIT_DIR)/tarazed_eoc_lengths \
	  LENGTHS_LIBS=$(FIT_BUILD)/eoc_partition/views/eoc_partition_slow.lib LENGTHS_LAYERS="$(FIT_LAYERS)" \
	  NUM_CORES=$(PARTITION_THREADS) laypnr -exit flow/common/estimate_lengths.tcl > $(FIT_DIR)/tarazed_eoc_lengths.log 2>&1
	@set -o pipefail; FIT_WORK=$(FIT_DIR) openroad -python -exit flow/common/fit_wire_rc.py -- flow/common/wire_rc.tcl \
	  $(word 1,$(FIT_LABELS)):$(FIT_BUILD)/eoc_partition/final/eoc_partition.def:$(FIT_DIR)/eoc_partition_lengths \
	  $(word 2,$(FIT_LABELS)):$(FIT_BUILD)/tarazed_eoc/final/tarazed_eoc.def:$(FIT_DIR)/tarazed_eoc_lengths:$(FIT_BUILD)/eoc_partition/views/eoc_partition.lef \
	  2>&1 | tee $(FIT_DIR)/fit.log | grep '^fit:'

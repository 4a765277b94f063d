# Partition layout with laypnr

PARTITION := eoc_partition
PARTITION_PNR := build/$(PARTITION)/pnr
PARTITION_VIEWS := build/$(PARTITION)/views
PARTITION_FLOW := flow/$(PARTITION)
PARTITION_STAGES := 1_floorplan 2_scan_swap 3_macros_pins 4_pdn 5_place
PARTITION_CORNERS := slow typ fast
PARTITION_SETTINGS := $(PARTITION_FLOW)/settings.tcl flow/common/kit.tcl
PARTITION_NETLIST := build/$(PARTITION)/synth/$(PARTITION).v
PARTITION_SDC := constraints/$(PARTITION)/func.sdc

# Run with four threads, so that runs repeat
PARTITION_ENV := NUM_CORES=4 PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram PNR_DIR=$(PARTITION_PNR) \
  PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SDC=$(PARTITION_SDC) PNR_HOOKS=tools/hooks/$(PARTITION)

.PHONY: pnr-$(PARTITION) views-$(PARTITION) picture-$(PARTITION) check-floorplan-$(PARTITION) early-$(PARTITION)

pnr-$(PARTITION): $(PARTITION_PNR)/5_place.def $(PARTITION_PNR)/6_check.passed

# Run one stage on the previous stage's database
$(PARTITION_PNR)/1_floorplan.def: $(PARTITION_NETLIST) $(PARTITION_SDC)
$(PARTITION_PNR)/2_scan_swap.def: $(PARTITION_PNR)/1_floorplan.def
$(PARTITION_PNR)/3_macros_pins.def: $(PARTITION_PNR)/2_scan_swap.def
$(PARTITION_PNR)/4_pdn.def: $(PARTITION_PNR)/3_macros_pins.def
$(PARTITION_PNR)/5_place.def: $(PARTITION_PNR)/4_pdn.def $(wildcard tools/hooks/$(PARTITION)/place.tcl)
$(addprefix $(PARTITION_PNR)/,$(addsuffix .def,$(PARTITION_STAGES))): $(PARTITION_PNR)/%.def: $(PARTITION_FLOW)/%.tcl $(PARTITION_SETTINGS)
	@mkdir -p $(PARTITION_PNR)/logs
	@echo "pnr: $*, log in $(PARTITION_PNR)/logs/$*.log"
	@$(PARTITION_ENV) laypnr -exit $< > $(PARTITION_PNR)/logs/$*.log 2>&1 || { tail -20 $(PARTITION_PNR)/logs/$*.log; exit 1; }
	@grep -E '^(floorplan|scan|macros|pins|regions|Design area|worst slack|tns)' $(PARTITION_PNR)/logs/$*.log \
	  | grep -vE 'holds [0-9]+ (flops|cells)' | sed 's/^/pnr: /' || true

# Fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or a loose supply pin
$(PARTITION_PNR)/6_check.passed: $(PARTITION_PNR)/5_place.def $(PARTITION_FLOW)/6_check.tcl flow/common/flow_checks.tcl $(PARTITION_SDC)
	@echo "pnr: 6_check, log in $(PARTITION_PNR)/logs/6_check.log"
	@rm -f $@
	@$(PARTITION_ENV) laypnr -exit $(PARTITION_FLOW)/6_check.tcl > $(PARTITION_PNR)/logs/6_check.log 2>&1; \
	  status=$$?; grep '^flow-check:' $(PARTITION_PNR)/logs/6_check.log | sed 's/^/pnr: /'; exit $$status
	@touch $@

# Write the abstract and one timing view a corner, each corner in a session of its own
views-$(PARTITION): $(addprefix $(PARTITION_VIEWS)/$(PARTITION)_,$(addsuffix .lib,$(PARTITION_CORNERS)))

$(PARTITION_VIEWS)/$(PARTITION)_%.lib: $(PARTITION_PNR)/5_place.def $(PARTITION_FLOW)/views.tcl constraints/$(PARTITION)/views.sdc
	@mkdir -p $(PARTITION_PNR)/logs
	@echo "views: $* corner, log in $(PARTITION_PNR)/logs/views_$*.log"
	@$(PARTITION_ENV) PNR_CORNER=$* VIEWS_DIR=$(PARTITION_VIEWS) laypnr -exit $(PARTITION_FLOW)/views.tcl \
	  > $(PARTITION_PNR)/logs/views_$*.log 2>&1 || { tail -20 $(PARTITION_PNR)/logs/views_$*.log; exit 1; }

$(PARTITION_VIEWS)/$(PARTITION).lef: $(PARTITION_VIEWS)/$(PARTITION)_slow.lib

# Draw the placed partition
picture-$(PARTITION): doc/images/$(PARTITION)_placed.png

doc/images/$(PARTITION)_placed.png: $(PARTITION_PNR)/5_place.def $(PARTITION_FLOW)/picture.py
	@PICTURE_DEF=$< PICTURE_PNG=$@ python3 $(PARTITION_FLOW)/picture.py 2>&1 | grep '^picture:'

# Hold the placed partition to its floorplan and scan targets
check-floorplan-$(PARTITION): $(PARTITION_PNR)/5_place.def
	@mkdir -p $(PARTITION_PNR)/logs
	@CHECK_DEF=$< openroad -exit -no_init scripts/check_floorplan.tcl > $(PARTITION_PNR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check:' $(PARTITION_PNR)/logs/check_floorplan.log; exit $$status

# Run the early sign-off items on the placed partition
early-$(PARTITION): $(PARTITION_PNR)/5_place.def
	@signoff run signoff/$(PARTITION).toml --early $< --out build/early_$(PARTITION)_placed

# Layout of the top level with laypnr, through placement

TOP_PNR_DIR := $(BUILD)/tarazed_eoc/pnr
TOP_PNR_STAGES := 1_floorplan 2_scan_swap 3_macros_pins 4_pdn 5_scan_chains 6_place
TOP_NETLIST ?= $(BUILD)/tarazed_eoc/synth/tarazed_eoc.v
TOP_PARTITION_VIEWS := $(BUILD)/eoc_partition/views
TOP_PNR_ENV := NUM_CORES=4 PNR_DIR=$(TOP_PNR_DIR) TOP_NETLIST=$(TOP_NETLIST) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS)

.PHONY: place-top picture-top early-top

place-top: $(TOP_PNR_DIR)/6_place.odb

# Each stage reads the database of the one before
$(TOP_PNR_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_PARTITION_VIEWS)/eoc_partition.lef \
  $(TOP_PARTITION_VIEWS)/eoc_partition_slow.lib $(wildcard constraints/tarazed_eoc/*.sdc)
$(TOP_PNR_DIR)/2_scan_swap.odb: $(TOP_PNR_DIR)/1_floorplan.odb
$(TOP_PNR_DIR)/3_macros_pins.odb: $(TOP_PNR_DIR)/2_scan_swap.odb
$(TOP_PNR_DIR)/4_pdn.odb: $(TOP_PNR_DIR)/3_macros_pins.odb
$(TOP_PNR_DIR)/5_scan_chains.odb: $(TOP_PNR_DIR)/4_pdn.odb
$(TOP_PNR_DIR)/6_place.odb: $(TOP_PNR_DIR)/5_scan_chains.odb

$(TOP_PNR_DIR)/%.odb: flow/tarazed_eoc/%.tcl flow/tarazed_eoc/settings.tcl flow/common/kit.tcl
	@mkdir -p $(TOP_PNR_DIR)/logs
	@echo "place-top: $*, log in $(TOP_PNR_DIR)/logs/$*.log"
	@$(TOP_PNR_ENV) laypnr -exit $< > $(TOP_PNR_DIR)/logs/$*.log 2>&1 || { tail -20 $(TOP_PNR_DIR)/logs/$*.log; exit 1; }
	@grep -E '^(floorplan|scan|macros|pins|place): ' $(TOP_PNR_DIR)/logs/$*.log || true

# Picture of the placed top
picture-top: doc/images/tarazed_eoc_placed.png

doc/images/tarazed_eoc_placed.png: $(TOP_PNR_DIR)/6_place.odb flow/tarazed_eoc/picture.py
	@mkdir -p $(@D)
	@PICTURE_DEF=$(TOP_PNR_DIR)/6_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	  python3 flow/tarazed_eoc/picture.py | grep '^picture: '

# Constraints of the placed top
early-top: $(TOP_PNR_DIR)/6_place.odb
	signoff run signoff/tarazed_eoc.toml --early $(TOP_PNR_DIR)/6_place.def --out $(BUILD)/early_top_placed

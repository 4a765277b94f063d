# Synthesis of both levels

SYNTH_LEVELS := eoc_partition tarazed_eoc
SYNTH_NETLISTS := $(foreach level,$(SYNTH_LEVELS),build/$(level)/synth/$(level).v)
SYNTH_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
RTL_SOURCES := $(wildcard rtl/*.sv)

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))

synth: $(SYNTH_NETLISTS)

synth-eoc_partition: build/eoc_partition/synth/eoc_partition.v

synth-tarazed_eoc: build/tarazed_eoc/synth/tarazed_eoc.v

# Synthesize one level and print its counts
$(SYNTH_NETLISTS): tools/synth.tcl $(RTL_SOURCES) $(wildcard constraints/*/*.sdc)
	@mkdir -p $(@D)
	@echo "synth: $(basename $(@F)), log in $(@D)/synth.log"
	@gatesyn tools/synth.tcl $(basename $(@F)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth:' $(@D)/synth.log
	@sed 's/^/synth: /' $(@D)/counts.txt

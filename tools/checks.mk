# Project checks beside sign-off

# Gate-level runs go through the simulator wrapper
export SIMULATE := tools/simulate.sh

CHECK_LEVELS := eoc_partition tarazed_eoc
CHECK_CORNERS := slow fast
CHECKS_DIR := build/checks

.PHONY: checks check-scan check-xprop check-gating check-power check-layout check-skew check-faults \
  $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-xprop-,$(CHECK_LEVELS)) \
  $(addprefix check-layout-,$(CHECK_LEVELS)) $(addprefix check-skew-,$(CHECK_LEVELS))

checks: check-scan check-xprop check-gating check-power check-layout check-skew

# Shift every scan chain of the placed or routed netlists at 20 MHz
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%:
	@bash scripts/scan_shift_sim.sh $* | grep -v 'scan: shifted'; exit $${PIPESTATUS[0]}

# No unknown control output and no failed assertion after reset, on the RTL,
# and no unknown control output on the synthesized and placed netlists
check-xprop: $(addprefix check-xprop-,$(CHECK_LEVELS))

$(addprefix check-xprop-,$(CHECK_LEVELS)): check-xprop-%:
	@bash scripts/xprop_sim.sh $* rtl
	@bash scripts/xprop_sim.sh $* synth
	@bash scripts/xprop_sim.sh $* placed

# Flops behind clock gates at each level and in the whole chip
check-gating:
	@python3 scripts/clock_gating_share.py --stage synth
	@python3 scripts/clock_gating_share.py --stage placed

# Idle against workload standard-cell power
check-power:
	@bash scripts/idle_power.sh synth
	@bash scripts/idle_power.sh routed

# Floorplan, pins and macros of the latest layouts
check-layout: $(addprefix check-layout-,$(CHECK_LEVELS))

$(addprefix check-layout-,$(CHECK_LEVELS)): check-layout-%:
	@mkdir -p $(CHECKS_DIR)/layout
	@LAYOUT_LEVEL=$* openroad -exit -no_init scripts/check_layout_targets.tcl > $(CHECKS_DIR)/layout/$*.log 2>&1; \
	  status=$$?; grep '^layout:' $(CHECKS_DIR)/layout/$*.log; exit $$status

# Skew and insertion delay at port registers after the clock tree
check-skew: $(addprefix check-skew-,$(CHECK_LEVELS))

$(addprefix check-skew-,$(CHECK_LEVELS)): check-skew-%:
	@mkdir -p $(CHECKS_DIR)/skew
	@status=0; for corner in $(CHECK_CORNERS); do \
	  SKEW_LEVEL=$* SKEW_CORNER=$$corner openroad -exit -no_init scripts/clock_skew.tcl > $(CHECKS_DIR)/skew/$*_$$corner.log 2>&1 \
	    || status=1; \
	  grep '^skew:' $(CHECKS_DIR)/skew/$*_$$corner.log; \
	done; exit $$status

# Run each check on a spoiled input, which it must fail
check-faults:
	@bash scripts/scan_shift_sim.sh eoc_partition --break | grep -v 'scan: shifted'; test $${PIPESTATUS[0]} -ne 0
	@bash scripts/xprop_sim.sh eoc_partition synth --skip-reset; test $$? -ne 0
	@python3 scripts/clock_gating_share.py --bypass-gates; test $$? -ne 0
	@LAYOUT_LEVEL=tarazed_eoc LAYOUT_BREAK=channel openroad -exit -no_init scripts/check_layout_targets.tcl 2>&1 \
	  | grep '^layout:'; test $${PIPESTATUS[0]} -ne 0
	@LAYOUT_LEVEL=tarazed_eoc LAYOUT_BREAK=keepout openroad -exit -no_init scripts/check_layout_targets.tcl 2>&1 \
	  | grep '^layout:'; test $${PIPESTATUS[0]} -ne 0
	@LAYOUT_LEVEL=eoc_partition LAYOUT_BREAK=orientation openroad -exit -no_init scripts/check_layout_targets.tcl 2>&1 \
	  | grep '^layout:'; test $${PIPESTATUS[0]} -ne 0
	@SKEW_LEVEL=eoc_partition SKEW_BREAK=late openroad -exit -no_init scripts/clock_skew.tcl 2>&1 \
	  | grep '^skew:'; test $${PIPESTATUS[0]} -ne 0
	@SKEW_LEVEL=eoc_partition SKEW_BREAK=spare openroad -exit -no_init scripts/clock_skew.tcl 2>&1 \
	  | grep '^skew:'; test $${PIPESTATUS[0]} -ne 0
	@bash scripts/idle_power.sh synth --swap; test $$? -ne 0
	@bash scripts/idle_power.sh routed --cut-spef; test $$? -ne 0
	@SPARES_LEVEL=eoc_partition SPARES_BREAK=untie openroad -exit -no_init scripts/check_spares.tcl 2>&1 \
	  | grep '^spares:'; test $${PIPESTATUS[0]} -ne 0
	@SPARES_LEVEL=eoc_partition SPARES_BREAK=open openroad -exit -no_init scripts/check_spares.tcl 2>&1 \
	  | grep '^spares:'; test $${PIPESTATUS[0]} -ne 0
	@echo "faults: every check failed on its spoiled input"

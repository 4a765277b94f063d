# Equivalence of the partition netlist with its RTL

EQUIV_DIR := build/equiv/eoc_partition
# The last netlist of the partition's flow: placed, with scan chains stitched
EQUIV_NETLIST := build/eoc_partition/pnr/5_place.v

.PHONY: equiv equiv-eoc_partition

equiv-eoc_partition: equiv

$(EQUIV_NETLIST): build/eoc_partition/pnr/5_place.def

equiv: $(EQUIV_DIR)/passed

# Prove the synthesized partition against a reference written from the RTL.
# eqcheck refuses inputs in its working folder and paths through a link, so it
# runs in the real folder with its inputs in in/.
$(EQUIV_DIR)/passed: $(EQUIV_NETLIST) tools/equiv_job.tcl
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from the RTL"
	@gatesyn ref --top eoc_partition $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "equiv: netlist without scan outputs"
	@sed -E -e '/^[[:space:]]*scan_out,[[:space:]]*$$/d' -e 's/,[[:space:]]*scan_out\)/)/' -e 's/^([[:space:]]*)output (\[[0-9:]+\] )?scan_out;/\1wire \2scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@rm -rf $(EQUIV_DIR)/in/hints
	@cp -r build/eoc_partition/synth/hints $(EQUIV_DIR)/in/hints
	@tclsh tools/equiv_job.tcl eoc_partition core_clk $(SYNTH_LIBS) > $(EQUIV_DIR)/job.yaml
	@echo "equiv: eqcheck, log in $(EQUIV_DIR)/eqcheck.txt"
	@rm -f $@
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.txt 2>&1 || { tail -5 eqcheck.txt; exit 1; }
	@grep -o 'Verdict: [A-Z]*[^:]*' $(EQUIV_DIR)/eqcheck.txt | sed 's/^/equiv: /'
	@touch $@

# Equivalence of the mutation check's survivors with the RTL

MUTANT_JOBS := $(sort $(wildcard tools/mutants/*.job))
MUTANT_CONTROLS := $(sort $(wildcard tools/mutants/control/*.job))

.PHONY: prove-mutants prove-mutants-controls

# Prove every survivor, then list the verdicts and fail on any that is not proved
prove-mutants:
	@test -n "$(MUTANT_JOBS)" || { echo "prove-mutants: no jobs in tools/mutants"; exit 1; }
	@failed=0; for job in $(MUTANT_JOBS); do rm -f build/mutants/$$(basename $$job .job)/verdict.txt; \
	  bash tools/mutants/prove.sh $$job || failed=1; done; \
	  echo "prove-mutants: verdicts and seconds"; \
	  for job in $(MUTANT_JOBS); do name=$$(basename $$job .job); \
	    printf '  %-22s %s\n' $$name "$$(cat build/mutants/$$name/verdict.txt 2>/dev/null || echo MISSING)"; done; \
	  exit $$failed

# Each control is a change that does show, so the proof of each must fail with a difference
prove-mutants-controls:
	@test -n "$(MUTANT_CONTROLS)" || { echo "prove-mutants: no controls in tools/mutants/control"; exit 1; }
	@failed=0; for job in $(MUTANT_CONTROLS); do bash tools/mutants/prove.sh $$job; status=$$?; \
	  if [ $$status = 1 ]; then echo "prove-mutants: $$(basename $$job .job): refused, as it must be"; \
	  else echo "prove-mutants: $$(basename $$job .job): not refused (exit $$status)"; failed=1; fi; done; \
	  exit $$failed

# Show the in-flight survivor's difference at the sorter, where time_now may jump
.PHONY: trace-in-flight

trace-in-flight:
	@mkdir -p build/mutants/in_flight_trace
	@sed -e "$$(sed -n 's/^change //p' tools/mutants/done_load_in_flight.job)" -e 's/^module bin_sorter (/module bin_sorter_mutant (/' \
	  rtl/bin_sorter.sv > build/mutants/in_flight_trace/bin_sorter_mutant.sv
	@poppy sim rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.sv rtl/bin_sorter.sv build/mutants/in_flight_trace/bin_sorter_mutant.sv tools/mutants/in_flight_trace_tb.sv \
	  --top in_flight_trace_tb --seed 1 --threads 1 > build/mutants/in_flight_trace/sim.log 2>&1; status=$$?; \
	  grep '^trace:\|ERROR' build/mutants/in_flight_trace/sim.log; exit $$status

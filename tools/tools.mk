# Tool commands

THREADS ?= 6
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

export FLOW_HOOKS := tools/hooks

# Messages that stop a layout stage: SDC objects that match nothing
PNR_STOP_CODES := STA-0366|STA-0349|STA-0350|STA-0351|STA-0352|STA-0471

# Notes that the constraint check may print and that report no gap.
# STA-3792 says that a block's model cannot tie together two of its input
# pins on one net, as the top's slot bus into sw_save_slot and sw_load_slot.
export FLOW_SETUP_NOTES := STA-3792

# $(call run_synth,LOG)
define run_synth
	@echo "synth: $(SYNTH_TOP) -> $(SYNTH_NETLIST)"
	@$(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }
	@grep -E "FLOW-040|^cells |^area " $(1) || true
endef

# $(call run_pnr,SCRIPT,LOG[,VARIABLES])
define run_pnr
	@echo "layout: $(1) -> $(2)"
	@env $(3) $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }
	@if grep -E "$(PNR_STOP_CODES)" $(2); then echo "layout: $(1) reads constraints that match nothing"; exit 1; fi
	@grep -E "^(floorplan|pdn|scan|place|cts|repair|groute|route|fill|final|views|flow):|worst slack|^tns" $(2) || true
endef

# $(call congestion_report,LOG,REPORT): the global router's last table of
# use by layer, and its overflow
define congestion_report
	@sed -n '/GRT-9038/p; /GRT-0096/,/GRT-0014/p' $(1) > $(2)
	@grep -E "GRT-9011|^Total" $(2)
endef

# $(call run_check,SCRIPT,LOG,VARIABLES), for a check that prints its own verdict
define run_check
	@status=0; env $(3) $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|INFO|check:)|Error" $(2) || true; exit $$status
endef

# Equivalence check
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 600

# $(call equiv_reference,TOP,FILES,MACROS,LIBRARIES,OUTPUTS_LEFT_OUT,REFERENCE)
define equiv_reference
	@echo "equiv: reference $(6) from the RTL"
	@$(SYNTH) ref --top $(1) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(3)) \
	    $(addprefix --remove-port ,$(5)) --findings $(6).findings -o $(6) $(2) > $(6).log 2>&1 || { tail -20 $(6).log; exit 1; }
	@grep -E "^(x|z|undriven|latch|async|full_case|parallel_case|init) " $(6).findings || true
endef

# $(call equiv_job,FOLDER,NAME,CANDIDATE)
# The reference lies in FOLDER/ref and the stages of synthesis, where they
# were copied, in FOLDER/stages.
define equiv_job
	@python3 tools/eqcheck_job.py --design designs/$(DESIGN).json --folder $(1) --name $(2) \
	    --golden ref/$(DESIGN).v --candidate $(3) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --constant ,$(EQUIV_CONSTANTS)) $$(test -d $(1)/stages && echo --hints stages) \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
endef

# $(call run_equiv,FOLDER,NAME,EXIT)
# eqcheck exits 0 on a proof, 1 on a difference and 2 to 5 with no answer.
# The call fails unless the exit is EXIT.
define run_equiv
	@echo "equiv: eqcheck $(2).yaml in $(1), $(EQUIV_THREADS) threads, at most $(EQUIV_WALL) s"
	@cd $(1) || exit 1; start=$$(date +%s.%N); status=0; \
	$(EQUIV) --config $(2).yaml > out/$(2).out 2>&1 || status=$$?; \
	grep -h "Verdict:" out/$(2).out | sed 's/^.*\[eqcheck\] //' || tail -5 out/$(2).out; \
	if [ $$status -ne 0 ] && [ -f out/$(2).json ]; then \
	    python3 -c 'import json, sys; print("equiv:", json.load(open(sys.argv[1]))["why"])' out/$(2).json || true; fi; \
	echo "equiv: eqcheck exit $$status after $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s"; \
	test $$status -eq $(3)
endef

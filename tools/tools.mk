# Tool commands

THREADS ?= 8
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

export FLOW_HOOKS := tools/hooks

# Messages that stop a layout stage: SDC objects that match nothing
PNR_STOP_CODES := STA-0366|STA-0349|STA-0350|STA-0351|STA-0352|STA-0471

# $(call run_synth,LOG)
define run_synth
	@echo "synth: $(SYNTH_TOP) -> $(SYNTH_NETLIST)"
	@$(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }
	@grep -E "FLOW-040|^cells |^area " $(1) || true
endef

# $(call run_pnr,SCRIPT,LOG)
define run_pnr
	@echo "layout: $(1) -> $(2)"
	@$(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }
	@if grep -E "$(PNR_STOP_CODES)" $(2); then echo "layout: $(1) reads constraints that match nothing"; exit 1; fi
	@grep -E "^(floorplan|pdn|scan|place|flow):|worst slack|^tns" $(2) || true
endef

# $(call run_check,SCRIPT,LOG,VARIABLES), for a check that prints its own verdict
define run_check
	@status=0; env $(3) $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|INFO|check:)|Error" $(2) || true; exit $$status
endef

# sokcho-rxe build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# The tile's stages; those of rxe_top join under build/rxe_top
DESIGN := rxe_tile
B      := build/$(DESIGN)

export FLOW_DESIGN  := $(DESIGN)
export FLOW_BUILD   := $(B)
export FLOW_THREADS := $(THREADS)
export FLOW_HOME    ?= /opt/orfs/flow

# RTL of the tile, from its design file once it exists
TILE_JSON := designs/rxe_tile.json
ifneq ($(wildcard $(TILE_JSON)),)
TILE_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
TILE_INCLUDE ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(TILE_JSON))
else
TILE_FILES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
endif

# UNITS is passed to synthesis only when given, else the RTL's default holds
UNITS ?=

.PHONY: all synth floorplan pdn scan gplace stitch place check-floorplan check-floorplan-selftest clean-tile FORCE
all: place

# Content stamps
# A stage runs again only when the content of its inputs changes. Each
# stamp holds the inputs' sums and settings, and is rewritten only when
# they differ, so that make sees a new date on the stamp alone.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Synthesis
SYNTH_INPUTS := $(TILE_FILES) tools/synth.tcl tools/tools.mk constraints/rxe_tile.sdc
synth: $(B)/1_synth.v

$(B)/stamps/1_synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),UNITS=$(UNITS) $(TILE_FILES))

$(B)/1_synth.v: export SYNTH_TOP     := rxe_tile
$(B)/1_synth.v: export SYNTH_FILES   := $(TILE_FILES)
$(B)/1_synth.v: export SYNTH_INCLUDE := $(TILE_INCLUDE)
$(B)/1_synth.v: export SYNTH_SDC     := constraints/rxe_tile.sdc
$(B)/1_synth.v: export SYNTH_NETLIST := $(B)/1_synth.v
$(B)/1_synth.v: export SYNTH_REPORTS := $(B)/reports
$(B)/1_synth.v: export SYNTH_THREADS := $(THREADS)
$(B)/1_synth.v: export SYNTH_MACROS  := fakeram7_256x32 fakeram7_64x256
$(B)/1_synth.v: export SYNTH_RESETS  := rst_n
$(B)/1_synth.v: export SYNTH_PARAMS  := $(if $(UNITS),UNITS=$(UNITS))
$(B)/1_synth.v: export LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(B)/1_synth.v: $(B)/stamps/1_synth.sha
	@mkdir -p $(B)/logs $(B)/reports
	$(call run_synth,$(B)/logs/1_synth.log)

# Layout stages, each from the checkpoint of the one before
FLOW_COMMON := flow/load.tcl flow/$(DESIGN).cfg.tcl constraints/$(DESIGN).sdc tools/tools.mk $(wildcard tools/hooks/*.tcl)

# $(call layout_stage,NAME,SCRIPT,INPUT)
define layout_stage
$(B)/stamps/$(1).sha: $(3) FORCE
	$$(call stamp,$(3) $(2) $(FLOW_COMMON))

$(B)/$(1).odb: $(B)/stamps/$(1).sha
	@mkdir -p $(B)/logs
	$$(call run_pnr,$(2),$(B)/logs/$(1).log)
endef

$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,$(B)/1_synth.v))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(B)/2_floorplan.odb))
$(eval $(call layout_stage,4_scan,flow/scan_swap.tcl,$(B)/3_pdn.odb))
$(eval $(call layout_stage,5_1_gplace,flow/global_place.tcl,$(B)/4_scan.odb))
$(eval $(call layout_stage,5_2_stitch,flow/scan_stitch.tcl,$(B)/5_1_gplace.odb))
$(eval $(call layout_stage,5_3_place,flow/detail_place.tcl,$(B)/5_2_stitch.odb))

floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
gplace: $(B)/5_1_gplace.odb
stitch: $(B)/5_2_stitch.odb
place: $(B)/5_3_place.odb

# Floorplan and scan check
check-floorplan: $(B)/2_floorplan.odb $(B)/5_3_place.odb
	@echo "check: floorplan"
	$(call run_check,scripts/check_floorplan.tcl,$(B)/logs/check_floorplan.log,CHECK_STAGE=floorplan CHECK_DEF=$(B)/2_floorplan.def)
	@echo "check: placed"
	$(call run_check,scripts/check_floorplan.tcl,$(B)/logs/check_placed.log,CHECK_STAGE=placed CHECK_DEF=$(B)/5_3_place.def)

# The check must pass the floorplan as built and fail a copy with one
# context macro turned
check-floorplan-selftest: $(B)/2_floorplan.odb
	@mkdir -p $(B)/selftest
	@awk '!done && /fakeram7_64x256 \+ FIXED .* FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' \
	    $(B)/2_floorplan.def > $(B)/selftest/turned_macro.def
	@! cmp -s $(B)/2_floorplan.def $(B)/selftest/turned_macro.def
	@echo "selftest: check on the floorplan as built"
	@CHECK_STAGE=floorplan CHECK_DEF=$(B)/2_floorplan.def \
	    $(PNR) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(B)/logs/selftest_clean.log 2>&1 \
	    || { grep "^FAIL" $(B)/logs/selftest_clean.log; echo "selftest: FAIL, the clean floorplan fails"; exit 1; }
	@echo "selftest: check on a copy with one context macro unmirrored"
	@if CHECK_STAGE=floorplan CHECK_DEF=$(B)/selftest/turned_macro.def \
	    $(PNR) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(B)/logs/selftest.log 2>&1; then \
	    echo "selftest: FAIL, the check passed a turned macro"; exit 1; fi
	@grep -E "^FAIL context_" $(B)/logs/selftest.log
	@echo "selftest: PASS, the check refused the turned macro"

clean-tile:
	rm -rf $(B)

# Integration targets
SIGNOFF ?= signoff
SO_OUT  := build/signoff

.PHONY: test cases model-check bench-tile bench-top early-tile early-top

# Reference model and its committed cases
cases:
	python3 model/gen_cases.py

model-check:
	@echo "model: self-checks"
	python3 model/check_model.py
	@echo "model: committed cases"
	python3 model/check_cases.py

# Sources, bench and mutants, without layout
bench-tile:
	$(SIGNOFF) run signoff/rxe_tile.toml --only lock,design,bench --out $(SO_OUT)/bench_tile

bench-top:
	$(SIGNOFF) run signoff/rxe_top.toml --only lock,design,bench --out $(SO_OUT)/bench_top

# Constraints and taps before routing
early-tile: build/rxe_tile/5_3_place.odb
	$(SIGNOFF) run signoff/rxe_tile.toml --early build/rxe_tile/5_3_place.def --out $(SO_OUT)/early_tile

# The test that CI runs on every landing
test: model-check bench-tile bench-top
	$(MAKE) DESIGN=rxe_tile place check-floorplan check-floorplan-selftest
	$(MAKE) early-tile

# sokcho-rxe build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Stepping: left empty, the targets build the released layouts of base,
# eco1 and eco2. STEPPING=b0 builds stepping B0 from synthesis, under
# build/b0, from its own design files and with its own settings in
# flow/LEVEL_b0.cfg.tcl, read after the base's.
STEPPING ?=
STEP_B   := build$(if $(STEPPING),/$(STEPPING))
export FLOW_STEPPING := $(STEPPING)

# The tile's stages; those of rxe_top join under build/rxe_top
DESIGN := rxe_tile
B      := $(STEP_B)/$(DESIGN)

export FLOW_DESIGN  := $(DESIGN)
export FLOW_BUILD   := $(B)
export FLOW_THREADS := $(THREADS)
export FLOW_HOME    ?= /opt/orfs/flow

# RTL of the tile, from its design file once it exists
TILE_JSON := designs/rxe_tile$(if $(STEPPING),_$(STEPPING)).json
ifneq ($(wildcard $(TILE_JSON)),)
TILE_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
TILE_INCLUDE ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(TILE_JSON))
else
TILE_FILES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
endif

# RTL of the top, from its design file once it exists
TOP_JSON := $(if $(STEPPING),design_$(STEPPING).json,$(firstword $(wildcard designs/rxe_top.json design.json)))
ifneq ($(TOP_JSON),)
TOP_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
TOP_INCLUDE ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(TOP_JSON))
else
TOP_FILES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv)
endif

# UNITS is passed to synthesis only when given, else the RTL's default holds
UNITS ?=

# Views of the tile, from its final layout once that exists
ifneq ($(wildcard $(STEP_B)/rxe_tile/6_final.odb),)
TILE_LAYOUT ?= $(STEP_B)/rxe_tile/6_final.odb
endif

# Views of the tile, from its latest layout
TILE_B       := $(STEP_B)/rxe_tile
TILE_LAYOUT  ?= $(TILE_B)/5_3_place.odb
TILE_VIEWS   := $(TILE_B)/views
VIEW_CORNERS := SS TT FF
TILE_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/rxe_tile_$(corner).lib)
TILE_LEF     := $(TILE_VIEWS)/rxe_tile.lef

# A stepping's settings of each level
STEP_CFG_rxe_tile := $(if $(STEPPING),flow/rxe_tile_$(STEPPING).cfg.tcl)
STEP_CFG_rxe_top  := $(if $(STEPPING),flow/rxe_top_$(STEPPING).cfg.tcl)

# A stepping's top takes the stepping's tile views
ifneq ($(STEPPING),)
export FLOW_BLOCK_VIEWS ?= $(TILE_VIEWS)
endif

# Settings of each level
ifeq ($(DESIGN),rxe_top)
SYNTH_SOURCES  := $(TOP_FILES)
SYNTH_INCDIRS  := $(TOP_INCLUDE)
SYNTH_MEMORIES := fakeram_256x64 fakeram7_128x64
SYNTH_RESET    := rst_n presetn
SYNTH_HARDENED := rxe_tile $(TILE_VIEWS)/rxe_tile_SS.lib
SYNTH_BARRED   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*
LEVEL_VIEWS    := $(TILE_LEF) $(TILE_LIBS)
FLOORPLAN_TCL  := flow/top_floorplan.tcl
PDN_TCL        := flow/top_pdn.tcl
GDS_MACROS     := fakeram_256x64 fakeram7_128x64
GDS_BLOCKS     := $(TILE_B)/6_final.gds
GDS_BLOCK_LEFS := $(TILE_LEF)
GDS_EMPTY      := $(GDS_MACROS) fakeram7_64x256 fakeram7_256x32
PICTURE        := $(B)/top.png
PICTURE_LAYERS := 40 50 60 70
PICTURE_WIDTH  := 420
else
SYNTH_SOURCES  := $(TILE_FILES)
SYNTH_INCDIRS  := $(TILE_INCLUDE)
SYNTH_MEMORIES := fakeram7_256x32 fakeram7_64x256
SYNTH_RESET    := rst_n
SYNTH_HARDENED :=
SYNTH_BARRED   :=
LEVEL_VIEWS    :=
FLOORPLAN_TCL  := flow/floorplan.tcl
PDN_TCL        := flow/pdn.tcl
GDS_MACROS     := fakeram7_64x256 fakeram7_256x32
GDS_BLOCKS     :=
GDS_BLOCK_LEFS :=
GDS_EMPTY      := $(GDS_MACROS)
PICTURE        := $(B)/tile.png
PICTURE_LAYERS := 30 40 50 60
PICTURE_WIDTH  := 900
endif

.PHONY: all synth floorplan pdn scan gplace stitch place cts groute route fill final picture check-floorplan check-floorplan-selftest clean-tile tile-views clean-top FORCE
all: place

# Content stamps
# A stage runs again only when the content of its inputs changes. Each
# stamp holds the inputs' sums and settings, and is rewritten only when
# they differ, so that make sees a new date on the stamp alone. The new
# sums go to a file of the shell's own, because the revisions' sign-off
# chains run side by side and read the same stamps.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo "$(2)"; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Synthesis
SYNTH_INPUTS := $(SYNTH_SOURCES) tools/synth.tcl tools/tools.mk constraints/$(DESIGN).sdc $(word 2,$(SYNTH_HARDENED))
synth: $(B)/1_synth.v

$(B)/stamps/1_synth.sha: $(word 2,$(SYNTH_HARDENED)) $(if $(STEPPING),$(STEP_B)/src/applied) FORCE
	$(call stamp,$(SYNTH_INPUTS),UNITS=$(UNITS) $(SYNTH_SOURCES))

# A stepping's sources: the frozen tree with the patches of eco1, eco2 and
# the stepping applied, made by the late changes' rule
ifneq ($(STEPPING),)
$(STEP_B)/src/applied: FORCE
	@$(MAKE) --no-print-directory eco-src REV=$(STEPPING) STEPPING=
endif

$(B)/1_synth.v: export SYNTH_TOP      := $(DESIGN)
$(B)/1_synth.v: export SYNTH_FILES    := $(SYNTH_SOURCES)
$(B)/1_synth.v: export SYNTH_INCLUDE  := $(SYNTH_INCDIRS)
$(B)/1_synth.v: export SYNTH_SDC      := constraints/$(DESIGN).sdc
$(B)/1_synth.v: export SYNTH_NETLIST  := $(B)/1_synth.v
$(B)/1_synth.v: export SYNTH_REPORTS  := $(B)/reports
$(B)/1_synth.v: export SYNTH_THREADS  := $(THREADS)
$(B)/1_synth.v: export SYNTH_MACROS   := $(SYNTH_MEMORIES)
$(B)/1_synth.v: export SYNTH_RESETS   := $(SYNTH_RESET)
$(B)/1_synth.v: export SYNTH_BLOCKS   := $(SYNTH_HARDENED)
$(B)/1_synth.v: export SYNTH_DONT_USE := $(SYNTH_BARRED)
$(B)/1_synth.v: export SYNTH_PARAMS   := $(if $(UNITS),UNITS=$(UNITS))
$(B)/1_synth.v: export LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(B)/1_synth.v: $(B)/stamps/1_synth.sha
	@mkdir -p $(B)/logs $(B)/reports
	$(call run_synth,$(B)/logs/1_synth.log)

# Layout stages, each from the checkpoint of the one before
FLOW_COMMON := flow/load.tcl flow/$(DESIGN).cfg.tcl $(STEP_CFG_$(DESIGN)) $(if $(STEPPING),flow/macro_gates.tcl) constraints/$(DESIGN).sdc tools/tools.mk $(wildcard tools/hooks/*.tcl) $(LEVEL_VIEWS)

# $(call layout_stage,NAME,SCRIPT,INPUT)
define layout_stage
$(B)/stamps/$(1).sha: $(3) $(LEVEL_VIEWS) FORCE
	$$(call stamp,$(3) $(2) $(FLOW_COMMON))

$(B)/$(1).odb: $(B)/stamps/$(1).sha
	@mkdir -p $(B)/logs
	$$(call run_pnr,$(2),$(B)/logs/$(1).log)
endef

$(eval $(call layout_stage,2_floorplan,$(FLOORPLAN_TCL),$(B)/1_synth.v))
$(eval $(call layout_stage,3_pdn,$(PDN_TCL),$(B)/2_floorplan.odb))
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

# Clock tree, routing and fill
$(eval $(call layout_stage,6_cts,flow/cts.tcl,$(B)/5_3_place.odb))
$(eval $(call layout_stage,6_repair,flow/cts_repair.tcl,$(B)/6_cts.odb))
$(eval $(call layout_stage,7_1_groute,flow/global_route.tcl,$(B)/6_repair.odb))
$(eval $(call layout_stage,7_2_route,flow/detail_route.tcl,$(B)/7_1_groute.odb))
$(eval $(call layout_stage,8_fill,flow/fill.tcl,$(B)/7_2_route.odb))
$(eval $(call layout_stage,6_final,flow/final.tcl,$(B)/8_fill.odb))

cts: $(B)/6_repair.odb
groute: $(B)/reports/7_1_groute_congestion.txt
route: $(B)/7_2_route.odb
fill: $(B)/8_fill.odb
final: $(B)/6_final.gds $(B)/reports/7_1_groute_congestion.txt
picture: $(PICTURE)

$(B)/reports/7_1_groute_congestion.txt: $(B)/7_1_groute.odb
	$(call congestion_report,$(B)/logs/7_1_groute.log,$@)

# GDS, streamed from the final DEF and merged with the kit's cells and the
# hardened blocks' own GDS
# The blocks' files are named by absolute path, because the reader takes
# a relative LEF path from the DEF's folder.
KLAYOUT    ?= klayout
PLATFORM   := $(FLOW_HOME)/platforms/asap7
GDS_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(GDS_MACROS),$(PLATFORM)/lef/$(macro).lef) $(abspath $(GDS_BLOCK_LEFS))
GDS_CELLS  := $(foreach vt,L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(GDS_BLOCKS))

ifneq ($(DESIGN),rxe_tile)
$(GDS_BLOCKS): FORCE
	@$(MAKE) --no-print-directory DESIGN=rxe_tile $@
endif

$(B)/6_final.gds: $(B)/6_final.odb flow/stream_gds.py $(GDS_BLOCKS)
	@echo "gds: $(B)/6_final.def -> $@"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd def_file=$(B)/6_final.def -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
	    -rd "allowed_empty=$(GDS_EMPTY)" -rd pin_datatype=251 -rd out_file=$(@:.gds=.part.gds) \
	    > $(B)/logs/6_final_gds.log 2>&1 || { tail -20 $(B)/logs/6_final_gds.log; exit 1; }
	@grep "^gds:" $(B)/logs/6_final_gds.log
	@mv $(@:.gds=.part.gds) $@

# Picture of the routed layout on its upper signal layers, held under 200 kB
$(PICTURE): $(B)/6_final.odb flow/picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/picture.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd def_file=$(B)/6_final.def -rd "lef_files=$(GDS_LEFS)" -rd layer_file=$(PLATFORM)/KLayout/asap7.lyp \
	    -rd outline_layer=235 -rd "shown_layers=$(PICTURE_LAYERS)" -rd picture_width=$(PICTURE_WIDTH) -rd out_file=$@ \
	    > $(B)/logs/$(basename $(notdir $@))_png.log 2>&1 || { tail -20 $(B)/logs/$(basename $(notdir $@))_png.log; exit 1; }
	@grep "^picture:" $(B)/logs/$(basename $(notdir $@))_png.log
	@test $$(stat -c %s $@) -lt 200000 || { echo "picture: $@ is 200 kB or more"; rm $@; exit 1; }

# Floorplan and scan check
check-floorplan: $(B)/2_floorplan.odb $(B)/5_3_place.odb
	@echo "check: floorplan"
	$(call run_check,scripts/check_floorplan.tcl,$(B)/logs/check_floorplan.log,CHECK_STAGE=floorplan CHECK_DEF=$(B)/2_floorplan.def)
	@echo "check: placed"
	$(call run_check,scripts/check_floorplan.tcl,$(B)/logs/check_placed.log,CHECK_STAGE=placed CHECK_DEF=$(B)/5_3_place.def)

# The check must pass the floorplan as built and fail a broken copy: in
# the tile one context macro turned, at the top the pins of lanes 0 and 1
# swapped
ifeq ($(DESIGN),rxe_top)
SELFTEST_BROKEN := two lane groups swapped
SELFTEST_FAILS  := ^FAIL pins_
define selftest_edit
	@awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	    pins { gsub(/nfa0_/, "nfaX_"); gsub(/nfa1_/, "nfa0_"); gsub(/nfaX_/, "nfa1_") } { print }' $(1) > $(2)
endef
else
SELFTEST_BROKEN := one context macro unmirrored
SELFTEST_FAILS  := ^FAIL context_
define selftest_edit
	@awk '!done && /fakeram7_64x256 \+ FIXED .* FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' $(1) > $(2)
endef
endif

check-floorplan-selftest: $(B)/2_floorplan.odb
	@mkdir -p $(B)/selftest
	$(call selftest_edit,$(B)/2_floorplan.def,$(B)/selftest/broken.def)
	@! cmp -s $(B)/2_floorplan.def $(B)/selftest/broken.def
	@echo "selftest: check on the floorplan as built"
	@CHECK_STAGE=floorplan CHECK_DEF=$(B)/2_floorplan.def \
	    $(PNR) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(B)/logs/selftest_clean.log 2>&1 \
	    || { grep "^FAIL" $(B)/logs/selftest_clean.log; echo "selftest: FAIL, the clean floorplan fails"; exit 1; }
	@echo "selftest: check on a copy with $(SELFTEST_BROKEN)"
	@if CHECK_STAGE=floorplan CHECK_DEF=$(B)/selftest/broken.def \
	    $(PNR) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(B)/logs/selftest.log 2>&1; then \
	    echo "selftest: FAIL, the check passed a copy with $(SELFTEST_BROKEN)"; exit 1; fi
	@grep -E "$(SELFTEST_FAILS)" $(B)/logs/selftest.log
	@echo "selftest: PASS, the check refused the copy with $(SELFTEST_BROKEN)"

clean-tile:
	rm -rf $(TILE_B)

clean-top:
	rm -rf build/rxe_top

# Tile views
# Each corner's Liberty is written in a session with that corner alone, and
# the LEF abstract in the slow one. The routed tile gives them its tree and
# the extracted wires of each corner's SPEF, while the placed tile gives
# ideal clocks and estimated wires.
tile-views: $(TILE_LEF) $(TILE_LIBS)

ifneq ($(DESIGN),rxe_tile)
$(TILE_LAYOUT): FORCE
	@$(MAKE) --no-print-directory DESIGN=rxe_tile $(TILE_LAYOUT)
endif

$(TILE_VIEWS)/stamps/views.sha: $(TILE_LAYOUT) FORCE
	$(call stamp,$(TILE_LAYOUT) flow/views.tcl flow/load.tcl flow/rxe_tile.cfg.tcl $(STEP_CFG_rxe_tile) constraints/rxe_tile.sdc tools/tools.mk)

# $(call tile_view,CORNER)
define tile_view
$(TILE_VIEWS)/rxe_tile_$(1).lib: $(TILE_VIEWS)/stamps/views.sha
	@mkdir -p $(TILE_VIEWS)/logs
	$$(call run_pnr,flow/views.tcl,$(TILE_VIEWS)/logs/views_$(1).log,FLOW_DESIGN=rxe_tile FLOW_BUILD=$(TILE_B) FLOW_CORNER=$(1) VIEW_SOURCE=$(TILE_LAYOUT))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call tile_view,$(corner))))

$(TILE_LEF): $(TILE_VIEWS)/rxe_tile_SS.lib
	@test -f $@

# Hand-off views of every revision
# The top's Liberty is written one corner a session and its LEF in the slow
# one, as the tile's are, and its constraints one mode a session. Each
# level's layout, netlist and views are then gathered in a folder of its own.
TOP_B     := $(STEP_B)/rxe_top
TOP_VIEWS := $(TOP_B)/views
TOP_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/rxe_top_$(corner).lib)
TOP_SDCS  := $(foreach mode,func shift,$(TOP_VIEWS)/rxe_top_$(mode).sdc)
HANDOFF   := build/handoff/$(if $(STEPPING),$(STEPPING),base)

.PHONY: handoff
$(TOP_VIEWS)/stamps/views.sha: FORCE
	@$(MAKE) --no-print-directory DESIGN=rxe_top final
	$(call stamp,$(TOP_B)/6_final.odb $(TILE_LIBS) flow/views.tcl flow/write_sdc.tcl flow/load.tcl flow/rxe_top.cfg.tcl $(STEP_CFG_rxe_top) constraints/rxe_top.sdc tools/tools.mk)

# $(call top_view,CORNER)
define top_view
$(TOP_VIEWS)/rxe_top_$(1).lib: $(TOP_VIEWS)/stamps/views.sha
	@mkdir -p $(TOP_VIEWS)/logs
	$$(call run_pnr,flow/views.tcl,$(TOP_VIEWS)/logs/views_$(1).log,FLOW_DESIGN=rxe_top FLOW_BUILD=$(TOP_B) FLOW_CORNER=$(1) VIEW_SOURCE=$(TOP_B)/6_final.odb)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner))))

# $(call top_sdc,MODE)
define top_sdc
$(TOP_VIEWS)/rxe_top_$(1).sdc: $(TOP_VIEWS)/rxe_top_SS.lib
	$$(call run_pnr,flow/write_sdc.tcl,$(TOP_VIEWS)/logs/sdc_$(1).log,FLOW_DESIGN=rxe_top FLOW_BUILD=$(TOP_B) SIGNOFF_MODE=$(1) VIEW_SOURCE=$(TOP_B)/6_final.odb)
endef
$(foreach mode,func shift,$(eval $(call top_sdc,$(mode))))

handoff: tile-views $(TOP_LIBS) $(TOP_SDCS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/rxe_tile $(HANDOFF)/rxe_top
	@for level in rxe_tile rxe_top; do \
	    cp $(STEP_B)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $(STEP_B)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $(STEP_B)/$$level/views/$$level.lef $(STEP_B)/$$level/views/$${level}_*.lib $(STEP_B)/$$level/views/$${level}_*.spef $(HANDOFF)/$$level/; \
	done
	@cp $(TOP_SDCS) $(HANDOFF)/rxe_top/
	@echo "handoff: the $(if $(STEPPING),$(STEPPING) stepping,base revision)'s views in $(HANDOFF)"
	@ls $(HANDOFF)/rxe_tile $(HANDOFF)/rxe_top
ifeq ($(STEPPING),)
	@for revision in eco1 eco2; do $(MAKE) --no-print-directory eco-handoff REV=$$revision || exit 1; done
	@$(MAKE) --no-print-directory handoff STEPPING=b0
endif

# Integration targets
SIGNOFF ?= signoff
SO_OUT  := build/signoff
SIGNOFF_JOBS ?= 12

.PHONY: test cases model-check bench-tile bench-top early-tile early-top power-sources

# Reference model and its committed cases
cases:
	python3 model/gen_cases.py

model-check:
	@echo "model: self-checks"
	python3 model/check_model.py
	@echo "model: committed cases"
	python3 model/check_cases.py

# Sources, bench, mutants and coverage (from the RTL freeze on), without layout
bench-tile:
	$(SIGNOFF) run signoff/rxe_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SO_OUT)/bench_tile

bench-top:
	$(SIGNOFF) run signoff/rxe_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SO_OUT)/bench_top

# Constraints and taps before routing
early-tile: build/rxe_tile/5_3_place.odb
	$(SIGNOFF) run signoff/rxe_tile.toml --early build/rxe_tile/5_3_place.def --out $(SO_OUT)/early_tile

early-top: build/rxe_top/5_3_place.odb
	$(SIGNOFF) run signoff/rxe_top.toml --early build/rxe_top/5_3_place.def --out $(SO_OUT)/early_top

# Bump sources of the top's grid, for the sign-off configuration
power-sources: build/rxe_top/3_pdn.odb
	{ echo "# Generated by flow/top_pdn.tcl (make DESIGN=rxe_top pdn), copied here by make power-sources"; \
	  cat build/rxe_top/power_sources.toml; } > signoff/rxe_top.power.toml

# Full sign-off: rebuild every level of every revision to GDS, then judge
# each level and run the project's own checks. The base and the two late
# revisions are judged side by side, each in a log of its own. Every check
# runs even when one before it fails, and the summary at the end names each
# result. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS    ?=
SIGNOFF_REV_JOBS ?= 4
SIGNOFF_RUN       = $(SIGNOFF) run $(SIGNOFF_FLAGS) -j $(SIGNOFF_REV_JOBS)

SIGNOFF_CHECKS_base = \
	"sign-off rxe_tile|$(SIGNOFF_RUN) signoff/rxe_tile.toml --out $(SO_OUT)/rxe_tile" \
	"sign-off rxe_top|$(SIGNOFF_RUN) signoff/rxe_top.toml --out $(SO_OUT)/rxe_top" \
	"flat timing|$(MAKE) flat-timing" \
	"scan shift rxe_tile|$(MAKE) DESIGN=rxe_tile scan-shift SIM_NETLIST=build/rxe_tile/6_final.v" \
	"scan shift rxe_top|$(MAKE) DESIGN=rxe_top scan-shift SIM_NETLIST=build/rxe_top/6_final.v SIM_TILE_NETLIST=build/rxe_tile/6_final.v" \
	"four-state rxe_tile|$(MAKE) DESIGN=rxe_tile four-state SIM_NETLIST=build/rxe_tile/6_final.v" \
	"four-state rxe_top|$(MAKE) DESIGN=rxe_top four-state SIM_NETLIST=build/rxe_top/6_final.v SIM_TILE_NETLIST=build/rxe_tile/6_final.v" \
	"SLVT share rxe_tile|$(MAKE) DESIGN=rxe_tile slvt-share" \
	"SLVT share rxe_top|$(MAKE) DESIGN=rxe_top slvt-share" \
	"floorplan rxe_tile|$(MAKE) DESIGN=rxe_tile check-floorplan" \
	"floorplan rxe_top|$(MAKE) DESIGN=rxe_top check-floorplan" \
	"clock figures rxe_tile|$(MAKE) DESIGN=rxe_tile clock-figures clock-figures-selftest" \
	"clock figures rxe_top|$(MAKE) DESIGN=rxe_top clock-figures clock-figures-selftest" \
	"reset view|$(MAKE) reset-view" \
	"reset skew|$(MAKE) reset-skew" \
	"pending-buffer proof|$(MAKE) buffer-proof" \
	"gate-level bench rxe_top|$(MAKE) DESIGN=rxe_top gate-bench gate-bench-selftest GATE_BENCH_SRC=. GATE_BENCH_ECO="

# Checksums of the final layouts
# Release 1.0 wrote time stamps into its GDS files, so its base layouts are
# compared by their DEFs. From release 1.1 on the GDS files carry none.
RELEASED_FILES := $(foreach revision,base eco1 eco2,$(foreach level,rxe_tile rxe_top,$(foreach kind,def gds,\
                  $(if $(filter base,$(revision)),build,build/$(revision))/$(level)/6_final.$(kind))))
LAYOUT_FILES   := $(RELEASED_FILES) $(foreach level,rxe_tile rxe_top,$(foreach kind,def gds,build/b0/$(level)/6_final.$(kind)))
BASE_SUMS      := runs/release-1.sha256
# The sums of the twelve final layouts of release 1.1's release run, as its
# record lists them
RELEASED_SUMS  := runs/release-3.sha256

.PHONY: layout-sums base-layouts base-layouts-selftest released-layouts released-layouts-selftest
layout-sums:
	$(call need_files,layout-sums,$(LAYOUT_FILES))
	@sha256sum $(LAYOUT_FILES) | tee $(SO_OUT)/layouts.sha256

base-layouts:
	$(call need_files,base-layouts,$(BASE_SUMS) build/rxe_tile/6_final.def build/rxe_top/6_final.def)
	@echo "check: base layouts against $(BASE_SUMS)"
	@sha256sum -c $(BASE_SUMS)

# The check must refuse a base DEF with one byte changed
base-layouts-selftest: base-layouts
	@mkdir -p build/selftest/build/rxe_tile build/selftest/build/rxe_top
	@cp build/rxe_top/6_final.def build/selftest/build/rxe_top/6_final.def
	@sed '1s/^/#/' build/rxe_tile/6_final.def > build/selftest/build/rxe_tile/6_final.def
	@echo "selftest: base layouts with one byte added to the tile's DEF"
	@if (cd build/selftest && sha256sum -c $(abspath $(BASE_SUMS))); then \
	    echo "selftest: FAIL, the check passed a changed DEF"; exit 1; fi
	@echo "selftest: PASS, the check refused the changed DEF"

# The released revisions must rebuild byte for byte as release 1.1's. This
# check and base-layouts compare with the layouts of releases 1.0 and 1.1,
# which the tree builds up to 9b99ba5 and no longer, so make signoff does not
# run them.
released-layouts:
	$(call need_files,released-layouts,$(RELEASED_SUMS) $(RELEASED_FILES))
	@echo "check: released layouts against $(RELEASED_SUMS)"
	@test $$(grep -c . $(RELEASED_SUMS)) -eq $(words $(RELEASED_FILES)) || { echo "released-layouts: FAIL, $(RELEASED_SUMS) does not list $(words $(RELEASED_FILES)) files"; exit 1; }
	@sha256sum -c $(RELEASED_SUMS)

# The check must refuse a copy in which the eco2 tile's DEF has one byte
# added, the other files being links to the built ones
released-layouts-selftest: released-layouts
	@rm -rf build/selftest/released && mkdir -p build/selftest/released
	@for file in $(RELEASED_FILES); do mkdir -p build/selftest/released/$$(dirname $$file); ln -s $(abspath .)/$$file build/selftest/released/$$file; done
	@rm build/selftest/released/build/eco2/rxe_tile/6_final.def
	@sed '1s/^/#/' build/eco2/rxe_tile/6_final.def > build/selftest/released/build/eco2/rxe_tile/6_final.def
	@echo "selftest: released layouts with one byte added to the eco2 tile's DEF"
	@if (cd build/selftest/released && sha256sum -c $(abspath $(RELEASED_SUMS))); then \
	    echo "selftest: FAIL, the check passed a changed DEF"; exit 1; fi
	@echo "selftest: PASS, the check refused the changed DEF"

# $(call eco_checks,REV)
eco_checks = \
	"sign-off rxe_tile $(1)|$(SIGNOFF_RUN) signoff/rxe_tile_$(1).toml --out $(SO_OUT)/rxe_tile_$(1)" \
	"sign-off rxe_top $(1)|$(SIGNOFF_RUN) signoff/rxe_top_$(1).toml --out $(SO_OUT)/rxe_top_$(1)" \
	"ECO report rxe_tile $(1)|$(MAKE) eco-report eco-report-selftest REV=$(1)" \
	"ECO report rxe_top $(1)|$(MAKE) eco-top-report eco-top-report-selftest REV=$(1)" \
	"equivalence rxe_tile $(1)|$(MAKE) eco-equiv eco-equiv-selftest REV=$(1)" \
	"equivalence rxe_top $(1)|$(MAKE) eco-top-equiv eco-top-equiv-selftest REV=$(1)" \
	"flat timing $(1)|$(MAKE) flat-timing FLAT_B=build/$(1)/flat FLAT_TILE_NETLIST=build/$(1)/rxe_tile/6_final.v FLAT_TILE_SPEF=build/$(1)/rxe_tile/6_final.spef FLAT_TOP_NETLIST=build/$(1)/rxe_top/6_final.v FLAT_TOP_SPEF=build/$(1)/rxe_top/6_final.spef" \
	"scan shift rxe_tile $(1)|$(MAKE) eco-scan-shift REV=$(1)" \
	"scan shift rxe_top $(1)|$(MAKE) DESIGN=rxe_top scan-shift SIM_NETLIST=build/$(1)/rxe_top/6_final.v SIM_TILE_NETLIST=build/$(1)/rxe_tile/6_final.v CHECK_B=build/$(1)/rxe_top/scripts" \
	"four-state rxe_tile $(1)|$(MAKE) DESIGN=rxe_tile four-state SIM_NETLIST=build/$(1)/rxe_tile/6_final.v CHECK_B=build/$(1)/rxe_tile/scripts" \
	"four-state rxe_top $(1)|$(MAKE) DESIGN=rxe_top four-state SIM_NETLIST=build/$(1)/rxe_top/6_final.v SIM_TILE_NETLIST=build/$(1)/rxe_tile/6_final.v CHECK_B=build/$(1)/rxe_top/scripts" \
	"SLVT share rxe_tile $(1)|$(MAKE) DESIGN=rxe_tile slvt-share SLVT_INPUT=build/$(1)/rxe_tile/6_final.def CHECK_B=build/$(1)/rxe_tile/scripts" \
	"SLVT share rxe_top $(1)|$(MAKE) DESIGN=rxe_top slvt-share SLVT_INPUT=build/$(1)/rxe_top/6_final.def CHECK_B=build/$(1)/rxe_top/scripts" \
	"floorplan rxe_tile $(1)|$(MAKE) eco-check-floorplan REV=$(1)" \
	"floorplan rxe_top $(1)|$(MAKE) eco-top-check-floorplan REV=$(1)" \
	"clock figures rxe_tile $(1)|$(MAKE) DESIGN=rxe_tile clock-figures CLOCK_LAYOUT=build/$(1)/rxe_tile/6_final.odb CHECK_B=build/$(1)/rxe_tile/scripts" \
	"clock figures rxe_top $(1)|$(MAKE) DESIGN=rxe_top clock-figures CLOCK_LAYOUT=build/$(1)/rxe_top/6_final.odb CLOCK_BLOCK_VIEWS=build/$(1)/rxe_tile/views CHECK_B=build/$(1)/rxe_top/scripts" \
	"reset skew $(1)|$(MAKE) eco-src reset-skew REV=$(1) RESET_SKEW_SRC=build/$(1)/src CHECK_B=build/$(1)/rxe_top/scripts" \
	"gate-level bench rxe_top $(1)|$(MAKE) DESIGN=rxe_top gate-bench gate-bench-selftest GATE_BENCH_SRC=build/$(1)/src GATE_BENCH_NETLIST=build/$(1)/rxe_top/1_synth.v TILE_JSON=designs/rxe_tile_$(1).json CHECK_B=build/$(1)/rxe_top/scripts"

SIGNOFF_CHECKS_eco1 = $(call eco_checks,eco1)
SIGNOFF_CHECKS_eco2 = $(call eco_checks,eco2)

# Stepping B0 gets every project check that the base gets, on its own
# layouts, and the checks of its drop-in and its gated SRAMs.
B0_MAKE = $(MAKE) STEPPING=b0
SIGNOFF_CHECKS_b0 = \
	"sign-off rxe_tile b0|$(SIGNOFF_RUN) signoff/rxe_tile_b0.toml --out $(SO_OUT)/rxe_tile_b0" \
	"sign-off rxe_top b0|$(SIGNOFF_RUN) signoff/rxe_top_b0.toml --out $(SO_OUT)/rxe_top_b0" \
	"drop-in rxe_tile b0|$(B0_MAKE) DESIGN=rxe_tile drop-in drop-in-selftest" \
	"drop-in rxe_top b0|$(B0_MAKE) DESIGN=rxe_top drop-in drop-in-selftest" \
	"gated SRAMs rxe_tile b0|$(B0_MAKE) DESIGN=rxe_tile gated-macros gated-macros-selftest" \
	"gated SRAMs rxe_top b0|$(B0_MAKE) DESIGN=rxe_top gated-macros gated-macros-selftest" \
	"flat timing b0|$(MAKE) flat-timing FLAT_TOP_STAGE=6_final FLAT_B=build/b0/flat FLAT_TILE_NETLIST=build/b0/rxe_tile/6_final.v FLAT_TILE_SPEF=build/b0/rxe_tile/7_2_route.spef FLAT_TOP_NETLIST=build/b0/rxe_top/6_final.v FLAT_TOP_SPEF=build/b0/rxe_top/7_2_route.spef" \
	"scan shift rxe_tile b0|$(B0_MAKE) DESIGN=rxe_tile scan-shift SIM_NETLIST=build/b0/rxe_tile/6_final.v" \
	"scan shift rxe_top b0|$(B0_MAKE) DESIGN=rxe_top scan-shift SIM_NETLIST=build/b0/rxe_top/6_final.v SIM_TILE_NETLIST=build/b0/rxe_tile/6_final.v" \
	"four-state rxe_tile b0|$(B0_MAKE) DESIGN=rxe_tile four-state SIM_NETLIST=build/b0/rxe_tile/6_final.v" \
	"four-state rxe_top b0|$(B0_MAKE) DESIGN=rxe_top four-state SIM_NETLIST=build/b0/rxe_top/6_final.v SIM_TILE_NETLIST=build/b0/rxe_tile/6_final.v" \
	"SLVT share rxe_tile b0|$(B0_MAKE) DESIGN=rxe_tile slvt-share" \
	"SLVT share rxe_top b0|$(B0_MAKE) DESIGN=rxe_top slvt-share" \
	"floorplan rxe_tile b0|$(B0_MAKE) DESIGN=rxe_tile check-floorplan" \
	"floorplan rxe_top b0|$(B0_MAKE) DESIGN=rxe_top check-floorplan" \
	"clock figures rxe_tile b0|$(B0_MAKE) DESIGN=rxe_tile clock-figures clock-figures-selftest" \
	"clock figures rxe_top b0|$(B0_MAKE) DESIGN=rxe_top clock-figures clock-figures-selftest" \
	"reset view b0|$(B0_MAKE) reset-view" \
	"reset skew b0|$(MAKE) eco-src reset-skew REV=b0 RESET_SKEW_SRC=build/b0/src CHECK_B=build/b0/rxe_tile/scripts" \
	"pending-buffer proof b0|$(B0_MAKE) buffer-proof" \
	"gate-level bench rxe_top b0|$(B0_MAKE) DESIGN=rxe_top gate-bench gate-bench-selftest" \
	"edge order of nonblocking drives|$(MAKE) nba-edge" \
	"start states of the gate-level bench|$(MAKE) start-state"
SIGNOFF_REVISIONS  := base eco1 eco2 b0

# The released revisions and B0 build side by side, in folders of their own
.PHONY: signoff signoff-build signoff-build-released signoff-build-b0 $(addprefix signoff-,$(SIGNOFF_REVISIONS))
signoff-build:
	@$(MAKE) --no-print-directory -j 2 signoff-build-released signoff-build-b0

# Each side runs its own steps one at a time, as a serial build would.
signoff-build-released:
	$(MAKE) -j 1 DESIGN=rxe_tile final
	$(MAKE) -j 1 tile-views
	$(MAKE) -j 1 DESIGN=rxe_top final
	@for revision in eco1 eco2; do \
	    $(MAKE) -j 1 eco eco-views eco-top REV=$$revision || exit 1; \
	done

signoff-build-b0:
	$(MAKE) -j 1 STEPPING=b0 DESIGN=rxe_tile final
	$(MAKE) -j 1 STEPPING=b0 tile-views
	$(MAKE) -j 1 STEPPING=b0 DESIGN=rxe_top final

# $(call signoff_revision,REV)
define signoff_revision
signoff-$(1):
	@mkdir -p $(SO_OUT)
	@rm -f $(SO_OUT)/summary_$(1).txt
	@for entry in $$(SIGNOFF_CHECKS_$(1)); do \
	    name=$$$${entry%%|*}; command=$$$${entry#*|}; \
	    echo "signoff: $(1): $$$$name, log $(SO_OUT)/log_$(1).txt"; \
	    echo "signoff: $$$$name" >> $(SO_OUT)/log_$(1).txt; \
	    if $$$$command >> $(SO_OUT)/log_$(1).txt 2>&1; then result=PASS; else result=FAIL; fi; \
	    echo "$$$$result $$$$name" | tee -a $(SO_OUT)/summary_$(1).txt; \
	done
endef
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call signoff_revision,$(revision))))

signoff: signoff-build
	@mkdir -p $(SO_OUT)
	@rm -f $(SO_OUT)/log_*.txt $(SO_OUT)/summary*.txt
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_REVISIONS)) $(addprefix signoff-,$(SIGNOFF_REVISIONS)) || true
	@cat $(foreach revision,$(SIGNOFF_REVISIONS),$(SO_OUT)/summary_$(revision).txt) > $(SO_OUT)/summary.txt
	@echo "signoff: the SDC sets no clock-path slew limit, so no clock-path slew check applies"
	@echo "signoff: summary"
	@cat $(SO_OUT)/summary.txt
	@grep -h "^SIGNOFF " $(SO_OUT)/log_*.txt || true
	@echo "signoff: checksums of the final layouts"
	@$(MAKE) --no-print-directory layout-sums || true
	@expected=$$(printf '%s\n' $(foreach revision,$(SIGNOFF_REVISIONS),$(SIGNOFF_CHECKS_$(revision))) | wc -l); \
	    test $$(wc -l < $(SO_OUT)/summary.txt) -eq $$expected || { echo "signoff: FAIL, the summary misses checks"; exit 1; }
	@! grep -q "^FAIL" $(SO_OUT)/summary.txt

# The test that CI runs on every landing, B0's model and bench among them.
# Its three sides share no files, so they run side by side, each one step
# at a time, within the machine's 15 cores: the top's bench checks with 6
# sign-off jobs, the model and the tile's bench checks with 3, and the
# layout steps at their 6 threads, followed by B0's bench with 6 jobs.
.PHONY: test test-top-bench test-tile-bench test-layout
test:
	@$(MAKE) --no-print-directory --output-sync=recurse -j 3 test-top-bench test-tile-bench test-layout
	@echo "test: PASS, all three sides"

test-top-bench:
	$(MAKE) -j 1 bench-top SIGNOFF_JOBS=6
	$(MAKE) -j 1 reset-view
	$(MAKE) -j 1 reset-skew
	$(MAKE) -j 1 nba-edge
	$(MAKE) -j 1 start-state

test-tile-bench:
	$(MAKE) -j 1 model-check
	$(MAKE) -j 1 bench-tile SIGNOFF_JOBS=3

test-layout:
	$(MAKE) -j 1 DESIGN=rxe_tile place check-floorplan check-floorplan-selftest
	$(MAKE) -j 1 DESIGN=rxe_tile equiv equiv-selftest
	$(MAKE) -j 1 early-tile
	$(MAKE) -j 1 tile-views
	$(MAKE) -j 1 DESIGN=rxe_top place check-floorplan check-floorplan-selftest
	$(MAKE) -j 1 early-top
	$(MAKE) -j 1 eco-bench REV=b0 SIGNOFF_JOBS=6

# Equivalence of the stitched netlist with the RTL
# The check runs in the real folder behind build/, because the checker
# refuses a path through a symbolic link, with its inputs in folders below.
EQ              := $(B)/equiv
EQ_DIR           = $(shell mkdir -p $(EQ) && realpath $(EQ))
EQUIV_JSON      := designs/$(DESIGN).json
EQUIV_FILES      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_JSON))
EQUIV_MACROS     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(EQUIV_JSON))
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS       = $(foreach vt,L SL,$(sort $(filter-out %FAKE.lib,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))) \
                   $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_SCAN_OUT  := scan_out
EQUIV_CONSTANTS := scan_en=0
EQUIV_SWAP_NEAR := u_array\.g_unit\[[0-9]+\]\.u_unit\.vector\[

.PHONY: equiv equiv-selftest

# Netlist of the stitched layout
$(B)/5_2_stitch.v: private export FLOW_THREADS := $(EQUIV_THREADS)
$(B)/5_2_stitch.v: private THREADS := $(EQUIV_THREADS)
$(B)/5_2_stitch.v: $(B)/5_2_stitch.odb flow/write_netlist.tcl
	$(call run_pnr,flow/write_netlist.tcl,$(B)/logs/5_2_stitch_netlist.log)

# The scan outputs are taken off both sides, since they carry the chains
# that the RTL lacks. With scan_en held low the chains change nothing else.
equiv: $(B)/5_2_stitch.v
	@rm -rf $(EQ_DIR)/ref $(EQ_DIR)/net $(EQ_DIR)/stages $(EQ_DIR)/out $(EQ_DIR)/*.yaml
	@mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net $(EQ_DIR)/out
	$(call equiv_reference,$(DESIGN),$(EQUIV_FILES),$(EQUIV_MACROS),$(EQUIV_LIBS),$(EQUIV_SCAN_OUT),$(EQ_DIR)/ref/$(DESIGN).v)
	@python3 scripts/netlist_edit.py remove-outputs $(addprefix --port ,$(EQUIV_SCAN_OUT)) $(B)/5_2_stitch.v $(EQ_DIR)/net/$(DESIGN).v
	@if [ -d $(B)/1_synth_stages ]; then cp -r $(B)/1_synth_stages $(EQ_DIR)/stages; \
	else echo "equiv: no stages of synthesis in $(B), so the search runs without hints"; fi
	$(call equiv_job,$(EQ_DIR),equiv,net/$(DESIGN).v)
	$(call run_equiv,$(EQ_DIR),equiv,0)
	@echo "equiv: PASS, $(B)/5_2_stitch.v equals the RTL of $(DESIGN)"

# The check must refuse a copy of the netlist with one AND gate in front of
# the counter array's vectors turned into an OR
equiv-selftest: equiv
	@echo "selftest: equivalence check on a copy with one gate swapped"
	@python3 scripts/netlist_edit.py swap-gate --cell AND2x2 --to OR2x2 --near '$(EQUIV_SWAP_NEAR)' \
	    $(EQ_DIR)/net/$(DESIGN).v $(EQ_DIR)/net/$(DESIGN)_swapped.v
	$(call equiv_job,$(EQ_DIR),swapped,net/$(DESIGN)_swapped.v)
	$(call run_equiv,$(EQ_DIR),swapped,1)
	@echo "selftest: PASS, the check refused the swapped gate"

# Scan shift, four-state reset and SLVT share
# The simulations take the netlist as given and never build it, so make the
# stage's netlist first. At the top each tile's netlist stands in for the
# hard block.
include tools/sim.mk

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest slvt-share slvt-share-selftest

CHECK_B          := $(B)/scripts
SIM_NETLIST      ?= $(B)/5_2_stitch.v
SIM_TILE_NETLIST ?= build/rxe_tile/5_2_stitch.v
SIM_CELLS        := $(CHECK_B)/cells/cells.f
KIT_CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_FILES         = $(call sim_file_list,$(SIM_CELLS)) $(wildcard macros/*.v) $(SIM_BLOCK_NETLISTS)

ifeq ($(DESIGN),rxe_top)
SIM_BLOCK_NETLISTS  := $(SIM_TILE_NETLIST)
SIM_BLOCKS          := rxe_tile=$(SIM_TILE_NETLIST)
FOUR_STATE_BENCH    := four_state_top
# The lanes stay idle through the directory clear, 256 cycles after release
FOUR_STATE_CYCLES   := 400
# Below 7.5 ns no pclk edge falls inside reset
FOUR_STATE_SHORT_NS := 7.0
else
SIM_BLOCK_NETLISTS  :=
SIM_BLOCKS          :=
FOUR_STATE_BENCH    := four_state_tile
FOUR_STATE_CYCLES   := 64
# Below 0.4 ns no clk edge falls inside reset
FOUR_STATE_SHORT_NS := 0.3
endif

# Give the check's verdict where an input is missing
define need_files
	@for file in $(2); do \
	    if [ ! -f $$file ]; then echo "$(1): FAIL, $$file is missing"; exit 1; fi; \
	done
endef

# Cell models in the netlists' flavors
$(SIM_CELLS): scripts/cell_models.py
	@python3 scripts/cell_models.py --kit $(KIT_CELL_MODELS) --flavor L --flavor SL --out $(dir $@)

# Scan shift through every chain at 100 MHz, with both resets held high
SCAN_PERIOD_NS := 10
SCAN_HELD_HIGH := rst_n presetn
SCAN_BENCH     := $(CHECK_B)/scan_shift_tb.sv
SCAN_CHAINS    := $(CHECK_B)/scan_chains.json

scan-shift: $(SIM_CELLS)
	$(call need_files,scan-shift,$(SIM_NETLIST) $(SIM_BLOCK_NETLISTS))
	@python3 scripts/scan_shift.py trace --netlist $(SIM_NETLIST) --top $(DESIGN) $(addprefix --block ,$(SIM_BLOCKS)) \
	    --period $(SCAN_PERIOD_NS) $(addprefix --high ,$(SCAN_HELD_HIGH)) --bench $(SCAN_BENCH) --report $(SCAN_CHAINS) \
	    || { echo "scan-shift: FAIL, the chains of $(SIM_NETLIST) do not trace"; exit 1; }
	$(call run_sim,^scan:,scan-shift,scan_shift_tb,$(SIM_FILES) $(SIM_NETLIST) $(SCAN_BENCH),$(CHECK_B)/scan_shift.log,,PASS)

# The check must refuse a copy of the netlist in which one flop of chain 3
# has its scan enable tied low
scan-shift-selftest: scan-shift
	@mkdir -p $(CHECK_B)/selftest
	@python3 scripts/scan_shift.py break --netlist $(SIM_NETLIST) --report $(SCAN_CHAINS) \
	    --chain 3 --place 10 --output $(CHECK_B)/selftest/enable_low.v
	$(call run_sim,^scan:,scan-shift,scan_shift_tb,$(SIM_FILES) $(CHECK_B)/selftest/enable_low.v $(SCAN_BENCH),$(CHECK_B)/selftest/scan_shift.log,,FAIL)
	@failing=$$(grep -E "^scan: chain [0-9]+: .* [1-9][0-9]* mismatches" $(CHECK_B)/selftest/scan_shift.log | cut -d: -f2); \
	if [ "$$failing" != " chain 3" ]; then echo "selftest: FAIL, chains failing:$$failing, where chain 3 alone was due"; exit 1; fi
	@echo "selftest: PASS, the scan shift refused chain 3 alone"

# Four-state run from X with reset held for the specification's 40 ns of rst_n
FOUR_STATE_RESET_NS ?= 40

four-state: $(SIM_CELLS)
	$(call need_files,four-state,$(SIM_NETLIST) $(SIM_BLOCK_NETLISTS))
	@mkdir -p $(CHECK_B)
	$(call run_sim,^four-state:,four-state,$(FOUR_STATE_BENCH),$(SIM_FILES) $(SIM_NETLIST) scripts/four_state.sv,$(CHECK_B)/four_state.log,$(call sim_parameter,RESET_NS,$(FOUR_STATE_RESET_NS)) $(call sim_parameter,CHECK_CYCLES,$(FOUR_STATE_CYCLES)),PASS)

# The check must refuse a run with reset left out and one with reset
# shorter than the first edge that clears the logic
four-state-selftest: four-state
	@mkdir -p $(CHECK_B)/selftest
	@echo "selftest: four-state run with reset left out"
	$(call run_sim,unknown in,four-state,$(FOUR_STATE_BENCH),$(SIM_FILES) $(SIM_NETLIST) scripts/four_state.sv,$(CHECK_B)/selftest/four_state_none.log,$(call sim_parameter,RESET_NS,0) $(call sim_parameter,CHECK_CYCLES,$(FOUR_STATE_CYCLES)),FAIL)
	@echo "selftest: four-state run with reset held $(FOUR_STATE_SHORT_NS) ns"
	$(call run_sim,unknown in,four-state,$(FOUR_STATE_BENCH),$(SIM_FILES) $(SIM_NETLIST) scripts/four_state.sv,$(CHECK_B)/selftest/four_state_short.log,$(call sim_parameter,RESET_NS,$(FOUR_STATE_SHORT_NS)) $(call sim_parameter,CHECK_CYCLES,$(FOUR_STATE_CYCLES)),FAIL)
	@echo "selftest: PASS, the four-state run refused both"

# APB side's view of rst_n in the RTL, which may change only at pclk edges.
# The check must also refuse a copy of a synchronizer that asserts at once.
.PHONY: reset-view
RESET_VIEW_FILES = $(call sim_file_list,$(SIM_CELLS)) $(wildcard macros/*.v) $(TOP_FILES) tb/rxe_reset_view_tb.sv

reset-view: $(SIM_CELLS)
	@mkdir -p $(CHECK_B)/selftest
	$(call run_sim,^reset-view:,reset-view,rxe_reset_view_tb,$(RESET_VIEW_FILES),$(CHECK_B)/reset_view.log,,PASS)
	@echo "selftest: reset view of a synchronizer that asserts at once"
	$(call run_sim,^reset-view:,reset-view,rxe_reset_view_tb,$(RESET_VIEW_FILES),$(CHECK_B)/selftest/reset_view_async.log,$(call sim_parameter,ASYNC_COPY,1),FAIL)
	@echo "selftest: PASS, the reset view check refused the copy"

# Resets that reach a held request field and the request or pending bit
# that qualifies it at neighbouring edges. RTL simulation resets every flop
# at one edge, so the bench builds the APB slave and the tile's
# configuration port each from two instances whose resets are one edge
# apart. The check must also refuse copies of the two modules with the
# reset put back on their held fields. RESET_SKEW_SRC is the root of the
# sources: . or a revision's patched tree.
RESET_SKEW_SRC   ?= .
RESET_SKEW_B     := $(if $(filter .,$(RESET_SKEW_SRC)),build/reset_skew,$(patsubst %/src,%,$(RESET_SKEW_SRC))/reset_skew)
RESET_SKEW_PATCH := $(RESET_SKEW_SRC)/tests/cases/reset_skew/held_fields_reset.patch
RESET_SKEW_HELD  := rtl/top/rxe_apb_slave.sv rtl/tile/rxe_tile_cfg.sv
RESET_SKEW_FILES  = $(call sim_file_list,$(SIM_CELLS)) macros/fakeram7_256x32.v \
                    $(addprefix $(RESET_SKEW_SRC)/rtl/,common/rxe_sync2.sv common/rxe_ram_256x32.sv top/rxe_cfg_router.sv tile/rxe_class_table.sv) \
                    $(wildcard $(RESET_SKEW_SRC)/rtl/common/rxe_macro_clock_gate.sv $(RESET_SKEW_SRC)/rtl/top/rxe_revision.sv) \
                    $(RESET_SKEW_SRC)/tb/rxe_reset_skew_tb.sv

.PHONY: reset-skew
reset-skew: $(SIM_CELLS)
	@rm -rf $(RESET_SKEW_B) && mkdir -p $(RESET_SKEW_B)/selftest
	@echo "reset-skew: sources in $(RESET_SKEW_SRC), log in $(RESET_SKEW_B)"
	$(call run_sim,^reset-skew:,reset-skew,rxe_reset_skew_tb,$(RESET_SKEW_FILES) $(addprefix $(RESET_SKEW_SRC)/,$(RESET_SKEW_HELD)),$(RESET_SKEW_B)/reset_skew.log,,PASS)
	@echo "selftest: reset skew with the reset put back on the held fields"
	@for file in $(RESET_SKEW_HELD); do \
	    mkdir -p $(RESET_SKEW_B)/selftest/$$(dirname $$file); cp $(RESET_SKEW_SRC)/$$file $(RESET_SKEW_B)/selftest/$$file; \
	done
	@patch -d $(RESET_SKEW_B)/selftest -p1 --forward --no-backup-if-mismatch -s < $(RESET_SKEW_PATCH) || \
	    { echo "selftest: FAIL, $(RESET_SKEW_PATCH) does not apply to $(RESET_SKEW_SRC)"; exit 1; }
	$(call run_sim,^reset-skew: case [AB]. (reset reaching|[0-9]+ ),reset-skew,rxe_reset_skew_tb,$(RESET_SKEW_FILES) $(addprefix $(RESET_SKEW_B)/selftest/,$(RESET_SKEW_HELD)),$(RESET_SKEW_B)/selftest/reset_skew.log,,FAIL)
	@for side in A B; do \
	    grep -qE "^reset-skew: case $$side, reset reaching .*: [1-9][0-9]* failures" $(RESET_SKEW_B)/selftest/reset_skew.log || \
	    { echo "selftest: FAIL, case $$side passed the copies"; exit 1; }; \
	done
	@echo "selftest: PASS, the check refused the copies in cases A and B"

# Event order of a nonblocking drive from a task, which the benches use
# after each rising clock edge: the simulator must give a register the old
# value at that edge (and must fail a copy that drives with a blocking
# assignment). The same bench is built in Verilator with sign-off's options
# for its gate-level runs, and its reading is printed. It is the reason why
# the bench drives APB 1 ps after the edge.
NBA_B        := build/nba_edge
NBA_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique --binary --top-module nba_edge_tb

.PHONY: nba-edge
nba-edge:
	@mkdir -p $(NBA_B)/selftest
	$(call run_sim,^nba-edge:,nba-edge,nba_edge_tb,scripts/nba_edge.sv,$(NBA_B)/nba_edge.log,,PASS)
	@echo "selftest: the same drive as a blocking assignment"
	$(call run_sim,^nba-edge:,nba-edge,nba_edge_tb,scripts/nba_edge.sv,$(NBA_B)/selftest/nba_edge_blocking.log,$(call sim_parameter,BLOCKING,1),FAIL)
	@echo "selftest: PASS, the check refused the blocking drive"
	@rm -rf $(NBA_B)/verilator
	@$(NBA_VERILATOR) --Mdir $(NBA_B)/verilator -o nba_edge scripts/nba_edge.sv > $(NBA_B)/verilator_build.log 2>&1 || { tail -20 $(NBA_B)/verilator_build.log; exit 1; }
	@$(NBA_B)/verilator/nba_edge +verilator+rand+reset+2 +verilator+seed+1 > $(NBA_B)/verilator_run.log 2>&1 || true
	@grep -q "^nba-edge: \(PASS\|FAIL\)" $(NBA_B)/verilator_run.log || { cat $(NBA_B)/verilator_run.log; echo "nba-edge: FAIL, Verilator's run gave no verdict"; exit 1; }
	@grep "INITIALDLY" $(NBA_B)/verilator_build.log | head -1 || true
	@echo "nba-edge: Verilator $$(verilator --version | cut -d' ' -f2) reads: $$(grep -o '^nba-edge: \(PASS\|FAIL\).*' $(NBA_B)/verilator_run.log)"

# Start states of the gate-level bench. The bench runs from the simulator's
# four-state start and from two-state starts drawn for the instances of one
# module; this bench checks, for each start that the gate-level bench uses,
# that a register of that module and a register and memory of an instance
# inside it hold that start, that random starts draw each word on its own,
# and that seeds 1 to 3 draw different words. Its self-tests run the x start
# against a random expectation and a random start against all ones.
START_B := build/start_state
START_EXPECT_x    := 0
START_EXPECT_ones := 1
START_EXPECT_1    := 2
START_EXPECT_2    := 2
START_EXPECT_3    := 2

.PHONY: start-state
start-state:
	@mkdir -p $(START_B)/selftest
	$(call run_sim,^start-state: words [0-9a-fx]+ ,start-state,start_state_tb,scripts/start_state.sv,$(START_B)/start_x.log,$(call sim_parameter,EXPECT,$(START_EXPECT_x)) $(call sim_start,x,start_state_part),PASS)
	$(call run_sim,^start-state: words [0-9a-fx]+ ,start-state,start_state_tb,scripts/start_state.sv,$(START_B)/start_ones.log,$(call sim_parameter,EXPECT,$(START_EXPECT_ones)) $(call sim_start,ones,start_state_part),PASS)
	$(call run_sim,^start-state: words [0-9a-fx]+ ,start-state,start_state_tb,scripts/start_state.sv,$(START_B)/start_1.log,$(call sim_parameter,EXPECT,$(START_EXPECT_1)) $(call sim_start,1,start_state_part),PASS)
	$(call run_sim,^start-state: words [0-9a-fx]+ ,start-state,start_state_tb,scripts/start_state.sv,$(START_B)/start_2.log,$(call sim_parameter,EXPECT,$(START_EXPECT_2)) $(call sim_start,2,start_state_part),PASS)
	$(call run_sim,^start-state: words [0-9a-fx]+ ,start-state,start_state_tb,scripts/start_state.sv,$(START_B)/start_3.log,$(call sim_parameter,EXPECT,$(START_EXPECT_3)) $(call sim_start,3,start_state_part),PASS)
	@words=$$(for seed in 1 2 3; do grep -h "^start-state: words" $(START_B)/start_$$seed.log; done | sort -u | wc -l); \
	if [ $$words -ne 3 ]; then echo "start-state: FAIL, seeds 1 to 3 drew $$words different starts, not 3"; exit 1; fi
	@echo "start-state: seeds 1 to 3 drew three different starts"
	@echo "selftest: the four-state start judged as a random one, and seed 1 judged as all ones"
	$(call run_sim,^start-state: words [0-9a-fx]+ ,start-state,start_state_tb,scripts/start_state.sv,$(START_B)/selftest/x_as_random.log,$(call sim_parameter,EXPECT,2),FAIL)
	$(call run_sim,^start-state: words [0-9a-fx]+ ,start-state,start_state_tb,scripts/start_state.sv,$(START_B)/selftest/seed1_as_ones.log,$(call sim_parameter,EXPECT,1) $(call sim_start,1,start_state_part),FAIL)
	@echo "selftest: PASS, the check refused both"

# SLVT share of the final layout
SLVT_INPUT     ?= $(B)/6_final.def
SLVT_LIMIT_PCT := 32

slvt-share:
	@tclsh scripts/slvt_share.tcl $(SLVT_INPUT) $(SLVT_LIMIT_PCT)

# The check must refuse a copy with every cell made SLVT
slvt-share-selftest: slvt-share
	@mkdir -p $(CHECK_B)/selftest
	@sed -E 's/_ASAP7_75t_(L|R)\b/_ASAP7_75t_SL/g' $(SLVT_INPUT) > $(CHECK_B)/selftest/all_slvt$(suffix $(SLVT_INPUT))
	@if tclsh scripts/slvt_share.tcl $(CHECK_B)/selftest/all_slvt$(suffix $(SLVT_INPUT)) $(SLVT_LIMIT_PCT) \
	    > $(CHECK_B)/selftest/slvt_share.log; then \
	    cat $(CHECK_B)/selftest/slvt_share.log; echo "selftest: FAIL, the share check passed a copy with every cell SLVT"; exit 1; fi
	@cat $(CHECK_B)/selftest/slvt_share.log
	@grep -qE "^slvt-share: FAIL, ([0-9]+) of \1 cells SLVT" $(CHECK_B)/selftest/slvt_share.log
	@echo "selftest: PASS, the share check refused a copy with every cell SLVT"

# Clock figures of the final layout
# One session for each corner and mode, all run before the verdict. A
# session writes its report only once it has every figure, so a missing
# report marks a failed session.
.PHONY: clock-figures clock-figures-selftest

CLOCK_LAYOUT      ?= $(B)/6_final.odb
CLOCK_BLOCK_VIEWS ?=
CLOCK_CORNERS     := SS FF
CLOCK_MODES       := func shift
CLOCK_SESSIONS    := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)_$(mode)))
CLOCK_B            = $(CHECK_B)/clock
CLOCK_TABLE        = $(CHECK_B)/clock_figures.txt
CLOCK_SETTINGS     = $(if $(CLOCK_BLOCK_VIEWS),FLOW_BLOCK_VIEWS=$(CLOCK_BLOCK_VIEWS))

# $(call clock_session,CORNER,MODE,LAYOUT,REPORT)
define clock_session
-$(call run_check,scripts/clock_figures.tcl,$(basename $(4)).log,$(CLOCK_SETTINGS) FLOW_CORNER=$(1) CLOCK_MODE=$(2) \
    CLOCK_LAYOUT=$(3) CLOCK_REPORT=$(4) CLOCK_SPEF=$(dir $(4))$(DESIGN)_$(1).spef)

endef

clock-figures:
	@mkdir -p $(CLOCK_B)
	@rm -f $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_B)/$(session).txt)
	$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(call clock_session,$(corner),$(mode),$(CLOCK_LAYOUT),$(CLOCK_B)/$(corner)_$(mode).txt)))
	@missing=""; for session in $(CLOCK_SESSIONS); do test -f $(CLOCK_B)/$$session.txt || missing="$$missing $$session"; done; \
	if [ -n "$$missing" ]; then echo "clock-figures: FAIL at$$missing, see the logs in $(CLOCK_B)"; exit 1; fi
	@{ echo "# clock-figure LEVEL CORNER MODE CLOCK NAME PS, from $(CLOCK_LAYOUT)"; \
	    cat $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_B)/$(session).txt); } > $(CLOCK_TABLE)
	@grep -v "^#" $(CLOCK_TABLE) | column -t
	@echo "clock-figures: PASS, $$(grep -c "^clock-figure " $(CLOCK_TABLE)) figures in $(CLOCK_TABLE)"

# The figures must be refused for a copy of the layout with clk cut off its
# port, which leaves the tree without a source
CLOCK_CUT_COPY = $(CLOCK_B)/selftest/clk_cut.odb

clock-figures-selftest:
	@mkdir -p $(CLOCK_B)/selftest
	$(call run_check,scripts/cut_clock_port.tcl,$(CLOCK_B)/selftest/cut.log,CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_CUT_PORT=clk CLOCK_CUT_COPY=$(CLOCK_CUT_COPY))
	@echo "selftest: clock figures at SS func of a copy with clk cut off its port"
	@if env $(CLOCK_SETTINGS) FLOW_CORNER=SS CLOCK_MODE=func CLOCK_LAYOUT=$(CLOCK_CUT_COPY) \
	    CLOCK_REPORT=$(CLOCK_B)/selftest/SS_func.txt CLOCK_SPEF=$(CLOCK_B)/selftest/$(DESIGN)_SS.spef \
	    $(PNR) -exit -no_splash -threads $(THREADS) scripts/clock_figures.tcl > $(CLOCK_B)/selftest/SS_func.log 2>&1; then \
	    echo "selftest: FAIL, the figures were given for a layout with clk cut off its port"; exit 1; fi
	@grep -E "^FAIL clock-figures: .*clock clk has no register sinks" $(CLOCK_B)/selftest/SS_func.log \
	    || { tail -5 $(CLOCK_B)/selftest/SS_func.log; echo "selftest: FAIL, the cut layout failed for another reason"; exit 1; }
	@rm -f $(CLOCK_CUT_COPY)
	@echo "selftest: PASS, the figures were refused for the copy with clk cut off its port"

# Drop-in of a stepping
# The stepping's final layout must keep the outline, pins, macros, power
# grid and, at the top, bump sources of the eco2 revision, the layout of
# release 1.1 that it replaces in the chip.
.PHONY: drop-in drop-in-selftest gated-macros gated-macros-selftest

DROP_IN_START   := build/eco2/$(DESIGN)/6_final.def
DROP_IN_MACROS  := fakeram* $(if $(filter rxe_top,$(DESIGN)),rxe_tile)
DROP_IN_SOURCES := $(if $(filter rxe_top,$(DESIGN)),--sources $(B)/power_sources.toml signoff/rxe_top.power.toml)
DROP_IN_ARGS     = --start $(DROP_IN_START) $(foreach macro,$(DROP_IN_MACROS),--macro '$(macro)') $(DROP_IN_SOURCES)

drop-in:
	$(call need_files,drop-in,$(DROP_IN_START) $(B)/6_final.def $(if $(DROP_IN_SOURCES),$(B)/power_sources.toml))
	@python3 scripts/drop_in.py --final $(B)/6_final.def $(DROP_IN_ARGS)

# The check must refuse a copy with one SRAM moved
drop-in-selftest: drop-in
	@mkdir -p $(CHECK_B)/selftest
	@awk '!done && /fakeram[^ ]* \+ (FIXED|PLACED) \( / { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' \
	    $(B)/6_final.def > $(CHECK_B)/selftest/macro_moved.def
	@! cmp -s $(B)/6_final.def $(CHECK_B)/selftest/macro_moved.def
	@echo "selftest: drop-in check on a copy with one SRAM moved"
	@if python3 scripts/drop_in.py --final $(CHECK_B)/selftest/macro_moved.def $(DROP_IN_ARGS) > $(CHECK_B)/selftest/drop_in.txt; then \
	    cat $(CHECK_B)/selftest/drop_in.txt; echo "selftest: FAIL, the check passed a moved SRAM"; exit 1; fi
	@grep "^drop-in: macro .* differs" $(CHECK_B)/selftest/drop_in.txt
	@echo "selftest: PASS, the check refused the moved SRAM"

# Every SRAM of a stepping behind its gate, in the final layout
gated-macros:
	$(call need_files,gated-macros,$(B)/6_final.odb)
	$(call run_check,scripts/check_gated_macros.tcl,$(B)/logs/check_gated_macros.log,CHECK_LAYOUT=$(B)/6_final.odb)

# The check must refuse a copy in which one SRAM's clock pin is wired
# straight to its gate's tree net, past the gate
gated-macros-selftest: gated-macros
	@echo "selftest: gated SRAMs of a copy with one SRAM wired past its gate"
	@if env CHECK_LAYOUT=$(B)/6_final.odb CHECK_SABOTAGE=1 $(PNR) -exit -no_splash -threads $(THREADS) \
	    scripts/check_gated_macros.tcl > $(B)/logs/check_gated_macros_selftest.log 2>&1; then \
	    grep -E "^(PASS|FAIL)" $(B)/logs/check_gated_macros_selftest.log; \
	    echo "selftest: FAIL, the check passed an SRAM wired past its gate"; exit 1; fi
	@grep -E "^check: sabotage|^FAIL gates: .*(driven by|drives)" $(B)/logs/check_gated_macros_selftest.log
	@echo "selftest: PASS, the check refused the SRAM wired past its gate"

# Gate-level bench of a synthesized top in the simulator, with each tile as
# its RTL: the four-state start from unknown registers, then sign-off's own
# starts, three random ones (seeds 1 to 3) and all ones, each drawn over the
# top and all it holds, tiles and memories too. It runs +test=review of the
# synthesized top in the standard's event order, beside sign-off's own runs
# in Verilator. make start-state shows that the
# simulator's starts reach registers and memories of nested instances.
# GATE_BENCH_SRC is the folder that holds the revision's tb/ and
# tests/cases: the stepping's patched tree, or . for the base, whose bench
# takes neither +cases nor +eco.
.PHONY: gate-bench gate-bench-selftest
GATE_BENCH_NETLIST ?= $(B)/1_synth.v
GATE_BENCH_SRC     ?= $(STEP_B)/src
GATE_BENCH_ECO     ?= +cases=$(GATE_BENCH_SRC)/tests/cases +eco
GATE_BENCH_ARGS    := +test=review $(GATE_BENCH_ECO) +period_ns=0.8
GATE_BENCH_STARTS  := x 1 2 3 ones
GATE_BENCH_FILES    = $(call sim_file_list,$(SIM_CELLS)) $(wildcard macros/*.v) $(TILE_FILES) $(GATE_BENCH_SRC)/tb/rxe_ref.sv $(GATE_BENCH_SRC)/tb/rxe_top_tb.sv
GATE_BENCH_B        = $(CHECK_B)/gate_bench

# $(call gate_bench_run,NETLIST,LOG,START), START as sim_start takes it
define gate_bench_run
$(SIM) sim $(SIM_GATE_OPTIONS) --threads $(SIM_THREADS) --top rxe_top_tb $(call sim_start,$(3),rxe_top) \
    $(GATE_BENCH_FILES) $(1) $(GATE_BENCH_ARGS) > $(2) 2>&1
endef

# $(call gate_bench_start,START), one start's run and its verdict
define gate_bench_start
@log=$(GATE_BENCH_B)/review_$(1).log; status=0; start=$$(date +%s); \
$(call gate_bench_run,$(GATE_BENCH_NETLIST),$$log,$(1)) || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "gate-bench: start $(1): PASS in $$seconds s, $$(grep -o '[0-9]* bytes, [0-9]* exits on time' $$log | tail -1)"; \
else echo "gate-bench: start $(1): FAIL (exit $$status, see $$log)"; grep -m3 "BENCH FAIL" $$log; \
    touch $(GATE_BENCH_B)/failed; fi

endef

gate-bench: $(SIM_CELLS)
	$(call need_files,gate-bench,$(GATE_BENCH_NETLIST) $(TILE_FILES))
	@mkdir -p $(GATE_BENCH_B)
	@rm -f $(GATE_BENCH_B)/failed $(GATE_BENCH_B)/review_*.log
	$(foreach start,$(GATE_BENCH_STARTS),$(call gate_bench_start,$(start)))
	@if [ -e $(GATE_BENCH_B)/failed ]; then echo "gate-bench: FAIL"; exit 1; fi
	@echo "gate-bench: PASS, +test=review of $(GATE_BENCH_NETLIST) from starts $(GATE_BENCH_STARTS)"

# The bench must refuse a copy of the netlist whose APB request register
# has its data input tied low, so that no transfer reaches the core
gate-bench-selftest: gate-bench
	@awk '/u_apb\.request\$$_/ { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); inside = 0 } { print }' \
	    $(GATE_BENCH_NETLIST) > $(GATE_BENCH_B)/request_low.v
	@! cmp -s $(GATE_BENCH_NETLIST) $(GATE_BENCH_B)/request_low.v
	@echo "selftest: gate-level bench on a copy with the APB request register's input tied low"
	@status=0; $(call gate_bench_run,$(GATE_BENCH_B)/request_low.v,$(GATE_BENCH_B)/selftest.log,x) || status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $(GATE_BENCH_B)/selftest.log; then \
	    echo "selftest: FAIL, the bench passed the copy"; exit 1; fi
	@grep -m2 "BENCH FAIL" $(GATE_BENCH_B)/selftest.log
	@echo "selftest: PASS, the bench refused the copy"

# Flat timing across the hierarchy
include flow/flat.mk

# Proof that a full pending-update buffer always writes its oldest entry,
# given one directory read at a time
# The variant that allows two reads back to back must fail, which shows that
# the proof can fail.
PROOF_B := $(STEP_B)/proof/pending_buffer

.PHONY: buffer-proof
# A stepping proves its own sources, from a copy of the proof whose files
# are the stepping's.
PROOF_DIR := $(if $(STEPPING),$(PROOF_B)/setup,formal/pending_buffer)

buffer-proof:
	@rm -rf $(PROOF_B) && mkdir -p $(PROOF_B)
ifneq ($(STEPPING),)
	@$(MAKE) --no-print-directory eco-src REV=$(STEPPING) STEPPING=
	@mkdir -p $(PROOF_DIR) && cp formal/pending_buffer/*.sv $(PROOF_DIR)/
	@sed 's#^\.\./\.\./rtl/#$(abspath $(STEP_B))/src/rtl/#' formal/pending_buffer/buffer_full.sby > $(PROOF_DIR)/buffer_full.sby
	@echo "buffer-proof: the proof on the sources of $(STEPPING):"; grep "/src/rtl/" $(PROOF_DIR)/buffer_full.sby
endif
	@echo "buffer-proof: proving, log $(PROOF_B)/prove.log"
	@cd $(PROOF_DIR) && sby -f -d $(abspath $(PROOF_B))/prove buffer_full.sby prove \
	    > $(abspath $(PROOF_B))/prove.log 2>&1 || true
	@grep -q "DONE (PASS" $(PROOF_B)/prove.log || { tail -5 $(PROOF_B)/prove.log; \
	    echo "buffer-proof: FAIL, the proof did not pass"; exit 1; }
	@echo "buffer-proof: the variant with reads back to back, log $(PROOF_B)/back_to_back.log"
	@cd $(PROOF_DIR) && sby -f -d $(abspath $(PROOF_B))/back_to_back buffer_full.sby back_to_back \
	    > $(abspath $(PROOF_B))/back_to_back.log 2>&1 || true
	@grep -q "DONE (FAIL" $(PROOF_B)/back_to_back.log || { tail -5 $(PROOF_B)/back_to_back.log; \
	    echo "buffer-proof: FAIL, the variant with reads back to back did not fail"; exit 1; }
	@echo "buffer-proof: PASS, proved with one read at a time, refuted with two back to back"

# Late changes
# Each revision's sources are the frozen RTL with its own patch and those of
# the revisions before it applied, in build/REV/src. Each revision's layout
# starts from the routed database of the one before.
ECO_REVISIONS := eco1 eco2
REV           ?= eco1
ECO_CHAIN_eco1 := eco1
ECO_CHAIN_eco2 := eco1 eco2
ECO_CHAIN_b0   := eco1 eco2 b0
ECO_START_eco1 := build/rxe_tile
ECO_START_eco2 := build/eco1/rxe_tile
ECO_CHAIN     := $(ECO_CHAIN_$(REV))
ECO_START     := $(ECO_START_$(REV))
ECO_PARTS     := rtl tb model doc
ECO_PATCHES   := $(foreach revision,$(ECO_CHAIN),$(wildcard $(foreach part,$(ECO_PARTS),eco/$(revision)/$(part).patch)))
ECO_COPIED    := rtl tb model doc tests
ECO_B         := build/$(REV)
ECO_SRC       := $(ECO_B)/src
ECO_TILE      := $(ECO_B)/rxe_tile
ECO_FILES     := $(addprefix $(ECO_SRC)/,$(TILE_FILES))

ifneq ($(filter eco%,$(MAKECMDGOALS)),)
ifeq ($(ECO_CHAIN),)
$(error REV must be one of $(ECO_REVISIONS))
endif
endif

.PHONY: eco-src eco-synth

# Patched sources, bench, model and documents
$(ECO_B)/stamps/src.sha: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES),$(REV))

$(ECO_SRC)/applied: $(ECO_B)/stamps/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: apply $$patch to $(ECO_SRC)"; \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@echo "eco: cases of $(REV) from its own model"
	@python3 $(ECO_SRC)/model/gen_cases.py | grep -E "^case|error"
	@cp $< $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, with the base's script and settings
eco-synth: $(ECO_TILE)/1_synth.v

$(ECO_TILE)/stamps/1_synth.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_FILES) tools/synth.tcl tools/tools.mk constraints/rxe_tile.sdc,UNITS=$(UNITS) $(ECO_FILES))

$(ECO_TILE)/1_synth.v: export SYNTH_TOP      := rxe_tile
$(ECO_TILE)/1_synth.v: export SYNTH_FILES    := $(ECO_FILES)
$(ECO_TILE)/1_synth.v: export SYNTH_INCLUDE  := $(TILE_INCLUDE)
$(ECO_TILE)/1_synth.v: export SYNTH_SDC      := constraints/rxe_tile.sdc
$(ECO_TILE)/1_synth.v: export SYNTH_NETLIST  := $(ECO_TILE)/1_synth.v
$(ECO_TILE)/1_synth.v: export SYNTH_REPORTS  := $(ECO_TILE)/reports
$(ECO_TILE)/1_synth.v: export SYNTH_THREADS  := $(THREADS)
$(ECO_TILE)/1_synth.v: export SYNTH_MACROS   := fakeram7_256x32 fakeram7_64x256
$(ECO_TILE)/1_synth.v: export SYNTH_RESETS   := rst_n
$(ECO_TILE)/1_synth.v: export SYNTH_BLOCKS   :=
$(ECO_TILE)/1_synth.v: export SYNTH_DONT_USE :=
$(ECO_TILE)/1_synth.v: export SYNTH_PARAMS   := $(if $(UNITS),UNITS=$(UNITS))
$(ECO_TILE)/1_synth.v: export LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(ECO_TILE)/1_synth.v: $(ECO_TILE)/stamps/1_synth.sha
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	$(call run_synth,$(ECO_TILE)/logs/1_synth.log)

# ECO layout: the changed cones copied into the start's routed database
ECO_PHYSICAL := TAPCELL* DECAP* FILLER*
ECO_LIBS      = $(EQUIV_LIBS)
ECO_TWINS    := $(foreach size,1 2 3,DFFHQNx$(size)_ASAP7_75t_L=SDFHx$(size)_ASAP7_75t_L)
ECO_REPORT   := $(ECO_TILE)/reports/eco_report.txt

.PHONY: eco eco-report eco-report-selftest eco-equiv eco-equiv-selftest eco-views

ifeq ($(REV),eco2)
$(ECO_START)/6_final.odb: FORCE
	@$(MAKE) --no-print-directory eco REV=eco1
endif

$(ECO_TILE)/stamps/patch.sha: $(ECO_TILE)/1_synth.v $(ECO_START)/6_final.odb FORCE
	$(call need_files,eco,$(ECO_START)/6_final.odb $(ECO_START)/6_final.def $(ECO_START)/6_final.v)
	$(call stamp,$(ECO_TILE)/1_synth.v $(ECO_START)/6_final.v $(ECO_START)/6_final.def scripts/eco_patch.py scripts/eco_netlist.py,$(ECO_TWINS))

$(ECO_TILE)/eco/patch.tcl: $(ECO_TILE)/stamps/patch.sha
	@mkdir -p $(dir $@)
	@python3 scripts/eco_patch.py --old $(ECO_START)/6_final.v --old-def $(ECO_START)/6_final.def \
	    --new $(ECO_TILE)/1_synth.v $(addprefix --lib ,$(ECO_LIBS)) --tag $(REV) $(addprefix --twin ,$(ECO_TWINS)) \
	    --skip $(EQUIV_SCAN_OUT) --tcl $@ --summary $(@:.tcl=.json) | tee $(ECO_TILE)/logs/eco_patch.log

$(ECO_TILE)/stamps/6_final.sha: $(ECO_TILE)/eco/patch.tcl FORCE
	$(call stamp,$(ECO_TILE)/eco/patch.tcl $(ECO_START)/6_final.odb flow/eco.tcl $(FLOW_COMMON))

$(ECO_TILE)/6_final.odb: $(ECO_TILE)/stamps/6_final.sha
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	$(call run_pnr,flow/eco.tcl,$(ECO_TILE)/logs/6_final.log,FLOW_BUILD=$(ECO_TILE) ECO_START=$(ECO_START)/6_final.odb ECO_PATCH=$(ECO_TILE)/eco/patch.tcl)
	@grep "^eco:" $(ECO_TILE)/logs/6_final.log

$(ECO_TILE)/6_final.gds: $(ECO_TILE)/6_final.odb flow/stream_gds.py
	@echo "gds: $(ECO_TILE)/6_final.def -> $@"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd def_file=$(ECO_TILE)/6_final.def -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
	    -rd "allowed_empty=$(GDS_EMPTY)" -rd pin_datatype=251 -rd out_file=$(@:.gds=.part.gds) \
	    > $(ECO_TILE)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_TILE)/logs/6_final_gds.log; exit 1; }
	@grep "^gds:" $(ECO_TILE)/logs/6_final_gds.log
	@mv $(@:.gds=.part.gds) $@

# Cells added, removed, resized and moved, and nets rerouted, against the start
$(ECO_REPORT): $(ECO_TILE)/6_final.odb scripts/eco_report.py
	@python3 scripts/eco_report.py --start $(ECO_START)/6_final.def --final $(ECO_TILE)/6_final.def \
	    $(addprefix --physical ,$(ECO_PHYSICAL)) --macro 'fakeram*' --max-added 300 --max-moved-pct 2 > $@.new \
	    || { cat $@.new | grep -v "^[a-z]*: " ; grep "FAIL" $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@grep -v "^[a-z-]*: " $@; tail -1 $@

eco-report: $(ECO_REPORT)

# The report must refuse a copy of the final layout with one macro moved
eco-report-selftest: $(ECO_REPORT)
	@mkdir -p $(ECO_TILE)/selftest
	@awk '!done && /fakeram7_64x256 \+ FIXED \( / { sub(/\( [0-9]+ /, "( 4320 "); done = 1 } { print }' \
	    $(ECO_TILE)/6_final.def > $(ECO_TILE)/selftest/macro_moved.def
	@! cmp -s $(ECO_TILE)/6_final.def $(ECO_TILE)/selftest/macro_moved.def
	@echo "selftest: ECO report on a copy with one macro moved"
	@if python3 scripts/eco_report.py --start $(ECO_START)/6_final.def --final $(ECO_TILE)/selftest/macro_moved.def \
	    $(addprefix --physical ,$(ECO_PHYSICAL)) --macro 'fakeram*' --max-added 300 --max-moved-pct 2 \
	    > $(ECO_TILE)/selftest/eco_report.txt; then echo "selftest: FAIL, the report passed a moved macro"; exit 1; fi
	@grep "FAIL" $(ECO_TILE)/selftest/eco_report.txt
	@echo "selftest: PASS, the report refused the moved macro"

eco: $(ECO_TILE)/6_final.gds $(ECO_REPORT)

# Equivalence of the revision's routed netlist with its patched RTL
ECO_EQ     := $(ECO_TILE)/equiv
ECO_EQ_DIR  = $(shell mkdir -p $(ECO_EQ) && realpath $(ECO_EQ))

eco-equiv: $(ECO_TILE)/6_final.odb
	@rm -rf $(ECO_EQ_DIR)/ref $(ECO_EQ_DIR)/net $(ECO_EQ_DIR)/out $(ECO_EQ_DIR)/*.yaml
	@mkdir -p $(ECO_EQ_DIR)/ref $(ECO_EQ_DIR)/net $(ECO_EQ_DIR)/out
	$(call equiv_reference,rxe_tile,$(ECO_FILES),$(EQUIV_MACROS),$(EQUIV_LIBS),$(EQUIV_SCAN_OUT),$(ECO_EQ_DIR)/ref/rxe_tile.v)
	@python3 scripts/netlist_edit.py remove-outputs $(addprefix --port ,$(EQUIV_SCAN_OUT)) $(ECO_TILE)/6_final.v $(ECO_EQ_DIR)/net/rxe_tile.v
	$(call equiv_job,$(ECO_EQ_DIR),equiv,net/rxe_tile.v)
	$(call run_equiv,$(ECO_EQ_DIR),equiv,0)
	@echo "equiv: PASS, $(ECO_TILE)/6_final.v equals the RTL of $(REV)"

# The check must refuse the start layout's netlist, which lacks the change
eco-equiv-selftest: eco-equiv
	@echo "selftest: equivalence of the start layout's netlist with the RTL of $(REV)"
	@python3 scripts/netlist_edit.py remove-outputs $(addprefix --port ,$(EQUIV_SCAN_OUT)) $(ECO_START)/6_final.v $(ECO_EQ_DIR)/net/start.v
	$(call equiv_job,$(ECO_EQ_DIR),start,net/start.v)
	$(call run_equiv,$(ECO_EQ_DIR),start,1)
	@echo "selftest: PASS, the check refused the start layout's netlist"

# Timing views and abstract of the revision's tile, for the top
ECO_VIEWS := $(ECO_TILE)/views

# $(call eco_view,CORNER)
define eco_view
$(ECO_VIEWS)/rxe_tile_$(1).lib: $(ECO_TILE)/6_final.odb flow/views.tcl
	@mkdir -p $(ECO_VIEWS)/logs
	$$(call run_pnr,flow/views.tcl,$(ECO_VIEWS)/logs/views_$(1).log,FLOW_DESIGN=rxe_tile FLOW_BUILD=$(ECO_TILE) FLOW_CORNER=$(1) VIEW_SOURCE=$(ECO_TILE)/6_final.odb)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view,$(corner))))

eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/rxe_tile_$(corner).lib)

# Bench of each revision
# The copy holds cases that the revision's own model wrote, because the first
# change gives a high bound of 127 a new meaning in them, and the bench reads
# them from there. The bench runs under the sign-off tool with the revision's
# design file.
ECO_BENCH_CONFIG ?= signoff/rxe_tile_$(REV).toml
ECO_BENCH_OUT    ?= $(ECO_B)/signoff/bench

.PHONY: eco-bench

eco-bench: $(ECO_SRC)/applied
	@echo "eco: model checks of $(REV)"
	@python3 $(ECO_SRC)/model/check_model.py | grep -v "^  ok"
	$(SIGNOFF) run $(ECO_BENCH_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(ECO_BENCH_OUT)

# Scan shift through the revision's chains, one flop longer where a flop joined
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_TILE)/6_final.odb
	@$(MAKE) --no-print-directory DESIGN=rxe_tile scan-shift SIM_NETLIST=$(ECO_TILE)/6_final.v CHECK_B=$(ECO_TILE)/scripts

# The top of each revision
# eco1 sets the ID register's revision field from tie cells of its own,
# each with a spare of the other value beside it, and eco2 changes the field
# by moving bits to their spares. The top starts from the previous
# revision's routed top and takes the revision's tile views and GDS.
ECO_TOP        := $(ECO_B)/rxe_top
ECO_TOP_VIEWS  := $(ECO_TOP)/views
ECO_TOP_MACROS := fakeram_256x64 fakeram7_128x64
ECO_TOP_LEFS    = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(ECO_TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(abspath $(ECO_VIEWS)/rxe_tile.lef)
ECO_TOP_CELLS   = $(foreach vt,L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(ECO_TILE)/6_final.gds)
ECO_TOP_EMPTY  := $(ECO_TOP_MACROS) fakeram7_64x256 fakeram7_256x32
ECO_TOP_START_eco1 := build/rxe_top
ECO_TOP_START_eco2 := build/eco1/rxe_top
ECO_TOP_START  := $(ECO_TOP_START_$(REV))
ECO_TOP_METAL_eco1 := 0
ECO_TOP_METAL_eco2 := 1
ECO_TOP_METAL  := $(ECO_TOP_METAL_$(REV))
ECO_TOP_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design_$(REV).json)
ECO_TOP_LIBS    = $(EQUIV_LIBS) $(foreach macro,$(ECO_TOP_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib) $(ECO_VIEWS)/rxe_tile_SS.lib
ECO_FIELD      := u_cfg.u_revision.*
ECO_TOP_REPORT := $(ECO_TOP)/reports/eco_report.txt
ECO_TOP_LIMITS_eco1 := --max-added 40 --max-moved-pct 0 --max-resized 0
ECO_TOP_LIMITS_eco2 := --max-added 0 --max-removed 0 --max-moved-pct 0 --max-resized 0
ECO_TOP_LIMITS := $(ECO_TOP_LIMITS_$(REV))

.PHONY: eco-top eco-top-synth eco-top-report eco-top-report-selftest eco-top-equiv eco-top-equiv-selftest eco-top-views eco-check-floorplan

ifeq ($(REV),eco2)
$(ECO_TOP_START)/6_final.odb: FORCE
	@$(MAKE) --no-print-directory eco-top REV=eco1
endif

# Synthesis of the patched top, with the base's script and settings, the
# base tile's view included, so that only the patch differs from the base's
eco-top-synth: $(ECO_TOP)/1_synth.v

$(ECO_TOP)/stamps/1_synth.sha: $(ECO_SRC)/applied $(TILE_VIEWS)/rxe_tile_SS.lib FORCE
	$(call stamp,$(ECO_TOP_FILES) tools/synth.tcl tools/tools.mk constraints/rxe_top.sdc $(TILE_VIEWS)/rxe_tile_SS.lib,UNITS=$(UNITS) $(ECO_TOP_FILES))

$(ECO_TOP)/1_synth.v: export SYNTH_TOP      := rxe_top
$(ECO_TOP)/1_synth.v: export SYNTH_FILES     = $(ECO_TOP_FILES)
$(ECO_TOP)/1_synth.v: export SYNTH_INCLUDE  :=
$(ECO_TOP)/1_synth.v: export SYNTH_SDC      := constraints/rxe_top.sdc
$(ECO_TOP)/1_synth.v: export SYNTH_NETLIST  := $(ECO_TOP)/1_synth.v
$(ECO_TOP)/1_synth.v: export SYNTH_REPORTS  := $(ECO_TOP)/reports
$(ECO_TOP)/1_synth.v: export SYNTH_THREADS  := $(THREADS)
$(ECO_TOP)/1_synth.v: export SYNTH_MACROS   := $(ECO_TOP_MACROS)
$(ECO_TOP)/1_synth.v: export SYNTH_RESETS   := rst_n presetn
$(ECO_TOP)/1_synth.v: export SYNTH_BLOCKS   := rxe_tile $(TILE_VIEWS)/rxe_tile_SS.lib
$(ECO_TOP)/1_synth.v: export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*
$(ECO_TOP)/1_synth.v: export SYNTH_PARAMS   := $(if $(UNITS),UNITS=$(UNITS))
$(ECO_TOP)/1_synth.v: export LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/stamps/1_synth.sha
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(call run_synth,$(ECO_TOP)/logs/1_synth.log)

# Patch of the revision field against the start's routed netlist
$(ECO_TOP)/stamps/patch.sha: $(ECO_TOP)/1_synth.v $(ECO_TOP_START)/6_final.odb FORCE
	$(call need_files,eco,$(ECO_TOP_START)/6_final.odb $(ECO_TOP_START)/6_final.def $(ECO_TOP_START)/6_final.v)
	$(call stamp,$(ECO_TOP)/1_synth.v $(ECO_TOP_START)/6_final.v $(ECO_TOP_START)/6_final.def scripts/eco_field.py scripts/eco_netlist.py,$(ECO_FIELD))

$(ECO_TOP)/eco/patch.tcl: $(ECO_TOP)/stamps/patch.sha
	@mkdir -p $(dir $@) $(ECO_TOP)/logs
	@python3 scripts/eco_field.py --old $(ECO_TOP_START)/6_final.v --old-def $(ECO_TOP_START)/6_final.def \
	    --new $(ECO_TOP)/1_synth.v $(addprefix --lib ,$(ECO_TOP_LIBS)) --tag $(REV) --own '$(ECO_FIELD)' \
	    --skip $(EQUIV_SCAN_OUT) --tcl $@ --summary $(@:.tcl=.json) | tee $(ECO_TOP)/logs/eco_field.log

# ECO layout of the top, in the tile's manner, or by metal alone in eco2
$(ECO_TOP)/stamps/6_final.sha: $(ECO_TOP)/eco/patch.tcl $(ECO_VIEWS)/rxe_tile_SS.lib $(ECO_VIEWS)/rxe_tile_FF.lib FORCE
	$(call stamp,$(ECO_TOP)/eco/patch.tcl $(ECO_TOP_START)/6_final.odb $(ECO_VIEWS)/rxe_tile_SS.lib $(ECO_VIEWS)/rxe_tile_FF.lib \
	    flow/eco.tcl flow/load.tcl flow/rxe_top.cfg.tcl constraints/rxe_top.sdc tools/tools.mk $(wildcard tools/hooks/*.tcl),ECO_METAL_ONLY=$(ECO_TOP_METAL) ECO_KEEP_CELLS=1)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/6_final.sha
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(call run_pnr,flow/eco.tcl,$(ECO_TOP)/logs/6_final.log,FLOW_DESIGN=rxe_top FLOW_BUILD=$(ECO_TOP) FLOW_BLOCK_VIEWS=$(ECO_VIEWS) \
	    ECO_START=$(ECO_TOP_START)/6_final.odb ECO_PATCH=$(ECO_TOP)/eco/patch.tcl ECO_METAL_ONLY=$(ECO_TOP_METAL) ECO_KEEP_CELLS=1)
	@grep "^eco:" $(ECO_TOP)/logs/6_final.log

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_TILE)/6_final.gds $(ECO_VIEWS)/rxe_tile_SS.lib flow/stream_gds.py
	@echo "gds: $(ECO_TOP)/6_final.def with the tile of $(REV) -> $@"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd def_file=$(ECO_TOP)/6_final.def -rd "lef_files=$(ECO_TOP_LEFS)" -rd "gds_files=$(ECO_TOP_CELLS)" \
	    -rd "allowed_empty=$(ECO_TOP_EMPTY)" -rd pin_datatype=251 -rd out_file=$(@:.gds=.part.gds) \
	    > $(ECO_TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_final_gds.log; exit 1; }
	@grep "^gds:" $(ECO_TOP)/logs/6_final_gds.log
	@mv $(@:.gds=.part.gds) $@

# Cells added, removed, resized and moved at the top, against its start
$(ECO_TOP_REPORT): $(ECO_TOP)/6_final.odb scripts/eco_report.py
	@python3 scripts/eco_report.py --start $(ECO_TOP_START)/6_final.def --final $(ECO_TOP)/6_final.def \
	    $(addprefix --physical ,$(ECO_PHYSICAL)) --macro 'fakeram*' --macro 'rxe_tile' $(ECO_TOP_LIMITS) > $@.new \
	    || { cat $@.new | grep -v "^[a-z]*: " ; grep "FAIL" $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@grep -v "^[a-z-]*: " $@; tail -1 $@

eco-top-report: $(ECO_TOP_REPORT)

# The report must refuse a copy of the final top with one tile moved
eco-top-report-selftest: $(ECO_TOP_REPORT)
	@mkdir -p $(ECO_TOP)/selftest
	@awk '!done && / rxe_tile \+ FIXED \( / { sub(/\( [0-9]+ /, "( 4320 "); done = 1 } { print }' \
	    $(ECO_TOP)/6_final.def > $(ECO_TOP)/selftest/tile_moved.def
	@! cmp -s $(ECO_TOP)/6_final.def $(ECO_TOP)/selftest/tile_moved.def
	@echo "selftest: ECO report on a copy of the top with one tile moved"
	@if python3 scripts/eco_report.py --start $(ECO_TOP_START)/6_final.def --final $(ECO_TOP)/selftest/tile_moved.def \
	    $(addprefix --physical ,$(ECO_PHYSICAL)) --macro 'fakeram*' --macro 'rxe_tile' $(ECO_TOP_LIMITS) \
	    > $(ECO_TOP)/selftest/eco_report.txt; then echo "selftest: FAIL, the report passed a moved tile"; exit 1; fi
	@grep "FAIL" $(ECO_TOP)/selftest/eco_report.txt
	@echo "selftest: PASS, the report refused the moved tile"

# Equivalence of the revision's routed top with its patched RTL, the tiles
# compared at their pins
ECO_TOP_EQ     := $(ECO_TOP)/equiv
ECO_TOP_EQ_DIR  = $(shell mkdir -p $(ECO_TOP_EQ) && realpath $(ECO_TOP_EQ))
ECO_TOP_EQ_MACROS := rxe_tile $(ECO_TOP_MACROS)

# $(call eco_top_equiv_job,NAME,CANDIDATE)
define eco_top_equiv_job
	@python3 tools/eqcheck_job.py --design design_$(REV).json --folder $(ECO_TOP_EQ_DIR) --name $(1) \
	    --golden ref/rxe_top.v --candidate $(2) $(addprefix --lib ,$(ECO_TOP_LIBS)) \
	    $(addprefix --constant ,$(EQUIV_CONSTANTS)) --hints stages --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
endef

eco-top-equiv: $(ECO_TOP)/6_final.odb
	@rm -rf $(ECO_TOP_EQ_DIR)/ref $(ECO_TOP_EQ_DIR)/net $(ECO_TOP_EQ_DIR)/out $(ECO_TOP_EQ_DIR)/*.yaml
	@mkdir -p $(ECO_TOP_EQ_DIR)/ref $(ECO_TOP_EQ_DIR)/net $(ECO_TOP_EQ_DIR)/out
	$(call equiv_reference,rxe_top,$(ECO_TOP_FILES),$(ECO_TOP_EQ_MACROS),$(EQUIV_LIBS) $(foreach macro,$(ECO_TOP_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib) $(ECO_VIEWS)/rxe_tile_SS.lib,$(EQUIV_SCAN_OUT),$(ECO_TOP_EQ_DIR)/ref/rxe_top.v)
	@python3 scripts/netlist_edit.py remove-outputs $(addprefix --port ,$(EQUIV_SCAN_OUT)) $(ECO_TOP)/6_final.v $(ECO_TOP_EQ_DIR)/net/rxe_top.v
	@rm -rf $(ECO_TOP_EQ_DIR)/stages && cp -r $(ECO_TOP)/1_synth_stages $(ECO_TOP_EQ_DIR)/stages
	$(call eco_top_equiv_job,equiv,net/rxe_top.v)
	$(call run_equiv,$(ECO_TOP_EQ_DIR),equiv,0)
	@echo "equiv: PASS, $(ECO_TOP)/6_final.v equals the top RTL of $(REV)"

# The check must refuse the start top's netlist, whose field differs
eco-top-equiv-selftest: eco-top-equiv
	@echo "selftest: equivalence of the start top's netlist with the top RTL of $(REV)"
	@python3 scripts/netlist_edit.py remove-outputs $(addprefix --port ,$(EQUIV_SCAN_OUT)) $(ECO_TOP_START)/6_final.v $(ECO_TOP_EQ_DIR)/net/start.v
	$(call eco_top_equiv_job,start,net/start.v)
	$(call run_equiv,$(ECO_TOP_EQ_DIR),start,1)
	@echo "selftest: PASS, the check refused the start top's netlist"

eco-top: $(ECO_TOP)/6_final.gds $(ECO_TOP_REPORT)

# $(call eco_top_view,CORNER)
define eco_top_view
$(ECO_TOP_VIEWS)/rxe_top_$(1).lib: $(ECO_TOP)/6_final.odb $(ECO_VIEWS)/rxe_tile_$(1).lib flow/views.tcl
	@mkdir -p $(ECO_TOP_VIEWS)/logs
	$$(call run_pnr,flow/views.tcl,$(ECO_TOP_VIEWS)/logs/views_$(1).log,FLOW_DESIGN=rxe_top FLOW_BUILD=$(ECO_TOP) FLOW_CORNER=$(1) FLOW_BLOCK_VIEWS=$(ECO_VIEWS) VIEW_SOURCE=$(ECO_TOP)/6_final.odb)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_top_view,$(corner))))

# $(call eco_top_sdc,MODE)
define eco_top_sdc
$(ECO_TOP_VIEWS)/rxe_top_$(1).sdc: $(ECO_TOP_VIEWS)/rxe_top_SS.lib
	$$(call run_pnr,flow/write_sdc.tcl,$(ECO_TOP_VIEWS)/logs/sdc_$(1).log,FLOW_DESIGN=rxe_top FLOW_BUILD=$(ECO_TOP) FLOW_BLOCK_VIEWS=$(ECO_VIEWS) SIGNOFF_MODE=$(1) VIEW_SOURCE=$(ECO_TOP)/6_final.odb)
endef
$(foreach mode,func shift,$(eval $(call eco_top_sdc,$(mode))))

eco-top-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_VIEWS)/rxe_top_$(corner).lib) \
               $(foreach mode,func shift,$(ECO_TOP_VIEWS)/rxe_top_$(mode).sdc)

# Floorplan and scan check of the revision's routed tile, as for a placed one
eco-check-floorplan: $(ECO_TILE)/6_final.odb
	@echo "check: $(REV) routed tile"
	$(call run_check,scripts/check_floorplan.tcl,$(ECO_TILE)/logs/check_placed.log,FLOW_DESIGN=rxe_tile CHECK_STAGE=placed CHECK_DEF=$(ECO_TILE)/6_final.def)

# Floorplan check of the revision's routed top
.PHONY: eco-top-check-floorplan
eco-top-check-floorplan: $(ECO_TOP)/6_final.odb
	@echo "check: $(REV) routed top"
	$(call run_check,scripts/check_floorplan.tcl,$(ECO_TOP)/logs/check_placed.log,FLOW_DESIGN=rxe_top FLOW_BLOCK_VIEWS=$(ECO_VIEWS) CHECK_STAGE=placed CHECK_DEF=$(ECO_TOP)/6_final.def)

# Hand-off views of a revision, in a folder of its own
.PHONY: eco-handoff
eco-handoff: eco eco-views eco-top eco-top-views
	@rm -rf build/handoff/$(REV)
	@mkdir -p build/handoff/$(REV)/rxe_tile build/handoff/$(REV)/rxe_top
	@cp $(ECO_TILE)/6_final.gds build/handoff/$(REV)/rxe_tile/rxe_tile.gds
	@cp $(ECO_TILE)/6_final.v build/handoff/$(REV)/rxe_tile/rxe_tile.v
	@cp $(ECO_VIEWS)/rxe_tile.lef $(ECO_VIEWS)/rxe_tile_*.lib $(ECO_VIEWS)/rxe_tile_*.spef build/handoff/$(REV)/rxe_tile/
	@cp $(ECO_TOP)/6_final.gds build/handoff/$(REV)/rxe_top/rxe_top.gds
	@cp $(ECO_TOP)/6_final.v build/handoff/$(REV)/rxe_top/rxe_top.v
	@cp $(ECO_TOP_VIEWS)/rxe_top.lef $(ECO_TOP_VIEWS)/rxe_top_*.lib $(ECO_TOP_VIEWS)/rxe_top_*.spef \
	    $(ECO_TOP_VIEWS)/rxe_top_*.sdc build/handoff/$(REV)/rxe_top/
	@echo "handoff: the $(REV) revision's views in build/handoff/$(REV)"
	@ls build/handoff/$(REV)/rxe_tile build/handoff/$(REV)/rxe_top

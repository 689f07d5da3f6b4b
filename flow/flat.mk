# Flat timing across the hierarchy

include tools/timing.mk

.PHONY: flat-timing flat-timing-selftest

FLAT_B            := build/flat
FLAT_SCRIPT       := scripts/flat_timing.tcl
FLAT_CORNERS      := SS FF
FLAT_MODES        := func shift
FLAT_TILE_NETLIST := build/rxe_tile/6_final.v
FLAT_TILE_SPEF    := build/rxe_tile/7_2_route.spef

# Loaded drivers that may lack parasitics. Every loaded net of both layouts
# is in their SPEF, so any such driver shows netlists and wires apart.
FLAT_UNANNOTATED_MAX := 0

# The top's final netlist and routed wires once they exist. Before that a
# copy of one of its layout stages is taken, whose netlist is written and
# whose wires are estimated from the placement.
ifneq ($(wildcard build/rxe_top/6_final.v),)
FLAT_TOP_STAGE ?= 6_final
else
FLAT_TOP_STAGE ?= 5_3_place
endif

ifeq ($(FLAT_TOP_STAGE),6_final)
FLAT_TOP_NETLIST := build/rxe_top/6_final.v
FLAT_TOP_SPEF    := build/rxe_top/7_2_route.spef
FLAT_TOP_WIRES   := extracted
FLAT_TOP_BUILT   :=
else
FLAT_TOP_NETLIST := $(FLAT_B)/top/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    := $(FLAT_B)/top/$(FLAT_TOP_STAGE).spef
FLAT_TOP_WIRES   := estimated
FLAT_TOP_BUILT   := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
endif

# Before the top's clock tree every clock is ideal, in the tiles as well,
# because the top's clock net is not yet buffered
FLAT_CLOCKS := $(if $(filter 6_% 7_% 8_%,$(FLAT_TOP_STAGE)),propagated,ideal)

FLAT_SETTINGS := FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
                 FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
                 FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) \
                 FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX)

# Copy the top's stage, which another make call may be rewriting
$(FLAT_B)/top/$(FLAT_TOP_STAGE).odb: FORCE
	$(call need_files,flat-timing,build/rxe_top/$(FLAT_TOP_STAGE).odb)
	@mkdir -p $(dir $@)
	@cmp -s build/rxe_top/$(FLAT_TOP_STAGE).odb $@ || { cp build/rxe_top/$(FLAT_TOP_STAGE).odb $@; \
	    echo "flat-timing: copied build/rxe_top/$(FLAT_TOP_STAGE).odb"; }

# Netlist and estimated wires of the copy
$(FLAT_B)/top/%.v: private THREADS := $(FLAT_THREADS)
$(FLAT_B)/top/%.v: $(FLAT_B)/top/%.odb flow/write_netlist.tcl
	@mkdir -p $(FLAT_B)/logs
	$(call run_pnr,flow/write_netlist.tcl,$(FLAT_B)/logs/top_$*_netlist.log,FLOW_DESIGN=rxe_top FLOW_BUILD=$(FLAT_B)/top FLOW_NETLIST_STAGE=$* FLOW_THREADS=$(FLAT_THREADS))

$(FLAT_B)/top/%.spef: private THREADS := $(FLAT_THREADS)
$(FLAT_B)/top/%.spef: $(FLAT_B)/top/%.odb scripts/flat_wires.tcl
	@mkdir -p $(FLAT_B)/logs
	$(call run_pnr,scripts/flat_wires.tcl,$(FLAT_B)/logs/top_$*_wires.log,FLOW_DESIGN=rxe_top FLOW_BUILD=$(FLAT_B)/top FLOW_NETLIST_STAGE=$* FLOW_THREADS=$(FLAT_THREADS))

# One session for each corner and mode, all run before the verdict
flat-timing: $(FLAT_TOP_BUILT)
	@mkdir -p $(FLAT_B)/logs
	@failed=""; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    $(call run_flat,$(FLAT_SCRIPT),$(FLAT_B)/logs/flat_$${corner}_$${mode}.log,$(FLAT_SETTINGS) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(FLAT_B)/reports/$${corner}_$${mode}) \
	        || failed="$$failed $$corner/$$mode"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL at$$failed"; exit 1; fi; \
	echo "flat-timing: PASS at every corner and mode"

# The check must fail at SS with clk cut to 400 ps, and with one tile left
# without its SPEF. The first must also lower setup WNS by 300 ps or more
# from the run as built, so that the failure is the cut's.
FLAT_SELFTEST_LOG := $(FLAT_B)/logs/selftest
FLAT_SELFTEST     := $(FLAT_SETTINGS) FLAT_CORNER=SS FLAT_MODE=func FLAT_REPORTS=$(FLAT_B)/selftest

flat-timing-selftest: $(FLAT_TOP_BUILT)
	@mkdir -p $(FLAT_B)/logs
	@echo "selftest: flat timing at SS func as built"
	@$(call run_flat,$(FLAT_SCRIPT),$(FLAT_SELFTEST_LOG)_built.log,$(FLAT_SELFTEST)) || true
	@echo "selftest: flat timing at SS func with clk cut to 400 ps"
	@if $(call run_flat,$(FLAT_SCRIPT),$(FLAT_SELFTEST_LOG)_period.log,$(FLAT_SELFTEST) FLAT_CLOCK_PERIOD=400); then \
	    echo "selftest: FAIL, the check passed a 400 ps clock"; exit 1; fi
	@built=$$(sed -nE 's/^flat-timing: SS func (PASS|FAIL),.* setup WNS (-?[0-9.]+) ps.*/\2/p' $(FLAT_SELFTEST_LOG)_built.log); \
	cut=$$(sed -nE 's/^flat-timing: SS func FAIL,.* setup WNS (-?[0-9.]+) ps.*/\1/p' $(FLAT_SELFTEST_LOG)_period.log); \
	if [ -z "$$built" ] || [ -z "$$cut" ]; then echo "selftest: FAIL, a run gave no setup WNS"; exit 1; fi; \
	awk -v built=$$built -v cut=$$cut 'BEGIN { exit !(cut <= built - 300) }' \
	    || { echo "selftest: FAIL, setup WNS went from $$built to $$cut ps only"; exit 1; }; \
	echo "selftest: setup WNS $$built ps as built, $$cut ps with the cut"
	@echo "selftest: flat timing at SS func with u_tile2 left without its SPEF"
	@if $(call run_flat,$(FLAT_SCRIPT),$(FLAT_SELFTEST_LOG)_spef.log,$(FLAT_SELFTEST) FLAT_TILES_WITHOUT_SPEF=u_tile2); then \
	    echo "selftest: FAIL, the check passed a tile without its SPEF"; exit 1; fi
	@grep -qE "^flat-timing: SS func FAIL, [0-9]+ loaded drivers without parasitics" $(FLAT_SELFTEST_LOG)_spef.log \
	    || { echo "selftest: FAIL, the tile without its SPEF failed for another reason"; exit 1; }
	@echo "selftest: PASS, the check refused the 400 ps clock and the tile without its SPEF"

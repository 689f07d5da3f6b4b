# Simulator commands for the project's own checks

SIM_THREADS ?= 4

# Gate-level runs start from X with the cells' timing left out. Files
# without a time unit, such as the netlists, take 1 ns.
SIM_GATE_OPTIONS := -nospecify --timescale 1ns/1ps

# $(call sim_start,START,MODULE), the start state of a run: x for the
# four-state start from unknown, ones for all ones, or a number N for a
# random start drawn from seed N, which also seeds the run's $urandom.
# Poppy draws a two-state start only for the instances of MODULE and all
# that they hold, so the bench itself keeps its four states.
sim_start = $(if $(filter x,$(1)),,$(if $(filter ones,$(1)),--two-state=1 --seed 1,--two-state=random:$(1) --seed $(1)) --two-state-fast --two-state-module $(2))

# $(call sim_parameter,NAME,VALUE), a parameter of the testbench top
sim_parameter = -G $(1)=$(2)

# $(call sim_file_list,FILE), more source files listed one a line
sim_file_list = -f $(1)

# $(call run_sim,SHOW,CHECK,TOP,FILES,LOG,OPTIONS,EXPECT)
# Runs the testbench TOP and prints its lines that match SHOW. The
# testbench ends with a line "CHECK: PASS, ..." or "CHECK: FAIL, ...". The
# call fails unless that verdict is EXPECT, and for PASS unless Poppy also
# exits 0, so that a run that does not compile or ends early fails.
define run_sim
	@echo "sim: $(3) in Poppy, $(SIM_THREADS) threads, log $(5)"
	@start=$$(date +%s.%N); status=0; \
	$(SIM) sim $(SIM_GATE_OPTIONS) --threads $(SIM_THREADS) --top $(3) $(6) $(4) > $(5) 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -E "$(1)" $(5) | grep -vE "^$(2): (PASS|FAIL)" || true; \
	echo "sim: poppy exit $$status after $$seconds s"; \
	verdict=$$(grep -oE "$(2): (PASS|FAIL).*" $(5) | tail -1); \
	if [ -z "$$verdict" ]; then \
	    grep -iE "error" $(5) | head -10; \
	    echo "$(2): FAIL, the simulation gave no verdict (see $(5))"; exit 1; \
	fi; \
	echo "$$verdict"; \
	case "$(7):$$status:$$verdict" in \
	    PASS:0:"$(2): PASS"*) ;; \
	    FAIL:*:"$(2): FAIL"*) ;; \
	    *) exit 1 ;; \
	esac
endef

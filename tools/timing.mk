# Flat timing sessions

FLAT_THREADS ?= 4

# $(call run_flat,SCRIPT,LOG,VARIABLES)
# One laypnr session, which prints its progress and its verdict. The call
# fails on a FAIL verdict, on a crash and where the session ends without a
# verdict. It is one shell command, so that a recipe can run it in a loop.
define run_flat
started=$$(date +%s); exit_code=0; \
env $(3) FLAT_THREADS=$(FLAT_THREADS) $(PNR) -exit -no_splash -threads $(FLAT_THREADS) $(1) > $(2) 2>&1 || exit_code=$$?; \
grep -E "^flat-timing:" $(2) || true; \
if ! grep -qE "^flat-timing: \S+ \S+ (PASS|FAIL)," $(2); then \
    grep -E "ERROR|Error" $(2) | tail -5; echo "flat-timing: no verdict, laypnr exit $$exit_code, see $(2)"; exit_code=1; \
elif grep -qE "^flat-timing: \S+ \S+ PASS," $(2) && [ $$exit_code -ne 0 ]; then \
    echo "flat-timing: PASS printed, but laypnr exit $$exit_code, see $(2)"; fi; \
echo "flat-timing: laypnr took $$(( $$(date +%s) - started )) s at $(FLAT_THREADS) threads, log $(2)"; \
test $$exit_code -eq 0
endef

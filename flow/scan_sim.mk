# ------------------------------------------------------------------
# scan_sim.mk   scan shift simulation through every chain
# ------------------------------------------------------------------

BUILD      ?= build
PYTHON_EXE ?= python3

NETLIST  ?= $(BUILD)/pnr/6_final.v
CHAINS   ?= $(BUILD)/pnr/reports/scan_chains.txt
SCAN_SIM := $(BUILD)/scan_sim

SCAN_FAULTS := link open length

.PHONY: scan-shift-sim scan-shift-sim-bad $(addprefix scan-shift-bad-,$(SCAN_FAULTS))

scan-shift-sim:
	bash scripts/scan_shift_sim.sh $(NETLIST) $(CHAINS)

# ==================================================================
# Faulty copies
# ==================================================================

# Every faulty copy must fail on a line that names chain and cycle.
# The copies are independent, so make -j3 runs them side by side.
scan-shift-sim-bad: $(addprefix scan-shift-bad-,$(SCAN_FAULTS))
	@echo "scan-shift-sim-bad: every faulty copy was rejected"

$(addprefix scan-shift-bad-,$(SCAN_FAULTS)): scan-shift-bad-%:
	@mkdir -p $(SCAN_SIM)/bad/$*
	@$(PYTHON_EXE) tests/cases/scan_shift_bad.py $* $(NETLIST) $(CHAINS) $(SCAN_SIM)/bad/$*
	@if SCAN_SIM_DIR=$(SCAN_SIM)/bad/$*/run bash scripts/scan_shift_sim.sh \
	        $(SCAN_SIM)/bad/$*/netlist.v $(SCAN_SIM)/bad/$*/scan_chains.txt \
	        > $(SCAN_SIM)/bad/$*/result.txt 2>&1; then \
	    echo "scan_shift_sim passed the faulty copy ($*)"; \
	    exit 1; \
	fi
	@grep -E "^chain [0-7] .* FAIL at cycle [0-9]+" $(SCAN_SIM)/bad/$*/result.txt \
	    || { echo "scan_shift_sim failed the faulty copy ($*) without naming chain and cycle"; exit 1; }
	@echo "scan-shift-sim-bad: faulty copy ($*) rejected"

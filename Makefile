# ==================================================================
# Makefile   Ozieri-HFE build, flow and sign-off
# ==================================================================

SHELL   := /bin/bash
THREADS ?= 8
BUILD   ?= build
export THREADS BUILD

.PHONY: all test test-function test-early check-cells-placed ci-flow signoff model reset-x clean

all: place

# ------------------------------------------------------------------
# Stage fragments
# ------------------------------------------------------------------

-include flow/synth.mk
-include flow/pnr.mk
-include flow/views.mk
-include flow/scan_sim.mk
-include model/model.mk

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Function checks of sign-off on the RTL and bench
test-function:
	signoff run signoff/hfe.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Sign-off's early checks on the placed database, in every mode and corner
test-early: place
	signoff run signoff/hfe.toml --early $(BUILD)/pnr/3_4_place.odb --out $(BUILD)/signoff/early

# The flow through placement with the project's own placement checks
ci-flow: place check-cells-placed check-floorplan

check-cells-placed: place
	$(MAKE) check-cells CHECK_DESIGN=$(BUILD)/pnr/3_4_place.odb

# Continuous integration: function checks, flow through placement, early sign-off
test: test-function ci-flow test-early reset-x

# Every sign-off check and the project's own checks on the final layout.
# Each check runs whatever the others give, and the target fails at the
# end if any of them failed.
FINAL_ODB   ?= $(BUILD)/pnr/6_final.odb
SIGNOFF_OUT := $(BUILD)/signoff/full

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: gds
	@failed=""; \
	for check in views views-check views-check-bad reset-x; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory check-cells CHECK_DESIGN=$(FINAL_ODB) || failed="$$failed check-cells"; \
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed check-floorplan"; \
	bash tests/cases/check_floorplan_patch_bad.sh $(FINAL_ODB) $(BUILD)/pnr/check_bad/patch $(THREADS) \
	    || failed="$$failed check-floorplan-patch-bad"; \
	$(MAKE) --no-print-directory scan-shift-sim NETLIST=$(BUILD)/pnr/6_final.v \
	    || failed="$$failed scan-shift-sim"; \
	signoff run signoff/hfe.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then \
	    echo "make signoff: failed:$$failed"; \
	    exit 1; \
	fi; \
	echo "make signoff: every check ran; the verdict is the last line of signoff run"

reset-x:
	bash scripts/reset_x_check.sh

clean:
	rm -rf $(BUILD)/*

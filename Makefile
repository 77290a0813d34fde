# ==================================================================
# Makefile   Ozieri-HFE build, flow and sign-off
# ==================================================================

SHELL   := /bin/bash
THREADS ?= 8
BUILD   ?= build
export THREADS BUILD

.PHONY: all test test-function test-early test-reset-x check-cells-placed check-floorplan-placed ci-flow signoff model reset-x equiv equiv-bad lockstep lockstep-bad gate-enables one-bank-return clean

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

# Parts of make test. FUNCTION_JOBS and EARLY_JOBS are the cores of the
# two sign-off runs and THREADS those of the flow, so that the parts
# running side by side share the machine without oversubscribing it.
TEST_JOBS     ?= 6
FUNCTION_JOBS ?= 4
EARLY_JOBS    ?= $(THREADS)
TEST_LOGS     := $(BUILD)/test
FUNCTION      := lock,design,bench,coverage,mutants

# Runs part $(1) as command $(2) with the output in the part's own log,
# which is printed whole when the part ends. Parts that run side by
# side under make -j therefore don't mix their lines.
define test_part
	@mkdir -p $(TEST_LOGS)
	@start=$$(date +%s); \
	if $(2) > $(TEST_LOGS)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	echo "$(1): $$result in $$(( $$(date +%s) - start )) s, log in $(TEST_LOGS)/$(1).log" >> $(TEST_LOGS)/$(1).log; \
	flock $(TEST_LOGS)/print.lock cat $(TEST_LOGS)/$(1).log; \
	[ $$result = passed ]
endef

# Function checks of sign-off on the RTL and bench
test-function:
	$(call test_part,function,signoff run signoff/hfe.toml -j $(FUNCTION_JOBS) --only $(FUNCTION) --out $(BUILD)/signoff/function)

# Sign-off's early checks on the placed database, in every mode and corner
test-early: place
	$(call test_part,early,signoff run signoff/hfe.toml -j $(EARLY_JOBS) --early $(BUILD)/pnr/3_4_place.odb --out $(BUILD)/signoff/early)

# The flow through placement with the project's own placement checks
ci-flow: place check-cells-placed check-floorplan-placed

check-cells-placed: place
	$(call test_part,check-cells,$(MAKE) --no-print-directory check-cells CHECK_DESIGN=$(BUILD)/pnr/3_4_place.odb)

check-floorplan-placed: place
	$(call test_part,check-floorplan,CHECK_ODB=$(PNR)/3_4_place.odb $(OPENROAD) scripts/check_floorplan.tcl)

test-reset-x:
	$(call test_part,reset-x,bash scripts/reset_x_check.sh)

# Continuous integration: function checks and the reset simulation
# beside the flow through placement, then the placement checks beside
# the early sign-off. With --keep-going a failing part stops only the
# parts that need its result, and make fails at the end.
test:
	@$(MAKE) --no-print-directory --keep-going -j $(TEST_JOBS) test-function test-reset-x ci-flow test-early

# Every sign-off check and the project's own checks on the final layout.
# Each check runs whatever the others give, and the target fails at the
# end if any of them failed.
FINAL_ODB   ?= $(BUILD)/pnr/6_final.odb
SIGNOFF_OUT := $(BUILD)/signoff/full

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

# The views and their checks are independent timer sessions, run
# VIEWS_JOBS at a time with two threads each.
VIEWS_JOBS ?= 6

signoff: gds
	@failed=""; \
	$(MAKE) --no-print-directory --keep-going -j $(VIEWS_JOBS) VIEWS_THREADS=2 views views-check views-check-bad \
	    || failed="$$failed views"; \
	$(MAKE) --no-print-directory reset-x || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory check-cells CHECK_DESIGN=$(FINAL_ODB) || failed="$$failed check-cells"; \
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed check-floorplan"; \
	bash tests/cases/check_floorplan_patch_bad.sh $(FINAL_ODB) $(BUILD)/pnr/check_bad/patch $(THREADS) \
	    || failed="$$failed check-floorplan-patch-bad"; \
	$(MAKE) --no-print-directory scan-shift-sim NETLIST=$(BUILD)/pnr/6_final.v \
	    || failed="$$failed scan-shift-sim"; \
	signoff run signoff/hfe.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in check-clock-tree check-clock-tree-bad; do \
	    $(MAKE) --no-print-directory $$check CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "make signoff: failed:$$failed"; \
	    exit 1; \
	fi; \
	echo "make signoff: every check ran; the verdict is the last line of signoff run"

reset-x:
	bash scripts/reset_x_check.sh

# RTL equivalence with the RTL of commit 8a93431, the header stage that
# reads fields moved into the residue, and the rule that no clock gate
# enable waits for the header pass decision. Each has a bad case that must
# fail: a register without its re-pass hold, a gate on advance_r3.
EQUIV_GOLD ?= 8a934319780d0a68d0aefb3f36dcea0d472d0d33

equiv:
	bash tests/equiv/run.sh $(EQUIV_GOLD) $(BUILD)/equiv

equiv-bad:
	-bash tests/equiv/run.sh $(EQUIV_GOLD) $(BUILD)/equiv-bad tests/cases/equiv_r3_tag_inverted.patch
	grep -Eq 'are unproven|[1-9][0-9]* unproven' $(BUILD)/equiv-bad/status.txt

# Lock-step bench runs of the working tree's RTL against a commit's: every
# output port compared in every cycle (tests/lockstep/run.sh).
LOCKSTEP_GOLD ?= HEAD

lockstep:
	bash tests/lockstep/run.sh $(LOCKSTEP_GOLD) $(CURDIR) $(BUILD)/lockstep

lockstep-bad:
	rm -rf $(BUILD)/lockstep-bad-src && mkdir -p $(BUILD)/lockstep-bad-src
	cp -r rtl sim tb design.json $(BUILD)/lockstep-bad-src/
	patch -s -d $(BUILD)/lockstep-bad-src -p1 < tests/cases/lockstep_ring_reset_bad.patch
	! bash tests/lockstep/run.sh $(LOCKSTEP_GOLD) $(BUILD)/lockstep-bad-src $(BUILD)/lockstep-bad
	grep -q 'LOCKSTEP MISMATCH .* ring_out_data' $(BUILD)/lockstep-bad/logs/*.log

gate-enables:
	EQUIV_ROOT=. yosys -q -c tests/equiv/gate_enables.tcl
	rm -rf $(BUILD)/gate-enables-bad && mkdir -p $(BUILD)/gate-enables-bad
	cp -r rtl design.json $(BUILD)/gate-enables-bad/
	patch -s -d $(BUILD)/gate-enables-bad -p1 < tests/cases/gate_enable_late.patch
	EQUIV_ROOT=$(BUILD)/gate-enables-bad yosys -q -c tests/equiv/gate_enables.tcl 2>&1 | grep 'enable cone: hfe/u_header.u_cg_class$$'

# One-bank bench runs over a few flows in turn, at several seeds
ONE_BANK_SEEDS ?= 1 2 3
ONE_BANK_ARGS  ?=

one-bank-return:
	ARGS="$(ONE_BANK_ARGS)" bash tests/one_bank/run.sh $(BUILD)/one_bank_return $(ONE_BANK_SEEDS)

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------
# views.mk   hand-off views of the final database
# ------------------------------------------------------------------
#
# Each view is a file target of the final database and its script, so
# make rebuilds only what a new database or script touches. Every
# OpenROAD session runs on four threads.

BUILD         ?= build
FINAL_ODB     ?= $(BUILD)/pnr/6_final.odb
FINAL_GDS     ?= $(BUILD)/pnr/6_final.gds
VIEWS         ?= $(BUILD)/views
VIEWS_WORK    ?= $(BUILD)/views_work
VIEWS_THREADS ?= 4
export FINAL_ODB VIEWS VIEWS_WORK

VIEWS_OPENROAD := openroad -no_splash -no_init -exit -threads $(VIEWS_THREADS)

VIEW_FILES := \
    $(VIEWS)/hfe.v \
    $(VIEWS)/hfe_pg.v \
    $(VIEWS)/hfe.lef \
    $(VIEWS)/hfe.spef \
    $(VIEWS)/hfe_ss.lib \
    $(VIEWS)/hfe_ff.lib \
    $(VIEWS)/hfe_func.sdc \
    $(VIEWS)/hfe_shift.sdc \
    $(VIEWS)/hfe.gds

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)

# Runs session $(1) of script $(2) with environment $(3), log in
# $(VIEWS_WORK)/logs.
define views_session
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/logs
	@echo "$(1): $(2)"; \
	start=$$(date +%s); \
	if env $(3) $(VIEWS_OPENROAD) $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 30 $(VIEWS_WORK)/logs/$(1).log; \
	    echo "$(1): failed, log in $(VIEWS_WORK)/logs/$(1).log"; \
	    exit 1; \
	fi
endef

# ==================================================================
# Views
# ==================================================================

# The flow's stages make the final database and GDS. A missing one
# stops here with its name.
$(FINAL_ODB) $(FINAL_GDS):
	@test -f $@ || { echo "views: missing $@, run the flow through its GDS stage first"; exit 1; }

$(VIEWS)/hfe.v $(VIEWS)/hfe_pg.v $(VIEWS)/hfe.lef &: $(FINAL_ODB) flow/views.tcl
	$(call views_session,netlist_lef,flow/views.tcl)

$(VIEWS)/hfe.spef: $(FINAL_ODB) flow/views_spef.tcl
	$(call views_session,spef,flow/views_spef.tcl)

# write_timing_model counts the clock port's driving cell into every
# arc, so the model is written from a copy of the mode SDC without
# set_driving_cell.
$(VIEWS_WORK)/hfe_func_model.sdc: constraints/hfe_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	@if grep -v '^[[:space:]]*#' $@.tmp | grep -q set_driving_cell; then \
	    echo "set_driving_cell is left in $@.tmp"; \
	    exit 1; \
	fi
	mv $@.tmp $@

MODEL_INPUTS := $(FINAL_ODB) $(VIEWS)/hfe.spef $(VIEWS_WORK)/hfe_func_model.sdc \
    flow/views_model.tcl flow/platform.tcl
MODEL_ENV    := VIEWS_SPEF=$(VIEWS)/hfe.spef VIEWS_SDC=$(VIEWS_WORK)/hfe_func_model.sdc

$(VIEWS)/hfe_ss.lib: $(MODEL_INPUTS)
	$(call views_session,model_ss,flow/views_model.tcl,$(MODEL_ENV) VIEWS_CORNER=slow VIEWS_LIB=$@)

$(VIEWS)/hfe_ff.lib: $(MODEL_INPUTS)
	$(call views_session,model_ff,flow/views_model.tcl,$(MODEL_ENV) VIEWS_CORNER=fast VIEWS_LIB=$@)

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/hfe.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ==================================================================
# Checks
# ==================================================================

views-check: $(VIEWS)/hfe.lef
	CHECK_ODB=$(FINAL_ODB) CHECK_LEF=$(VIEWS)/hfe.lef $(VIEWS_OPENROAD) scripts/check_abstract.tcl

# The check must reject an abstract written with the floorplan's
# obstructions kept, an obstruction on one reserved track, and a wide
# obstruction closer than its spacing allows.
views-check-bad: $(VIEWS)/hfe.lef
	@mkdir -p $(VIEWS_WORK)/logs
	@for fault in kept track wide; do \
	    FAULT=$$fault CHECK_ODB=$(FINAL_ODB) CHECK_LEF=$(VIEWS)/hfe.lef BAD_DIR=$(VIEWS_WORK)/check_bad \
	        $(VIEWS_OPENROAD) tests/cases/check_abstract_bad.tcl \
	        > $(VIEWS_WORK)/logs/check_bad_$$fault.log 2>&1 || exit 1; \
	    if CHECK_ODB=$(FINAL_ODB) CHECK_LEF=$(VIEWS_WORK)/check_bad/$$fault.lef $(VIEWS_OPENROAD) \
	        scripts/check_abstract.tcl > $(VIEWS_WORK)/logs/check_bad_$$fault.txt 2>&1; then \
	        echo "check_abstract passed the faulty copy $$fault.lef"; \
	        exit 1; \
	    fi; \
	    grep -E "FAIL .*reserved M7 track" $(VIEWS_WORK)/logs/check_bad_$$fault.txt || exit 1; \
	done

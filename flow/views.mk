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
VIEWS_STA      := sta -no_splash -no_init -exit

VIEW_FILES := \
    $(VIEWS)/hfe.v \
    $(VIEWS)/hfe_pg.v \
    $(VIEWS)/hfe.lef \
    $(VIEWS)/hfe.spef \
    $(VIEWS)/hfe_ss.lib \
    $(VIEWS)/hfe_tt.lib \
    $(VIEWS)/hfe_ff.lib \
    $(VIEWS)/hfe_ss_early.lib \
    $(VIEWS)/hfe_tt_early.lib \
    $(VIEWS)/hfe_ff_early.lib \
    $(VIEWS)/hfe_func.sdc \
    $(VIEWS)/hfe_shift.sdc \
    $(VIEWS)/hfe.gds

.PHONY: views views-check views-check-bad check-views check-views-sdc check-views-sdc-bad \
        check-views-model check-views-model-bad check-handoff check-handoff-bad

views: $(VIEW_FILES)

# Runs session $(1) of script $(2) with environment $(3) in OpenROAD,
# or in the tool $(4), log in $(VIEWS_WORK)/logs.
define views_session
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/logs
	@echo "$(1): $(2)"; \
	start=$$(date +%s); \
	if env $(3) $(or $(4),$(VIEWS_OPENROAD)) $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1; then \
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

# The mode SDCs take their port budgets from the installed sign-off
# helper, which an integrator lacks. The views name the reference
# registers that the helper picks on the final database instead.
$(VIEWS)/hfe_func.sdc $(VIEWS)/hfe_shift.sdc: $(VIEWS)/%.sdc: constraints/%.sdc $(FINAL_ODB) $(VIEWS)/hfe.spef \
    flow/views_sdc.tcl flow/platform.tcl flow/seq_slvt.tcl
	$(call views_session,sdc_$*,flow/views_sdc.tcl,VIEWS_SPEF=$(VIEWS)/hfe.spef VIEWS_MODE_SDC=$< VIEWS_STANDALONE=$@)

# The boundary SDC drops the reference pins, so that the same port
# budgets apply to a model that has no inner pins, and set_driving_cell,
# which write_timing_model counts into every arc through the clock port.
# write_timing_model leaves the timing derates out, so the boundary SDC
# drops them as well and the model check compares like with like.
$(VIEWS_WORK)/hfe_func_boundary.sdc: $(VIEWS)/hfe_func.sdc
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_timing_derate/d' \
	    -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@.tmp
	@if grep -v '^[[:space:]]*#' $@.tmp | grep -qE 'set_driving_cell|set_timing_derate|reference_pin'; then \
	    echo "set_driving_cell, set_timing_derate or a reference pin is left in $@.tmp"; \
	    exit 1; \
	fi
	mv $@.tmp $@

# The models are written without set_load too. write_timing_model
# counts the port load into every output table, and the top level then
# adds its own load again.
$(VIEWS_WORK)/hfe_func_model.sdc: $(VIEWS_WORK)/hfe_func_boundary.sdc
	sed -e '/^[[:space:]]*set_load/d' $< > $@.tmp
	@if grep -v '^[[:space:]]*#' $@.tmp | grep -q 'set_load'; then \
	    echo "set_load is left in $@.tmp"; \
	    exit 1; \
	fi
	mv $@.tmp $@

MODEL_INPUTS := $(FINAL_ODB) $(VIEWS)/hfe.spef $(VIEWS_WORK)/hfe_func_model.sdc \
    flow/views_model.tcl flow/platform.tcl flow/seq_slvt.tcl
MODEL_ENV    := VIEWS_SPEF=$(VIEWS)/hfe.spef VIEWS_SDC=$(VIEWS_WORK)/hfe_func_model.sdc

# Each session writes the corner's late model and its early model, the
# min library for hold at the top level.
$(VIEWS)/hfe_ss.lib $(VIEWS)/hfe_ss_early.lib &: $(MODEL_INPUTS)
	$(call views_session,model_ss,flow/views_model.tcl,$(MODEL_ENV) VIEWS_CORNER=slow VIEWS_LIB=$(VIEWS)/hfe_ss.lib VIEWS_EARLY_LIB=$(VIEWS)/hfe_ss_early.lib)

$(VIEWS)/hfe_tt.lib $(VIEWS)/hfe_tt_early.lib &: $(MODEL_INPUTS)
	$(call views_session,model_tt,flow/views_model.tcl,$(MODEL_ENV) VIEWS_CORNER=typical VIEWS_LIB=$(VIEWS)/hfe_tt.lib VIEWS_EARLY_LIB=$(VIEWS)/hfe_tt_early.lib)

$(VIEWS)/hfe_ff.lib $(VIEWS)/hfe_ff_early.lib &: $(MODEL_INPUTS)
	$(call views_session,model_ff,flow/views_model.tcl,$(MODEL_ENV) VIEWS_CORNER=fast VIEWS_LIB=$(VIEWS)/hfe_ff.lib VIEWS_EARLY_LIB=$(VIEWS)/hfe_ff_early.lib)

$(VIEWS)/hfe.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ==================================================================
# Checks
# ==================================================================

# make signoff runs these two. They take in the standalone SDC, model
# and hand-off checks below.
views-check: $(VIEWS)/hfe.lef check-views-sdc check-views-model check-handoff
	CHECK_ODB=$(FINAL_ODB) CHECK_LEF=$(VIEWS)/hfe.lef $(VIEWS_OPENROAD) scripts/check_abstract.tcl

# The check must reject an abstract written with the floorplan's
# obstructions kept, an obstruction on one reserved track, and a wide
# obstruction closer than its spacing allows.
views-check-bad: $(VIEWS)/hfe.lef check-views-sdc-bad check-views-model-bad check-handoff-bad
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

# ==================================================================
# Standalone SDC check
# ==================================================================

# Each mode is timed at each corner twice in sessions of their own,
# under its SDC as sign-off reads it and under the standalone view. The
# view's reference registers are picked for the three corners together,
# so at one corner they sit up to about 1 ps farther from the mean
# than the ones the helper picks for that corner alone.
VIEWS_CHECK_CORNERS    ?= slow typical fast
VIEWS_MODES            := func shift
VIEWS_SDC_DIR          := $(VIEWS_WORK)/sdc_check
VIEWS_SDC_TOLERANCE_PS ?= 2

# Port slacks of mode $(1) at corner $(2) under SDC $(4), named $(3)
define sdc_slacks
$(VIEWS_SDC_DIR)/$(1)_$(2)_$(3).tsv: $(4) $(FINAL_ODB) $(VIEWS)/hfe.spef scripts/port_slacks.tcl flow/platform.tcl flow/seq_slvt.tcl
	$$(call views_session,sdc_check_$(1)_$(2)_$(3),scripts/port_slacks.tcl,CHECK_CORNER=$(2) CHECK_SDC=$(4) CHECK_SPEF=$(VIEWS)/hfe.spef CHECK_ODB=$(FINAL_ODB) CHECK_OUT=$$@)
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),\
    $(eval $(call sdc_slacks,$(mode),$(corner),original,constraints/hfe_$(mode).sdc))\
    $(eval $(call sdc_slacks,$(mode),$(corner),standalone,$(VIEWS)/hfe_$(mode).sdc))))

VIEWS_SDC_TABLES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),\
    $(VIEWS_SDC_DIR)/$(mode)_$(corner)_original.tsv $(VIEWS_SDC_DIR)/$(mode)_$(corner)_standalone.tsv))

check-views-sdc: $(VIEWS_SDC_TABLES)
	@failed=0; \
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CHECK_CORNERS); do \
	        tclsh scripts/compare_slacks.tcl "sdc $$mode $$corner" $(VIEWS_SDC_DIR)/$${mode}_$${corner}_original.tsv \
	            $(VIEWS_SDC_DIR)/$${mode}_$${corner}_standalone.tsv $(VIEWS_SDC_TOLERANCE_PS) -worst || failed=1; \
	    done; \
	done; \
	exit $$failed

# The comparison must reject a standalone SDC with one port budget moved.
$(VIEWS_SDC_DIR)/hfe_func_bad.sdc: $(VIEWS)/hfe_func.sdc tests/cases/views_sdc_bad.sh
	bash tests/cases/views_sdc_bad.sh $< $@

$(eval $(call sdc_slacks,func,slow,bad,$(VIEWS_SDC_DIR)/hfe_func_bad.sdc))

check-views-sdc-bad: $(VIEWS_SDC_DIR)/func_slow_original.tsv $(VIEWS_SDC_DIR)/func_slow_bad.tsv
	@if tclsh scripts/compare_slacks.tcl "sdc func slow, moved budget" $^ $(VIEWS_SDC_TOLERANCE_PS) -worst \
	        > $(VIEWS_SDC_DIR)/bad.txt; then \
	    cat $(VIEWS_SDC_DIR)/bad.txt; \
	    echo "the SDC comparison passed a moved port budget"; \
	    exit 1; \
	fi; \
	cat $(VIEWS_SDC_DIR)/bad.txt; \
	grep -q "^ *s_axis_tready *setup" $(VIEWS_SDC_DIR)/bad.txt

# ==================================================================
# Timing model check
# ==================================================================

# The models of each corner, late as the max library and early as the
# min library, are timed as the only cell of a wrapper in plain OpenSTA
# and compared port by port, setup and hold, with the flat block at that
# corner under the same boundary constraints, both without derates. The
# model interpolates its output tables between load points, which left
# 1.3 ps at SS. Clock ports carry no port arc of their own. The reset
# pins are bounded by set_max_delay -ignore_clock_latency, which a setup
# arc cannot hold.
VIEWS_MODEL_DIR          := $(VIEWS_WORK)/model_check
VIEWS_MODEL_TOLERANCE_PS ?= 2
VIEWS_MODEL_SKIP         := clk ring_clk rst_n ring_rst_n
VIEWS_LIB_SUFFIX_slow    := ss
VIEWS_LIB_SUFFIX_typical := tt
VIEWS_LIB_SUFFIX_fast    := ff

# Flat slacks and boundary constraints at corner $(1)
define flat_slacks
$(VIEWS_MODEL_DIR)/flat_$(1).tsv: $(FINAL_ODB) $(VIEWS)/hfe.spef $(VIEWS_WORK)/hfe_func_boundary.sdc scripts/port_slacks.tcl \
    flow/platform.tcl flow/seq_slvt.tcl
	$$(call views_session,model_check_flat_$(1),scripts/port_slacks.tcl,CHECK_CORNER=$(1) CHECK_SDC=$(VIEWS_WORK)/hfe_func_boundary.sdc CHECK_SPEF=$(VIEWS)/hfe.spef CHECK_ODB=$(FINAL_ODB) CHECK_OUT=$$@ CHECK_WRITE_SDC=$(VIEWS_MODEL_DIR)/boundary_$(1).sdc)
endef

# Slacks at corner $(1) of late model $(2) with early model $(3), named $(4)
define model_slacks
$(VIEWS_MODEL_DIR)/$(4)_$(1).tsv: $(2) $(3) $(VIEWS_MODEL_DIR)/flat_$(1).tsv $(VIEWS)/hfe.v scripts/port_slacks.tcl
	$$(call views_session,model_check_$(4)_$(1),scripts/port_slacks.tcl,CHECK_CORNER=$(1) CHECK_SDC=$(VIEWS_MODEL_DIR)/boundary_$(1).sdc CHECK_MODEL=$(2) CHECK_EARLY_MODEL=$(3) CHECK_NETLIST=$(VIEWS)/hfe.v CHECK_OUT=$$@,$(VIEWS_STA))
endef

$(foreach corner,$(VIEWS_CHECK_CORNERS),\
    $(eval $(call flat_slacks,$(corner)))\
    $(eval $(call model_slacks,$(corner),$(VIEWS)/hfe_$(VIEWS_LIB_SUFFIX_$(corner)).lib,$(VIEWS)/hfe_$(VIEWS_LIB_SUFFIX_$(corner))_early.lib,model)))

check-views-model: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_MODEL_DIR)/flat_$(corner).tsv $(VIEWS_MODEL_DIR)/model_$(corner).tsv)
	@failed=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	    tclsh scripts/compare_slacks.tcl "model $$corner" $(VIEWS_MODEL_DIR)/flat_$$corner.tsv $(VIEWS_MODEL_DIR)/model_$$corner.tsv \
	        $(VIEWS_MODEL_TOLERANCE_PS) -skip "$(VIEWS_MODEL_SKIP)" || failed=1; \
	done; \
	exit $$failed

# The check must reject an SS late model with one setup arc moved, and
# an SS early model with one clock-to-output arc moved.
$(VIEWS_MODEL_DIR)/hfe_ss_bad.lib: $(VIEWS)/hfe_ss.lib tests/cases/views_model_bad.tcl
	tclsh tests/cases/views_model_bad.tcl $< $@

$(VIEWS_MODEL_DIR)/hfe_ss_early_bad.lib: $(VIEWS)/hfe_ss_early.lib tests/cases/views_model_early_bad.tcl
	tclsh tests/cases/views_model_early_bad.tcl $< $@

$(eval $(call model_slacks,slow,$(VIEWS_MODEL_DIR)/hfe_ss_bad.lib,$(VIEWS)/hfe_ss_early.lib,bad))
$(eval $(call model_slacks,slow,$(VIEWS)/hfe_ss.lib,$(VIEWS_MODEL_DIR)/hfe_ss_early_bad.lib,bad_early))

# Runs the comparison of $(1) on table $(2), which must fail on port $(3)
# and side $(4).
define model_bad_case
	@if tclsh scripts/compare_slacks.tcl "model slow, $(1)" $(VIEWS_MODEL_DIR)/flat_slow.tsv $(2) \
	        $(VIEWS_MODEL_TOLERANCE_PS) -skip "$(VIEWS_MODEL_SKIP)" > $(2:.tsv=.txt); then \
	    cat $(2:.tsv=.txt); \
	    echo "the model check passed the $(1)"; \
	    exit 1; \
	fi; \
	cat $(2:.tsv=.txt); \
	grep -q "^ *$(3) *$(4)" $(2:.tsv=.txt)
endef

check-views-model-bad: $(VIEWS_MODEL_DIR)/flat_slow.tsv $(VIEWS_MODEL_DIR)/bad_slow.tsv $(VIEWS_MODEL_DIR)/bad_early_slow.tsv
	$(call model_bad_case,moved setup arc,$(VIEWS_MODEL_DIR)/bad_slow.tsv,s_axis_tvalid,setup)
	$(call model_bad_case,moved early output arc,$(VIEWS_MODEL_DIR)/bad_early_slow.tsv,s_axis_tready,hold)

check-views: check-views-sdc check-views-sdc-bad check-views-model check-views-model-bad

# ==================================================================
# Hand-off check
# ==================================================================

# The routed block and its views use approved cells only and leave
# every reserved M7 track free.
VIEWS_HANDOFF_DIR := $(VIEWS_WORK)/handoff_check

check-handoff: $(VIEWS)/hfe.lef $(VIEWS)/hfe.v
	bash scripts/check_handoff.sh $(FINAL_ODB) $(VIEWS)/hfe.lef $(VIEWS)/hfe.v $(VIEWS_HANDOFF_DIR) $(VIEWS_THREADS)

check-handoff-bad: $(VIEWS)/hfe.lef $(VIEWS)/hfe.v
	bash tests/cases/check_handoff_bad.sh $(FINAL_ODB) $(VIEWS)/hfe.lef $(VIEWS)/hfe.v $(VIEWS_HANDOFF_DIR)/bad $(VIEWS_THREADS)

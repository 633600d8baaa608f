# Hand-off views of the top and constraints that stand alone

.PHONY: top-views sdc part-sdc top-sdc check-sdc check-models handoff-checks clock-figures compare-views

# Top views for the chip: abstract LEF, and Liberty at each corner in a session of its own, with the
# partitions' views of the same corner
TOP_VIEWS := $(TOP)/views/spmv_top.lef $(TOP)/views/spmv_top_ss.lib $(TOP)/views/spmv_top_tt.lib $(TOP)/views/spmv_top_ff.lib
$(TOP)/views.sha: $(TOP)/route.odb $(FLOW_LIB) flow/lib/views.tcl flow/spmv_top/setup.tcl constraints/spmv_top/func.sdc \
  $(PART_VIEWS) FORCE ; $(stamp)
$(TOP)/views/spmv_top_%.lib: $(TOP)/views.sha
	$(call run,top-views-$*,$(TOP)/logs/views_$*.log,$(TOP_ENV) FLOW_CORNER=$* $(PNR) flow/lib/views.tcl)
$(TOP)/views/spmv_top.lef: $(TOP)/views/spmv_top_ss.lib
	@test -f $@ || { echo "$@ is written with the slow view: remove $(TOP)/views.sha and run make again"; exit 1; }
top-views: $(TOP_VIEWS)

# Each mode's constraints as the timer resolves them on the final layout, port reference pins written by name,
# and the port slacks that the original constraints give there
SDC_MODES := func shift
PART_SDC := $(foreach mode,$(SDC_MODES),$(PART)/sdc/spmv_part_$(mode).sdc)
TOP_SDC := $(foreach mode,$(SDC_MODES),$(TOP)/sdc/spmv_top_$(mode).sdc)
RESOLVE_SDC := scripts/resolve_sdc.tcl scripts/port_slack.tcl

$(PART)/sdc/spmv_part_%.sdc: $(PART)/route.odb constraints/spmv_part/%.sdc $(RESOLVE_SDC)
	$(call run,part-sdc-$*,$(PART)/logs/sdc_$*.log,$(PART_ENV) SDC_MODE=$* SDC_IN=constraints/spmv_part/$*.sdc \
	  SDC_OUT=$@ SLACK_OUT=$(PART)/sdc/$*_original.slack $(PNR) scripts/resolve_sdc.tcl)
$(TOP)/sdc/spmv_top_%.sdc: $(TOP)/route.odb constraints/spmv_top/%.sdc $(PART_VIEWS) $(RESOLVE_SDC)
	$(call run,top-sdc-$*,$(TOP)/logs/sdc_$*.log,$(TOP_ENV) SDC_MODE=$* SDC_IN=constraints/spmv_top/$*.sdc \
	  SDC_OUT=$@ SLACK_OUT=$(TOP)/sdc/$*_original.slack $(PNR) scripts/resolve_sdc.tcl)
part-sdc: $(PART_SDC)
top-sdc: $(TOP_SDC)
sdc: part-sdc top-sdc

# Read each resolved SDC back in a session without the sign-off helper; every port slack must be the same
$(PART)/sdc/%_resolved.slack: $(PART)/sdc/spmv_part_%.sdc
	$(call run,part-sdc-$*-resolved,$(PART)/logs/sdc_$*_resolved.log,$(PART_ENV) SDC_MODE=$* SDC_IN=$< \
	  SLACK_OUT=$@ $(PNR) scripts/resolve_sdc.tcl)
$(TOP)/sdc/%_resolved.slack: $(TOP)/sdc/spmv_top_%.sdc
	$(call run,top-sdc-$*-resolved,$(TOP)/logs/sdc_$*_resolved.log,$(TOP_ENV) SDC_MODE=$* SDC_IN=$< \
	  SLACK_OUT=$@ $(PNR) scripts/resolve_sdc.tcl)

check-sdc: $(foreach level,$(PART) $(TOP),$(foreach mode,$(SDC_MODES),$(level)/sdc/$(mode)_resolved.slack))
	@status=0; for dir in $(PART) $(TOP); do for mode in $(SDC_MODES); do \
	  tclsh scripts/port_slack_compare.tcl sdc-$$(basename $$dir)-$$mode $$dir/sdc/$${mode}_original.slack \
	    $$dir/sdc/$${mode}_resolved.slack 0 || status=1; \
	done; done; exit $$status

# Each level's Liberty against its layout: port slacks at every corner with all port budgets at 0
MODEL_CORNERS := ss tt ff
MODEL_CHECK := scripts/model_check.tcl scripts/port_slack.tcl

$(PART)/model_check/spmv_part_%_model.slack: $(PART)/views/spmv_part_%.lib $(PART)/views/spmv_part.lef \
  $(PART)/sdc/spmv_part_func.sdc $(MODEL_CHECK)
	$(call run,part-model-$*-layout,$(PART)/logs/model_check_$*_layout.log,$(PART_ENV) FLOW_CORNER=$* MODEL_SIDE=layout \
	  MODEL_DIR=$(@D) MODEL_SDC=$(PART)/sdc/spmv_part_func.sdc $(PNR) scripts/model_check.tcl)
	$(call run,part-model-$*-model,$(PART)/logs/model_check_$*_model.log,$(PART_ENV) FLOW_CORNER=$* MODEL_SIDE=model \
	  MODEL_DIR=$(@D) MODEL_SDC=$(PART)/sdc/spmv_part_func.sdc $(PNR) scripts/model_check.tcl)
$(TOP)/model_check/spmv_top_%_model.slack: $(TOP)/views/spmv_top_%.lib $(TOP)/views/spmv_top.lef \
  $(TOP)/sdc/spmv_top_func.sdc $(MODEL_CHECK)
	$(call run,top-model-$*-layout,$(TOP)/logs/model_check_$*_layout.log,$(TOP_ENV) FLOW_CORNER=$* MODEL_SIDE=layout \
	  MODEL_DIR=$(@D) MODEL_SDC=$(TOP)/sdc/spmv_top_func.sdc $(PNR) scripts/model_check.tcl)
	$(call run,top-model-$*-model,$(TOP)/logs/model_check_$*_model.log,$(TOP_ENV) FLOW_CORNER=$* MODEL_SIDE=model \
	  MODEL_DIR=$(@D) MODEL_SDC=$(TOP)/sdc/spmv_top_func.sdc $(PNR) scripts/model_check.tcl)

# The model's port slacks must lie within 2 ps of the layout's, since its output tables are read between load points
check-models: $(foreach corner,$(MODEL_CORNERS),$(PART)/model_check/spmv_part_$(corner)_model.slack $(TOP)/model_check/spmv_top_$(corner)_model.slack)
	@status=0; for dir in $(PART) $(TOP); do level=$$(basename $$dir); for corner in $(MODEL_CORNERS); do \
	  tclsh scripts/port_slack_compare.tcl model-$$level-$$corner $$dir/model_check/$${level}_$${corner}_layout.slack \
	    $$dir/model_check/$${level}_$${corner}_model.slack 2.0 || status=1; \
	done; done; exit $$status

handoff-checks: check-sdc check-models

# Insertion delays of the top for the integration notes: each corner with the constraints' driving cell at
# the clock pins and with an ideal edge there, one session each
CLOCK_FIGURES := $(foreach corner,ss ff,$(foreach edge,0 1,$(TOP)/reports/clock_figures_$(corner)_$(edge).txt))
$(TOP)/reports/clock_figures_%.txt: $(TOP)/route.odb $(PART_VIEWS) constraints/spmv_top/func.sdc scripts/clock_figures.tcl
	$(call run,top-clock-figures-$*,$(TOP)/logs/clock_figures_$*.log,$(TOP_ENV) FLOW_CORNER=$(word 1,$(subst _, ,$*)) \
	  CLOCK_IDEAL_EDGE=$(word 2,$(subst _, ,$*)) $(PNR) scripts/clock_figures.tcl)
	@grep "^clock_figures: " $(TOP)/logs/clock_figures_$*.log > $@
clock-figures: $(CLOCK_FIGURES)
	@cat $^

# Interface of build/handoff against RELEASE_REF, the hand-off of the previous release built from its own commit.
# Outline, pins, pin shapes and directions must match exactly, and clock-pin timing at every corner within 5 ps.
# RELEASE_CLOCK_FIGURES, the saved output of that release's make clock-figures, adds the insertion delays.
RELEASE_REF ?=
RELEASE_CLOCK_FIGURES ?=
compare-views: $(if $(RELEASE_CLOCK_FIGURES),$(CLOCK_FIGURES))
	@test -n "$(RELEASE_REF)" || { echo "compare-views: set RELEASE_REF to the hand-off folder of the previous release"; exit 1; }
	$(if $(RELEASE_CLOCK_FIGURES),cat $(CLOCK_FIGURES) > $(TOP)/reports/clock_figures.txt)
	scripts/compare_views $(RELEASE_REF) $(HANDOFF) $(if $(RELEASE_CLOCK_FIGURES),--clock-figures $(RELEASE_CLOCK_FIGURES) $(TOP)/reports/clock_figures.txt)

# Bhilai-SpMV build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
include tools/tools.mk
include tools/equiv.mk

BUILD := build/flow
TECH := $(BUILD)/tech
PART := $(BUILD)/spmv_part
TOP := $(BUILD)/spmv_top
PLATFORM := $(FLOW_HOME)/platforms/asap7
export FLOW_TECH := $(TECH)

.PHONY: all tech synth floorplan place cts grt route gds views pictures doc-pictures check early part-early top-early \
        part-synth part-floorplan part-place part-cts part-grt part-route part-gds part-views part-picture \
        part-drt top-synth top-floorplan top-place top-cts top-grt top-drt top-route top-gds top-picture \
        check-part check-top flow-ci equiv part-equiv top-equiv handoff clean-flow FORCE

all: gds

# Levels
synth: part-synth top-synth
floorplan: part-floorplan top-floorplan
place: part-place top-place
cts: part-cts top-cts
grt: part-grt top-grt
route: part-route top-route
gds: part-gds top-gds
views: part-views top-views
pictures: part-picture top-picture
check: check-part check-top

# Rewrite a stamp only when the content of its inputs changes, so that a stage reruns on new content, not new dates
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run a stage with its log and its run time
define run
@mkdir -p $(dir $(2))
@echo "$(1): log in $(2)"
@start=$$(date +%s); $(3) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# RTL file lists: the design description where it exists, else the RTL folder
TOP_UNITS := spmv_top% spmv_unpack% spmv_pair% spmv_dispatch% spmv_xbar% spmv_drain% spmv_regs% spmv_cdc%
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(if $(wildcard designs/spmv_part.json),$(call design_files,designs/spmv_part.json),\
  rtl/spmv_pkg.sv $(filter-out rtl/spmv_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(TOP_UNITS))),$(sort $(wildcard rtl/*.sv))))
TOP_RTL := $(if $(wildcard designs/spmv_top.json),$(call design_files,designs/spmv_top.json),\
  rtl/spmv_pkg.sv $(filter-out rtl/spmv_pkg.sv,$(sort $(wildcard rtl/*.sv))))

FLOW_STAGES := $(addprefix flow/lib/,place.tcl grt.tcl drt.tcl views.tcl)
FLOW_LIB := $(filter-out flow/lib/picture.tcl $(FLOW_STAGES),$(wildcard flow/lib/*.tcl)) $(wildcard tools/hooks/*.tcl)

# GDS by KLayout: design, DEF, macro LEFs, block GDS files, cells allowed no layout, output
-include $(TECH)/tech.mk
GDS = klayout -zz -rd design=$(1) -rd def_file=$(2) -rd layers=$(TECH_LAYERS) \
  -rd lefs="$(TECH_LEF) $(TECH_CELL_LEFS) $(3)" -rd cells="$(TECH_CELL_GDS)" -rd blocks="$(4)" \
  -rd allow_empty="$(5)" -rd out_file=$(6) -r flow/lib/gds.py

# Technology set-up
$(TECH)/tech.sha: flow/tech/make_tech.tcl flow/tech/layer_capacitance.txt FORCE ; $(stamp)
$(TECH)/tech.tcl: $(TECH)/tech.sha
	$(call run,tech,$(TECH)/tech.log,tclsh flow/tech/make_tech.tcl $(PLATFORM) $(TECH))
tech: $(TECH)/tech.tcl
$(TECH)/tech.mk: $(TECH)/tech.tcl ; @test -f $@

# Partition synthesis
$(PART)/synth.sha: $(PART_RTL) constraints/spmv_part/func.sdc tools/synth.tcl $(TECH)/tech.tcl FORCE ; $(stamp)
$(PART)/synth/netlist.v: $(PART)/synth.sha
	$(call run,part-synth,$(PART)/logs/synth.log,\
	  SYNTH_TOP=spmv_part SYNTH_OUT=$(PART)/synth SYNTH_SDC=constraints/spmv_part/func.sdc \
	  SYNTH_FILES="$(PART_RTL)" $(SYNTH))
	@grep -E "^(cells|registers|area|worst slack)" $(PART)/synth/results.txt
part-synth: $(PART)/synth/netlist.v

# Partition layout stages
PART_ENV := FLOW_LEVEL=spmv_part FLOW_DIR=$(PART) FLOW_SDC=constraints/spmv_part/func.sdc FLOW_NETLIST=$(PART)/synth/netlist.v

$(PART)/floorplan.sha: $(PART)/synth/netlist.v constraints/spmv_part/func.sdc $(FLOW_LIB) \
  flow/spmv_part/setup.tcl flow/spmv_part/floorplan.tcl $(TECH)/tech.tcl FORCE ; $(stamp)
$(PART)/floorplan.odb: $(PART)/floorplan.sha
	$(call run,part-floorplan,$(PART)/logs/floorplan.log,$(PART_ENV) $(PNR) flow/spmv_part/floorplan.tcl)
part-floorplan: $(PART)/floorplan.odb

$(PART)/place.sha: $(PART)/floorplan.odb $(FLOW_LIB) flow/spmv_part/setup.tcl flow/lib/place.tcl FORCE ; $(stamp)
$(PART)/place.odb: $(PART)/place.sha
	$(call run,part-place,$(PART)/logs/place.log,$(PART_ENV) $(PNR) flow/lib/place.tcl)
	@grep -E "^place: " $(PART)/logs/place.log
part-place: $(PART)/place.odb

$(PART)/cts.sha: $(PART)/place.odb $(FLOW_LIB) flow/spmv_part/setup.tcl flow/spmv_part/cts.tcl FORCE ; $(stamp)
$(PART)/cts.odb: $(PART)/cts.sha
	$(call run,part-cts,$(PART)/logs/cts.log,$(PART_ENV) $(PNR) flow/spmv_part/cts.tcl)
	@grep -E "^cts: |CTS-0901" $(PART)/logs/cts.log
part-cts: $(PART)/cts.odb

$(PART)/grt.sha: $(PART)/cts.odb $(FLOW_LIB) flow/spmv_part/setup.tcl flow/lib/grt.tcl FORCE ; $(stamp)
$(PART)/grt.odb: $(PART)/grt.sha
	$(call run,part-grt,$(PART)/logs/grt.log,$(PART_ENV) $(PNR) flow/lib/grt.tcl)
	@grep -E "^grt: |GRT-9011" $(PART)/logs/grt.log
part-grt: $(PART)/grt.odb

$(PART)/drt.sha: $(PART)/grt.odb $(FLOW_LIB) flow/spmv_part/setup.tcl flow/lib/drt.tcl FORCE ; $(stamp)
$(PART)/drt.odb: $(PART)/drt.sha
	$(call run,part-drt,$(PART)/logs/drt.log,$(PART_ENV) $(PNR) flow/lib/drt.tcl)
	@grep -E "^drt: " $(PART)/logs/drt.log
part-drt: $(PART)/drt.odb

# Partition ECO on the extracted routes: the final database, named route
$(PART)/route.sha: $(PART)/drt.odb $(FLOW_LIB) flow/spmv_part/setup.tcl flow/spmv_part/eco.tcl FORCE ; $(stamp)
$(PART)/route.odb: $(PART)/route.sha
	$(call run,part-eco,$(PART)/logs/eco.log,$(PART_ENV) $(PNR) flow/spmv_part/eco.tcl)
	@grep -E "^(eco|route): " $(PART)/logs/eco.log
part-route: $(PART)/route.odb

# Partition GDS: the kit's cells merged into the routed DEF; the result banks have no layout and stay black boxes
$(PART)/final.gds: $(PART)/route.odb flow/lib/gds.py
	$(call run,part-gds,$(PART)/logs/gds.log,$(call GDS,spmv_part,$(PART)/route.def,$(TECH_MACRO_LEF),,fakeregfile_.*,$@))
part-gds: $(PART)/final.gds

# Partition views for the top: abstract LEF, and Liberty at each corner in a session of its own
PART_VIEWS := $(PART)/views/spmv_part.lef $(PART)/views/spmv_part_ss.lib $(PART)/views/spmv_part_tt.lib $(PART)/views/spmv_part_ff.lib
$(PART)/views.sha: $(PART)/route.odb $(FLOW_LIB) flow/lib/views.tcl flow/spmv_part/setup.tcl constraints/spmv_part/func.sdc FORCE ; $(stamp)
$(PART)/views/spmv_part_%.lib: $(PART)/views.sha
	$(call run,part-views-$*,$(PART)/logs/views_$*.log,$(PART_ENV) FLOW_CORNER=$* $(PNR) flow/lib/views.tcl)
$(PART)/views/spmv_part.lef: $(PART)/views/spmv_part_ss.lib
	@test -f $@ || { echo "$@ is written with the slow view: remove $(PART)/views.sha and run make again"; exit 1; }
part-views: $(PART_VIEWS)

# Top synthesis, with the partition as a hardened block
TOP_BLOCKS := FLOW_BLOCK_LEF=$(PART)/views/spmv_part.lef FLOW_BLOCK_LIB_SS=$(PART)/views/spmv_part_ss.lib \
  FLOW_BLOCK_LIB_TT=$(PART)/views/spmv_part_tt.lib FLOW_BLOCK_LIB_FF=$(PART)/views/spmv_part_ff.lib

$(TOP)/synth.sha: $(TOP_RTL) constraints/spmv_top/func.sdc tools/synth.tcl $(TECH)/tech.tcl $(PART_VIEWS) FORCE ; $(stamp)
$(TOP)/synth/netlist.v: $(TOP)/synth.sha
	$(call run,top-synth,$(TOP)/logs/synth.log,\
	  SYNTH_TOP=spmv_top SYNTH_OUT=$(TOP)/synth SYNTH_SDC=constraints/spmv_top/func.sdc \
	  SYNTH_BLACKBOX=spmv_part SYNTH_BLOCK_LIBS=$(PART)/views/spmv_part_ss.lib SYNTH_BLOCK_LEFS=$(PART)/views/spmv_part.lef \
	  SYNTH_FILES="$(TOP_RTL)" $(SYNTH))
	@grep -E "^(cells|registers|area|worst slack)" $(TOP)/synth/results.txt
top-synth: $(TOP)/synth/netlist.v

# Top layout stages
TOP_ENV := FLOW_LEVEL=spmv_top FLOW_DIR=$(TOP) FLOW_SDC=constraints/spmv_top/func.sdc FLOW_NETLIST=$(TOP)/synth/netlist.v $(TOP_BLOCKS)

$(TOP)/floorplan.sha: $(TOP)/synth/netlist.v constraints/spmv_top/func.sdc $(FLOW_LIB) $(PART_VIEWS) \
  flow/spmv_top/setup.tcl flow/spmv_top/floorplan.tcl $(TECH)/tech.tcl FORCE ; $(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call run,top-floorplan,$(TOP)/logs/floorplan.log,$(TOP_ENV) $(PNR) flow/spmv_top/floorplan.tcl)
top-floorplan: $(TOP)/floorplan.odb

$(TOP)/place.sha: $(TOP)/floorplan.odb $(FLOW_LIB) flow/spmv_top/setup.tcl flow/lib/place.tcl FORCE ; $(stamp)
$(TOP)/place.odb: $(TOP)/place.sha
	$(call run,top-place,$(TOP)/logs/place.log,$(TOP_ENV) $(PNR) flow/lib/place.tcl)
	@grep -E "^place: " $(TOP)/logs/place.log
top-place: $(TOP)/place.odb

$(TOP)/cts.sha: $(TOP)/place.odb $(FLOW_LIB) flow/spmv_top/setup.tcl flow/spmv_top/cts.tcl FORCE ; $(stamp)
$(TOP)/cts.odb: $(TOP)/cts.sha
	$(call run,top-cts,$(TOP)/logs/cts.log,$(TOP_ENV) $(PNR) flow/spmv_top/cts.tcl)
	@grep -E "^cts: |CTS-0901" $(TOP)/logs/cts.log
top-cts: $(TOP)/cts.odb

$(TOP)/grt.sha: $(TOP)/cts.odb $(FLOW_LIB) flow/spmv_top/setup.tcl flow/lib/grt.tcl FORCE ; $(stamp)
$(TOP)/grt.odb: $(TOP)/grt.sha
	$(call run,top-grt,$(TOP)/logs/grt.log,$(TOP_ENV) $(PNR) flow/lib/grt.tcl)
	@grep -E "^grt: |GRT-9011" $(TOP)/logs/grt.log
top-grt: $(TOP)/grt.odb

$(TOP)/drt.sha: $(TOP)/grt.odb $(FLOW_LIB) flow/spmv_top/setup.tcl flow/lib/drt.tcl FORCE ; $(stamp)
$(TOP)/drt.odb: $(TOP)/drt.sha
	$(call run,top-drt,$(TOP)/logs/drt.log,$(TOP_ENV) $(PNR) flow/lib/drt.tcl)
	@grep -E "^drt: " $(TOP)/logs/drt.log
top-drt: $(TOP)/drt.odb

# Top ECO on the extracted routes: the final database, named route
$(TOP)/route.sha: $(TOP)/drt.odb $(FLOW_LIB) flow/spmv_top/setup.tcl flow/spmv_top/eco.tcl FORCE ; $(stamp)
$(TOP)/route.odb: $(TOP)/route.sha
	$(call run,top-eco,$(TOP)/logs/eco.log,$(TOP_ENV) $(PNR) flow/spmv_top/eco.tcl)
	@grep -E "^(eco|route): " $(TOP)/logs/eco.log
top-route: $(TOP)/route.odb

# Top GDS: the partition's own GDS in each of its places, then the kit's cells
$(TOP)/final.gds: $(TOP)/route.odb $(PART)/final.gds flow/lib/gds.py
	$(call run,top-gds,$(TOP)/logs/gds.log,$(call GDS,spmv_top,$(TOP)/route.def,$(TECH_MACRO_LEF) $(abspath $(PART)/views/spmv_part.lef),$(PART)/final.gds,fakeregfile_.*,$@))
top-gds: $(TOP)/final.gds

# Layout pictures, drawn by OpenROAD from the placed DEF
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) $(4) \
  openroad -no_splash -exit flow/lib/picture.tcl
part-picture: $(PART)/place.odb
	$(call run,part-picture,$(PART)/logs/picture.log,$(call PICTURE,$(PART)/place.def,$(BUILD)/spmv_part.png,800,))
top-picture: $(TOP)/place.odb
	$(call run,top-picture,$(TOP)/logs/picture.log,$(call PICTURE,$(TOP)/place.def,$(BUILD)/spmv_top.png,2400,FLOW_BLOCK_LEF=$(PART)/views/spmv_part.lef))

# Pictures of the documents, made from the flow's pictures (the top scaled to 1000 px), in 64 colours
doc-pictures: pictures
	convert $(BUILD)/spmv_top.png -resize 1000x -colors 64 doc/images/spmv_top.png
	convert $(BUILD)/spmv_part.png -colors 64 doc/images/spmv_part.png

# Floorplan and scan targets on the placed layout
check-part: $(PART)/place.odb
	FLOW_LEVEL=spmv_part CHECK_DEF=$(PART)/place.def openroad -no_splash -exit scripts/check_layout.tcl
check-top: $(TOP)/place.odb
	FLOW_LEVEL=spmv_top CHECK_DEF=$(TOP)/place.def FLOW_BLOCK_LEF=$(PART)/views/spmv_part.lef \
	  openroad -no_splash -exit scripts/check_layout.tcl

# Early sign-off on the placed DEF of each level
early: part-early top-early
part-early: $(PART)/place.odb
	signoff run signoff/spmv_part.toml --early $(PART)/place.def
top-early: $(TOP)/place.odb
	signoff run signoff/spmv_top.toml --early $(TOP)/place.def

# CI of the flow: both levels through detailed routing, judged from the flow's own reports
flow-ci: $(PART)/route.odb $(TOP)/route.odb
	tclsh scripts/flow_ci.tcl $(PART) $(TOP)

# Equivalence of each routed netlist with its RTL, with the partitions as boxes at the top.
# The targets read the routed databases as they stand and never start a layout run, since CI routes both levels in the step before.
equiv: part-equiv top-equiv
part-equiv:
	@$(call EQUIVALENCE,spmv_part,$(PART),$(PART_RTL),clk,,,)
top-equiv:
	@$(call EQUIVALENCE,spmv_top,$(TOP),$(TOP_RTL),clk hclk,rst_n hresetn,16,spmv_part)

# Views of the top, and constraints that stand alone
include flow/handoff.mk

# Hand-off views of the last layout run at each level; make gds views sdc builds what they are taken from.
# The kit has one set of extraction rules, so a level's single SPEF holds for every corner.
HANDOFF := build/handoff

define handoff_level
@echo "handoff $(1): collecting into $(HANDOFF)/$(1)"
@mkdir -p $(HANDOFF)/$(1)
cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(2)/route.spef $(HANDOFF)/$(1)/$(1).spef
cp $(2)/sdc/$(1)_func.sdc $(2)/sdc/$(1)_shift.sdc $(HANDOFF)/$(1)/
$(if $(3),cp $(3) $(HANDOFF)/$(1)/)
tools/hooks/sim_netlist $(2)/route.odb $(HANDOFF)/$(1)/$(1).v > $(HANDOFF)/$(1)/netlist.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/netlist.log; exit 1; }
@rm $(HANDOFF)/$(1)/netlist.log
@cd $(HANDOFF)/$(1) && { \
  echo "$(1) hand-off views"; \
  echo "layout database $(2)/route.odb, written $$(date -u -r $(abspath $(2))/route.odb '+%F %T') UTC"; \
  echo "RTL commit $$(git -C $(CURDIR) rev-parse --short HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- rtl || echo ', with local changes')"; \
  echo "SPEF: one extraction, valid at SS, TT and FF"; \
  echo "SDC: func (clk 909 ps$(if $(filter spmv_top,$(1)),$(comma) hclk 2500 ps)), shift (10 ns); resolved on the layout, port references by pin name, no helper needed"; \
  echo; sha256sum $$(ls | grep -v manifest.txt); } > manifest.txt
@echo "handoff $(1): $$(ls $(HANDOFF)/$(1) | tr '\n' ' ')"
endef
comma := ,

handoff: $(PART_VIEWS) $(TOP_VIEWS) $(PART_SDC) $(TOP_SDC)
	@rm -rf $(HANDOFF)
	$(call handoff_level,spmv_part,$(PART),$(PART)/views/spmv_part.lef $(PART)/views/spmv_part_ss.lib $(PART)/views/spmv_part_tt.lib $(PART)/views/spmv_part_ff.lib)
	$(call handoff_level,spmv_top,$(TOP),$(TOP_VIEWS))
	cp doc/correlation.rst $(HANDOFF)/correlation.rst

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Verification, CI and the project's own checks
include scripts/verify.mk
-include scripts/checks.mk
-include scripts/timing.mk

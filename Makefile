# Lydney-MFA build: synthesis, layout stages and checks
#
# Each stage writes build/<level>/<stage>/ and reruns when the content of its
# inputs changes: a stage depends on the stamp inputs.sha, which
# scripts/flow_stamp.py rewrites only when the hash of its inputs moves.
# The top level's rules come from flow/mfa_top/rules.mk, which can use the
# variables and macros defined here before it is included.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

PYTHON ?= python3
THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Kit views at the slow, typical and fast corners
# The first Liberty file sets the units (ps, fF), so the SRAM views (ns, pF) come
# last. The SRAMs have a typical view only, which every corner reads.
VTS := LVT RVT SLVT
CELL_LIB_NAMES = AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  OA_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
CORNER_CELL_LIBS = $(foreach vt,$(VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(call CELL_LIB_NAMES,$(vt),$(1))))
CELL_LIBS := $(call CORNER_CELL_LIBS,SS)
SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_256x34
SRAM_LIBS := $(SRAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
SLOW_LIBS := $(CELL_LIBS) $(SRAM_LIBS)
TYPICAL_LIBS := $(call CORNER_CELL_LIBS,TT) $(SRAM_LIBS)
FAST_LIBS := $(call CORNER_CELL_LIBS,FF) $(SRAM_LIBS)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)

# Barred cells
# The kit bars its fractional sizes. Flops with a Q output have no scan twin.
# Synthesis also leaves scan flops to the swap and clock gates to the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*
SLVT_MAX_PCT := 35

include tools/tools.mk

export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_THREADS := $(THREADS)
export FLOW_LEFS := $(LEFS)
export FLOW_SLOW_LIBS := $(SLOW_LIBS)
export FLOW_TYPICAL_LIBS := $(TYPICAL_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_DONT_USE := $(DONT_USE)

FLOW_LIB := flow/lib/flow.tcl flow/lib/pins.tcl flow/lib/scan.tcl
STAMP := $(PYTHON) scripts/flow_stamp.py
FORCE:
.PHONY: FORCE help

help:
	@echo "make synth-slice floorplan-slice grid-slice place-slice  layout stages of mfa_slice"
	@echo "make equiv-slice early-slice picture-slice check-slice  checks and picture"
	@echo "make ci-slice                                              all of the above, as CI runs them"
	@echo "make cts-slice route-slice finish-slice views-slice        clock tree, routing, fill and GDS, views"
	@echo "make check-final-slice equiv-final-slice picture-final-slice  checks and picture of the finished slice"
	@echo "make slice-all                                             mfa_slice through GDS and views"
	@echo "make report-slice                                          figures of the last run"
	@echo "make top-all flat-timing port-budgets units-top            mfa_top through GDS, flat timing, budgets, cells by unit"
	@echo "make own-final signoff                                     own checks of the final netlists; the whole sign-off"
	@echo "make handoff handoff-faults                                hand-off views of both levels; their checks' bad inputs"

# Runs a command into a log, shows the log's end on failure, and records the time
# $(call logged,LOG,COMMAND)
logged = @echo "  $(notdir $(1))"; start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then tail -40 $(1); echo "failed: see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" >> $(dir $(1))figures.txt

# Rules shared by the levels. LEVEL is the top module of the level.
#
# Synthesis into build/LEVEL/synth/LEVEL.v
# $(call synth_level,LEVEL,RTL_FILES,SDC,OTHER_SDCS,BLACK_BOXES)
define synth_level
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@$$(STAMP) $$@ $(2) $(3) $(4) $$(SYNTH_SCRIPT) \
	  --setting "$$(SYNTH_VERSION)" --setting "$$(SLOW_LIBS)" --setting "$$(SYNTH_DONT_USE)" --setting "$(5)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@rm -rf $$(@D)/stages $$(@D)/figures.txt
	@printf '%s\n' $(2) > $$(@D)/files.f
	$$(call logged,$$(@D)/synth.log,$$(call synth_run,$(1),$$(@D)/files.f,$(3),$$(@D),$(5)))
	@$$(PYTHON) scripts/synth_cell_report.py $$@ --max-slvt-pct $$(SLVT_MAX_PCT) > $$(@D)/cell_report.txt
endef

# One layout stage, flow/LEVEL/STAGE.tcl, into build/LEVEL/STAGE/LEVEL.odb, or
# into build/LEVEL/FOLDER/ where the stage names its own folder
# $(call layout_stage,LEVEL,STAGE,INPUT,OTHER_INPUTS,ENVIRONMENT[,FOLDER])
define layout_stage
$(BUILD)/$(1)/$(or $(6),$(2))/inputs.sha: $(3) FORCE
	@$$(STAMP) $$@ $(3) $(4) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $$(FLOW_LIB) \
	  --setting "$$(PNR_VERSION)" --setting "$$(THREADS)" --setting "$(5)"

$(BUILD)/$(1)/$(or $(6),$(2))/$(1).odb: $(BUILD)/$(1)/$(or $(6),$(2))/inputs.sha
	@rm -f $$(@D)/figures.txt
	$$(call logged,$$(@D)/$(2).log,$(5) FLOW_BUILD=$(BUILD)/$(1) $$(call pnr_run,flow/$(1)/$(2).tcl))
	@$$(PYTHON) scripts/flow_log_check.py $$(@D)/$(2).log
endef

# ---------------------------------------------------------------------------
# mfa_slice

SLICE := mfa_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_FILES ?= $(shell $(PYTHON) scripts/flow_design_files.py designs/$(SLICE).json)
SLICE_MODES := func bist shift
SLICE_SDCS := constraints/$(SLICE).common.sdc $(SLICE_MODES:%=constraints/$(SLICE).%.sdc)
SLICE_NETLIST := $(SLICE_DIR)/synth/$(SLICE).v
SLICE_PLACED := $(SLICE_DIR)/scan/$(SLICE)

.PHONY: synth-slice floorplan-slice grid-slice place-slice equiv-slice early-slice \
  picture-slice check-slice report-slice ci-slice eco-slice cts-slice route-slice finish-slice \
  views-slice picture-final-slice check-final-slice equiv-final-slice slice-all

$(eval $(call synth_level,$(SLICE),$(SLICE_FILES),constraints/$(SLICE).func.sdc,$(SLICE_SDCS),))
synth-slice: $(SLICE_NETLIST)

# Layout stages
SLICE_ENV := FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=constraints/$(SLICE).func.sdc
SLICE_FLOW := flow/$(SLICE)/clock.tcl $(SLICE_SDCS)
$(eval $(call layout_stage,$(SLICE),floorplan,$(SLICE_NETLIST),$(SLICE_FLOW),$(SLICE_ENV)))
$(eval $(call layout_stage,$(SLICE),grid,$(SLICE_DIR)/floorplan/$(SLICE).odb,$(SLICE_FLOW),$(SLICE_ENV)))
$(eval $(call layout_stage,$(SLICE),place,$(SLICE_DIR)/grid/$(SLICE).odb,$(SLICE_FLOW),$(SLICE_ENV)))
$(eval $(call layout_stage,$(SLICE),scan,$(SLICE_DIR)/place/$(SLICE).odb,$(SLICE_FLOW),$(SLICE_ENV)))

floorplan-slice: $(SLICE_DIR)/floorplan/$(SLICE).odb
grid-slice: $(SLICE_DIR)/grid/$(SLICE).odb
place-slice: $(SLICE_PLACED).odb

# Clock tree, routing and finishing, timed at the slow and fast corners
SLICE_CORNER_FLOW := $(SLICE_FLOW) $(FAST_LIBS) $(PNR_HOOKS)
SLICE_FINAL := $(SLICE_DIR)/final/$(SLICE)
$(eval $(call layout_stage,$(SLICE),cts,$(SLICE_PLACED).odb,$(SLICE_CORNER_FLOW) flow/lib/tree.tcl,$(SLICE_ENV)))
$(eval $(call layout_stage,$(SLICE),route,$(SLICE_DIR)/cts/$(SLICE).odb,$(SLICE_CORNER_FLOW),$(SLICE_ENV)))
$(eval $(call layout_stage,$(SLICE),finish,$(SLICE_DIR)/route/$(SLICE).odb,$(SLICE_CORNER_FLOW),$(SLICE_ENV),final))

cts-slice: $(SLICE_DIR)/cts/$(SLICE).odb
route-slice: $(SLICE_DIR)/route/$(SLICE).odb
finish-slice: $(SLICE_FINAL).odb

# Views for the top: the LEF abstract and a Liberty view a corner, each corner
# in a session of its own, from an SDC without driving cells. The abstract's
# M5 obstruction leaves the south pins' strip open, where the top reaches them.
SLICE_VIEWS := $(SLICE_DIR)/views
slice_view = $(call logged,$(SLICE_VIEWS)/views_$(1).log,$(SLICE_ENV) FLOW_BUILD=$(SLICE_DIR) \
  FLOW_VIEW_CORNER=$(1) $(call pnr_run,flow/$(SLICE)/views.tcl))
$(SLICE_VIEWS)/inputs.sha: $(SLICE_FINAL).odb FORCE
	@$(STAMP) $@ $(SLICE_FINAL).odb $(SLICE_FINAL).spef $(SLICE_CORNER_FLOW) $(TYPICAL_LIBS) \
	  flow/$(SLICE)/views.tcl flow/$(SLICE)/setup.tcl flow/lib/tree.tcl $(FLOW_LIB) scripts/flow_views_sdc.py \
	  scripts/flow_abstract_open.py \
	  --setting "$(PNR_VERSION)" --setting "$(SLICE_ENV)"

$(SLICE_VIEWS)/$(SLICE).lef: $(SLICE_VIEWS)/inputs.sha
	@rm -f $(@D)/figures.txt $(@D)/*.lib $@
	$(PYTHON) scripts/flow_views_sdc.py constraints/$(SLICE).func.sdc --out $(@D)/$(SLICE).views.sdc
	$(call slice_view,SS)
	$(PYTHON) scripts/flow_abstract_open.py $@ --layer M5 --height 0.6
	$(call slice_view,TT)
	$(call slice_view,FF)
	@$(PYTHON) scripts/flow_log_check.py $(@D)/views_SS.log

views-slice: $(SLICE_VIEWS)/$(SLICE).lef

# Equivalence of the placed netlist, chains stitched, with the RTL
# The chain outputs have no counterpart in the RTL, and scan_en is held low.
$(SLICE_DIR)/equiv/pass: $(SLICE_PLACED).odb
	rm -f $@
	$(call logged,$(SLICE_DIR)/equiv.log,$(call equiv_run,$(SLICE),$(SLICE_DIR)/synth/files.f,$(SLICE_PLACED).v,$(SLICE_DIR)/synth,$(SLICE_DIR)/equiv,scan_out,scan_en:0))
	touch $@

equiv-slice: $(SLICE_DIR)/equiv/pass

# The same proof on the finished netlist, with its tree, repairs and fill
$(SLICE_DIR)/equiv_final/pass: $(SLICE_FINAL).odb
	rm -f $@
	$(call logged,$(SLICE_DIR)/equiv_final.log,$(call equiv_run,$(SLICE),$(SLICE_DIR)/synth/files.f,$(SLICE_FINAL).v,$(SLICE_DIR)/synth,$(SLICE_DIR)/equiv_final,scan_out,scan_en:0))
	touch $@

equiv-final-slice: $(SLICE_DIR)/equiv_final/pass

# ECO on the placed slice: make eco-slice ECO_EDITS="eco/NAME.tcl ..."
eco-slice: $(SLICE_PLACED).odb
	@test -n "$(ECO_EDITS)" || { echo "name the edit scripts in ECO_EDITS"; exit 1; }
	@mkdir -p $(SLICE_DIR)/eco
	$(call logged,$(SLICE_DIR)/eco/eco.log,$(SLICE_ENV) FLOW_BUILD=$(SLICE_DIR) FLOW_ECO_FROM=scan \
	  FLOW_ECO_EDITS="$(ECO_EDITS)" $(call pnr_run,flow/$(SLICE)/eco.tcl))

# Constraints and taps of the placed design in every mode and corner
early-slice: $(SLICE_PLACED).odb
	signoff run signoff/$(SLICE).toml --early $(SLICE_PLACED).def --out $(BUILD)/signoff/$(SLICE).early

# Floorplan and scan targets held against the placed design, or another DEF
SLICE_CHECK_DEF ?= $(SLICE_PLACED).def
check-slice: $(SLICE_PLACED).odb
	$(PYTHON) scripts/floorplan_check.py --def $(SLICE_CHECK_DEF) --floorplan-def $(SLICE_DIR)/floorplan/$(SLICE).def \
	  --chains $(SLICE_DIR)/scan/chains.txt --setup flow/$(SLICE)/setup.tcl --lefs $(LEFS)

# The picture comes from OpenROAD's own build, which reads DEF and has a GUI.
runs/$(SLICE)_place.png: $(SLICE_PLACED).odb flow/lib/picture.tcl
	PICTURE_DEF=$(SLICE_PLACED).def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(SLICE_DIR)/picture.log 2>&1
	@size=$$(stat -c %s $@); if [ $$size -gt 300000 ]; then echo "$@ is $$size bytes"; rm $@; exit 1; fi

picture-slice: runs/$(SLICE)_place.png

runs/$(SLICE)_final.png: $(SLICE_FINAL).odb flow/lib/picture.tcl
	PICTURE_DEF=$(SLICE_FINAL).def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(SLICE_DIR)/picture_final.log 2>&1
	@size=$$(stat -c %s $@); if [ $$size -gt 300000 ]; then echo "$@ is $$size bytes"; rm $@; exit 1; fi

picture-final-slice: runs/$(SLICE)_final.png

# Floorplan and scan targets held against the finished slice, read without
# its fill and wires
check-final-slice: $(SLICE_FINAL).odb
	$(PYTHON) scripts/flow_def_placed.py $(SLICE_FINAL).def --out $(SLICE_FINAL).placed.def
	$(PYTHON) scripts/floorplan_check.py --def $(SLICE_FINAL).placed.def --floorplan-def $(SLICE_DIR)/floorplan/$(SLICE).def \
	  --chains $(SLICE_DIR)/scan/chains.txt --setup flow/$(SLICE)/setup.tcl --lefs $(LEFS)
	$(PYTHON) scripts/synth_cell_report.py $(SLICE_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) > $(SLICE_DIR)/final/cell_report.txt

# The slice through GDS and the views for the top
slice-all: finish-slice views-slice check-final-slice equiv-final-slice picture-final-slice

report-slice:
	@for stage in synth floorplan grid place scan cts route final views; do \
	  [ -f $(SLICE_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(SLICE_DIR)/$$stage/figures.txt; \
	done; for stage in synth final; do \
	  [ -f $(SLICE_DIR)/$$stage/cell_report.txt ] && sed "s/^/$$stage /" $(SLICE_DIR)/$$stage/cell_report.txt; \
	done; true

# CI: the flow through global placement, which fails on a constraint gap, a
# constraint that matches nothing, an illegal macro or an open supply, then
# the floorplan check, the early sign-off check and equivalence
ci-slice: place-slice
	$(PYTHON) scripts/flow_figure_check.py $(SLICE_DIR)/scan/figures.txt constraint_gaps=0
	$(MAKE) check-slice early-slice equiv-slice

-include flow/mfa_top/rules.mk
-include flow/mfa_top/eco1.mk
-include flow/spares.mk
-include flow/mfa_top/eco3.mk
-include flow/r15.mk
-include flow/g1000.mk
include ci.mk
include handoff.mk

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

# Kit views at the slow corner
# The first Liberty file sets the units (ps, fF), so the SRAM views (ns, pF) come last.
VTS := LVT RVT SLVT
CELL_LIB_NAMES = AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz
CELL_LIBS := $(foreach vt,$(VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(call CELL_LIB_NAMES,$(vt))))
SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_256x34
SRAM_LIBS := $(SRAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
SLOW_LIBS := $(CELL_LIBS) $(SRAM_LIBS)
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
export FLOW_DONT_USE := $(DONT_USE)

FLOW_LIB := flow/lib/flow.tcl flow/lib/pins.tcl flow/lib/scan.tcl
STAMP := $(PYTHON) scripts/flow_stamp.py
FORCE:
.PHONY: FORCE help

help:
	@echo "make synth-slice floorplan-slice grid-slice place-slice  layout stages of mfa_slice"
	@echo "make eqcheck-slice early-slice picture-slice check-slice  checks and picture"
	@echo "make ci-slice                                              all of the above, as CI runs them"
	@echo "make report-slice                                          figures of the last run"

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

# One layout stage, flow/LEVEL/STAGE.tcl, into build/LEVEL/STAGE/LEVEL.odb
# $(call layout_stage,LEVEL,STAGE,INPUT,OTHER_INPUTS,ENVIRONMENT)
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) FORCE
	@$$(STAMP) $$@ $(3) $(4) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $$(FLOW_LIB) \
	  --setting "$$(PNR_VERSION)" --setting "$$(THREADS)" --setting "$(5)"

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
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

.PHONY: synth-slice floorplan-slice grid-slice place-slice eqcheck-slice early-slice \
  picture-slice check-slice report-slice ci-slice eco-slice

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

# Equivalence of the placed netlist, chains stitched, with the RTL
# The chain outputs have no counterpart in the RTL, and scan_en is held low.
$(SLICE_DIR)/eqcheck/pass: $(SLICE_PLACED).odb
	rm -f $@
	$(call logged,$(SLICE_DIR)/eqcheck.log,$(call equiv_run,$(SLICE),$(SLICE_DIR)/synth/files.f,$(SLICE_PLACED).v,$(SLICE_DIR)/synth,$(SLICE_DIR)/eqcheck,scan_out,scan_en:0))
	touch $@

eqcheck-slice: $(SLICE_DIR)/eqcheck/pass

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

report-slice:
	@for stage in synth floorplan grid place scan; do \
	  [ -f $(SLICE_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(SLICE_DIR)/$$stage/figures.txt; \
	done; [ -f $(SLICE_DIR)/synth/cell_report.txt ] && sed "s/^/synth /" $(SLICE_DIR)/synth/cell_report.txt; true

# CI: the flow through global placement, which fails on a constraint gap, a
# constraint that matches nothing, an illegal macro or an open supply, then
# the floorplan check, the early sign-off check and equivalence
ci-slice: place-slice
	$(PYTHON) scripts/flow_figure_check.py $(SLICE_DIR)/scan/figures.txt constraint_gaps=0
	$(MAKE) check-slice early-slice eqcheck-slice

-include flow/mfa_top/rules.mk

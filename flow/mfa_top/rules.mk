# ---------------------------------------------------------------------------
# mfa_top: synthesis with the slices as black boxes, floorplan, power grid,
# placement, scan stitching, the IR estimate and the checks of the
# placed top. Included by the Makefile, whose macros and variables it uses.

-include tools/top.mk

TOP := mfa_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_FILES ?= $(shell $(PYTHON) scripts/flow_design_files.py design.json)
TOP_MODES := func bist shift
TOP_SDCS := constraints/$(TOP).common.sdc constraints/$(TOP).ports.sdc $(TOP_MODES:%=constraints/$(TOP).%.sdc)
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_PLACED := $(TOP_DIR)/scan/$(TOP)
TOP_PIN_ORDER := $(TOP_DIR)/pin_order.txt

# Slice views
# The top reads the slice flow's views, which make builds first. With
# TOP_SLICE_VIEWS=placeholder it reads a placeholder instead: the slice's
# ports at its planned size, timed by the slice's port budgets.
TOP_SLICE_VIEWS ?= slice
ifeq ($(TOP_SLICE_VIEWS),placeholder)
TOP_SLICE_LEF := $(TOP_DIR)/slice_placeholder/$(SLICE).lef
TOP_SLICE_LIB := $(TOP_DIR)/slice_placeholder/$(SLICE)_SS.lib
else
TOP_SLICE_LEF := $(SLICE_VIEWS)/$(SLICE).lef
TOP_SLICE_LIB := $(SLICE_VIEWS)/$(SLICE)_SS.lib
$(TOP_SLICE_LIB): $(TOP_SLICE_LEF) ;
endif

.PHONY: synth-top floorplan-top grid-top place-top ir-top clock-check-top route-check-top picture-top check-top \
  early-top eco-top report-top cts-top route-top finish-top picture-final-top check-final-top top-all flat-timing port-budgets route-eco-top

$(TOP_DIR)/slice_placeholder/$(SLICE).lef $(foreach corner,SS TT FF,$(TOP_DIR)/slice_placeholder/$(SLICE)_$(corner).lib) &: \
    scripts/top_slice_placeholder.py doc/interface.rst
	$(PYTHON) scripts/top_slice_placeholder.py --lef $(TOP_DIR)/slice_placeholder/$(SLICE).lef \
	  --lib-prefix $(TOP_DIR)/slice_placeholder/$(SLICE)

$(TOP_PIN_ORDER): scripts/top_pin_order.py doc/interface.rst
	$(PYTHON) scripts/top_pin_order.py --out $@

# Synthesis
# The slice's Liberty view comes after the kit's, as a macro's must.
$(eval $(call synth_level,$(TOP),$(TOP_FILES),constraints/$(TOP).func.sdc,$(TOP_SDCS) $(TOP_SLICE_LIB),$(SLICE)))
$(TOP_DIR)/synth/inputs.sha: $(TOP_SLICE_LIB)
$(TOP_NETLIST): SLOW_LIBS += $(TOP_SLICE_LIB)
synth-top: $(TOP_NETLIST)

# Layout stages
# Every stage of the top also reads the slice's views. They are passed on
# each command line, because a target-specific export would reach the slice's
# own stages too when make rebuilds them as prerequisites.
TOP_SLICE_FAST_LIB := $(patsubst %_SS.lib,%_FF.lib,$(TOP_SLICE_LIB))
TOP_ENV := FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=constraints/$(TOP).func.sdc TOP_PIN_ORDER=$(TOP_PIN_ORDER) \
  TOP_REPAIR_SETTINGS=$(TOP_REPAIR_SETTINGS) FLOW_LEFS='$(LEFS) $(TOP_SLICE_LEF)' \
  FLOW_SLOW_LIBS='$(SLOW_LIBS) $(TOP_SLICE_LIB)' FLOW_FAST_LIBS='$(FAST_LIBS) $(TOP_SLICE_FAST_LIB)'
runs/$(TOP)_place.png: private export FLOW_LEFS = $(LEFS) $(TOP_SLICE_LEF)
TOP_FLOW := $(TOP_SDCS) $(TOP_PIN_ORDER) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) flow/$(TOP)/chains.tcl \
  $(TOP_REPAIR_SETTINGS)
$(eval $(call layout_stage,$(TOP),floorplan,$(TOP_NETLIST),$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP),grid,$(TOP_DIR)/floorplan/$(TOP).odb,$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP),place,$(TOP_DIR)/grid/$(TOP).odb,$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP),scan,$(TOP_DIR)/place/$(TOP).odb,$(TOP_FLOW),$(TOP_ENV)))

$(foreach stage,floorplan grid place scan,$(TOP_DIR)/$(stage)/inputs.sha): $(TOP_PIN_ORDER) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

floorplan-top: $(TOP_DIR)/floorplan/$(TOP).odb
grid-top: $(TOP_DIR)/grid/$(TOP).odb
place-top: $(TOP_PLACED).odb

# Clock tree, routing and finishing, timed at the slow and fast corners
TOP_CORNER_FLOW := $(TOP_FLOW) $(FAST_LIBS) $(TOP_SLICE_FAST_LIB) $(PNR_HOOKS)
TOP_FINAL := $(TOP_DIR)/final/$(TOP)

# Slice port budgets, which the clock tree and routing stages hold the top's
# side of each slice pin to, and the slice's clock latency from its views
TOP_SLICE_BUDGETS := $(TOP_DIR)/slice_budgets.txt
TOP_BUDGET_FLOW := $(TOP_SLICE_BUDGETS) $(SLICE_VIEWS)/figures.txt flow/$(TOP)/budgets.tcl
TOP_BUDGET_ENV := TOP_SLICE_BUDGETS=$(TOP_SLICE_BUDGETS) TOP_SLICE_FIGURES=$(SLICE_VIEWS)/figures.txt
$(TOP_SLICE_BUDGETS): scripts/slice_budget_table.py scripts/port_budget_check.py constraints/$(SLICE).common.sdc
	$(PYTHON) scripts/slice_budget_table.py --sdc constraints/$(SLICE).common.sdc --out $@
$(SLICE_VIEWS)/figures.txt: $(TOP_SLICE_LIB) ;
$(TOP_DIR)/cts/inputs.sha $(TOP_DIR)/route/inputs.sha: $(TOP_SLICE_BUDGETS)

$(eval $(call layout_stage,$(TOP),cts,$(TOP_PLACED).odb,$(TOP_CORNER_FLOW) $(TOP_BUDGET_FLOW) flow/$(TOP)/clock.tcl flow/lib/tree.tcl,$(TOP_ENV) $(TOP_BUDGET_ENV)))
$(eval $(call layout_stage,$(TOP),route,$(TOP_DIR)/cts/$(TOP).odb,$(TOP_CORNER_FLOW) $(TOP_BUDGET_FLOW),$(TOP_ENV) $(TOP_BUDGET_ENV)))
$(eval $(call layout_stage,$(TOP),route_eco,$(TOP_DIR)/route/$(TOP).odb,$(TOP_CORNER_FLOW),$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP),finish,$(TOP_DIR)/route_eco/$(TOP).odb,$(TOP_CORNER_FLOW),$(TOP_ENV),final))

# The final GDS: the top's own, in which each slice is an empty cell, with
# the slice's GDS merged in by KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(TOP_FINAL).gds: $(TOP_FINAL).odb $(SLICE_FINAL).gds scripts/top_gds_merge.py
	$(KLAYOUT_PYTHON) scripts/top_gds_merge.py --top $(TOP_FINAL).top.gds --slice $(SLICE_FINAL).gds \
	  --cell $(SLICE) --out $@ > $(TOP_DIR)/final/gds_merge.log 2>&1 || { cat $(TOP_DIR)/final/gds_merge.log; exit 1; }

cts-top: $(TOP_DIR)/cts/$(TOP).odb
route-top: $(TOP_DIR)/route/$(TOP).odb
route-eco-top: $(TOP_DIR)/route_eco/$(TOP).odb
finish-top: $(TOP_FINAL).gds

runs/$(TOP)_final.png: $(TOP_FINAL).odb flow/$(TOP)/picture.tcl
	PICTURE_DEF=$(TOP_FINAL).def PICTURE_FILE=$@ PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/$(TOP)/picture.tcl > $(TOP_DIR)/picture_final.log 2>&1
	@size=$$(stat -c %s $@); if [ $$size -gt 300000 ]; then echo "$@ is $$size bytes"; rm $@; exit 1; fi

runs/$(TOP)_final.png: private export FLOW_LEFS = $(LEFS) $(TOP_SLICE_LEF)

# The routed top from its merged GDS: slices, SRAMs, strips, channels and wires
runs/$(TOP)_layout.png: $(TOP_FINAL).gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(TOP_FINAL).gds --lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) --out $@

picture-final-top: runs/$(TOP)_final.png runs/$(TOP)_layout.png

# The top through GDS, its picture, and flat timing with the slices
top-all: finish-top picture-final-top check-final-top flat-timing

# Flat timing of the finished chip: the top's netlist with each slice's, and
# each one's parasitics, one session a mode and corner, into build/flat/.
# FLAT_FINAL names another finished top, such as an ECO's.
FLAT_DIR := $(BUILD)/flat
FLAT_FINAL ?= $(TOP_FINAL)
FLAT_CORNERS := SS FF
FLAT_REPORTS = $(foreach mode,$(TOP_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
FLAT_TOP_SPEF ?= $(FLAT_FINAL).spef
FLAT_SLICE_FINAL ?= $(SLICE_FINAL)
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_FINAL).spef
flat_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

$(FLAT_DIR)/%.txt: $(FLAT_FINAL).odb $(FLAT_SLICE_FINAL).odb flow/flat/timing.tcl flow/flat/load.tcl $(TOP_SDCS) \
    $(wildcard $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF))
	@mkdir -p $(@D)
	$(call logged,$(FLAT_DIR)/$*.log,FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst _, ,$*)))' FLAT_SDC=constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_FINAL).v FLAT_SLICE_NETLIST=$(FLAT_SLICE_FINAL).v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_OUT=$(FLAT_DIR) \
	  $(call pnr_run,flow/flat/timing.tcl))

# Slice port budgets against the chip: what each slice port sees in flat
# timing of the functional and BIST modes, held to the slice SDC's budgets.
# The BIST mode's SDC times the same ports at the same clock with the BIST
# controller's paths into the slices, so it is judged too.
FLAT_BUDGET_MODES := func bist
FLAT_BUDGETS = $(foreach mode,$(FLAT_BUDGET_MODES),$(FLAT_DIR)/budget_$(mode)_SS.txt $(FLAT_DIR)/budget_$(mode)_FF.txt)
$(FLAT_DIR)/budget_%.txt: $(FLAT_FINAL).odb $(FLAT_SLICE_FINAL).odb flow/flat/budget.tcl flow/flat/load.tcl $(TOP_SDCS) \
    $(wildcard $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF))
	@mkdir -p $(@D)
	$(call logged,$(FLAT_DIR)/budget_$*.log,FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst _, ,$*)))' FLAT_SDC=constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_FINAL).v FLAT_SLICE_NETLIST=$(FLAT_SLICE_FINAL).v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_OUT=$(FLAT_DIR) \
	  $(call pnr_run,flow/flat/budget.tcl))

port-budgets: $(FLAT_BUDGETS)
	$(foreach mode,$(FLAT_BUDGET_MODES),$(PYTHON) scripts/port_budget_check.py --sdc constraints/$(SLICE).common.sdc \
	  --slow $(FLAT_DIR)/budget_$(mode)_SS.txt --fast $(FLAT_DIR)/budget_$(mode)_FF.txt &&) true

# The SDC sets no clock slew limit, so clock pins are held to the library's
# 320 ps.
flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/top_flat_check.py $(FLAT_REPORTS) --max-clock-slew-ps 320

# Trials on the placed top, which save no stage: the IR drop at the bumps,
# the clock trunk with its leaf tree, and the global route
# $(call top_trial,NAME,RESULT)
define top_trial
$(TOP_DIR)/$(1)/inputs.sha: $(TOP_PLACED).odb FORCE
	@$$(STAMP) $$@ $(TOP_PLACED).odb flow/$(TOP)/$(1).tcl flow/$(TOP)/clock.tcl flow/$(TOP)/setup.tcl \
	  $$(FLOW_LIB) --setting "$$(PNR_VERSION)" --setting "$$(THREADS)" --setting "$(TOP_ENV)"

$(TOP_DIR)/$(1)/$(2): $(TOP_DIR)/$(1)/inputs.sha
	@rm -f $$(@D)/figures.txt
	$$(call logged,$$(@D)/$(1).log,$(TOP_ENV) FLOW_BUILD=$(TOP_DIR) $$(call pnr_run,flow/$(TOP)/$(1).tcl))
endef
$(eval $(call top_trial,ir,power_sources.toml))
$(eval $(call top_trial,clock_check,skew.txt))
$(eval $(call top_trial,route_check,congestion.rpt))
ir-top: $(TOP_DIR)/ir/power_sources.toml
clock-check-top: $(TOP_DIR)/clock_check/skew.txt
route-check-top: $(TOP_DIR)/route_check/congestion.rpt

# ECO on the placed top: make eco-top TOP_ECO_EDITS="eco/NAME.tcl ..."
eco-top: $(TOP_PLACED).odb
	@test -n "$(TOP_ECO_EDITS)" || { echo "name the edit scripts in TOP_ECO_EDITS"; exit 1; }
	@mkdir -p $(TOP_DIR)/eco
	$(call logged,$(TOP_DIR)/eco/eco.log,$(TOP_ENV) FLOW_BUILD=$(TOP_DIR) FLOW_ECO_FROM=scan \
	  FLOW_ECO_EDITS="$(TOP_ECO_EDITS)" $(call pnr_run,flow/$(TOP)/eco.tcl))

# The picture comes from OpenROAD's own build, which reads DEF and has a GUI.
runs/$(TOP)_place.png: $(TOP_PLACED).odb flow/$(TOP)/picture.tcl
	PICTURE_DEF=$(TOP_PLACED).def PICTURE_FILE=$@ PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/$(TOP)/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	@size=$$(stat -c %s $@); if [ $$size -gt 300000 ]; then echo "$@ is $$size bytes"; rm $@; exit 1; fi

picture-top: runs/$(TOP)_place.png

# Floorplan and scan targets held against the placed top
check-top: $(TOP_PLACED).odb $(TOP_PIN_ORDER)
	$(PYTHON) scripts/top_check.py --def $(TOP_PLACED).def --chains $(TOP_DIR)/scan/chains.txt \
	  --pin-order $(TOP_PIN_ORDER) --slice-lef $(TOP_SLICE_LEF)

# The same held against the finished top, read without its fill and wires,
# and the threshold voltage shares of its final netlist
check-final-top: $(TOP_FINAL).odb $(TOP_PIN_ORDER)
	$(PYTHON) scripts/flow_def_placed.py $(TOP_FINAL).def --out $(TOP_FINAL).placed.def
	$(PYTHON) scripts/top_check.py --def $(TOP_FINAL).placed.def --chains $(TOP_DIR)/scan/chains.txt \
	  --pin-order $(TOP_PIN_ORDER) --slice-lef $(TOP_SLICE_LEF)
	$(PYTHON) scripts/synth_cell_report.py $(TOP_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) > $(TOP_DIR)/final/cell_report.txt

# Constraints and taps in every mode and corner, on the placed DEF or, with
# TOP_EARLY=synth, on the synthesized netlist
TOP_EARLY ?= place
TOP_EARLY_INPUT := $(if $(filter synth,$(TOP_EARLY)),$(TOP_NETLIST),$(TOP_PLACED).def)
early-top: $(if $(filter synth,$(TOP_EARLY)),$(TOP_NETLIST),$(TOP_PLACED).odb)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY_INPUT) --out $(BUILD)/signoff/$(TOP).early

report-top:
	@for stage in synth floorplan grid place scan ir clock_check route_check cts route final; do \
	  [ -f $(TOP_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(TOP_DIR)/$$stage/figures.txt; \
	done; for stage in synth final; do \
	  [ -f $(TOP_DIR)/$$stage/cell_report.txt ] && sed "s/^/$$stage /" $(TOP_DIR)/$$stage/cell_report.txt; \
	done; true

# Cells of the top by unit, from a build that keeps the hierarchy, for the
# specification's sizing table
$(TOP_DIR)/units/units.txt: $(TOP_FILES) constraints/$(TOP).func.sdc $(TOP_SLICE_LIB) tools/synth_units.tcl \
    scripts/unit_cell_table.py
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_FILES) > $(@D)/files.f
	$(call logged,$(@D)/units.log,$(call synth_units_run,$(TOP),$(@D)/files.f,constraints/$(TOP).func.sdc,$(@D)/by_module.txt,$(SLICE)))
	$(PYTHON) scripts/unit_cell_table.py $(@D)/by_module.txt --top $(TOP) --blackbox $(SLICE) \
	  --expand mfa_dispatcher mfa_output_merge > $@
	@cat $@
$(TOP_DIR)/units/units.txt: SLOW_LIBS += $(TOP_SLICE_LIB)
units-top: $(TOP_DIR)/units/units.txt
.PHONY: units-top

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
  early-top eco-top report-top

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

# Constraints and taps in every mode and corner, on the placed DEF or, with
# TOP_EARLY=synth, on the synthesized netlist
TOP_EARLY ?= place
TOP_EARLY_INPUT := $(if $(filter synth,$(TOP_EARLY)),$(TOP_NETLIST),$(TOP_PLACED).def)
early-top: $(if $(filter synth,$(TOP_EARLY)),$(TOP_NETLIST),$(TOP_PLACED).odb)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY_INPUT) --out $(BUILD)/signoff/$(TOP).early

report-top:
	@for stage in synth floorplan grid place scan ir clock_check route_check; do \
	  [ -f $(TOP_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(TOP_DIR)/$$stage/figures.txt; \
	done; [ -f $(TOP_DIR)/synth/cell_report.txt ] && sed "s/^/synth /" $(TOP_DIR)/synth/cell_report.txt; true

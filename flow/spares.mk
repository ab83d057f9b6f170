# ---------------------------------------------------------------------------
# Release 1.2: spare-cell clusters for metal-only ECOs, as base-layer ECOs on
# the routed 1.0 slice and the routed 1.1 top. The function is release 1.1's.
# Included by the Makefile after flow/mfa_top/eco1.mk.

# Reach of the clusters at each level: every standard cell lies within this
# Manhattan distance of a spare of each type (the specification's spare
# plan), and the clusters that the plan counts
SLICE_SPARE_REACH_UM := 20
SLICE_SPARE_CLUSTERS := 30
TOP_SPARE_REACH_UM := 25
TOP_SPARE_CLUSTERS := 62

SPARE_CHECK = $(PYTHON) scripts/spare_check.py

.PHONY: spares-slice views-slice-eco2 check-spares-slice check-final-slice-eco2 slice-eco2-all \
  spares-top check-spares-top check-final-top-eco2 check-final-eco1 flat-timing-eco2 port-budgets-eco2 own-final-eco2 \
  top-eco2-all picture-final-eco2

# ---------------------------------------------------------------------------
# Slice

SLICE_ECO2 := mfa_slice_eco2
SLICE_ECO2_DIR := $(BUILD)/$(SLICE_ECO2)
SLICE_ECO2_FINAL := $(SLICE_ECO2_DIR)/final/$(SLICE_ECO2)
SLICE_ECO2_ENV := $(SLICE_ENV) FLOW_ECO_START=$(SLICE_FINAL).odb FLOW_SPARE_REACH_UM=$(SLICE_SPARE_REACH_UM) FLOW_PYTHON=$(PYTHON)
SLICE_ECO2_FLOW := $(SLICE_CORNER_FLOW) flow/$(SLICE)/setup.tcl flow/lib/spares.tcl scripts/spare_sites.py \
  flow/$(SLICE_ECO2)/cluster.txt
$(eval $(call layout_stage,$(SLICE_ECO2),spares,$(SLICE_FINAL).odb,$(SLICE_ECO2_FLOW),$(SLICE_ECO2_ENV)))
$(eval $(call layout_stage,$(SLICE_ECO2),finish,$(SLICE_ECO2_DIR)/spares/$(SLICE_ECO2).odb,$(SLICE_ECO2_FLOW),$(SLICE_ECO2_ENV),final))

spares-slice: $(SLICE_ECO2_FINAL).odb

# Views for the top, each corner in a session of its own, as for 1.0
SLICE_ECO2_VIEWS := $(SLICE_ECO2_DIR)/views
slice_eco2_view = $(call logged,$(SLICE_ECO2_VIEWS)/views_$(1).log,$(SLICE_ECO2_ENV) FLOW_BUILD=$(SLICE_ECO2_DIR) \
  FLOW_VIEW_CORNER=$(1) $(call pnr_run,flow/$(SLICE_ECO2)/views.tcl))
$(SLICE_ECO2_VIEWS)/inputs.sha: $(SLICE_ECO2_FINAL).odb FORCE
	@$(STAMP) $@ $(SLICE_ECO2_FINAL).odb $(SLICE_ECO2_FINAL).spef $(SLICE_ECO2_FLOW) $(TYPICAL_LIBS) \
	  flow/$(SLICE_ECO2)/views.tcl flow/$(SLICE_ECO2)/setup.tcl flow/lib/tree.tcl $(FLOW_LIB) scripts/flow_views_sdc.py \
	  scripts/flow_abstract_open.py \
	  --setting "$(PNR_VERSION)" --setting "$(SLICE_ECO2_ENV)"

$(SLICE_ECO2_VIEWS)/$(SLICE).lef: $(SLICE_ECO2_VIEWS)/inputs.sha
	@rm -f $(@D)/figures.txt $(@D)/*.lib $@
	$(PYTHON) scripts/flow_views_sdc.py constraints/$(SLICE).func.sdc --out $(@D)/$(SLICE).views.sdc
	$(call slice_eco2_view,SS)
	$(PYTHON) scripts/flow_abstract_open.py $@ --layer M5 --height 0.6
	$(call slice_eco2_view,TT)
	$(call slice_eco2_view,FF)
	@$(PYTHON) scripts/flow_log_check.py $(@D)/views_SS.log

views-slice-eco2: $(SLICE_ECO2_VIEWS)/$(SLICE).lef

# Spare count, tie-offs and reach on the finished slice, and its spare list
check-spares-slice: $(SLICE_ECO2_FINAL).odb
	$(SPARE_CHECK) --def $(SLICE_ECO2_FINAL).def --lef $(LEFS) --cluster flow/$(SLICE_ECO2)/cluster.txt \
	  --clusters $(SLICE_SPARE_CLUSTERS) --reach-um $(SLICE_SPARE_REACH_UM) --list $(SLICE_ECO2_DIR)/final/spares.tsv

# Floorplan and scan targets held against the finished slice, read without
# its fill and wires, and its threshold voltage shares
check-final-slice-eco2: $(SLICE_ECO2_FINAL).odb
	$(PYTHON) scripts/flow_def_placed.py $(SLICE_ECO2_FINAL).def --out $(SLICE_ECO2_FINAL).placed.def
	$(PYTHON) scripts/floorplan_check.py --def $(SLICE_ECO2_FINAL).placed.def \
	  --floorplan-def $(SLICE_DIR)/floorplan/$(SLICE).def --chains $(SLICE_DIR)/scan/chains.txt \
	  --setup flow/$(SLICE)/setup.tcl --lefs $(LEFS)
	$(PYTHON) scripts/synth_cell_report.py $(SLICE_ECO2_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) \
	  > $(SLICE_ECO2_DIR)/final/cell_report.txt

# The slice with its spares marked in black
runs/$(SLICE_ECO2)_layout.png: $(SLICE_ECO2_FINAL).odb scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(SLICE_ECO2_FINAL).gds --lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) \
	  --mark-def $(SLICE_ECO2_FINAL).def --mark-cells $(SLICE_ECO2_DIR)/spares/added.txt --top-layer M6 --out $@

slice-eco2-all: views-slice-eco2 check-spares-slice check-final-slice-eco2 runs/$(SLICE_ECO2)_layout.png

# ---------------------------------------------------------------------------
# Top, on the routed 1.1 top, with the 1.2 slice's views

TOP_ECO2 := mfa_top_eco2
TOP_ECO2_DIR := $(BUILD)/$(TOP_ECO2)
TOP_ECO2_FINAL := $(TOP_ECO2_DIR)/final/$(TOP_ECO2)
TOP_ECO2_SLICE_LEF := $(SLICE_ECO2_VIEWS)/$(SLICE).lef
TOP_ECO2_SLICE_LIBS := $(foreach corner,SS TT FF,$(SLICE_ECO2_VIEWS)/$(SLICE)_$(corner).lib)
$(TOP_ECO2_SLICE_LIBS): $(TOP_ECO2_SLICE_LEF) ;
TOP_ECO2_ENV := FLOW_NETLIST=$(ECO1_NETLIST) FLOW_SDC=constraints/$(TOP).func.sdc \
  FLOW_LEFS='$(LEFS) $(TOP_ECO2_SLICE_LEF)' FLOW_SLOW_LIBS='$(SLOW_LIBS) $(SLICE_ECO2_VIEWS)/$(SLICE)_SS.lib' \
  FLOW_FAST_LIBS='$(FAST_LIBS) $(SLICE_ECO2_VIEWS)/$(SLICE)_FF.lib' \
  FLOW_ECO_START=$(ECO1_FINAL).odb FLOW_SPARE_REACH_UM=$(TOP_SPARE_REACH_UM) FLOW_PYTHON=$(PYTHON)
TOP_ECO2_FLOW := $(TOP_SDCS) $(FAST_LIBS) $(PNR_HOOKS) $(TOP_ECO2_SLICE_LEF) $(TOP_ECO2_SLICE_LIBS) \
  flow/$(TOP)/setup.tcl flow/lib/spares.tcl scripts/spare_sites.py flow/$(TOP_ECO2)/cluster.txt
$(eval $(call layout_stage,$(TOP_ECO2),spares,$(ECO1_FINAL).odb,$(TOP_ECO2_FLOW),$(TOP_ECO2_ENV)))
$(eval $(call layout_stage,$(TOP_ECO2),finish,$(TOP_ECO2_DIR)/spares/$(TOP_ECO2).odb,$(TOP_ECO2_FLOW),$(TOP_ECO2_ENV),final))

$(TOP_ECO2_FINAL).gds: $(TOP_ECO2_FINAL).odb $(SLICE_ECO2_FINAL).odb scripts/top_gds_merge.py
	$(KLAYOUT_PYTHON) scripts/top_gds_merge.py --top $(TOP_ECO2_FINAL).top.gds --slice $(SLICE_ECO2_FINAL).gds \
	  --cell $(SLICE) --out $@ > $(TOP_ECO2_DIR)/final/gds_merge.log 2>&1 || { cat $(TOP_ECO2_DIR)/final/gds_merge.log; exit 1; }

spares-top: $(TOP_ECO2_FINAL).gds

check-spares-top: $(TOP_ECO2_FINAL).odb
	$(SPARE_CHECK) --def $(TOP_ECO2_FINAL).def --lef $(LEFS) $(TOP_ECO2_SLICE_LEF) --cluster flow/$(TOP_ECO2)/cluster.txt \
	  --clusters $(TOP_SPARE_CLUSTERS) --reach-um $(TOP_SPARE_REACH_UM) --list $(TOP_ECO2_DIR)/final/spares.tsv

# Floorplan and scan targets with the threshold voltage shares, on the
# finished 1.1 and 1.2 tops as on 1.0's
# $(call top_final_check,FINAL,SLICE_LEF,FOLDER)
top_final_check = $(PYTHON) scripts/flow_def_placed.py $(1).def --out $(1).placed.def && \
  $(PYTHON) scripts/top_check.py --def $(1).placed.def --chains $(TOP_DIR)/scan/chains.txt \
    --pin-order $(TOP_PIN_ORDER) --slice-lef $(2) && \
  $(PYTHON) scripts/synth_cell_report.py $(1).v --max-slvt-pct $(SLVT_MAX_PCT) > $(3)/cell_report.txt

check-final-eco1: $(ECO1_FINAL).odb $(TOP_PIN_ORDER)
	$(call top_final_check,$(ECO1_FINAL),$(TOP_SLICE_LEF),$(ECO1_DIR)/final)

check-final-top-eco2: $(TOP_ECO2_FINAL).odb $(TOP_PIN_ORDER)
	$(call top_final_check,$(TOP_ECO2_FINAL),$(TOP_ECO2_SLICE_LEF),$(TOP_ECO2_DIR)/final)

# Flat timing in every mode with the clock-pin slews, the slice port budgets,
# and the own checks on the final netlists, with the 1.2 slice's netlist and
# parasitics
TOP_ECO2_FLAT := FLAT_FINAL=$(TOP_ECO2_FINAL) FLAT_DIR=$(TOP_ECO2_DIR)/flat FLAT_SLICE_FINAL=$(SLICE_ECO2_FINAL)
flat-timing-eco2: $(TOP_ECO2_FINAL).gds
	$(MAKE) flat-timing $(TOP_ECO2_FLAT)

port-budgets-eco2: $(TOP_ECO2_FINAL).gds
	$(MAKE) port-budgets $(TOP_ECO2_FLAT)

own-final-eco2: $(TOP_ECO2_FINAL).gds
	$(MAKE) own-final OWN_TOP=$(TOP_ECO2_FINAL).v OWN_SLICE=$(SLICE_ECO2_FINAL).v OWN_DESIGN=$(ECO1_SRC)/design.json \
	  OWN_XCHECK=$(ECO1_SRC)/tests/xcheck/xcheck_tb.sv OWN_DIR=$(TOP_ECO2_DIR)

# The routed 1.2 top from its merged GDS, with the top's spares in black
runs/$(TOP_ECO2)_layout.png: $(TOP_ECO2_FINAL).gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(TOP_ECO2_FINAL).gds --lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) \
	  --mark-def $(TOP_ECO2_FINAL).def --mark-cells $(TOP_ECO2_DIR)/spares/added.txt --out $@

picture-final-eco2: runs/$(SLICE_ECO2)_layout.png runs/$(TOP_ECO2)_layout.png

top-eco2-all: $(TOP_ECO2_FINAL).gds check-spares-top check-final-top-eco2 flat-timing-eco2 port-budgets-eco2

# Setup slack at SS against the cost of a one-gate fix with a spare at the
# reach: the gate's worst arc at 20 ps and 3 fF (NAND2x1 35 ps, XOR2x1 47,
# AO22x1 56) and a detour of twice the reach, driven out by an x1 cell and
# back by the x1 spare (1.26 and 1.12 ps/um)
SLICE_SPARE_FIX_COSTS := NAND2 83 XOR2 95 AO22 104
TOP_SPARE_FIX_COSTS := NAND2 95 XOR2 107 AO22 116
$(SLICE_ECO2_DIR)/final/fix_slack.txt: $(SLICE_ECO2_FINAL).odb flow/lib/fix_slack.tcl
	$(call logged,$(SLICE_ECO2_DIR)/final/fix_slack.log,$(SLICE_ENV) FLOW_FIX_DB=$(SLICE_ECO2_FINAL).odb \
	  FLOW_FIX_SPEF=$(SLICE_ECO2_FINAL).spef FLOW_FIX_COSTS='$(SLICE_SPARE_FIX_COSTS)' FLOW_FIX_OUT=$@ \
	  $(call pnr_run,flow/lib/fix_slack.tcl))
	@cat $@

$(TOP_ECO2_DIR)/final/fix_slack.txt: $(TOP_ECO2_FINAL).odb flow/lib/fix_slack.tcl
	$(call logged,$(TOP_ECO2_DIR)/final/fix_slack.log,$(TOP_ECO2_ENV) FLOW_FIX_DB=$(TOP_ECO2_FINAL).odb \
	  FLOW_FIX_SPEF=$(TOP_ECO2_FINAL).spef FLOW_FIX_COSTS='$(TOP_SPARE_FIX_COSTS)' FLOW_FIX_OUT=$@ \
	  $(call pnr_run,flow/lib/fix_slack.tcl))
	@cat $@

spare-fix-slack: $(SLICE_ECO2_DIR)/final/fix_slack.txt $(TOP_ECO2_DIR)/final/fix_slack.txt
.PHONY: spare-fix-slack

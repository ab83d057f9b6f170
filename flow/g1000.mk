# ---------------------------------------------------------------------------
# Release 2.2: the 1 GHz speed grade of release 1.5, both levels from RTL to
# GDS in flows of their own (flow/mfa_slice_g1000, flow/mfa_top_g1000), with
# the grade's constraints and build folders. Included by the Makefile after
# the 850 MHz rules and release 1.5's, whose macros and variables it uses.

# ---------------------------------------------------------------------------
# Slice

G_SLICE := mfa_slice_g1000
G_SLICE_DIR := $(BUILD)/$(G_SLICE)
G_SLICE_SDCS := constraints/$(G_SLICE).common.sdc $(SLICE_MODES:%=constraints/$(G_SLICE).%.sdc)
G_SLICE_NETLIST := $(G_SLICE_DIR)/synth/$(SLICE).v
G_SLICE_PLACED := $(G_SLICE_DIR)/scan/$(SLICE)
G_SLICE_FINAL := $(G_SLICE_DIR)/final/$(SLICE)

.PHONY: synth-slice-g1000 place-slice-g1000 cts-slice-g1000 route-slice-g1000 finish-slice-g1000 \
  views-slice-g1000 slice-g1000-all report-slice-g1000

# Synthesis of release 1.5's slice RTL at the grade's clock
G_SLICE_FILES = $(shell $(PYTHON) scripts/flow_design_files.py $(SRC)/$(G_SLICE).json)
$(G_SLICE_DIR)/synth/inputs.sha: $(SRC)/design.sha FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(G_SLICE_FILES) $(G_SLICE_SDCS) $(SYNTH_SCRIPT) \
	  --setting "$(SYNTH_VERSION)" --setting "$(SLOW_LIBS)" --setting "$(SYNTH_DONT_USE)"

$(G_SLICE_NETLIST): $(G_SLICE_DIR)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/figures.txt
	@printf '%s\n' $(G_SLICE_FILES) > $(@D)/files.f
	$(call logged,$(@D)/synth.log,$(call synth_run,$(SLICE),$(@D)/files.f,constraints/$(G_SLICE).func.sdc,$(@D),))
	@$(PYTHON) scripts/synth_cell_report.py $@ --max-slvt-pct $(SLVT_MAX_PCT) > $(@D)/cell_report.txt

synth-slice-g1000: $(G_SLICE_NETLIST)

# Layout stages
G_SLICE_ENV := FLOW_NETLIST=$(G_SLICE_NETLIST) FLOW_SDC=constraints/$(G_SLICE).func.sdc FLOW_PYTHON=$(PYTHON)
G_SLICE_FLOW := flow/$(G_SLICE)/clock.tcl flow/$(SLICE)/setup.tcl $(G_SLICE_SDCS)
G_SLICE_CORNER_FLOW := $(G_SLICE_FLOW) $(FAST_LIBS) $(PNR_HOOKS) flow/lib/tree.tcl
$(eval $(call release_stage,$(G_SLICE),$(SLICE),floorplan,$(G_SLICE_NETLIST),$(G_SLICE_FLOW),$(G_SLICE_ENV)))
$(eval $(call release_stage,$(G_SLICE),$(SLICE),grid,$(G_SLICE_DIR)/floorplan/$(SLICE).odb,$(G_SLICE_FLOW),$(G_SLICE_ENV)))
$(eval $(call release_stage,$(G_SLICE),$(SLICE),place,$(G_SLICE_DIR)/grid/$(SLICE).odb,$(G_SLICE_FLOW),$(G_SLICE_ENV)))
$(eval $(call release_stage,$(G_SLICE),$(SLICE),scan,$(G_SLICE_DIR)/place/$(SLICE).odb,$(G_SLICE_FLOW),$(G_SLICE_ENV)))
G_SLICE_SPARE_FLOW := flow/lib/spares.tcl scripts/spare_sites.py flow/$(SLICE_ECO2)/cluster.txt
$(eval $(call release_stage,$(G_SLICE),$(SLICE),cts,$(G_SLICE_PLACED).odb,$(G_SLICE_CORNER_FLOW),$(G_SLICE_ENV)))
$(eval $(call release_stage,$(G_SLICE),$(SLICE),spares,$(G_SLICE_DIR)/cts/$(SLICE).odb,$(G_SLICE_FLOW) $(G_SLICE_SPARE_FLOW),$(G_SLICE_ENV)))
$(eval $(call release_stage,$(G_SLICE),$(SLICE),route,$(G_SLICE_DIR)/spares/$(SLICE).odb,$(G_SLICE_CORNER_FLOW),$(G_SLICE_ENV)))
$(eval $(call release_stage,$(G_SLICE),$(SLICE),finish,$(G_SLICE_DIR)/route/$(SLICE).odb,$(G_SLICE_CORNER_FLOW),$(G_SLICE_ENV),final))

place-slice-g1000: $(G_SLICE_PLACED).odb
cts-slice-g1000: $(G_SLICE_DIR)/cts/$(SLICE).odb
route-slice-g1000: $(G_SLICE_DIR)/route/$(SLICE).odb
finish-slice-g1000: $(G_SLICE_FINAL).odb

report-slice-g1000:
	@for stage in synth floorplan grid place scan cts spares route final views; do \
	  [ -f $(G_SLICE_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(G_SLICE_DIR)/$$stage/figures.txt; \
	done; for stage in synth final; do \
	  [ -f $(G_SLICE_DIR)/$$stage/cell_report.txt ] && sed "s/^/$$stage /" $(G_SLICE_DIR)/$$stage/cell_report.txt; \
	done; true

# Views for the top, each corner in a session of its own
G_SLICE_VIEWS := $(G_SLICE_DIR)/views
g_slice_view = $(call logged,$(G_SLICE_VIEWS)/views_$(1).log,$(G_SLICE_ENV) FLOW_BUILD=$(G_SLICE_DIR) \
  FLOW_VIEW_CORNER=$(1) $(call pnr_run,flow/$(G_SLICE)/views.tcl))
$(G_SLICE_VIEWS)/inputs.sha: $(G_SLICE_FINAL).odb FORCE
	@$(STAMP) $@ $(G_SLICE_FINAL).odb $(G_SLICE_FINAL).spef $(G_SLICE_CORNER_FLOW) $(TYPICAL_LIBS) \
	  flow/$(G_SLICE)/views.tcl flow/$(G_SLICE)/setup.tcl $(FLOW_LIB) scripts/flow_views_sdc.py \
	  scripts/flow_abstract_open.py --setting "$(PNR_VERSION)" --setting "$(G_SLICE_ENV)"

$(G_SLICE_VIEWS)/$(SLICE).lef: $(G_SLICE_VIEWS)/inputs.sha
	@rm -f $(@D)/figures.txt $(@D)/*.lib $@
	$(PYTHON) scripts/flow_views_sdc.py constraints/$(G_SLICE).func.sdc --out $(@D)/$(SLICE).views.sdc
	$(call g_slice_view,SS)
	$(PYTHON) scripts/flow_abstract_open.py $@ --layer M5 --height 0.6
	$(call g_slice_view,TT)
	$(call g_slice_view,FF)
	@$(PYTHON) scripts/flow_log_check.py $(@D)/views_SS.log

views-slice-g1000: $(G_SLICE_VIEWS)/$(SLICE).lef

# ---------------------------------------------------------------------------
# Top, on release 1.5's patched copy

G_TOP := mfa_top_g1000
G_TOP_DIR := $(BUILD)/$(G_TOP)
G_TOP_SDCS := constraints/$(G_TOP).common.sdc constraints/$(G_TOP).ports.sdc $(TOP_MODES:%=constraints/$(G_TOP).%.sdc)
G_TOP_NETLIST := $(G_TOP_DIR)/synth/$(TOP).v
G_TOP_PLACED := $(G_TOP_DIR)/scan/$(TOP)
G_TOP_FINAL := $(G_TOP_DIR)/final/$(TOP)
G_TOP_PIN_ORDER := $(G_TOP_DIR)/pin_order.txt
G_TOP_SLICE_LEF := $(G_SLICE_VIEWS)/$(SLICE).lef
G_TOP_SLICE_LIB := $(G_SLICE_VIEWS)/$(SLICE)_SS.lib
G_TOP_SLICE_FAST_LIB := $(G_SLICE_VIEWS)/$(SLICE)_FF.lib
$(G_TOP_SLICE_LIB) $(G_TOP_SLICE_FAST_LIB) $(G_SLICE_VIEWS)/figures.txt: $(G_TOP_SLICE_LEF) ;

.PHONY: synth-top-g1000 place-top-g1000 cts-top-g1000 route-top-g1000 finish-top-g1000 \
  report-top-g1000 top-g1000-all

$(G_TOP_PIN_ORDER): scripts/top_pin_order.py doc/interface.rst
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_pin_order.py --out $@

# Synthesis with the slices as black boxes
G_TOP_FILES = $(shell $(PYTHON) scripts/flow_design_files.py $(SRC)/$(G_TOP).json)
$(G_TOP_DIR)/synth/inputs.sha: $(SRC)/design.sha $(G_TOP_SLICE_LIB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(G_TOP_FILES) $(G_TOP_SDCS) $(G_TOP_SLICE_LIB) $(SYNTH_SCRIPT) \
	  --setting "$(SYNTH_VERSION)" --setting "$(SLOW_LIBS)" --setting "$(SYNTH_DONT_USE)"

$(G_TOP_NETLIST): $(G_TOP_DIR)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/figures.txt
	@printf '%s\n' $(G_TOP_FILES) > $(@D)/files.f
	$(call logged,$(@D)/synth.log,$(call synth_run,$(TOP),$(@D)/files.f,constraints/$(G_TOP).func.sdc,$(@D),$(SLICE)))
	@$(PYTHON) scripts/synth_cell_report.py $@ --max-slvt-pct $(SLVT_MAX_PCT) > $(@D)/cell_report.txt
# private, so that the slice's own stages, built as prerequisites, keep theirs
$(G_TOP_NETLIST): private SLOW_LIBS += $(G_TOP_SLICE_LIB)

synth-top-g1000: $(G_TOP_NETLIST)

# Layout stages, each reading the grade slice's views
G_TOP_ENV := FLOW_NETLIST=$(G_TOP_NETLIST) FLOW_SDC=constraints/$(G_TOP).func.sdc TOP_PIN_ORDER=$(G_TOP_PIN_ORDER) \
  TOP_REPAIR_SETTINGS=$(TOP_REPAIR_SETTINGS) FLOW_LEFS='$(LEFS) $(G_TOP_SLICE_LEF)' FLOW_PYTHON=$(PYTHON) \
  FLOW_SLOW_LIBS='$(SLOW_LIBS) $(G_TOP_SLICE_LIB)' FLOW_FAST_LIBS='$(FAST_LIBS) $(G_TOP_SLICE_FAST_LIB)'
G_TOP_FLOW := $(G_TOP_SDCS) $(G_TOP_PIN_ORDER) $(G_TOP_SLICE_LEF) $(G_TOP_SLICE_LIB) flow/$(G_TOP)/chains.tcl \
  flow/$(TOP)/setup.tcl $(TOP_REPAIR_SETTINGS)
$(eval $(call release_stage,$(G_TOP),$(TOP),floorplan,$(G_TOP_NETLIST),$(G_TOP_FLOW),$(G_TOP_ENV)))
$(eval $(call release_stage,$(G_TOP),$(TOP),grid,$(G_TOP_DIR)/floorplan/$(TOP).odb,$(G_TOP_FLOW),$(G_TOP_ENV)))
$(eval $(call release_stage,$(G_TOP),$(TOP),place,$(G_TOP_DIR)/grid/$(TOP).odb,$(G_TOP_FLOW),$(G_TOP_ENV)))
$(eval $(call release_stage,$(G_TOP),$(TOP),scan,$(G_TOP_DIR)/place/$(TOP).odb,$(G_TOP_FLOW),$(G_TOP_ENV)))
$(foreach stage,floorplan grid place scan,$(G_TOP_DIR)/$(stage)/inputs.sha): $(G_TOP_PIN_ORDER) $(G_TOP_SLICE_LEF)

# Slice port budgets at the grade, and the grade slice's clock latency
G_TOP_SLICE_BUDGETS := $(G_TOP_DIR)/slice_budgets.txt
G_TOP_BUDGET_FLOW := $(G_TOP_SLICE_BUDGETS) $(G_SLICE_VIEWS)/figures.txt flow/$(G_TOP)/budgets.tcl
G_TOP_BUDGET_ENV := TOP_SLICE_BUDGETS=$(G_TOP_SLICE_BUDGETS) TOP_SLICE_FIGURES=$(G_SLICE_VIEWS)/figures.txt
$(G_TOP_SLICE_BUDGETS): scripts/slice_budget_table.py scripts/port_budget_check.py constraints/$(G_SLICE).common.sdc
	@mkdir -p $(@D)
	$(PYTHON) scripts/slice_budget_table.py --sdc constraints/$(G_SLICE).common.sdc --out $@

G_TOP_CORNER_FLOW := $(G_TOP_FLOW) $(FAST_LIBS) $(G_TOP_SLICE_FAST_LIB) $(PNR_HOOKS)
$(G_TOP_DIR)/cts/inputs.sha $(G_TOP_DIR)/route/inputs.sha: $(G_TOP_SLICE_BUDGETS)
G_TOP_SPARE_FLOW := flow/lib/spares.tcl scripts/spare_sites.py flow/$(TOP_ECO2)/cluster.txt
$(eval $(call release_stage,$(G_TOP),$(TOP),cts,$(G_TOP_PLACED).odb,$(G_TOP_CORNER_FLOW) $(G_TOP_BUDGET_FLOW) flow/$(G_TOP)/clock.tcl flow/lib/tree.tcl,$(G_TOP_ENV) $(G_TOP_BUDGET_ENV)))
$(eval $(call release_stage,$(G_TOP),$(TOP),spares,$(G_TOP_DIR)/cts/$(TOP).odb,$(G_TOP_FLOW) $(G_TOP_SPARE_FLOW),$(G_TOP_ENV)))
$(eval $(call release_stage,$(G_TOP),$(TOP),route,$(G_TOP_DIR)/spares/$(TOP).odb,$(G_TOP_CORNER_FLOW) $(G_TOP_BUDGET_FLOW),$(G_TOP_ENV) $(G_TOP_BUDGET_ENV)))
$(eval $(call release_stage,$(G_TOP),$(TOP),route_eco,$(G_TOP_DIR)/route/$(TOP).odb,$(G_TOP_CORNER_FLOW),$(G_TOP_ENV)))
$(eval $(call release_stage,$(G_TOP),$(TOP),finish,$(G_TOP_DIR)/route_eco/$(TOP).odb,$(G_TOP_CORNER_FLOW),$(G_TOP_ENV),final))

# The final GDS, with the grade slice's merged in
$(G_TOP_FINAL).gds: $(G_TOP_FINAL).odb $(G_SLICE_FINAL).odb scripts/top_gds_merge.py
	$(KLAYOUT_PYTHON) scripts/top_gds_merge.py --top $(G_TOP_FINAL).top.gds --slice $(G_SLICE_FINAL).gds \
	  --cell $(SLICE) --out $@ > $(G_TOP_DIR)/final/gds_merge.log 2>&1 || { cat $(G_TOP_DIR)/final/gds_merge.log; exit 1; }

place-top-g1000: $(G_TOP_PLACED).odb
cts-top-g1000: $(G_TOP_DIR)/cts/$(TOP).odb
route-top-g1000: $(G_TOP_DIR)/route/$(TOP).odb
finish-top-g1000: $(G_TOP_FINAL).gds

report-top-g1000:
	@for stage in synth floorplan grid place scan ir cts spares route route_eco final; do \
	  [ -f $(G_TOP_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(G_TOP_DIR)/$$stage/figures.txt; \
	done; for stage in synth final; do \
	  [ -f $(G_TOP_DIR)/$$stage/cell_report.txt ] && sed "s/^/$$stage /" $(G_TOP_DIR)/$$stage/cell_report.txt; \
	done; true

# ---------------------------------------------------------------------------
# Checks of the grade's layouts

.PHONY: check-final-slice-g1000 check-spares-slice-g1000 check-final-top-g1000 check-spares-top-g1000 \
  flat-timing-g1000 port-budgets-g1000 own-final-g1000 picture-final-g1000 early-slice-g1000 early-top-g1000 \
  equiv-slice-g1000 signoff-g1000 top-g1000-builds slice-g1000-all

# Floorplan and scan targets held against the finished slice, read without
# its fill and wires, and its threshold voltage shares. The grade keeps the
# 850 MHz floorplan and scan settings, which the check reads.
check-final-slice-g1000: $(G_SLICE_FINAL).odb
	$(PYTHON) scripts/flow_def_placed.py $(G_SLICE_FINAL).def --out $(G_SLICE_FINAL).placed.def
	$(PYTHON) scripts/floorplan_check.py --def $(G_SLICE_FINAL).placed.def --floorplan-def $(G_SLICE_DIR)/floorplan/$(SLICE).def \
	  --chains $(G_SLICE_DIR)/scan/chains.txt --setup flow/$(SLICE)/setup.tcl --lefs $(LEFS)
	$(PYTHON) scripts/synth_cell_report.py $(G_SLICE_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) > $(G_SLICE_DIR)/final/cell_report.txt

# Spare count, tie-offs and reach, against the clusters that the spare stage
# placed, and the spare list
g_spare_clusters = $$(awk '$$1 == "spare_clusters" {print $$2}' $(1)/spares/figures.txt)
check-spares-slice-g1000: $(G_SLICE_FINAL).odb
	$(SPARE_CHECK) --def $(G_SLICE_FINAL).def --lef $(LEFS) --cluster flow/$(SLICE_ECO2)/cluster.txt \
	  --clusters $(call g_spare_clusters,$(G_SLICE_DIR)) --reach-um $(SLICE_SPARE_REACH_UM) \
	  --list $(G_SLICE_DIR)/final/spares.tsv

# Equivalence of the placed slice, chains stitched, with the RTL
$(G_SLICE_DIR)/equiv/pass: $(G_SLICE_PLACED).odb
	rm -f $@
	$(call logged,$(G_SLICE_DIR)/equiv.log,$(call equiv_run,$(SLICE),$(G_SLICE_DIR)/synth/files.f,$(G_SLICE_PLACED).v,$(G_SLICE_DIR)/synth,$(G_SLICE_DIR)/equiv,scan_out,scan_en:0))
	touch $@

equiv-slice-g1000: $(G_SLICE_DIR)/equiv/pass

# Constraints and taps of the placed slice, and of the synthesized top
early-slice-g1000: $(G_SLICE_PLACED).odb
	$(SIGNOFF) run signoff/$(G_SLICE).toml --early $(G_SLICE_PLACED).def --out $(BUILD)/signoff/$(G_SLICE).early

early-top-g1000: $(G_TOP_NETLIST)
	$(SIGNOFF) run signoff/$(G_TOP).toml --early $(G_TOP_NETLIST) --out $(BUILD)/signoff/$(G_TOP).early

slice-g1000-all: views-slice-g1000 check-final-slice-g1000 check-spares-slice-g1000

check-final-top-g1000: $(G_TOP_FINAL).odb $(G_TOP_PIN_ORDER)
	$(PYTHON) scripts/flow_def_placed.py $(G_TOP_FINAL).def --out $(G_TOP_FINAL).placed.def
	$(PYTHON) scripts/top_check.py --def $(G_TOP_FINAL).placed.def --chains $(G_TOP_DIR)/scan/chains.txt \
	  --pin-order $(G_TOP_PIN_ORDER) --slice-lef $(G_TOP_SLICE_LEF)
	$(PYTHON) scripts/synth_cell_report.py $(G_TOP_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) > $(G_TOP_DIR)/final/cell_report.txt

check-spares-top-g1000: $(G_TOP_FINAL).odb
	$(SPARE_CHECK) --def $(G_TOP_FINAL).def --lef $(LEFS) $(G_TOP_SLICE_LEF) --cluster flow/$(TOP_ECO2)/cluster.txt \
	  --clusters $(call g_spare_clusters,$(G_TOP_DIR)) --reach-um $(TOP_SPARE_REACH_UM) \
	  --list $(G_TOP_DIR)/final/spares.tsv

# Flat timing of the grade's chip in every mode at SS and FF, and the slice
# port budgets against it in func and bist
G_FLAT_DIR := $(G_TOP_DIR)/flat
G_FLAT_REPORTS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(FLAT_CORNERS),$(G_FLAT_DIR)/$(mode)_$(corner).txt))
G_FLAT_BUDGETS := $(foreach mode,$(FLAT_BUDGET_MODES),$(G_FLAT_DIR)/budget_$(mode)_SS.txt $(G_FLAT_DIR)/budget_$(mode)_FF.txt)
g_flat_env = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst _, ,$(1))))' FLAT_SDC=constraints/$(G_TOP).$(word 1,$(subst _, ,$(1))).sdc \
  FLAT_TOP_NETLIST=$(G_TOP_FINAL).v FLAT_SLICE_NETLIST=$(G_SLICE_FINAL).v \
  FLAT_TOP_SPEF=$(G_TOP_FINAL).spef FLAT_SLICE_SPEF=$(G_SLICE_FINAL).spef FLAT_OUT=$(G_FLAT_DIR)
G_FLAT_INPUTS := $(G_TOP_FINAL).gds $(G_SLICE_FINAL).odb flow/flat/load.tcl $(G_TOP_SDCS)

$(G_FLAT_DIR)/%.txt: $(G_FLAT_INPUTS) flow/flat/timing.tcl
	@mkdir -p $(@D)
	$(call logged,$(G_FLAT_DIR)/$*.log,$(call g_flat_env,$*) $(call pnr_run,flow/flat/timing.tcl))

$(G_FLAT_DIR)/budget_%.txt: $(G_FLAT_INPUTS) flow/flat/budget.tcl
	@mkdir -p $(@D)
	$(call logged,$(G_FLAT_DIR)/budget_$*.log,$(call g_flat_env,$*) $(call pnr_run,flow/flat/budget.tcl))

flat-timing-g1000: $(G_FLAT_REPORTS)
	$(PYTHON) scripts/top_flat_check.py $(G_FLAT_REPORTS) --max-clock-slew-ps 320

port-budgets-g1000: $(G_FLAT_BUDGETS)
	$(foreach mode,$(FLAT_BUDGET_MODES),$(PYTHON) scripts/port_budget_check.py --sdc constraints/$(G_SLICE).common.sdc \
	  --slow $(G_FLAT_DIR)/budget_$(mode)_SS.txt --fast $(G_FLAT_DIR)/budget_$(mode)_FF.txt &&) true

# The own checks on the final netlists: one gate, the bench on the routed
# netlists, the four-state reset check and a shift through every chain.
# The bench runs at 0.990 ns here: its run regs sweeps the cycle of the
# credit_err clear and waits for an apb_pclk edge between a quarter and three
# quarters of a clk period after a clk edge, and with apb_pclk at exactly ten
# clk periods every edge lands at 0.8 of one. At 0.990 ns the edges walk
# through the phases as those of two asynchronous clocks do. bench-1ghz-g1000
# runs the same bench at 1.000 ns, where run regs misses (signoff/pending).
G_OWN := OWN_TOP=$(G_TOP_FINAL).v OWN_SLICE=$(G_SLICE_FINAL).v OWN_DESIGN=$(SRC)/$(G_TOP).json \
  OWN_XCHECK=$(SRC)/tests/xcheck/xcheck_tb.sv OWN_CHAINS=$(G_TOP_DIR)/scan/chains.txt \
  OWN_SLICE_CHAINS=$(G_SLICE_DIR)/scan/chains.txt
own-final-g1000: $(G_TOP_FINAL).gds
	$(MAKE) own-final $(G_OWN) OWN_PERIOD_NS=0.990 OWN_DIR=$(G_TOP_DIR)

bench-1ghz-g1000: $(G_TOP_FINAL).gds
	bash tools/netlist_bench.sh $(G_TOP_DIR)/bench_1ghz $(G_TOP_FINAL).v $(G_SLICE_FINAL).v $(SRC)/$(G_TOP).json 1.0
.PHONY: bench-1ghz-g1000

# The routed grade from its merged GDS, spares in black
runs/$(G_TOP)_layout.png: $(G_TOP_FINAL).gds scripts/layout_picture.py
	cat $(G_TOP_DIR)/spares/added.txt > $(G_TOP_DIR)/final/marked.txt
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(G_TOP_FINAL).gds --lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) \
	  --mark-def $(G_TOP_FINAL).def --mark-cells $(G_TOP_DIR)/final/marked.txt --out $@

picture-final-g1000: runs/$(G_TOP)_layout.png

top-g1000-all: finish-top-g1000 check-final-top-g1000 check-spares-top-g1000 flat-timing-g1000 port-budgets-g1000

# Whole sign-off of the grade from a clean checkout: the slice to its views
# and checks, then side by side the slice's sign-off run and the top's builds
# and checks (with the IR trial and the spares' fix slack for the record),
# then the top's sign-off run, which needs the slice's passing run, and the
# grade's hand-off views. The bench at 1.000 ns misses its run regs, which
# signoff/pending lists, so that miss does not stop the sign-off.
top-g1000-builds:
	$(MAKE) top-g1000-all
	$(MAKE) own-final-g1000 picture-final-g1000 ir-top-g1000 spare-fix-slack-g1000
	-$(MAKE) bench-1ghz-g1000

signoff-g1000:
	$(MAKE) src
	$(MAKE) slice-g1000-all
	$(MAKE) -j2 signoff-$(G_SLICE) top-g1000-builds
	$(MAKE) signoff-$(G_TOP)
	$(MAKE) handoff HANDOFF_RELEASE=2.2

# IR trial on the placed top at the grade's projected power
.PHONY: ir-top-g1000
$(G_TOP_DIR)/ir/inputs.sha: $(G_TOP_PLACED).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(G_TOP_PLACED).odb flow/$(G_TOP)/ir.tcl flow/$(G_TOP)/setup.tcl flow/$(TOP)/setup.tcl $(FLOW_LIB) \
	  --setting "$(PNR_VERSION)" --setting "$(THREADS)" --setting "$(G_TOP_ENV)"

$(G_TOP_DIR)/ir/power_sources.toml: $(G_TOP_DIR)/ir/inputs.sha
	@rm -f $(@D)/figures.txt
	$(call logged,$(@D)/ir.log,$(G_TOP_ENV) FLOW_BUILD=$(G_TOP_DIR) $(call pnr_run,flow/$(G_TOP)/ir.tcl))

ir-top-g1000: $(G_TOP_DIR)/ir/power_sources.toml

# Setup slack at SS against the cost of a one-gate fix with a spare at the
# reach, as for release 1.2
.PHONY: spare-fix-slack-g1000
$(G_SLICE_DIR)/final/fix_slack.txt: $(G_SLICE_FINAL).odb flow/lib/fix_slack.tcl
	$(call logged,$(G_SLICE_DIR)/final/fix_slack.log,$(G_SLICE_ENV) FLOW_FIX_DB=$(G_SLICE_FINAL).odb \
	  FLOW_FIX_SPEF=$(G_SLICE_FINAL).spef FLOW_FIX_COSTS='$(SLICE_SPARE_FIX_COSTS)' FLOW_FIX_OUT=$@ \
	  $(call pnr_run,flow/lib/fix_slack.tcl))
	@cat $@

$(G_TOP_DIR)/final/fix_slack.txt: $(G_TOP_FINAL).odb flow/lib/fix_slack.tcl
	$(call logged,$(G_TOP_DIR)/final/fix_slack.log,$(G_TOP_ENV) FLOW_FIX_DB=$(G_TOP_FINAL).odb \
	  FLOW_FIX_SPEF=$(G_TOP_FINAL).spef FLOW_FIX_COSTS='$(TOP_SPARE_FIX_COSTS)' FLOW_FIX_OUT=$@ \
	  $(call pnr_run,flow/lib/fix_slack.tcl))
	@cat $@

spare-fix-slack-g1000: $(G_SLICE_DIR)/final/fix_slack.txt $(G_TOP_DIR)/final/fix_slack.txt

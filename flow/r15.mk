# ---------------------------------------------------------------------------
# Release 1.5: release 1.4 with the repair of the packer's reset at a BIST
# start, both levels laid out from RTL at 850 MHz with the spare cells placed
# in the flow. The layout scripts are release 1.4's (flow/mfa_slice_r14,
# flow/mfa_top_r14), the constraints release 1.0's. Included by the Makefile
# after the 850 MHz rules, whose macros and variables it uses.

# Stage of a flow with its own folder: flow/LEVEL/STAGE.tcl, or the scripts
# folder named in SCRIPTS_LEVEL, on the module MODULE, into
# build/LEVEL/STAGE/MODULE.odb, or build/LEVEL/FOLDER/ where given
# $(call release_stage,LEVEL,MODULE,STAGE,INPUT,OTHER_INPUTS,ENVIRONMENT[,FOLDER])
define release_stage
$(BUILD)/$(1)/$(or $(7),$(3))/inputs.sha: $(4) FORCE
	@$$(STAMP) $$@ $(4) $(5) flow/$(or $(SCRIPTS_$(1)),$(1))/$(3).tcl flow/$(or $(SCRIPTS_$(1)),$(1))/setup.tcl $$(FLOW_LIB) \
	  --setting "$$(PNR_VERSION)" --setting "$$(THREADS)" --setting "$(6)"

$(BUILD)/$(1)/$(or $(7),$(3))/$(2).odb: $(BUILD)/$(1)/$(or $(7),$(3))/inputs.sha
	@rm -f $$(@D)/figures.txt
	$$(call logged,$$(@D)/$(3).log,$(6) FLOW_BUILD=$(BUILD)/$(1) $$(call pnr_run,flow/$(or $(SCRIPTS_$(1)),$(1))/$(3).tcl))
	@$$(PYTHON) scripts/flow_log_check.py $$(@D)/$(3).log
endef

# ---------------------------------------------------------------------------
# Sources of release 1.5: the patches of releases 1.1, 1.3, 1.4 and 1.5
# applied in turn to a copy of the RTL and testbench, with a design description of each
# level and grade that points into the copy. The 1 GHz grade reads them too.

ECO4_PATCH := eco/eco4_turn_reset.patch
ECO5_PATCH := eco/eco5_bist_start.patch
SRC := $(BUILD)/src
SRC_DESIGNS := mfa_slice_r15 mfa_top_r15 mfa_slice_g1000 mfa_top_g1000

.PHONY: src

$(SRC)/design.sha: $(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) $(SRC_DESIGNS:%=designs/%.json) scripts/eco_design.py \
    $(TOP_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tests/unit/* tests/xcheck/*)
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r --parents rtl tb tests/unit tests/xcheck $(SRC)/
	patch -p1 -s -d $(SRC) < $(ECO1_PATCH)
	patch -p1 -s -d $(SRC) < $(ECO3_PATCH)
	patch -p1 -s -d $(SRC) < $(ECO4_PATCH)
	patch -p1 -s -d $(SRC) < $(ECO5_PATCH)
	$(foreach design,$(SRC_DESIGNS),$(PYTHON) scripts/eco_design.py designs/$(design).json --prefix $(SRC) \
	  --out $(SRC)/$(design).json &&) true
	cat $(SRC_DESIGNS:%=$(SRC)/%.json) | sha256sum > $@

src: $(SRC)/design.sha
$(SRC_DESIGNS:%=$(SRC)/%.json): $(SRC)/design.sha ;

# A repair's bench runs on the RTL of the release before it: each must fail
# there, as they pass in the sign-off's bench. The RTL is release 1.0's with
# the earlier patches; the bench is the patched copy's.
# $(call tests_before,NAME,PATCHES,RUNS,RELEASE)
bench_files = $(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
  models = sorted("tb/models/" + f for f in os.listdir("tb/models") if f.endswith(".sv")); \
  print("\n".join([f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"]] + models + d["bench"]["files"]))'
define tests_before
.PHONY: $(1)-tests-before
$(1)-tests-before: $$(SRC)/design.sha
	rm -rf $$(BUILD)/$(1)_before
	mkdir -p $$(BUILD)/$(1)_before/logs
	cp -r --parents rtl tb tests/unit tests/xcheck $$(BUILD)/$(1)_before/
	$(foreach patch,$(2),patch -p1 -s -d $$(BUILD)/$(1)_before < $(patch) &&) true
	$$(bench_files) $$(SRC)/$$(R_TOP).json $$(SRC)/rtl/ $$(BUILD)/$(1)_before/rtl/ > $$(BUILD)/$(1)_before/files.f
	SIM_BENCH_INC=$$(SRC)/tb bash tools/sim_bench.sh build $$(BUILD)/$(1)_before/files.f $$(BUILD)/$(1)_before/obj \
	  > $$(BUILD)/$(1)_before/logs/build.log 2>&1 || { tail -20 $$(BUILD)/$(1)_before/logs/build.log; exit 1; }
	@for run in $(3); do \
	  log=$$(BUILD)/$(1)_before/logs/$$$$run.log; \
	  bash tools/sim_bench.sh run $$(BUILD)/$(1)_before/obj +test=$$$$run > $$$$log 2>&1 || true; \
	  last=$$$$(grep -v '^- ' $$$$log | tail -1); \
	  if [ "$$$$last" = "BENCH FAIL" ] && grep -q '^ERROR' $$$$log; then \
	    echo "$$$$run fails on release $(4): $$$$(grep -m1 '^ERROR' $$$$log)"; \
	  else echo "$$$$run did not fail on release $(4) (see $$$$log)"; exit 1; fi; \
	done
endef

ECO4_RUNS := sweep_interval1 sweep_drain sweep_interval2 reset_valids
ECO5_RUNS := bist_start_sweep
$(eval $(call tests_before,eco4,$(ECO1_PATCH) $(ECO3_PATCH),$(ECO4_RUNS),1.3))
$(eval $(call tests_before,eco5,$(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH),$(ECO5_RUNS),1.4))

# ---------------------------------------------------------------------------
# Slice

R_SLICE := mfa_slice_r15
R_SLICE_SCRIPTS := mfa_slice_r14
SCRIPTS_$(R_SLICE) := $(R_SLICE_SCRIPTS)
R_SLICE_DIR := $(BUILD)/$(R_SLICE)
R_SLICE_SDCS := $(SLICE_SDCS)
R_SLICE_NETLIST := $(R_SLICE_DIR)/synth/$(SLICE).v
R_SLICE_PLACED := $(R_SLICE_DIR)/scan/$(SLICE)
R_SLICE_FINAL := $(R_SLICE_DIR)/final/$(SLICE)

.PHONY: synth-slice-r15 place-slice-r15 cts-slice-r15 route-slice-r15 finish-slice-r15 \
  views-slice-r15 slice-r15-all report-slice-r15

# Synthesis of the patched slice. The stamp holds the RTL, not the design
# description, whose bench runs do not change the netlist.
R_SLICE_FILES = $(shell $(PYTHON) scripts/flow_design_files.py $(SRC)/$(R_SLICE).json)
$(R_SLICE_DIR)/synth/inputs.sha: $(SRC)/design.sha FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(R_SLICE_FILES) $(R_SLICE_SDCS) $(SYNTH_SCRIPT) \
	  --setting "$(SYNTH_VERSION)" --setting "$(SLOW_LIBS)" --setting "$(SYNTH_DONT_USE)"

$(R_SLICE_NETLIST): $(R_SLICE_DIR)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/figures.txt
	@printf '%s\n' $(R_SLICE_FILES) > $(@D)/files.f
	$(call logged,$(@D)/synth.log,$(call synth_run,$(SLICE),$(@D)/files.f,constraints/$(SLICE).func.sdc,$(@D),))
	@$(PYTHON) scripts/synth_cell_report.py $@ --max-slvt-pct $(SLVT_MAX_PCT) > $(@D)/cell_report.txt

synth-slice-r15: $(R_SLICE_NETLIST)

# Layout stages
R_SLICE_ENV := FLOW_NETLIST=$(R_SLICE_NETLIST) FLOW_SDC=constraints/$(SLICE).func.sdc FLOW_PYTHON=$(PYTHON)
R_SLICE_FLOW := flow/$(R_SLICE_SCRIPTS)/clock.tcl flow/$(SLICE)/setup.tcl $(R_SLICE_SDCS)
R_SLICE_CORNER_FLOW := $(R_SLICE_FLOW) $(FAST_LIBS) $(PNR_HOOKS) flow/lib/tree.tcl
$(eval $(call release_stage,$(R_SLICE),$(SLICE),floorplan,$(R_SLICE_NETLIST),$(R_SLICE_FLOW),$(R_SLICE_ENV)))
$(eval $(call release_stage,$(R_SLICE),$(SLICE),grid,$(R_SLICE_DIR)/floorplan/$(SLICE).odb,$(R_SLICE_FLOW),$(R_SLICE_ENV)))
$(eval $(call release_stage,$(R_SLICE),$(SLICE),place,$(R_SLICE_DIR)/grid/$(SLICE).odb,$(R_SLICE_FLOW),$(R_SLICE_ENV)))
$(eval $(call release_stage,$(R_SLICE),$(SLICE),scan,$(R_SLICE_DIR)/place/$(SLICE).odb,$(R_SLICE_FLOW),$(R_SLICE_ENV)))
R_SLICE_SPARE_FLOW := flow/lib/spares.tcl scripts/spare_sites.py flow/$(SLICE_ECO2)/cluster.txt
$(eval $(call release_stage,$(R_SLICE),$(SLICE),cts,$(R_SLICE_PLACED).odb,$(R_SLICE_CORNER_FLOW),$(R_SLICE_ENV)))
$(eval $(call release_stage,$(R_SLICE),$(SLICE),spares,$(R_SLICE_DIR)/cts/$(SLICE).odb,$(R_SLICE_FLOW) $(R_SLICE_SPARE_FLOW),$(R_SLICE_ENV)))
$(eval $(call release_stage,$(R_SLICE),$(SLICE),route,$(R_SLICE_DIR)/spares/$(SLICE).odb,$(R_SLICE_CORNER_FLOW),$(R_SLICE_ENV)))
$(eval $(call release_stage,$(R_SLICE),$(SLICE),finish,$(R_SLICE_DIR)/route/$(SLICE).odb,$(R_SLICE_CORNER_FLOW),$(R_SLICE_ENV),final))

place-slice-r15: $(R_SLICE_PLACED).odb
cts-slice-r15: $(R_SLICE_DIR)/cts/$(SLICE).odb
route-slice-r15: $(R_SLICE_DIR)/route/$(SLICE).odb
finish-slice-r15: $(R_SLICE_FINAL).odb

report-slice-r15:
	@for stage in synth floorplan grid place scan cts spares route final views; do \
	  [ -f $(R_SLICE_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(R_SLICE_DIR)/$$stage/figures.txt; \
	done; for stage in synth final; do \
	  [ -f $(R_SLICE_DIR)/$$stage/cell_report.txt ] && sed "s/^/$$stage /" $(R_SLICE_DIR)/$$stage/cell_report.txt; \
	done; true

# Views for the top, each corner in a session of its own
R_SLICE_VIEWS := $(R_SLICE_DIR)/views
r_slice_view = $(call logged,$(R_SLICE_VIEWS)/views_$(1).log,$(R_SLICE_ENV) FLOW_BUILD=$(R_SLICE_DIR) \
  FLOW_VIEW_CORNER=$(1) $(call pnr_run,flow/$(R_SLICE_SCRIPTS)/views.tcl))
$(R_SLICE_VIEWS)/inputs.sha: $(R_SLICE_FINAL).odb FORCE
	@$(STAMP) $@ $(R_SLICE_FINAL).odb $(R_SLICE_FINAL).spef $(R_SLICE_CORNER_FLOW) $(TYPICAL_LIBS) \
	  flow/$(R_SLICE_SCRIPTS)/views.tcl flow/$(R_SLICE_SCRIPTS)/setup.tcl $(FLOW_LIB) scripts/flow_views_sdc.py \
	  scripts/flow_abstract_open.py --setting "$(PNR_VERSION)" --setting "$(R_SLICE_ENV)"

$(R_SLICE_VIEWS)/$(SLICE).lef: $(R_SLICE_VIEWS)/inputs.sha
	@rm -f $(@D)/figures.txt $(@D)/*.lib $@
	$(PYTHON) scripts/flow_views_sdc.py constraints/$(SLICE).func.sdc --out $(@D)/$(SLICE).views.sdc
	$(call r_slice_view,SS)
	$(PYTHON) scripts/flow_abstract_open.py $@ --layer M5 --height 0.6
	$(call r_slice_view,TT)
	$(call r_slice_view,FF)
	@$(PYTHON) scripts/flow_log_check.py $(@D)/views_SS.log

views-slice-r15: $(R_SLICE_VIEWS)/$(SLICE).lef

# ---------------------------------------------------------------------------
# Top

R_TOP := mfa_top_r15
R_TOP_SCRIPTS := mfa_top_r14
SCRIPTS_$(R_TOP) := $(R_TOP_SCRIPTS)
R_TOP_DIR := $(BUILD)/$(R_TOP)
R_TOP_SDCS := $(TOP_SDCS)
R_TOP_NETLIST := $(R_TOP_DIR)/synth/$(TOP).v
R_TOP_PLACED := $(R_TOP_DIR)/scan/$(TOP)
R_TOP_FINAL := $(R_TOP_DIR)/final/$(TOP)
R_TOP_PIN_ORDER := $(R_TOP_DIR)/pin_order.txt
R_TOP_SLICE_LEF := $(R_SLICE_VIEWS)/$(SLICE).lef
R_TOP_SLICE_LIB := $(R_SLICE_VIEWS)/$(SLICE)_SS.lib
R_TOP_SLICE_FAST_LIB := $(R_SLICE_VIEWS)/$(SLICE)_FF.lib
$(R_TOP_SLICE_LIB) $(R_TOP_SLICE_FAST_LIB) $(R_SLICE_VIEWS)/figures.txt: $(R_TOP_SLICE_LEF) ;

.PHONY: synth-top-r15 place-top-r15 cts-top-r15 route-top-r15 finish-top-r15 \
  report-top-r15 top-r15-all

$(R_TOP_PIN_ORDER): scripts/top_pin_order.py doc/interface.rst
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_pin_order.py --out $@

# Synthesis with the slices as black boxes
R_TOP_FILES = $(shell $(PYTHON) scripts/flow_design_files.py $(SRC)/$(R_TOP).json)
$(R_TOP_DIR)/synth/inputs.sha: $(SRC)/design.sha $(R_TOP_SLICE_LIB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(R_TOP_FILES) $(R_TOP_SDCS) $(R_TOP_SLICE_LIB) $(SYNTH_SCRIPT) \
	  --setting "$(SYNTH_VERSION)" --setting "$(SLOW_LIBS)" --setting "$(SYNTH_DONT_USE)"

$(R_TOP_NETLIST): $(R_TOP_DIR)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/figures.txt
	@printf '%s\n' $(R_TOP_FILES) > $(@D)/files.f
	$(call logged,$(@D)/synth.log,$(call synth_run,$(TOP),$(@D)/files.f,constraints/$(TOP).func.sdc,$(@D),$(SLICE)))
	@$(PYTHON) scripts/synth_cell_report.py $@ --max-slvt-pct $(SLVT_MAX_PCT) > $(@D)/cell_report.txt
# private, so that the slice's own stages, built as prerequisites, keep theirs
$(R_TOP_NETLIST): private SLOW_LIBS += $(R_TOP_SLICE_LIB)

synth-top-r15: $(R_TOP_NETLIST)

# Layout stages, each reading the slice's views
R_TOP_ENV := FLOW_NETLIST=$(R_TOP_NETLIST) FLOW_SDC=constraints/$(TOP).func.sdc TOP_PIN_ORDER=$(R_TOP_PIN_ORDER) \
  TOP_REPAIR_SETTINGS=$(TOP_REPAIR_SETTINGS) FLOW_LEFS='$(LEFS) $(R_TOP_SLICE_LEF)' FLOW_PYTHON=$(PYTHON) \
  FLOW_SLOW_LIBS='$(SLOW_LIBS) $(R_TOP_SLICE_LIB)' FLOW_FAST_LIBS='$(FAST_LIBS) $(R_TOP_SLICE_FAST_LIB)'
R_TOP_FLOW := $(R_TOP_SDCS) $(R_TOP_PIN_ORDER) $(R_TOP_SLICE_LEF) $(R_TOP_SLICE_LIB) flow/$(R_TOP_SCRIPTS)/chains.tcl \
  flow/$(TOP)/setup.tcl $(TOP_REPAIR_SETTINGS)
$(eval $(call release_stage,$(R_TOP),$(TOP),floorplan,$(R_TOP_NETLIST),$(R_TOP_FLOW),$(R_TOP_ENV)))
$(eval $(call release_stage,$(R_TOP),$(TOP),grid,$(R_TOP_DIR)/floorplan/$(TOP).odb,$(R_TOP_FLOW),$(R_TOP_ENV)))
$(eval $(call release_stage,$(R_TOP),$(TOP),place,$(R_TOP_DIR)/grid/$(TOP).odb,$(R_TOP_FLOW),$(R_TOP_ENV)))
$(eval $(call release_stage,$(R_TOP),$(TOP),scan,$(R_TOP_DIR)/place/$(TOP).odb,$(R_TOP_FLOW),$(R_TOP_ENV)))
$(foreach stage,floorplan grid place scan,$(R_TOP_DIR)/$(stage)/inputs.sha): $(R_TOP_PIN_ORDER) $(R_TOP_SLICE_LEF)

# Slice port budgets, and the slice's clock latency
R_TOP_SLICE_BUDGETS := $(R_TOP_DIR)/slice_budgets.txt
R_TOP_BUDGET_FLOW := $(R_TOP_SLICE_BUDGETS) $(R_SLICE_VIEWS)/figures.txt flow/$(R_TOP_SCRIPTS)/budgets.tcl
R_TOP_BUDGET_ENV := TOP_SLICE_BUDGETS=$(R_TOP_SLICE_BUDGETS) TOP_SLICE_FIGURES=$(R_SLICE_VIEWS)/figures.txt
$(R_TOP_SLICE_BUDGETS): scripts/slice_budget_table.py scripts/port_budget_check.py constraints/$(SLICE).common.sdc
	@mkdir -p $(@D)
	$(PYTHON) scripts/slice_budget_table.py --sdc constraints/$(SLICE).common.sdc --out $@

R_TOP_CORNER_FLOW := $(R_TOP_FLOW) $(FAST_LIBS) $(R_TOP_SLICE_FAST_LIB) $(PNR_HOOKS)
$(R_TOP_DIR)/cts/inputs.sha $(R_TOP_DIR)/route/inputs.sha: $(R_TOP_SLICE_BUDGETS)
R_TOP_SPARE_FLOW := flow/lib/spares.tcl scripts/spare_sites.py flow/$(TOP_ECO2)/cluster.txt
$(eval $(call release_stage,$(R_TOP),$(TOP),cts,$(R_TOP_PLACED).odb,$(R_TOP_CORNER_FLOW) $(R_TOP_BUDGET_FLOW) flow/$(R_TOP_SCRIPTS)/clock.tcl flow/lib/tree.tcl,$(R_TOP_ENV) $(R_TOP_BUDGET_ENV)))
$(eval $(call release_stage,$(R_TOP),$(TOP),spares,$(R_TOP_DIR)/cts/$(TOP).odb,$(R_TOP_FLOW) $(R_TOP_SPARE_FLOW),$(R_TOP_ENV)))
$(eval $(call release_stage,$(R_TOP),$(TOP),route,$(R_TOP_DIR)/spares/$(TOP).odb,$(R_TOP_CORNER_FLOW) $(R_TOP_BUDGET_FLOW),$(R_TOP_ENV) $(R_TOP_BUDGET_ENV)))
$(eval $(call release_stage,$(R_TOP),$(TOP),route_eco,$(R_TOP_DIR)/route/$(TOP).odb,$(R_TOP_CORNER_FLOW),$(R_TOP_ENV)))
$(eval $(call release_stage,$(R_TOP),$(TOP),finish,$(R_TOP_DIR)/route_eco/$(TOP).odb,$(R_TOP_CORNER_FLOW),$(R_TOP_ENV),final))

# The final GDS, with the slice's merged in
$(R_TOP_FINAL).gds: $(R_TOP_FINAL).odb $(R_SLICE_FINAL).odb scripts/top_gds_merge.py
	$(KLAYOUT_PYTHON) scripts/top_gds_merge.py --top $(R_TOP_FINAL).top.gds --slice $(R_SLICE_FINAL).gds \
	  --cell $(SLICE) --out $@ > $(R_TOP_DIR)/final/gds_merge.log 2>&1 || { cat $(R_TOP_DIR)/final/gds_merge.log; exit 1; }

place-top-r15: $(R_TOP_PLACED).odb
cts-top-r15: $(R_TOP_DIR)/cts/$(TOP).odb
route-top-r15: $(R_TOP_DIR)/route/$(TOP).odb
finish-top-r15: $(R_TOP_FINAL).gds

report-top-r15:
	@for stage in synth floorplan grid place scan ir cts spares route route_eco final; do \
	  [ -f $(R_TOP_DIR)/$$stage/figures.txt ] && sed "s/^/$$stage /" $(R_TOP_DIR)/$$stage/figures.txt; \
	done; for stage in synth final; do \
	  [ -f $(R_TOP_DIR)/$$stage/cell_report.txt ] && sed "s/^/$$stage /" $(R_TOP_DIR)/$$stage/cell_report.txt; \
	done; true

# ---------------------------------------------------------------------------
# Checks of the layouts

.PHONY: check-slice-r15 check-final-slice-r15 check-spares-slice-r15 check-final-top-r15 check-spares-top-r15 \
  flat-timing-r15 port-budgets-r15 own-final-r15 picture-final-r15 early-slice-r15 early-top-r15 \
  equiv-slice-r15 signoff top-r15-builds slice-r15-all

# Floorplan and scan targets held against the finished slice, read without
# its fill and wires, and its threshold voltage shares. The flow keeps release
# 1.0's floorplan and scan settings, which the check reads.
check-final-slice-r15: $(R_SLICE_FINAL).odb
	$(PYTHON) scripts/flow_def_placed.py $(R_SLICE_FINAL).def --out $(R_SLICE_FINAL).placed.def
	$(PYTHON) scripts/floorplan_check.py --def $(R_SLICE_FINAL).placed.def --floorplan-def $(R_SLICE_DIR)/floorplan/$(SLICE).def \
	  --chains $(R_SLICE_DIR)/scan/chains.txt --setup flow/$(SLICE)/setup.tcl --lefs $(LEFS)
	$(PYTHON) scripts/synth_cell_report.py $(R_SLICE_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) > $(R_SLICE_DIR)/final/cell_report.txt

# Spare count, tie-offs and reach, against the clusters that the spare stage
# placed, and the spare list
r_spare_clusters = $$(awk '$$1 == "spare_clusters" {print $$2}' $(1)/spares/figures.txt)
check-spares-slice-r15: $(R_SLICE_FINAL).odb
	$(SPARE_CHECK) --def $(R_SLICE_FINAL).def --lef $(LEFS) --cluster flow/$(SLICE_ECO2)/cluster.txt \
	  --clusters $(call r_spare_clusters,$(R_SLICE_DIR)) --reach-um $(SLICE_SPARE_REACH_UM) \
	  --list $(R_SLICE_DIR)/final/spares.tsv

# Floorplan and scan targets held against the placed slice, or another DEF
R_SLICE_CHECK_DEF ?= $(R_SLICE_PLACED).def
check-slice-r15: $(R_SLICE_PLACED).odb
	$(PYTHON) scripts/floorplan_check.py --def $(R_SLICE_CHECK_DEF) --floorplan-def $(R_SLICE_DIR)/floorplan/$(SLICE).def \
	  --chains $(R_SLICE_DIR)/scan/chains.txt --setup flow/$(SLICE)/setup.tcl --lefs $(LEFS)

# Equivalence of the placed slice, chains stitched, with the RTL
$(R_SLICE_DIR)/equiv/pass: $(R_SLICE_PLACED).odb
	rm -f $@
	$(call logged,$(R_SLICE_DIR)/equiv.log,$(call equiv_run,$(SLICE),$(R_SLICE_DIR)/synth/files.f,$(R_SLICE_PLACED).v,$(R_SLICE_DIR)/synth,$(R_SLICE_DIR)/equiv,scan_out,scan_en:0))
	touch $@

equiv-slice-r15: $(R_SLICE_DIR)/equiv/pass

# Constraints and taps of the placed slice, and of the synthesized top
early-slice-r15: $(R_SLICE_PLACED).odb
	$(SIGNOFF) run signoff/$(R_SLICE).toml --early $(R_SLICE_PLACED).def --out $(BUILD)/signoff/$(R_SLICE).early

early-top-r15: $(R_TOP_NETLIST)
	$(SIGNOFF) run signoff/$(R_TOP).toml --early $(R_TOP_NETLIST) --out $(BUILD)/signoff/$(R_TOP).early

slice-r15-all: views-slice-r15 check-final-slice-r15 check-spares-slice-r15

check-final-top-r15: $(R_TOP_FINAL).odb $(R_TOP_PIN_ORDER)
	$(PYTHON) scripts/flow_def_placed.py $(R_TOP_FINAL).def --out $(R_TOP_FINAL).placed.def
	$(PYTHON) scripts/top_check.py --def $(R_TOP_FINAL).placed.def --chains $(R_TOP_DIR)/scan/chains.txt \
	  --pin-order $(R_TOP_PIN_ORDER) --slice-lef $(R_TOP_SLICE_LEF)
	$(PYTHON) scripts/synth_cell_report.py $(R_TOP_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) > $(R_TOP_DIR)/final/cell_report.txt

check-spares-top-r15: $(R_TOP_FINAL).odb
	$(SPARE_CHECK) --def $(R_TOP_FINAL).def --lef $(LEFS) $(R_TOP_SLICE_LEF) --cluster flow/$(TOP_ECO2)/cluster.txt \
	  --clusters $(call r_spare_clusters,$(R_TOP_DIR)) --reach-um $(TOP_SPARE_REACH_UM) \
	  --list $(R_TOP_DIR)/final/spares.tsv

# Flat timing of the chip in every mode at SS and FF, and the slice
# port budgets against it in func and bist
R_FLAT_DIR := $(R_TOP_DIR)/flat
R_FLAT_REPORTS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(FLAT_CORNERS),$(R_FLAT_DIR)/$(mode)_$(corner).txt))
R_FLAT_BUDGETS := $(foreach mode,$(FLAT_BUDGET_MODES),$(R_FLAT_DIR)/budget_$(mode)_SS.txt $(R_FLAT_DIR)/budget_$(mode)_FF.txt)
r_flat_env = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst _, ,$(1))))' FLAT_SDC=constraints/$(TOP).$(word 1,$(subst _, ,$(1))).sdc \
  FLAT_TOP_NETLIST=$(R_TOP_FINAL).v FLAT_SLICE_NETLIST=$(R_SLICE_FINAL).v \
  FLAT_TOP_SPEF=$(R_TOP_FINAL).spef FLAT_SLICE_SPEF=$(R_SLICE_FINAL).spef FLAT_OUT=$(R_FLAT_DIR)
R_FLAT_INPUTS := $(R_TOP_FINAL).gds $(R_SLICE_FINAL).odb flow/flat/load.tcl $(R_TOP_SDCS)

$(R_FLAT_DIR)/%.txt: $(R_FLAT_INPUTS) flow/flat/timing.tcl
	@mkdir -p $(@D)
	$(call logged,$(R_FLAT_DIR)/$*.log,$(call r_flat_env,$*) $(call pnr_run,flow/flat/timing.tcl))

$(R_FLAT_DIR)/budget_%.txt: $(R_FLAT_INPUTS) flow/flat/budget.tcl
	@mkdir -p $(@D)
	$(call logged,$(R_FLAT_DIR)/budget_$*.log,$(call r_flat_env,$*) $(call pnr_run,flow/flat/budget.tcl))

flat-timing-r15: $(R_FLAT_REPORTS)
	$(PYTHON) scripts/top_flat_check.py $(R_FLAT_REPORTS) --max-clock-slew-ps 320

port-budgets-r15: $(R_FLAT_BUDGETS)
	$(foreach mode,$(FLAT_BUDGET_MODES),$(PYTHON) scripts/port_budget_check.py --sdc constraints/$(SLICE).common.sdc \
	  --slow $(R_FLAT_DIR)/budget_$(mode)_SS.txt --fast $(R_FLAT_DIR)/budget_$(mode)_FF.txt &&) true

# The own checks on the final netlists: one gate, the bench on the routed
# netlists, the four-state reset check and a shift through every chain
R_OWN := OWN_TOP=$(R_TOP_FINAL).v OWN_SLICE=$(R_SLICE_FINAL).v OWN_DESIGN=$(SRC)/$(R_TOP).json \
  OWN_XCHECK=$(SRC)/tests/xcheck/xcheck_tb.sv OWN_CHAINS=$(R_TOP_DIR)/scan/chains.txt \
  OWN_SLICE_CHAINS=$(R_SLICE_DIR)/scan/chains.txt
own-final-r15: $(R_TOP_FINAL).gds
	$(MAKE) own-final $(R_OWN) OWN_DIR=$(R_TOP_DIR)

# The routed top from its merged GDS, spares in black
runs/$(R_TOP)_layout.png: $(R_TOP_FINAL).gds scripts/layout_picture.py
	cat $(R_TOP_DIR)/spares/added.txt > $(R_TOP_DIR)/final/marked.txt
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(R_TOP_FINAL).gds --lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) \
	  --mark-def $(R_TOP_FINAL).def --mark-cells $(R_TOP_DIR)/final/marked.txt --out $@

picture-final-r15: runs/$(R_TOP)_layout.png

top-r15-all: finish-top-r15 check-final-top-r15 check-spares-top-r15 flat-timing-r15 port-budgets-r15

# Whole sign-off from a clean checkout: the slice to its views and checks,
# then side by side the slice's sign-off run and the top's builds and checks
# (with the IR trial and the spares' fix slack for the record), then the
# top's sign-off run, which needs the slice's passing run, and the hand-off
# views. The command writes the record only in a run of its own, so a release
# is a second call with SIGNOFF_FLAGS=--release.
top-r15-builds:
	$(MAKE) top-r15-all
	$(MAKE) own-final-r15 picture-final-r15 ir-top-r15 spare-fix-slack-r15

signoff:
	$(MAKE) src
	$(MAKE) slice-r15-all
	$(MAKE) -j2 signoff-$(R_SLICE) top-r15-builds
	$(MAKE) signoff-$(R_TOP)
	$(MAKE) handoff

# IR trial on the placed top at the projected power
.PHONY: ir-top-r15
$(R_TOP_DIR)/ir/inputs.sha: $(R_TOP_PLACED).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(R_TOP_PLACED).odb flow/$(R_TOP_SCRIPTS)/ir.tcl flow/$(R_TOP_SCRIPTS)/setup.tcl flow/$(TOP)/setup.tcl $(FLOW_LIB) \
	  --setting "$(PNR_VERSION)" --setting "$(THREADS)" --setting "$(R_TOP_ENV)"

$(R_TOP_DIR)/ir/power_sources.toml: $(R_TOP_DIR)/ir/inputs.sha
	@rm -f $(@D)/figures.txt
	$(call logged,$(@D)/ir.log,$(R_TOP_ENV) FLOW_BUILD=$(R_TOP_DIR) $(call pnr_run,flow/$(R_TOP_SCRIPTS)/ir.tcl))

ir-top-r15: $(R_TOP_DIR)/ir/power_sources.toml

# Setup slack at SS against the cost of a one-gate fix with a spare at the
# reach
.PHONY: spare-fix-slack-r15
$(R_SLICE_DIR)/final/fix_slack.txt: $(R_SLICE_FINAL).odb flow/lib/fix_slack.tcl
	$(call logged,$(R_SLICE_DIR)/final/fix_slack.log,$(R_SLICE_ENV) FLOW_FIX_DB=$(R_SLICE_FINAL).odb \
	  FLOW_FIX_SPEF=$(R_SLICE_FINAL).spef FLOW_FIX_COSTS='$(SLICE_SPARE_FIX_COSTS)' FLOW_FIX_OUT=$@ \
	  $(call pnr_run,flow/lib/fix_slack.tcl))
	@cat $@

$(R_TOP_DIR)/final/fix_slack.txt: $(R_TOP_FINAL).odb flow/lib/fix_slack.tcl
	$(call logged,$(R_TOP_DIR)/final/fix_slack.log,$(R_TOP_ENV) FLOW_FIX_DB=$(R_TOP_FINAL).odb \
	  FLOW_FIX_SPEF=$(R_TOP_FINAL).spef FLOW_FIX_COSTS='$(TOP_SPARE_FIX_COSTS)' FLOW_FIX_OUT=$@ \
	  $(call pnr_run,flow/lib/fix_slack.tcl))
	@cat $@

spare-fix-slack-r15: $(R_SLICE_DIR)/final/fix_slack.txt $(R_TOP_DIR)/final/fix_slack.txt

# ---------------------------------------------------------------------------
# Release 1.3: STATUS bit 5 credit_err and ID revision 03, as a metal-only
# ECO on the routed 1.2 top. Its patch is applied after release 1.1's to a
# copy of the RTL and testbench, the patched top is synthesized as in 1.1 for
# the sign-off's reference netlist, and the layout takes the fix from the 1.2
# spare cells. Included by the Makefile after flow/spares.mk.

ECO3 := mfa_top_eco3
ECO3_DIR := $(BUILD)/$(ECO3)
ECO3_PATCH := eco/eco3_credit_err.patch
ECO3_SRC := $(ECO3_DIR)/src
ECO3_NETLIST := $(ECO3_DIR)/synth/$(TOP).v
ECO3_FINAL := $(ECO3_DIR)/final/$(ECO3)

.PHONY: eco3-src synth-eco3

# Patched sources, release 1.1's patch first
$(ECO3_SRC)/design.json: $(ECO1_PATCH) $(ECO3_PATCH) design.json scripts/eco_design.py $(TOP_FILES) \
    $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tests/unit/* tests/xcheck/*)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r --parents rtl tb tests/unit tests/xcheck $(ECO3_SRC)/
	cp design.json $(ECO3_SRC)/design.json.base
	patch -p1 -s -d $(ECO3_SRC) < $(ECO1_PATCH)
	patch -p1 -s -d $(ECO3_SRC) < $(ECO3_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO3_SRC)/design.json.base --prefix $(ECO3_SRC) --out $@

eco3-src: $(ECO3_SRC)/design.json

# Synthesis of the patched top, with the script and settings of 1.0 and 1.1
ECO3_FILES = $(shell $(PYTHON) scripts/flow_design_files.py $(ECO3_SRC)/design.json)
$(ECO3_DIR)/synth/inputs.sha: $(ECO3_SRC)/design.json $(TOP_SLICE_LIB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO3_SRC)/design.json $(ECO3_FILES) constraints/$(TOP).func.sdc $(TOP_SDCS) $(TOP_SLICE_LIB) \
	  $(SYNTH_SCRIPT) --setting "$(SYNTH_VERSION)" --setting "$(SLOW_LIBS)" --setting "$(SYNTH_DONT_USE)"

$(ECO3_NETLIST): $(ECO3_DIR)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/figures.txt
	@$(PYTHON) scripts/flow_design_files.py $(ECO3_SRC)/design.json > $(@D)/files.f
	$(call logged,$(@D)/synth.log,$(call synth_run,$(TOP),$(@D)/files.f,constraints/$(TOP).func.sdc,$(@D),$(SLICE)))
	@$(PYTHON) scripts/synth_cell_report.py $@ --max-slvt-pct $(SLVT_MAX_PCT) > $(@D)/cell_report.txt
$(ECO3_NETLIST): SLOW_LIBS += $(TOP_SLICE_LIB)

synth-eco3: $(ECO3_NETLIST)

# ---------------------------------------------------------------------------
# The metal-only ECO on the routed 1.2 top, with the 1.2 slice's views

.PHONY: eco3-table check-eco3-table eco3-layout check-spares-eco3 check-final-eco3 flat-timing-eco3 \
  port-budgets-eco3 own-final-eco3 eco3-all picture-final-eco3

# ECO table: the spares, nets and chain place of the fix, picked by script
# from the routed 1.2 top. The table is committed; the check regenerates it
# and fails on any difference, and writes the chain record with the new flop.
ECO3_TABLE := flow/$(ECO3)/eco_table.tsv
ECO3_CHAINS := $(ECO3_DIR)/table/chains.txt
ECO3_SEGMENT_UM := 60
eco3_table_run = $(PYTHON) scripts/eco_spare_fix.py --netlist $(TOP_ECO2_FINAL).v --def $(TOP_ECO2_FINAL).def \
  --lef $(LEFS) --libs $(SLOW_LIBS) --spares $(TOP_ECO2_DIR)/final/spares.tsv --fix flow/$(ECO3)/fix.txt \
  --reference $(ECO3_NETLIST) --chains $(TOP_DIR)/scan/chains.txt --segment-um $(ECO3_SEGMENT_UM) \
  --out $(1) --chains-out $(ECO3_CHAINS)

eco3-table: $(TOP_ECO2_FINAL).odb $(ECO3_NETLIST)
	@mkdir -p $(ECO3_DIR)/table
	$(MAKE) check-spares-top
	$(call eco3_table_run,$(ECO3_TABLE))

$(ECO3_DIR)/table/table.tsv: $(TOP_ECO2_FINAL).odb $(ECO3_NETLIST) $(ECO3_TABLE) flow/$(ECO3)/fix.txt \
    scripts/eco_spare_fix.py scripts/eco_nets.py
	@mkdir -p $(@D)
	$(MAKE) check-spares-top
	$(call eco3_table_run,$@) | tee $(@D)/table.txt
	diff $(ECO3_TABLE) $@ || { echo "the committed ECO table differs from the generator's: make eco3-table"; \
	  rm -f $@; exit 1; }
	@for flop in $$(awk -F'\t' '$$4 == "QN" && $$2 ~ /^spare_/ {print $$2}' $@); do \
	  grep -q "\"$$flop\"" signoff/$(ECO3).toml || { echo "the frozen exceptions of signoff/$(ECO3).toml miss $$flop"; \
	  rm -f $@; exit 1; }; done

check-eco3-table: $(ECO3_DIR)/table/table.tsv

ECO3_ENV := FLOW_NETLIST=$(ECO3_NETLIST) FLOW_SDC=constraints/$(TOP).func.sdc \
  FLOW_LEFS='$(LEFS) $(TOP_ECO2_SLICE_LEF)' FLOW_SLOW_LIBS='$(SLOW_LIBS) $(SLICE_ECO2_VIEWS)/$(SLICE)_SS.lib' \
  FLOW_FAST_LIBS='$(FAST_LIBS) $(SLICE_ECO2_VIEWS)/$(SLICE)_FF.lib' \
  FLOW_ECO_START=$(TOP_ECO2_FINAL).odb FLOW_ECO_TABLE=$(ECO3_TABLE)
ECO3_FLOW := $(TOP_SDCS) $(FAST_LIBS) $(PNR_HOOKS) $(TOP_ECO2_SLICE_LEF) $(TOP_ECO2_SLICE_LIBS) \
  flow/$(TOP)/setup.tcl $(ECO3_TABLE)
$(eval $(call layout_stage,$(ECO3),eco,$(ECO3_DIR)/table/table.tsv,$(ECO3_FLOW),$(ECO3_ENV)))
$(eval $(call layout_stage,$(ECO3),finish,$(ECO3_DIR)/eco/$(ECO3).odb,$(ECO3_FLOW),$(ECO3_ENV),final))

$(ECO3_FINAL).gds: $(ECO3_FINAL).odb $(SLICE_ECO2_FINAL).odb scripts/top_gds_merge.py
	$(KLAYOUT_PYTHON) scripts/top_gds_merge.py --top $(ECO3_FINAL).top.gds --slice $(SLICE_ECO2_FINAL).gds \
	  --cell $(SLICE) --out $@ > $(ECO3_DIR)/final/gds_merge.log 2>&1 || { cat $(ECO3_DIR)/final/gds_merge.log; exit 1; }

eco3-layout: $(ECO3_FINAL).gds

# Spare check with the fix's spares marked as used: the others keep their
# tie-offs, and the count left and reach of the unused ones are given
check-spares-eco3: $(ECO3_FINAL).odb
	$(SPARE_CHECK) --def $(ECO3_FINAL).def --lef $(LEFS) $(TOP_ECO2_SLICE_LEF) --cluster flow/$(TOP_ECO2)/cluster.txt \
	  --clusters $(TOP_SPARE_CLUSTERS) --reach-um $(TOP_SPARE_REACH_UM) --used $(ECO3_DIR)/eco/used.txt \
	  --list $(ECO3_DIR)/final/spares.tsv

# Floorplan and scan targets with the chain record that holds the new flops
check-final-eco3: $(ECO3_FINAL).odb $(TOP_PIN_ORDER)
	$(PYTHON) scripts/flow_def_placed.py $(ECO3_FINAL).def --out $(ECO3_FINAL).placed.def
	$(PYTHON) scripts/top_check.py --def $(ECO3_FINAL).placed.def --chains $(ECO3_CHAINS) \
	  --pin-order $(TOP_PIN_ORDER) --slice-lef $(TOP_ECO2_SLICE_LEF)
	$(PYTHON) scripts/synth_cell_report.py $(ECO3_FINAL).v --max-slvt-pct $(SLVT_MAX_PCT) > $(ECO3_DIR)/final/cell_report.txt

# Flat timing in every mode with the clock-pin slews, the slice port budgets,
# and the own checks on the final netlists, with the 1.2 slice
ECO3_FLAT := FLAT_FINAL=$(ECO3_FINAL) FLAT_DIR=$(ECO3_DIR)/flat FLAT_SLICE_FINAL=$(SLICE_ECO2_FINAL)
flat-timing-eco3: $(ECO3_FINAL).gds
	$(MAKE) flat-timing $(ECO3_FLAT)

port-budgets-eco3: $(ECO3_FINAL).gds
	$(MAKE) port-budgets $(ECO3_FLAT)

own-final-eco3: $(ECO3_FINAL).gds
	$(MAKE) own-final OWN_TOP=$(ECO3_FINAL).v OWN_SLICE=$(SLICE_ECO2_FINAL).v OWN_DESIGN=$(ECO3_SRC)/design.json \
	  OWN_XCHECK=$(ECO3_SRC)/tests/xcheck/xcheck_tb.sv OWN_CHAINS=$(ECO3_CHAINS) OWN_DIR=$(ECO3_DIR)

# The routed 1.3 top from its merged GDS, with the fix's cells in black
runs/$(ECO3)_layout.png: $(ECO3_FINAL).gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(ECO3_FINAL).gds --lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) \
	  --mark-def $(ECO3_FINAL).def --mark-cells $(ECO3_DIR)/eco/fix_cells.txt --out $@

picture-final-eco3: runs/$(ECO3)_layout.png

eco3-all: $(ECO3_FINAL).gds check-spares-eco3 check-final-eco3 flat-timing-eco3 port-budgets-eco3

# Hand-written mutants of the new logic, each through the sign-off bench on a
# copy of the patched sources; every one must be caught
eco3-mutants: $(ECO3_SRC)/design.json
	$(PYTHON) scripts/eco_mutants.py --mutants tests/mutants/eco3.txt --src $(ECO3_SRC) \
	  --config signoff/$(ECO3).toml --work $(ECO3_DIR)/mutants --jobs 2
.PHONY: eco3-mutants

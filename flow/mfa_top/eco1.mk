# ---------------------------------------------------------------------------
# Release 1.1: the UCAST_CREDITS register and ID revision 02, as an ECO on the
# routed 1.0 top. The patch in eco/ is applied to a copy of the RTL and
# testbench, the patched top is synthesized, and its changed cones go into
# the routed database. The slices are not touched. Included by the Makefile
# after flow/mfa_top/rules.mk.

ECO1 := mfa_top_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_PATCH := eco/eco1_ucast_credits.patch
ECO1_SRC := $(ECO1_DIR)/src
ECO1_NETLIST := $(ECO1_DIR)/synth/$(TOP).v
ECO1_FINAL := $(ECO1_DIR)/final/$(ECO1)

# Registers whose data cones the change reaches: the read data and error of
# the register file, which now decode UCAST_CREDITS and the new ID
ECO1_REGISTERS := u_registers.response_data* u_registers.response_error*

.PHONY: eco1-src synth-eco1 eco1-patch eco1-all flat-timing-eco1 port-budgets-eco1 own-final-eco1 \
  check-final-eco1 picture-final-eco1

# Patched sources
# The copy keeps the project's layout under $(ECO1_SRC), and its design
# description names the copied files.
$(ECO1_SRC)/design.json: $(ECO1_PATCH) design.json scripts/eco_design.py $(TOP_FILES) \
    $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tests/unit/* tests/xcheck/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r --parents rtl tb tests/unit tests/xcheck $(ECO1_SRC)/
	cp design.json $(ECO1_SRC)/design.json.base
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json.base --prefix $(ECO1_SRC) --out $@

eco1-src: $(ECO1_SRC)/design.json

# Synthesis of the patched top, with the same script and settings as 1.0
ECO1_FILES = $(shell $(PYTHON) scripts/flow_design_files.py $(ECO1_SRC)/design.json)
$(ECO1_DIR)/synth/inputs.sha: $(ECO1_SRC)/design.json $(TOP_SLICE_LIB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO1_SRC)/design.json $(ECO1_FILES) constraints/$(TOP).func.sdc $(TOP_SDCS) $(TOP_SLICE_LIB) \
	  $(SYNTH_SCRIPT) --setting "$(SYNTH_VERSION)" --setting "$(SLOW_LIBS)" --setting "$(SYNTH_DONT_USE)"

$(ECO1_NETLIST): $(ECO1_DIR)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/figures.txt
	@$(PYTHON) scripts/flow_design_files.py $(ECO1_SRC)/design.json > $(@D)/files.f
	$(call logged,$(@D)/synth.log,$(call synth_run,$(TOP),$(@D)/files.f,constraints/$(TOP).func.sdc,$(@D),$(SLICE)))
	@$(PYTHON) scripts/synth_cell_report.py $@ --max-slvt-pct $(SLVT_MAX_PCT) > $(@D)/cell_report.txt
$(ECO1_NETLIST): SLOW_LIBS += $(TOP_SLICE_LIB)

synth-eco1: $(ECO1_NETLIST)

# The changed cones, as cells and connections for the layout
$(ECO1_DIR)/cones/cones.tcl: $(ECO1_NETLIST) scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py $(ECO1_NETLIST) --top $(TOP) --libs $(SLOW_LIBS) $(TOP_SLICE_LIB) \
	  --macros '$(SLICE)' 'fakeram*' --registers $(ECO1_REGISTERS) --prefix eco1 --out $@ | tee $(@D)/cones.txt

# The layout ECO on the routed 1.0 top, then fill, GDS and extraction
ECO1_ENV := $(TOP_ENV) FLOW_ECO_START=$(TOP_FINAL).odb FLOW_ECO_CONES=$(ECO1_DIR)/cones/cones.tcl
ECO1_FLOW := $(TOP_CORNER_FLOW) flow/$(TOP)/setup.tcl
$(eval $(call layout_stage,$(ECO1),patch,$(TOP_FINAL).odb,$(ECO1_FLOW) $(ECO1_DIR)/cones/cones.tcl,$(ECO1_ENV)))
$(eval $(call layout_stage,$(ECO1),finish,$(ECO1_DIR)/patch/$(ECO1).odb,$(ECO1_FLOW),$(ECO1_ENV),final))
$(ECO1_DIR)/patch/inputs.sha: $(ECO1_DIR)/cones/cones.tcl

$(ECO1_FINAL).gds: $(ECO1_FINAL).odb $(SLICE_FINAL).gds scripts/top_gds_merge.py
	$(KLAYOUT_PYTHON) scripts/top_gds_merge.py --top $(ECO1_FINAL).top.gds --slice $(SLICE_FINAL).gds \
	  --cell $(SLICE) --out $@ > $(ECO1_DIR)/final/gds_merge.log 2>&1 || { cat $(ECO1_DIR)/final/gds_merge.log; exit 1; }

eco1-patch: $(ECO1_DIR)/patch/$(ECO1).odb


# Checks of the ECO's layout: flat timing in every mode with the clock-pin
# slews, the slice port budgets, and the own checks on its final netlist,
# each into $(ECO1_DIR)
flat-timing-eco1: $(ECO1_FINAL).gds
	$(MAKE) flat-timing FLAT_FINAL=$(ECO1_FINAL) FLAT_DIR=$(ECO1_DIR)/flat

port-budgets-eco1: $(ECO1_FINAL).gds
	$(MAKE) port-budgets FLAT_FINAL=$(ECO1_FINAL) FLAT_DIR=$(ECO1_DIR)/flat

own-final-eco1: $(ECO1_FINAL).gds
	$(MAKE) own-final OWN_TOP=$(ECO1_FINAL).v OWN_DESIGN=$(ECO1_SRC)/design.json \
	  OWN_XCHECK=$(ECO1_SRC)/tests/xcheck/xcheck_tb.sv OWN_DIR=$(ECO1_DIR)

# The ECO's layout through its checks
eco1-all: $(ECO1_FINAL).gds flat-timing-eco1 port-budgets-eco1

# The routed 1.1 top from its merged GDS, with the cells that the ECO added
# marked in black
runs/$(ECO1)_layout.png: $(ECO1_FINAL).gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(ECO1_FINAL).gds --lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) \
	  --mark-def $(ECO1_FINAL).def --mark-cells $(ECO1_DIR)/patch/added.txt --out $@

picture-final-eco1: runs/$(ECO1)_layout.png

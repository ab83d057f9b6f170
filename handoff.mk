# ---------------------------------------------------------------------------
# Hand-off of both signed-off levels to the chip, in build/handoff/. The
# release is 1.5, both levels laid out from the patched RTL with their spare
# cells, with each level's chain list and spare-cell list.
# HANDOFF_RELEASE=2.2 builds the 1 GHz grade's views into build/handoff-2.2/.
# The views of releases 1.0 to 1.3 come from their ECO builds, which make
# signoff no longer runs; HANDOFF_RELEASE=1.3, 1.2, 1.1 or 1.0 builds them
# into build/handoff-1.3/ and so on from a build folder that holds them.

HANDOFF_RELEASE ?= 1.5
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF := $(BUILD)/handoff-1.0
HANDOFF_TOP_FINAL := $(TOP_FINAL)
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF := $(BUILD)/handoff-1.1
HANDOFF_TOP_FINAL := $(ECO1_FINAL)
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF := $(BUILD)/handoff-1.2
HANDOFF_TOP_FINAL := $(TOP_ECO2_FINAL)
HANDOFF_SLICE_FINAL := $(SLICE_ECO2_FINAL)
HANDOFF_SLICE_VIEWS := $(SLICE_ECO2_VIEWS)
HANDOFF_SPARES := $(HANDOFF)/$(TOP)/$(TOP).spares.tsv $(HANDOFF)/$(SLICE)/$(SLICE).spares.tsv
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF := $(BUILD)/handoff-1.3
HANDOFF_TOP_FINAL := $(ECO3_FINAL)
HANDOFF_SLICE_FINAL := $(SLICE_ECO2_FINAL)
HANDOFF_SLICE_VIEWS := $(SLICE_ECO2_VIEWS)
HANDOFF_SPARES := $(HANDOFF)/$(TOP)/$(TOP).spares.tsv $(HANDOFF)/$(SLICE)/$(SLICE).spares.tsv
HANDOFF_TOP_CHAINS := $(ECO3_CHAINS)
HANDOFF_TOP_USED := --used $(ECO3_DIR)/eco/used.txt
else ifeq ($(HANDOFF_RELEASE),2.2)
HANDOFF := $(BUILD)/handoff-2.2
HANDOFF_TOP_FINAL := $(G_TOP_FINAL)
HANDOFF_SLICE_FINAL := $(G_SLICE_FINAL)
HANDOFF_SLICE_VIEWS := $(G_SLICE_VIEWS)
HANDOFF_SPARES := $(HANDOFF)/$(TOP)/$(TOP).spares.tsv $(HANDOFF)/$(SLICE)/$(SLICE).spares.tsv
HANDOFF_TOP_CHAINS := $(G_TOP_DIR)/scan/chains.txt
HANDOFF_SLICE_CHAINS := $(G_SLICE_DIR)/scan/chains.txt
HANDOFF_TOP_DIR := $(G_TOP_DIR)
HANDOFF_SLICE_DIR := $(G_SLICE_DIR)
HANDOFF_SDC_$(TOP) := $(G_TOP)
HANDOFF_SDC_$(SLICE) := $(G_SLICE)
HANDOFF_TOP_CLUSTERS = $(call g_spare_clusters,$(G_TOP_DIR))
HANDOFF_SLICE_CLUSTERS = $(call g_spare_clusters,$(G_SLICE_DIR))
else
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP_FINAL := $(R_TOP_FINAL)
HANDOFF_SLICE_FINAL := $(R_SLICE_FINAL)
HANDOFF_SLICE_VIEWS := $(R_SLICE_VIEWS)
HANDOFF_SPARES := $(HANDOFF)/$(TOP)/$(TOP).spares.tsv $(HANDOFF)/$(SLICE)/$(SLICE).spares.tsv
HANDOFF_TOP_CHAINS := $(R_TOP_DIR)/scan/chains.txt
HANDOFF_SLICE_CHAINS := $(R_SLICE_DIR)/scan/chains.txt
HANDOFF_TOP_DIR := $(R_TOP_DIR)
HANDOFF_SLICE_DIR := $(R_SLICE_DIR)
HANDOFF_TOP_CLUSTERS = $(call r_spare_clusters,$(R_TOP_DIR))
HANDOFF_SLICE_CLUSTERS = $(call r_spare_clusters,$(R_SLICE_DIR))
endif
HANDOFF_TOP_CHAINS ?= $(TOP_DIR)/scan/chains.txt
HANDOFF_SLICE_FINAL ?= $(SLICE_FINAL)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_SLICE_CHAINS ?= $(SLICE_DIR)/scan/chains.txt
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
HANDOFF_SDC_$(TOP) ?= $(TOP)
HANDOFF_SDC_$(SLICE) ?= $(SLICE)
HANDOFF_TOP_CLUSTERS ?= $(TOP_SPARE_CLUSTERS)
HANDOFF_SLICE_CLUSTERS ?= $(SLICE_SPARE_CLUSTERS)
HANDOFF_TOP_SDCS := $(foreach name,common ports $(TOP_MODES),constraints/$(HANDOFF_SDC_$(TOP)).$(name).sdc)
HANDOFF_SLICE_SDCS := $(foreach name,common $(SLICE_MODES),constraints/$(HANDOFF_SDC_$(SLICE)).$(name).sdc)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func bist shift
HANDOFF_CHECK := $(KLAYOUT_PYTHON) scripts/handoff_check.py

# Port arcs of the top's view against flat timing, at one input slew and the
# SDC's output load. A port path into or out of a slice meets the slice's
# view in the one and its netlist in the other, and those differ by up to
# 6.5 ps; the top's own paths agree within about 2 ps.
HANDOFF_PORT_SLEW_PS := 20
HANDOFF_PORT_LOAD_FF := 4
HANDOFF_ARC_LIMIT_PS := 8

# The test controls are held by case analysis in every mode, so no mode times
# their arcs. Their paths end inside the slices, where the slice's view and
# netlist differed by up to 19.3 ps at SS; they are listed and not judged.
HANDOFF_STATIC_PORTS := scan_en scan_mode

.PHONY: handoff handoff-faults

# Inputs
# The hand-off reads the signed-off databases as they stand. They are listed
# in its stamp rather than as prerequisites, since make would otherwise
# remake them through the layout rules.
HANDOFF_FROM := $(foreach final,$(HANDOFF_TOP_FINAL) $(HANDOFF_SLICE_FINAL),$(addprefix $(final),.odb .def .v .spef .gds)) \
  $(HANDOFF_SLICE_VIEWS)/$(SLICE).lef $(HANDOFF_CORNERS:%=$(HANDOFF_SLICE_VIEWS)/$(SLICE)_%.lib) \
  $(HANDOFF_TOP_CHAINS) $(HANDOFF_SLICE_CHAINS) $(if $(HANDOFF_TOP_USED),$(ECO3_DIR)/eco/used.txt)
HANDOFF_FLOW := $(wildcard flow/handoff/*.tcl scripts/handoff_*.py) flow/flat/load.tcl flow/mfa_top/setup.tcl \
  $(FLOW_LIB) scripts/top_pin_order.py scripts/port_budget_check.py doc/interface.rst $(HANDOFF_TOP_SDCS) $(HANDOFF_SLICE_SDCS) \
  $(PLATFORM_DIR)/rcx_patterns.rules
$(HANDOFF_WORK)/inputs.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_FROM) $(HANDOFF_FLOW) --setting "$(PNR_VERSION)" --setting "$(THREADS)" \
	  --setting "$(HANDOFF_PORT_SLEW_PS) $(HANDOFF_PORT_LOAD_FF) $(HANDOFF_ARC_LIMIT_PS) $(HANDOFF_STATIC_PORTS)"

# The top reads the slice's views at every corner
HANDOFF_TOP_ENV := FLOW_BUILD=$(HANDOFF_TOP_DIR) FLOW_LEFS='$(LEFS) $(HANDOFF_SLICE_VIEWS)/$(SLICE).lef' \
  FLOW_SLOW_LIBS='$(SLOW_LIBS) $(HANDOFF_SLICE_VIEWS)/$(SLICE)_SS.lib' \
  FLOW_TYPICAL_LIBS='$(TYPICAL_LIBS) $(HANDOFF_SLICE_VIEWS)/$(SLICE)_TT.lib' \
  FLOW_FAST_LIBS='$(FAST_LIBS) $(HANDOFF_SLICE_VIEWS)/$(SLICE)_FF.lib'
HANDOFF_SLICE_ENV := FLOW_BUILD=$(HANDOFF_SLICE_DIR)
handoff_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter TT,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))

# Constraints
# Each mode is read on the routed level at one corner, as sign-off reads it,
# written out with its numbers, and read back on its own. Its port delays
# refer to the register nearest the mean clock arrival, which the corner
# decides, and with it the common clock path of every port path, so each
# corner has an SDC of its own.
# $(call handoff_sdc,LEVEL,MODE,CORNER,FINAL,ENVIRONMENT)
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(HANDOFF_WORK)/$(1) $$(@D)
	$$(call logged,$(HANDOFF_WORK)/$(1)/$(2)_$(3)_write.log,$(5) HANDOFF_DB=$(4).odb HANDOFF_SPEF=$(4).spef \
	  HANDOFF_CORNERS=$(3) HANDOFF_SDC=constraints/$(HANDOFF_SDC_$(1)).$(2).sdc HANDOFF_TREE_BUILT=1 \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)/$(2)_$(3)_project.txt HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(1)/$(2)_$(3).written.sdc \
	  $$(call pnr_run,flow/handoff/sdc.tcl))
	$$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_WORK)/$(1)/$(2)_$(3).written.sdc --project-sdc constraints/$(HANDOFF_SDC_$(1)).$(2).sdc \
	  --level $(1) --mode $(2) --corner $(3) --out $$@ \
	  --views $(HANDOFF_WORK)/$(1)/$(2)_$(3).views.sdc --bare $(HANDOFF_WORK)/$(1)/$(2)_$(3).bare.sdc

$(HANDOFF_WORK)/$(1)/$(2)_$(3)_handoff.txt: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
	$$(call logged,$(HANDOFF_WORK)/$(1)/$(2)_$(3)_read.log,$(5) HANDOFF_DB=$(4).odb HANDOFF_SPEF=$(4).spef \
	  HANDOFF_CORNERS=$(3) HANDOFF_SDC=$$< HANDOFF_TREE_BUILT=0 HANDOFF_FIGURES=$$@ \
	  $$(call pnr_run,flow/handoff/sdc.tcl))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(TOP),$(mode),$(corner),$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP_ENV)))\
  $(eval $(call handoff_sdc,$(SLICE),$(mode),$(corner),$(HANDOFF_SLICE_FINAL),$(HANDOFF_SLICE_ENV)))))
HANDOFF_SDCS := $(foreach level,$(TOP) $(SLICE),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)/$(level).$(mode).%.sdc)))
HANDOFF_SLACKS := $(foreach level,$(TOP) $(SLICE),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(level)/$(mode)_%_handoff.txt)))

# Top views: Liberty at each corner, in a session of its own, from the func
# constraints without driving cells, and the LEF abstract from the slow
# corner's session
# $(call handoff_view,CORNER)
define handoff_view
$(HANDOFF)/$(TOP)/$(TOP)_$(1).lib: $(HANDOFF)/$(TOP)/$(TOP).func.$(1).sdc
	$$(call logged,$(HANDOFF_WORK)/$(TOP)/views_$(1).log,$(HANDOFF_TOP_ENV) HANDOFF_CORNER=$(1) \
	  HANDOFF_DB=$(HANDOFF_TOP_FINAL).odb HANDOFF_SPEF=$(HANDOFF_TOP_FINAL).spef \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(TOP) HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/$(TOP)/func_$(1).views.sdc HANDOFF_LIB=$$@ \
	  $$(call pnr_run,flow/handoff/views.tcl))
	@$$(PYTHON) scripts/flow_log_check.py $(HANDOFF_WORK)/$(TOP)/views_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

$(HANDOFF_WORK)/$(TOP)/$(TOP).raw.lef: $(HANDOFF)/$(TOP)/$(TOP)_SS.lib ;

$(HANDOFF)/$(TOP)/$(TOP).lef: $(HANDOFF_WORK)/$(TOP)/$(TOP).raw.lef
	$(PYTHON) scripts/handoff_lef.py $< --def $(HANDOFF_TOP_FINAL).def --out $@

# Port arcs of the chip in flat timing at each corner, from the same
# constraints less the port delays
# $(call handoff_arcs,CORNER)
define handoff_arcs
$(HANDOFF_WORK)/$(TOP)/arcs_$(1).txt: $(HANDOFF)/$(TOP)/$(TOP).func.$(1).sdc
	$$(call logged,$(HANDOFF_WORK)/$(TOP)/arcs_$(1).log,FLAT_MODE=func FLAT_CORNER=$(1) \
	  FLAT_LIBS='$(call handoff_libs,$(1))' FLAT_SDC=$(HANDOFF_WORK)/$(TOP)/func_$(1).bare.sdc \
	  FLAT_TOP_NETLIST=$(HANDOFF_TOP_FINAL).v FLAT_SLICE_NETLIST=$(HANDOFF_SLICE_FINAL).v \
	  FLAT_TOP_SPEF=$(HANDOFF_TOP_FINAL).spef FLAT_SLICE_SPEF=$(HANDOFF_SLICE_FINAL).spef FLAT_OUT=$(HANDOFF_WORK)/$(TOP) \
	  HANDOFF_PORT_SLEW=$(HANDOFF_PORT_SLEW_PS) HANDOFF_ARCS_OUT=$$@ $$(call pnr_run,flow/handoff/port_arcs.tcl))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arcs,$(corner))))

# Signed-off files, copied so that the hand-off keeps them as they were
# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
$(foreach suffix,gds v spef,$(eval $(call handoff_copy,$(HANDOFF)/$(TOP)/$(TOP).$(suffix),$(HANDOFF_TOP_FINAL).$(suffix))))
$(foreach suffix,gds v spef,$(eval $(call handoff_copy,$(HANDOFF)/$(SLICE)/$(SLICE).$(suffix),$(HANDOFF_SLICE_FINAL).$(suffix))))
$(foreach view,$(SLICE).lef $(HANDOFF_CORNERS:%=$(SLICE)_%.lib),$(eval $(call handoff_copy,$(HANDOFF)/$(SLICE)/$(view),$(HANDOFF_SLICE_VIEWS)/$(view))))

# Chain lists: the stitcher's records, in release 1.3 with the fix's new
# flops. The own scan shift check holds each record against the traced chains.
$(eval $(call handoff_copy,$(HANDOFF)/$(TOP)/$(TOP).chains.txt,$(HANDOFF_TOP_CHAINS)))
$(eval $(call handoff_copy,$(HANDOFF)/$(SLICE)/$(SLICE).chains.txt,$(HANDOFF_SLICE_CHAINS)))

# Pin orders and the slice's budgets
$(HANDOFF)/$(TOP)/$(TOP).pins.txt: $(HANDOFF_WORK)/inputs.sha
	$(PYTHON) scripts/handoff_pins.py --level $(TOP) --def $(HANDOFF_TOP_FINAL).def --interface doc/interface.rst --out $@

$(HANDOFF)/$(SLICE)/$(SLICE).pins.txt: $(HANDOFF_WORK)/inputs.sha
	$(PYTHON) scripts/handoff_pins.py --level $(SLICE) --def $(HANDOFF_SLICE_FINAL).def --out $@

HANDOFF_SLICE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(SLICE)/$(SLICE).$(mode).%.sdc))
$(HANDOFF)/$(SLICE)/$(SLICE).budgets.txt: $(HANDOFF_SLICE_SDCS) $(HANDOFF)/$(SLICE)/$(SLICE).pins.txt
	$(PYTHON) scripts/handoff_budgets.py --common constraints/$(HANDOFF_SDC_$(SLICE)).common.sdc --pins $(HANDOFF)/$(SLICE)/$(SLICE).pins.txt \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(SLICE)/$(SLICE).$(mode).%.sdc)) --out $@

HANDOFF_VIEWS := $(HANDOFF_SDCS) $(HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)/$(TOP)_%.lib) \
  $(foreach suffix,gds v spef,$(HANDOFF)/$(TOP)/$(TOP).$(suffix) $(HANDOFF)/$(SLICE)/$(SLICE).$(suffix)) \
  $(HANDOFF)/$(SLICE)/$(SLICE).lef $(HANDOFF_CORNERS:%=$(HANDOFF)/$(SLICE)/$(SLICE)_%.lib) \
  $(HANDOFF)/$(TOP)/$(TOP).pins.txt $(HANDOFF)/$(SLICE)/$(SLICE).pins.txt $(HANDOFF)/$(SLICE)/$(SLICE).budgets.txt \
  $(HANDOFF)/$(TOP)/$(TOP).chains.txt $(HANDOFF)/$(SLICE)/$(SLICE).chains.txt $(HANDOFF_SPARES)

# Spare-cell lists, from the spare check of each routed level
$(HANDOFF)/$(TOP)/$(TOP).spares.tsv: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(TOP)
	$(SPARE_CHECK) --def $(HANDOFF_TOP_FINAL).def --lef $(LEFS) $(HANDOFF_SLICE_VIEWS)/$(SLICE).lef \
	  --cluster flow/$(TOP_ECO2)/cluster.txt --clusters $(HANDOFF_TOP_CLUSTERS) --reach-um $(TOP_SPARE_REACH_UM) \
	  $(HANDOFF_TOP_USED) --list $@ > $(HANDOFF_WORK)/$(TOP)/spares.txt

$(HANDOFF)/$(SLICE)/$(SLICE).spares.tsv: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(SLICE)
	$(SPARE_CHECK) --def $(HANDOFF_SLICE_FINAL).def --lef $(LEFS) \
	  --cluster flow/$(SLICE_ECO2)/cluster.txt --clusters $(HANDOFF_SLICE_CLUSTERS) --reach-um $(SLICE_SPARE_REACH_UM) \
	  --list $@ > $(HANDOFF_WORK)/$(SLICE)/spares.txt

# Checks of the views against the routed design. Every check runs, and the
# report is kept only if all pass.
HANDOFF_ARCS := $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(TOP)/arcs_%.txt)
$(HANDOFF)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_ARCS) $(HANDOFF_SLACKS)
	@rm -f $@ $@.part; failed=0; \
	check() { $(HANDOFF_CHECK) "$$@" >> $@.part || failed=1; }; \
	check arcs --sdc $(HANDOFF_WORK)/$(TOP)/func_SS.views.sdc \
	  --slew $(HANDOFF_PORT_SLEW_PS) --load $(HANDOFF_PORT_LOAD_FF) --limit $(HANDOFF_ARC_LIMIT_PS) \
	  --static $(HANDOFF_STATIC_PORTS) --static-sdc $(HANDOFF_MODES:%=constraints/$(HANDOFF_SDC_$(TOP)).%.sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(TOP)/$(TOP)_$(corner).lib $(HANDOFF_WORK)/$(TOP)/arcs_$(corner).txt); \
	check pins --lef $(HANDOFF)/$(TOP)/$(TOP).lef --def $(HANDOFF_TOP_FINAL).def --pin-order $(HANDOFF)/$(TOP)/$(TOP).pins.txt \
	  --covered M4 M5 --supply-layers M8 M9; \
	check pins --lef $(HANDOFF)/$(SLICE)/$(SLICE).lef --def $(HANDOFF_SLICE_FINAL).def --pin-order $(HANDOFF)/$(SLICE)/$(SLICE).pins.txt; \
	check gds --gds $(HANDOFF)/$(TOP)/$(TOP).gds --top $(TOP) --def $(HANDOFF_TOP_FINAL).def --cell $(SLICE); \
	check gds --gds $(HANDOFF)/$(SLICE)/$(SLICE).gds --top $(SLICE) --def $(HANDOFF_SLICE_FINAL).def; \
	$(foreach level,$(TOP) $(SLICE),check count --netlist $(HANDOFF)/$(level)/$(level).v --module $(level) \
	  --database $(HANDOFF_WORK)/$(level)/func_SS_project.txt; \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    check sdc --handoff-sdc $(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc \
	    --project $(HANDOFF_WORK)/$(level)/$(mode)_$(corner)_project.txt --handoff $(HANDOFF_WORK)/$(level)/$(mode)_$(corner)_handoff.txt;))) \
	grep -E ': (PASS|FAIL)' $@.part; \
	if [ $$failed != 0 ]; then echo "hand-off checks failed: see $@.part"; exit 1; fi; \
	mv $@.part $@

# Manifest of every file, with the stage that made it
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF)/check.txt scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --skip work --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --stage '$(TOP)/$(TOP).gds' '$(TOP) finish with the slice GDS merged ($(patsubst %/,%,$(dir $(HANDOFF_TOP_FINAL))))' \
	  --stage '$(TOP)/$(TOP).v' '$(TOP) finish ($(patsubst %/,%,$(dir $(HANDOFF_TOP_FINAL))))' \
	  --stage '$(TOP)/$(TOP).spef' '$(TOP) finish, extraction ($(patsubst %/,%,$(dir $(HANDOFF_TOP_FINAL))))' \
	  --stage '$(SLICE)/$(SLICE).gds' '$(SLICE) finish ($(patsubst %/,%,$(dir $(HANDOFF_SLICE_FINAL))))' \
	  --stage '$(SLICE)/$(SLICE).v' '$(SLICE) finish ($(patsubst %/,%,$(dir $(HANDOFF_SLICE_FINAL))))' \
	  --stage '$(SLICE)/$(SLICE).spef' '$(SLICE) finish, extraction ($(patsubst %/,%,$(dir $(HANDOFF_SLICE_FINAL))))' \
	  --stage '$(SLICE)/$(SLICE).lef' '$(SLICE) views, abstract ($(HANDOFF_SLICE_VIEWS))' \
	  --stage '$(SLICE)/$(SLICE)_*.lib' '$(SLICE) views, timing view ($(HANDOFF_SLICE_VIEWS))' \
	  --stage '*/*.spares.tsv' 'hand-off, spare-cell list of the routed level (scripts/spare_check.py)' \
	  --stage '*/*.chains.txt' 'scan chain record, $(HANDOFF_TOP_CHAINS) at the top' \
	  --stage '$(TOP)/$(TOP).lef' 'hand-off, abstract of the routed top (flow/handoff/views.tcl, scripts/handoff_lef.py)' \
	  --stage '$(TOP)/$(TOP)_*.lib' 'hand-off, timing view of the routed top (flow/handoff/views.tcl)' \
	  --stage '*/*.sdc' 'hand-off, constraints read on the routed level (flow/handoff/sdc.tcl, scripts/handoff_sdc.py)' \
	  --stage '*/*.pins.txt' 'hand-off, pin order (scripts/handoff_pins.py)' \
	  --stage '*/*.budgets.txt' 'hand-off, port budgets (scripts/handoff_budgets.py)' \
	  --stage 'check.txt' 'hand-off, checks of the views (scripts/handoff_check.py)' \
	  --out $@

handoff: $(HANDOFF)/MANIFEST.tsv
	@cat $(HANDOFF)/MANIFEST.tsv | cut -f1,2,4

# Each check of the hand-off passes its good case and fails on its bad inputs
HANDOFF_CASES := tests/cases/handoff
handoff_arcs_case = $(HANDOFF_CHECK) arcs --sdc $(HANDOFF_CASES)/arcs/views.sdc --slew 20 --load 4 --limit 8 \
  --corner SS $(HANDOFF_CASES)/arcs/$(1).lib $(HANDOFF_CASES)/arcs/$(2).txt
handoff_pins_case = $(HANDOFF_CHECK) pins --lef $(HANDOFF_CASES)/pins/$(1).lef --def $(HANDOFF_CASES)/pins/routed.def \
  --pin-order $(HANDOFF_CASES)/pins/$(2).txt --covered M4 M5 --supply-layers M8 M9
handoff_count_case = $(HANDOFF_CHECK) count --netlist $(HANDOFF_CASES)/count/$(1).v --module blk \
  --database $(HANDOFF_CASES)/count/$(2).txt
handoff_sdc_case = $(HANDOFF_CHECK) sdc --handoff-sdc $(HANDOFF_CASES)/sdc/$(1).sdc \
  --project $(HANDOFF_CASES)/sdc/project.txt --handoff $(HANDOFF_CASES)/sdc/$(2).txt
handoff_gds_case = $(HANDOFF_CHECK) gds --gds $(HANDOFF_WORK)/cases/$(1).gds --top top \
  --def $(HANDOFF_CASES)/gds/top.def --cell blk
handoff-faults:
	$(call handoff_arcs_case,view,flat) > /dev/null
	$(call handoff_pins_case,blk,blk.pins) > /dev/null
	$(call handoff_count_case,netlist,database) > /dev/null
	$(call handoff_sdc_case,blk.func.SS,handoff) > /dev/null
	$(KLAYOUT_PYTHON) $(HANDOFF_CASES)/gds/layouts.py $(HANDOFF_WORK)/cases
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF_CASES)/pins/abstract.lef --def $(HANDOFF_CASES)/pins/routed.def \
	  --out $(HANDOFF_WORK)/cases/blk.lef > /dev/null
	cmp $(HANDOFF_WORK)/cases/blk.lef $(HANDOFF_CASES)/pins/blk.lef
	$(call handoff_gds_case,good) > /dev/null
	@if $(call handoff_arcs_case,view,flat) --static scan_mode --static-sdc $(HANDOFF_CASES)/arcs/views.sdc \
	    > /dev/null 2>&1; then echo "arcs check set aside a port that no case analysis holds"; exit 1; fi
	@for case in view:flat_shifted view:flat_missing view:flat_extra view:flat_unread view_unknown:flat; do \
	  if $(call handoff_arcs_case,$${case%:*},$${case#*:}) > /dev/null 2>&1; then \
	    echo "arcs check passed $$case"; exit 1; fi; \
	done
	@for case in blk_moved:blk.pins blk_layer:blk.pins blk_covered:blk.pins blk_strap:blk.pins \
	    blk_missing:blk.pins blk:order_swapped; do \
	  if $(call handoff_pins_case,$${case%:*},$${case#*:}) > /dev/null 2>&1; then \
	    echo "pins check passed $$case"; exit 1; fi; \
	done
	@for case in netlist:database_more netlist:database_short netlist_unread:database; do \
	  if $(call handoff_count_case,$${case%:*},$${case#*:}) > /dev/null 2>&1; then \
	    echo "count check passed $$case"; exit 1; fi; \
	done
	@for case in sourcing:handoff unmarked:handoff blk.func.SS:handoff_other blk.func.SS:handoff_short; do \
	  if $(call handoff_sdc_case,$${case%:*},$${case#*:}) > /dev/null 2>&1; then \
	    echo "sdc check passed $$case"; exit 1; fi; \
	done
	@for case in empty one stray; do \
	  if $(call handoff_gds_case,$$case) > /dev/null 2>&1; then \
	    echo "gds check passed $$case"; exit 1; fi; \
	done
	@echo "hand-off checks fail on their bad inputs"

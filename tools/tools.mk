# Tools of the flow and their options; the Makefile calls only the variables below.

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

# Synthesis of one level
# $(call synth_run,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES)
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT) -top $(1) -files $(2) -sdc $(3) -out $(4) -blackbox "$(5)" \
  -libs "$(SLOW_LIBS)" -lefs "$(LEFS)" -dont_use "$(SYNTH_DONT_USE)" -threads $(THREADS)

# One layout stage: a Tcl script of OpenROAD commands, with the tool's own
# commands in a file of hooks
# $(call pnr_run,SCRIPT)
PNR_HOOKS := tools/pnr_hooks.tcl
pnr_run = FLOW_PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit $(1)

# Equivalence of a layout netlist with the RTL
# $(call equiv_run,TOP,FILE_LIST,NETLIST,SYNTH_DIR,WORK_DIR,REMOVED_OUTPUTS,CONSTANTS)
EQUIV_SCRIPT := tools/equiv.sh
equiv_run = EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_THREADS=$(THREADS) bash $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)"

# Cells by unit, from a build that keeps the hierarchy
# $(call synth_units_run,TOP,FILE_LIST,SDC,OUT_FILE,BLACK_BOXES)
synth_units_run = $(SYNTH) tools/synth_units.tcl -top $(1) -files $(2) -sdc $(3) -out $(4) -blackbox "$(5)" \
  -libs "$(SLOW_LIBS)" -lefs "$(LEFS)" -dont_use "$(SYNTH_DONT_USE)" -threads $(THREADS)

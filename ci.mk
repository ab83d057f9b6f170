# Landing checks, as .ci/run calls them through "make ci"
#
# Sign-off runs get folders of their own, since every run empties its folder.

SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-flow-g1000 ci-own ci-own-faults ci-spare-faults

# The grade's flow runs beside the function checks; both read the patched
# copy, which is made first.
ci:
	$(MAKE) src
	$(MAKE) -j2 ci-function ci-flow-g1000
	$(MAKE) ci-flow ci-own ci-own-faults
	@echo "CI PASS"

# Function: lock, design description, bench, coverage and mutants of release
# 1.5's top, lock, design description and bench of its slice, and the lock and
# design description of the 1 GHz grade, whose function and bench are 1.5's.
# The ECO releases 1.1 to 1.3 are not built here (see the README).
ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/$(R_TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function/$(R_TOP) \
	  | tee $(CI_DIR)/function_top.txt
	@! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(CI_DIR)/function_top.txt
	$(SIGNOFF) run signoff/$(R_SLICE).toml --only lock,design,bench --out $(CI_DIR)/function/$(R_SLICE) \
	  | tee $(CI_DIR)/function_slice.txt
	@! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(CI_DIR)/function_slice.txt
	$(foreach level,mfa_slice_g1000 mfa_top_g1000,$(SIGNOFF) run signoff/$(level).toml --only lock,design \
	  --out $(CI_DIR)/function/$(level) | tee $(CI_DIR)/function_$(level).txt && \
	  ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(CI_DIR)/function_$(level).txt &&) true

# Slice flow through global placement, with the floorplan check, its
# equivalence proof and early sign-off; the top's early sign-off on its
# synthesized netlist, which reads the slice's timing views, so those are
# built first in a make of their own
ci-flow:
	$(MAKE) place-slice-r15
	$(PYTHON) scripts/flow_figure_check.py $(R_SLICE_DIR)/scan/figures.txt constraint_gaps=0
	$(MAKE) check-slice-r15 early-slice-r15 equiv-slice-r15
	$(MAKE) views-slice-r15
	$(MAKE) early-top-r15

# The same for the 1 GHz grade: its slice through global placement and
# spares with equivalence and early sign-off, and its top's early sign-off on
# the synthesized netlist, which reads the grade slice's views
ci-flow-g1000:
	$(MAKE) place-slice-g1000
	$(PYTHON) scripts/flow_figure_check.py $(G_SLICE_DIR)/scan/figures.txt constraint_gaps=0
	$(MAKE) early-slice-g1000 equiv-slice-g1000
	$(MAKE) views-slice-g1000
	$(MAKE) early-top-g1000

# The project's own checks on the design
CI_XCHECK := XCHECK_RTL=$(SRC)/rtl XCHECK_BENCH=$(SRC)/tests/xcheck/xcheck_tb.sv
ci-own: $(R_SLICE_PLACED).odb
	@mkdir -p $(CI_DIR)
	$(PYTHON) scripts/one_gate_check.py $(R_SLICE_NETLIST)
	$(CI_XCHECK) bash tools/xcheck.sh rtl
	$(PYTHON) scripts/scan_shift_check.py $(R_SLICE_DIR)/scan/$(SLICE).v --chains $(R_SLICE_DIR)/scan/chains.txt \
	  --out $(CI_DIR)/scan_slice

# Each own check must fail on its bad inputs
ci-own-faults:
	@mkdir -p $(CI_DIR)
	@for case in tests/cases/one_gate_*/; do \
	  if [ "$$case" = tests/cases/one_gate_good/ ]; then \
	    $(PYTHON) scripts/one_gate_check.py $$case/netlist.v > /dev/null || { echo "one-gate check failed on $$case"; exit 1; }; \
	  elif $(PYTHON) scripts/one_gate_check.py $$case/netlist.v > /dev/null 2>&1; then \
	    echo "one-gate check passed the bad input $$case"; exit 1; \
	  fi; \
	done
	@if $(CI_XCHECK) bash tools/xcheck.sh rtl +xcheck_inject > $(CI_DIR)/xcheck_inject.log 2>&1; then \
	  echo "reset check passed a forced X"; exit 1; fi
	$(PYTHON) scripts/scan_shift_check.py --self-test --out $(CI_DIR)/scan_self_test
	@sed 's/\(u_residue.g_macro.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' \
	  $(R_SLICE_PLACED).def > $(CI_DIR)/unmirrored.def
	@! cmp -s $(CI_DIR)/unmirrored.def $(R_SLICE_PLACED).def
	@if $(MAKE) check-slice-r15 R_SLICE_CHECK_DEF=$(CI_DIR)/unmirrored.def > $(CI_DIR)/floorplan_fault.log 2>&1; then \
	  echo "floorplan check passed an unmirrored macro"; exit 1; fi
	@if $(PYTHON) scripts/synth_cell_report.py $(R_SLICE_NETLIST) --max-slvt-pct 0.01 > /dev/null 2>&1; then \
	  echo "threshold voltage report passed an SLVT share over its limit"; exit 1; fi
	$(PYTHON) scripts/port_budget_check.py --sdc tests/cases/port_budget/budgets.sdc \
	  --slow tests/cases/port_budget/slow.txt --fast tests/cases/port_budget/fast.txt > /dev/null
	@for slow_fast in slow_late:fast slow:fast_early slow_unread:fast; do \
	  if $(PYTHON) scripts/port_budget_check.py --sdc tests/cases/port_budget/budgets.sdc \
	      --slow tests/cases/port_budget/$${slow_fast%:*}.txt --fast tests/cases/port_budget/$${slow_fast#*:}.txt \
	      > /dev/null 2>&1; then \
	    echo "port budget check passed $$slow_fast"; exit 1; fi; \
	done
	$(PYTHON) scripts/top_flat_check.py tests/cases/flat_timing/good.txt --max-clock-slew-ps 320 > /dev/null
	@for case in setup_miss clock_slew no_slew; do \
	  if $(PYTHON) scripts/top_flat_check.py tests/cases/flat_timing/$$case.txt --max-clock-slew-ps 320 \
	      > /dev/null 2>&1; then \
	    echo "flat timing check passed $$case"; exit 1; fi; \
	done
	$(MAKE) handoff-faults
	$(MAKE) ci-spare-faults
	@echo "own checks fail on their bad inputs"

# The spare check passes its good test layouts and fails each bad one, the
# used_ ones with the spare list of a metal-only fix
SPARE_CASE_ARGS = --lef $(LEFS) --cluster tests/cases/spares/cluster.txt --clusters 2 --reach-um 20
SPARE_CASE_USED = --used tests/cases/spares/used.txt
ci-spare-faults:
	$(PYTHON) scripts/spare_check.py --def tests/cases/spares/good.def $(SPARE_CASE_ARGS) > /dev/null
	$(PYTHON) scripts/spare_check.py --def tests/cases/spares/used_good.def $(SPARE_CASE_ARGS) $(SPARE_CASE_USED) \
	  > /dev/null
	@for case in missing_spare floating_input input_on_vdd output_on_net out_of_reach tie_second_driver \
	    tie_logic_load cluster_count unparsed; do \
	  if $(PYTHON) scripts/spare_check.py --def tests/cases/spares/$$case.def $(SPARE_CASE_ARGS) > /dev/null 2>&1; then \
	    echo "spare check passed the bad layout $$case"; exit 1; fi; \
	done
	@status=0; out=$$($(PYTHON) scripts/spare_check.py --def tests/cases/spares/used_tied.def $(SPARE_CASE_ARGS) \
	    $(SPARE_CASE_USED) 2>&1) || status=$$?; \
	reason='FAIL used spare input spare_c00_nand2xp5_0/B is still on tie net .*'; \
	if [ $$status -ne 1 ] || ! grep -qx "$$reason" <<< "$$out"; then \
	  echo "spare check did not fail used_tied on its tied input (exit $$status)"; exit 1; fi
	@echo "spare check fails on its bad layouts"

# The project's own checks on the final netlists: the one-gate rule at every
# macro, the testbench on the routed netlists (the march test among its runs),
# no unknown control output after reset, and a shift through every chain.
# OWN_TOP, OWN_DESIGN, OWN_XCHECK and OWN_CHAINS name another finished top,
# its design description, reset check and chain record, such as an ECO's,
# OWN_SLICE and OWN_SLICE_CHAINS another slice and its chain record,
# OWN_PERIOD_NS the bench's clk period, and OWN_DIR their folder.
.PHONY: own-final
OWN_TOP ?= $(BUILD)/mfa_top/final/mfa_top.v
OWN_SLICE ?= $(BUILD)/mfa_slice/final/mfa_slice.v
OWN_DESIGN ?= design.json
OWN_DIR ?= $(BUILD)
OWN_XCHECK ?= tests/xcheck/xcheck_tb.sv
OWN_CHAINS ?= $(BUILD)/mfa_top/scan/chains.txt
OWN_SLICE_CHAINS ?= $(BUILD)/mfa_slice/scan/chains.txt
OWN_PERIOD_NS ?= 1.176
own-final:
	$(PYTHON) scripts/one_gate_check.py $(OWN_TOP) $(OWN_SLICE)
	bash tools/netlist_bench.sh $(OWN_DIR)/netsim $(OWN_TOP) $(OWN_SLICE) $(OWN_DESIGN) $(OWN_PERIOD_NS)
	XCHECK_BENCH=$(OWN_XCHECK) bash tools/xcheck.sh netlist $(OWN_DIR)/xcheck $(OWN_DIR)/netsim/$(notdir $(OWN_TOP)) \
	  $(OWN_DIR)/netsim/$(notdir $(OWN_SLICE))
	$(PYTHON) scripts/scan_shift_check.py $(OWN_TOP) $(OWN_SLICE) \
	  --top mfa_top --out $(OWN_DIR)/scan/mfa_top --chains $(OWN_CHAINS) \
	  $(foreach s,0 1 2 3 4 5 6 7,--chains $(OWN_SLICE_CHAINS),u_slice$(s),$(shell echo $$((36 + 16 * $(s)))))

# Sign-off runs. A top's run takes up to half of the machine's memory, and
# one of two top runs started side by side was killed, so top runs go one at
# a time. Builds in other folders that share the machine can name one lock
# file in SIGNOFF_LOCK, which their top runs then take in turn.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS_mfa_slice ?= 4
SIGNOFF_JOBS_mfa_slice_eco2 ?= 4
SIGNOFF_JOBS_mfa_top ?= 6
SIGNOFF_JOBS_mfa_top_eco1 ?= 6
SIGNOFF_JOBS_mfa_top_eco2 ?= 6
SIGNOFF_JOBS_mfa_top_eco3 ?= 6
SIGNOFF_JOBS_mfa_slice_r14 ?= 4
SIGNOFF_JOBS_mfa_top_r14 ?= 6
SIGNOFF_JOBS_mfa_slice_r15 ?= 4
SIGNOFF_JOBS_mfa_top_r15 ?= 6
SIGNOFF_JOBS_mfa_slice_g1000 ?= 4
SIGNOFF_JOBS_mfa_top_g1000 ?= 6
# The sign-off command on one level; its verdict is the last line of
# build/signoff/LEVEL.txt. The slice goes first, because the top's levels
# check needs the slice's own passing run, and a top run started beside it
# failed there.
SIGNOFF_LEVELS := mfa_slice mfa_slice_eco2 mfa_top mfa_top_eco1 mfa_top_eco2 mfa_top_eco3 \
  mfa_slice_r14 mfa_top_r14 mfa_slice_r15 mfa_top_r15 mfa_slice_g1000 mfa_top_g1000
.PHONY: $(SIGNOFF_LEVELS:%=signoff-%)
$(SIGNOFF_LEVELS:%=signoff-%): signoff-%:
	@mkdir -p $(BUILD)/signoff
	$(if $(and $(SIGNOFF_LOCK),$(findstring _top,$*)),flock $(SIGNOFF_LOCK)) $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS_$*) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/signoff/$*.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF)|^ +fail' $(BUILD)/signoff/$*.txt; exit $$status

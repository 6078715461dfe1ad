# every committed case on the top's RTL with the macro clock gate checks bound
GATE_SIM_DIR ?= $(BUILD)/gate_sim
GATE_SIM_RTL ?= $(RTL_pbc)
GATE_SIM_CHECKS ?= tb/pbc_tb_activity.sv tb/pbc_tb_gates.sv
GATE_SIM_EXTRA ?=
GATE_SIM_PLUSARGS ?=
GATE_SIM_COUNTS ?= tests/power/gate_counts.tsv
GATE_SIM_CASES ?= $(sort $(basename $(notdir $(wildcard tests/cases/*.stim))))
GATE_SIM_STOP ?= 0
GATE_SIM_PINS := 81

GATE_SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATE_SIM_SOURCES = $(GATE_SIM_RTL) $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv) \
  $(GATE_SIM_BENCH) $(GATE_SIM_CHECKS) $(GATE_SIM_EXTRA)

# Only the workload compares the open cycles with the committed counts. GATE_SIM_STOP=1 ends
# the step at the first failed case, for the mutant runs.
.PHONY: gate-sim
gate-sim:
	@test -n "$(GATE_SIM_CASES)" || { echo "gate-sim: FAIL, no cases in tests/cases"; exit 1; }
	@test -n "$(GATE_SIM_BENCH)" || { echo "gate-sim: FAIL, no bench in design.json"; exit 1; }
	rm -rf $(GATE_SIM_DIR)
	@status=0; \
	for name in $(GATE_SIM_CASES); do \
	  mkdir -p $(GATE_SIM_DIR)/$$name; \
	  case $$name in \
	    *_[0-9]*) run="+test=$${name%_*} +seed=$${name##*_}" ;; \
	    *) run="+test=$$name" ;; \
	  esac; \
	  [ $$name = workload ] && run="$$run +gate_counts=$(abspath $(GATE_SIM_COUNTS))"; \
	  printf '%s\n' $(abspath $(GATE_SIM_SOURCES)) $$run $(GATE_SIM_PLUSARGS) +case_dir=$(abspath tests/cases) \
	    > $(GATE_SIM_DIR)/$$name/files.f; \
	  ($(call simulate,$(GATE_SIM_DIR)/$$name,pbc_tb)) > /dev/null; echo $$? > $(GATE_SIM_DIR)/$$name/exit.txt; \
	  log=$(GATE_SIM_DIR)/$$name/log.txt; \
	  checks=$$(grep -c "^gate check " $$log 2>/dev/null); \
	  counts=$$(grep -c "^gate count " $$log 2>/dev/null); \
	  faults=$$(grep -c "GATE FAIL" $$log 2>/dev/null); \
	  if [ ! -s $$log ]; then \
	    echo "gate-sim $$name: FAIL, no log"; status=1; \
	  elif [ "$${checks:-0}" -ne $(GATE_SIM_PINS) ]; then \
	    echo "gate-sim $$name: FAIL, $${checks:-0} gates checked, $(GATE_SIM_PINS) expected"; status=1; \
	  elif [ "$${faults:-0}" -ne 0 ]; then \
	    echo "gate-sim $$name: FAIL, $$faults gate faults"; grep "GATE FAIL" $$log | head -n 5; status=1; \
	  elif [ $$name = workload ] && [ "$${counts:-0}" -ne $(GATE_SIM_PINS) ]; then \
	    echo "gate-sim $$name: FAIL, $${counts:-0} open counts as expected, $(GATE_SIM_PINS) needed"; status=1; \
	  elif [ "$$(cat $(GATE_SIM_DIR)/$$name/exit.txt)" != 0 ] || grep -q "BENCH FAIL" $$log \
	    || ! grep -q "^BENCH PASS" $$log; then \
	    echo "gate-sim $$name: FAIL, the bench failed"; grep "BENCH FAIL" $$log | head -n 3; status=1; \
	  else \
	    echo "gate-sim $$name: pass, $$checks gates checked$$([ $$name = workload ] && echo ", open counts as expected")"; \
	  fi; \
	  [ $$status = 1 ] && [ $(GATE_SIM_STOP) = 1 ] && break; \
	done; \
	exit $$status

# the checks on a gate held open and on one held shut by the bench; each run must fail on the
# held gate's own check
GATE_SIM_BAD_DIR := $(BUILD)/gate_sim_bad
GATE_SIM_FORCE := tests/power/gate_force.sv

.PHONY: gate-sim-bad
gate-sim-bad:
	rm -rf $(GATE_SIM_BAD_DIR)
	mkdir -p $(GATE_SIM_BAD_DIR)
	@status=0; \
	for mode in open shut; do \
	  case $$mode in \
	    open) pin="dut.g_lane[3].u_lane.u_list.u_list clk" ;; \
	    shut) pin="dut.u_packer.g_lane[1].u_lane.u_staging wclk" ;; \
	  esac; \
	  $(MAKE) --no-print-directory gate-sim GATE_SIM_CASES=workload GATE_SIM_DIR=$(GATE_SIM_BAD_DIR)/$$mode \
	    GATE_SIM_EXTRA=$(GATE_SIM_FORCE) GATE_SIM_PLUSARGS=+gate_force=$$mode > $(GATE_SIM_BAD_DIR)/$$mode.txt 2>&1; \
	  result=$$?; \
	  if [ $$result = 0 ]; then \
	    echo "gate-sim-bad $$mode: FAIL, gate-sim passed with the gate held $$mode"; status=1; \
	  elif ! grep -qF "GATE FAIL: $$pin" $(GATE_SIM_BAD_DIR)/$$mode/workload/log.txt; then \
	    echo "gate-sim-bad $$mode: FAIL, gate-sim failed without naming $$pin"; status=1; \
	  else \
	    echo "gate-sim-bad $$mode: pass, gate-sim failed on $$pin"; \
	    grep -F "GATE FAIL: $$pin" $(GATE_SIM_BAD_DIR)/$$mode/workload/log.txt | head -n 2; \
	  fi; \
	done; \
	exit $$status

# mutants of the gating, each in a copy of the RTL; every one must fail the gate checks
GATE_MUTANTS_DIR := $(BUILD)/gate_mutants
GATE_MUTANTS_SCRIPT ?= scripts/gate_mutants.py

.PHONY: gate-mutants
gate-mutants:
	rm -rf $(GATE_MUTANTS_DIR)
	mkdir -p $(GATE_MUTANTS_DIR)
	@status=0; \
	python3 $(GATE_MUTANTS_SCRIPT) list > $(GATE_MUTANTS_DIR)/list.txt || exit 1; \
	test -s $(GATE_MUTANTS_DIR)/list.txt || { echo "gate-mutants: FAIL, no mutants"; exit 1; }; \
	while IFS='	' read -r name about; do \
	  rtl=$$(python3 $(GATE_MUTANTS_SCRIPT) apply $$name $(GATE_MUTANTS_DIR)/$$name) || { status=1; continue; }; \
	  $(MAKE) --no-print-directory gate-sim GATE_SIM_RTL="$$rtl" GATE_SIM_STOP=1 \
	    GATE_SIM_DIR=$(GATE_MUTANTS_DIR)/$$name/sim > $(GATE_MUTANTS_DIR)/$$name/gate_sim.txt 2>&1; \
	  result=$$?; \
	  failed=$$(grep -l "GATE FAIL" $(GATE_MUTANTS_DIR)/$$name/sim/*/log.txt 2>/dev/null | head -n 1); \
	  if [ $$result = 0 ]; then \
	    echo "gate-mutants $$name: FAIL, survived ($$about)"; status=1; \
	  elif [ -z "$$failed" ]; then \
	    echo "gate-mutants $$name: FAIL, gate-sim failed without a gate fault ($$about)"; status=1; \
	  else \
	    echo "gate-mutants $$name: caught in $$(basename $$(dirname $$failed)) ($$about)"; \
	    grep -m 1 "GATE FAIL" $$failed | sed 's/^.*GATE FAIL/  GATE FAIL/'; \
	  fi; \
	done < $(GATE_MUTANTS_DIR)/list.txt; \
	exit $$status

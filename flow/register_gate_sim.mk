# every committed case on the top's RTL with the register clock gate checks bound
REGISTER_GATE_SIM_DIR ?= $(BUILD)/register_gate_sim
REGISTER_GATE_SIM_RTL ?= $(RTL_pbc)
REGISTER_GATE_SIM_CHECKS ?= tb/pbc_tb_register_gates.sv
REGISTER_GATE_SIM_CASES ?= $(sort $(basename $(notdir $(wildcard tests/cases/*.stim))))

# five lanes of 43 registers (vertex state in 16 groups of valid bits and pointers, edge valid
# bits in 8 groups, two start contexts and the pack) and five packer lanes of 38
REGISTER_GATE_SIM_REGISTERS := 405

REGISTER_GATE_SIM_SOURCES = $(REGISTER_GATE_SIM_RTL) $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv) \
  $(GATE_SIM_BENCH) $(REGISTER_GATE_SIM_CHECKS)

.PHONY: register-gate-sim
register-gate-sim:
	@test -n "$(REGISTER_GATE_SIM_CASES)" || { echo "register-gate-sim: FAIL, no cases in tests/cases"; exit 1; }
	@test -n "$(GATE_SIM_BENCH)" || { echo "register-gate-sim: FAIL, no bench in design.json"; exit 1; }
	rm -rf $(REGISTER_GATE_SIM_DIR)
	@status=0; \
	for name in $(REGISTER_GATE_SIM_CASES); do \
	  mkdir -p $(REGISTER_GATE_SIM_DIR)/$$name; \
	  case $$name in \
	    *_[0-9]*) run="+test=$${name%_*} +seed=$${name##*_}" ;; \
	    *) run="+test=$$name" ;; \
	  esac; \
	  printf '%s\n' $(abspath $(REGISTER_GATE_SIM_SOURCES)) $$run +case_dir=$(abspath tests/cases) \
	    > $(REGISTER_GATE_SIM_DIR)/$$name/files.f; \
	  ($(call simulate,$(REGISTER_GATE_SIM_DIR)/$$name,pbc_tb)) > /dev/null; \
	  echo $$? > $(REGISTER_GATE_SIM_DIR)/$$name/exit.txt; \
	  log=$(REGISTER_GATE_SIM_DIR)/$$name/log.txt; \
	  checks=$$(grep -c "^register gate check " $$log 2>/dev/null); \
	  idle=$$(grep -c "^register gate check .*: 0 edges judged" $$log 2>/dev/null); \
	  faults=$$(grep -c "REGISTER GATE FAIL" $$log 2>/dev/null); \
	  if [ ! -s $$log ]; then \
	    echo "register-gate-sim $$name: FAIL, no log"; status=1; \
	  elif [ "$${checks:-0}" -ne $(REGISTER_GATE_SIM_REGISTERS) ]; then \
	    echo "register-gate-sim $$name: FAIL, $${checks:-0} registers checked, $(REGISTER_GATE_SIM_REGISTERS) expected"; status=1; \
	  elif [ "$${idle:-0}" -ne 0 ]; then \
	    echo "register-gate-sim $$name: FAIL, $$idle registers judged at no edge"; status=1; \
	  elif [ "$${faults:-0}" -ne 0 ]; then \
	    echo "register-gate-sim $$name: FAIL, $$faults register gate faults"; grep "REGISTER GATE FAIL" $$log | head -n 5; status=1; \
	  elif [ "$$(cat $(REGISTER_GATE_SIM_DIR)/$$name/exit.txt)" != 0 ] || grep -q "BENCH FAIL" $$log \
	    || ! grep -q "^BENCH PASS" $$log; then \
	    echo "register-gate-sim $$name: FAIL, the bench failed"; grep "BENCH FAIL" $$log | head -n 3; status=1; \
	  else \
	    echo "register-gate-sim $$name: pass, $$checks registers checked"; \
	  fi; \
	done; \
	exit $$status

# a copy of the RTL whose vertex table state gate lacks its reset term; every case must fail on
# that gate's registers
REGISTER_GATE_BAD_DIR := $(BUILD)/register_gate_bad
REGISTER_GATE_BAD_SCRIPT := scripts/register_gate_bad.py
REGISTER_GATE_BAD_REGISTER := u_lane.u_vertex.g_state.[0-9]*..group_valid

.PHONY: register-gate-sim-bad
register-gate-sim-bad:
	rm -rf $(REGISTER_GATE_BAD_DIR)
	mkdir -p $(REGISTER_GATE_BAD_DIR)
	@rtl=$$(python3 $(REGISTER_GATE_BAD_SCRIPT) $(REGISTER_GATE_BAD_DIR)) || exit 1; \
	$(MAKE) --no-print-directory register-gate-sim REGISTER_GATE_SIM_RTL="$$rtl" \
	  REGISTER_GATE_SIM_DIR=$(REGISTER_GATE_BAD_DIR)/sim > $(REGISTER_GATE_BAD_DIR)/register_gate_sim.txt 2>&1; \
	result=$$?; \
	status=0; \
	if [ $$result = 0 ]; then \
	  echo "register-gate-sim-bad: FAIL, register-gate-sim passed on the copy"; status=1; \
	fi; \
	for name in $(REGISTER_GATE_SIM_CASES); do \
	  log=$(REGISTER_GATE_BAD_DIR)/sim/$$name/log.txt; \
	  if ! grep -q "REGISTER GATE FAIL: .*$(REGISTER_GATE_BAD_REGISTER) " $$log 2>/dev/null; then \
	    echo "register-gate-sim-bad $$name: FAIL, no fault on $(REGISTER_GATE_BAD_REGISTER)"; status=1; \
	  else \
	    echo "register-gate-sim-bad $$name: pass, $$(grep -c "^register gate check .* [1-9][0-9]* faults$$" $$log) registers failed"; \
	    grep -m 1 "REGISTER GATE FAIL: .*$(REGISTER_GATE_BAD_REGISTER) " $$log | sed 's/^.*REGISTER GATE FAIL/  REGISTER GATE FAIL/'; \
	  fi; \
	done; \
	exit $$status

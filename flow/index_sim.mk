# every committed case on the top's RTL with the lane index checker bound into the packer
INDEX_SIM_DIR := $(CHECKS_DIR)/index_sim
INDEX_SIM_RTL ?= $(RTL_pbc)
INDEX_SIM_CHECKER ?= $(XPROP_ROOT)/tb/pbc_tb_index.sv
INDEX_SIM_PLACES := 3
INDEX_SIM_CASE_DIR = tests/cases
INDEX_SIM_CASES = $(sort $(basename $(notdir $(wildcard $(INDEX_SIM_CASE_DIR)/*.stim))))

# the bench as sign-off builds it, from the design's JSON
INDEX_SIM_DESIGN ?= design.json
bench_field = $(shell python3 -c 'import json; value = json.load(open("$(INDEX_SIM_DESIGN)"))["bench"]["$(1)"]; \
  print(" ".join(value) if isinstance(value, list) else value)')
INDEX_SIM_BENCH = $(call bench_field,files)
INDEX_SIM_TOP = $(call bench_field,top)

INDEX_SIM_SOURCES = $(INDEX_SIM_RTL) $(wildcard $(XPROP_ROOT)/tb/macros/*.sv) $(wildcard $(XPROP_ROOT)/tb/cells/*.sv) \
  $(INDEX_SIM_BENCH) $(INDEX_SIM_CHECKER)

# The simulator takes the whole thread budget of the step, so the cases run one
# after another. A case whose name ends in _N is a seeded run (+test and +seed).
.PHONY: index-sim
index-sim:
	@test -n "$(INDEX_SIM_CASES)" || { echo "index-sim: FAIL, no cases in $(INDEX_SIM_CASE_DIR)"; exit 1; }
	@test -n "$(INDEX_SIM_BENCH)" -a -n "$(INDEX_SIM_TOP)" || { echo "index-sim: FAIL, no bench in design.json"; exit 1; }
	rm -rf $(INDEX_SIM_DIR)
	@status=0; \
	for name in $(INDEX_SIM_CASES); do \
	  mkdir -p $(INDEX_SIM_DIR)/$$name; \
	  case $$name in \
	    *_[0-9]*) run="+test=$${name%_*} +seed=$${name##*_}" ;; \
	    *) run="+test=$$name" ;; \
	  esac; \
	  printf '%s\n' $(abspath $(INDEX_SIM_SOURCES)) $$run +case_dir=$(abspath $(INDEX_SIM_CASE_DIR)) \
	    > $(INDEX_SIM_DIR)/$$name/files.f; \
	  ($(call simulate,$(INDEX_SIM_DIR)/$$name,$(INDEX_SIM_TOP))); echo $$? > $(INDEX_SIM_DIR)/$$name/exit.txt; \
	done; \
	for name in $(INDEX_SIM_CASES); do \
	  log=$(INDEX_SIM_DIR)/$$name/log.txt; \
	  places=$$(sed -n 's/^lane index checks active at \([0-9][0-9]*\) places$$/\1/p' $$log 2>/dev/null | head -n 1); \
	  if [ ! -s $$log ]; then \
	    echo "index-sim $$name: FAIL, no log"; status=1; \
	  elif grep -q "lane index checks inactive" $$log || [ "$${places:-0}" -lt $(INDEX_SIM_PLACES) ]; then \
	    echo "index-sim $$name: FAIL, index checks at $${places:-0} places, $(INDEX_SIM_PLACES) needed"; status=1; \
	  elif [ "$$(cat $(INDEX_SIM_DIR)/$$name/exit.txt)" != 0 ] || grep -q "BENCH FAIL" $$log \
	    || ! grep -q "^BENCH PASS" $$log; then \
	    echo "index-sim $$name: FAIL"; grep "BENCH FAIL" $$log | head -n 3; status=1; \
	  else \
	    echo "index-sim $$name: pass, index checks at $$places places"; \
	  fi; \
	done; \
	exit $$status

# macro port activity on the top's RTL, with the counters bound into the wrappers' users
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_RTL ?= $(RTL_pbc)

# ACTIVITY_COMMIT counts the RTL of another commit, unpacked into the build folder; the
# estimate of release 2.0 counts release 1.1's (ACTIVITY_COMMIT=ee9d3ed)
ACTIVITY_COMMIT ?=
ACTIVITY_SOURCE := $(BUILD)/activity_rtl
activity_rtl = $(if $(ACTIVITY_COMMIT),$$(cd $(ACTIVITY_SOURCE) && for folder in common lane packer top; do \
  ls $$PWD/rtl/$$folder/*_pkg.sv 2>/dev/null; ls $$PWD/rtl/$$folder/*.sv | grep -v '_pkg\.sv$$'; done),$(abspath $(ACTIVITY_RTL)))
ACTIVITY_COUNTER ?= tb/pbc_tb_activity.sv
ACTIVITY_CASES ?= workload reset_mid credits_scarce credits_bursty
# 14 clock pins a lane and 11 in the packer
ACTIVITY_LANES := 5
ACTIVITY_PINS := 81

# the bench as sign-off builds it, from the design's JSON
ACTIVITY_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ACTIVITY_SOURCES = $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv) \
  $(ACTIVITY_BENCH) $(ACTIVITY_COUNTER)

# The workload's counts are the power estimate's input; the other cases show the lanes idle.
# The simulator takes four threads, so the cases run one after another.
.PHONY: activity
activity:
	@test -n "$(ACTIVITY_BENCH)" || { echo "activity: FAIL, no bench in design.json"; exit 1; }
	rm -rf $(ACTIVITY_DIR)
	$(if $(ACTIVITY_COMMIT),rm -rf $(ACTIVITY_SOURCE) && mkdir -p $(ACTIVITY_SOURCE) \
	  && git archive $(ACTIVITY_COMMIT) rtl | tar -x -C $(ACTIVITY_SOURCE))
	@rtl="$(activity_rtl)"; status=0; \
	for name in $(ACTIVITY_CASES); do \
	  mkdir -p $(ACTIVITY_DIR)/$$name; \
	  case $$name in \
	    *_[0-9]*) run="+test=$${name%_*} +seed=$${name##*_}" ;; \
	    *) run="+test=$$name" ;; \
	  esac; \
	  printf '%s\n' $$rtl $(abspath $(ACTIVITY_SOURCES)) $$run +case_dir=$(abspath tests/cases) \
	    > $(ACTIVITY_DIR)/$$name/files.f; \
	  ($(call simulate,$(ACTIVITY_DIR)/$$name,pbc_tb)) > /dev/null; echo $$? > $(ACTIVITY_DIR)/$$name/exit.txt; \
	  if [ "$$(cat $(ACTIVITY_DIR)/$$name/exit.txt)" != 0 ]; then \
	    echo "activity $$name: FAIL, the simulator exited with $$(cat $(ACTIVITY_DIR)/$$name/exit.txt)"; status=1; \
	  elif ! result=$$(python3 scripts/activity_counts.py $(ACTIVITY_DIR)/$$name/log.txt \
	      $(ACTIVITY_DIR)/$$name/counts.tsv --pins $(ACTIVITY_PINS) --lanes $(ACTIVITY_LANES)); then \
	    echo "activity $$name: $$result"; status=1; \
	  else \
	    echo "activity $$name: $$result"; \
	  fi; \
	done; \
	[ $$status = 0 ] && cp $(ACTIVITY_DIR)/workload/counts.tsv $(ACTIVITY_DIR)/counts.tsv; \
	exit $$status

# release 2.0's macro clock power from the workload's counts; the gate counts it writes are
# committed, since the gate checks compare with them
.PHONY: power-estimate
power-estimate: activity
	python3 scripts/power_estimate.py $(ACTIVITY_DIR)/counts.tsv --liberty $(LIB_DIR) \
	  --report $(ACTIVITY_DIR)/estimate.rst --gate-counts tests/power/gate_counts.tsv

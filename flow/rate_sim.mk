# lane rate on blocks of separate quads, one lane fed while four hold open blocks
RATE_SIM_DIR ?= $(BUILD)/rate_sim
RATE_SIM_RTL ?= $(RTL_pbc)
RATE_SIM_MIN ?= 0.45

# the literal cases give figures only
RATE_SIM_CASES := quads literals_2 literals_3
RATE_SIM_CHECKED := quads

RATE_SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RATE_SIM_SOURCES = $(RATE_SIM_RTL) $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv)

figure = $$(sed -n 's/^FIGURE $(1) //p' $(2))

# Each case runs twice: the rate bench measures the window, and the released bench checks
# every written word of the same case against the reference model.
.PHONY: rate-sim
rate-sim:
	@test -n "$(RATE_SIM_BENCH)" || { echo "rate-sim: FAIL, no bench in design.json"; exit 1; }
	rm -rf $(RATE_SIM_DIR)
	mkdir -p $(RATE_SIM_DIR)
	python3 tests/gen_rate_cases.py $(RATE_SIM_DIR)/cases $(RATE_SIM_CASES) > $(RATE_SIM_DIR)/cases.txt
	@status=0; \
	for name in $(RATE_SIM_CASES); do \
	  case " $(RATE_SIM_CHECKED) " in *" $$name "*) floor=$(RATE_SIM_MIN) ;; *) floor=0 ;; esac; \
	  mkdir -p $(RATE_SIM_DIR)/$$name/rate $(RATE_SIM_DIR)/$$name/words; \
	  printf '%s\n' $(abspath $(RATE_SIM_SOURCES) tb/pbc_tb_rate.sv) \
	    +stim=$(abspath $(RATE_SIM_DIR))/cases/$$name.stim +min_rate=$$floor > $(RATE_SIM_DIR)/$$name/rate/files.f; \
	  ($(call simulate,$(RATE_SIM_DIR)/$$name/rate,pbc_tb_rate)) > /dev/null; \
	  echo $$? > $(RATE_SIM_DIR)/$$name/rate/exit.txt; \
	  printf '%s\n' $(abspath $(RATE_SIM_SOURCES) $(RATE_SIM_BENCH)) \
	    +test=$$name +case_dir=$(abspath $(RATE_SIM_DIR))/cases > $(RATE_SIM_DIR)/$$name/words/files.f; \
	  ($(call simulate,$(RATE_SIM_DIR)/$$name/words,pbc_tb)) > /dev/null; \
	  echo $$? > $(RATE_SIM_DIR)/$$name/words/exit.txt; \
	  log=$(RATE_SIM_DIR)/$$name/rate/log.txt; \
	  rate=$(call figure,rate_triangles_per_cycle,$$log); \
	  shown="$$rate triangles a cycle, lane $(call figure,rate_lane,$$log) busy $(call figure,rate_code_valid_share,$$log)"; \
	  shown="$$shown, $(call figure,rate_code_beats_per_triangle,$$log) code and"; \
	  shown="$$shown $(call figure,rate_list_beats_per_triangle,$$log) list beats a triangle"; \
	  if [ ! -s $$log ] || [ -z "$$rate" ]; then \
	    echo "rate-sim $$name: FAIL, no rate in $$log"; status=1; \
	  elif [ "$$(cat $(RATE_SIM_DIR)/$$name/rate/exit.txt)" != 0 ] || grep -q "BENCH FAIL" $$log \
	    || ! grep -q "^BENCH PASS" $$log; then \
	    echo "rate-sim $$name: FAIL, $$shown, at least $$floor wanted"; \
	    grep "BENCH FAIL" $$log | grep -v "faults$$" | head -n 3; status=1; \
	  elif [ $$floor = 0 ]; then \
	    echo "rate-sim $$name: $$shown (figures only)"; \
	  else \
	    echo "rate-sim $$name: pass, $$shown, at least $$floor wanted"; \
	  fi; \
	  log=$(RATE_SIM_DIR)/$$name/words/log.txt; \
	  if [ "$$(cat $(RATE_SIM_DIR)/$$name/words/exit.txt)" != 0 ] || grep -q "BENCH FAIL" $$log \
	    || ! grep -q "^BENCH PASS" $$log; then \
	    echo "rate-sim $$name: FAIL, written words"; grep "BENCH FAIL" $$log | head -n 3; status=1; \
	  else \
	    echo "rate-sim $$name: words pass, $$(grep -m 1 " writes: " $$log)"; \
	  fi; \
	done; \
	exit $$status

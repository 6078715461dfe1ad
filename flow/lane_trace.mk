# the lane replay bench's traces: one lane's ports in a top-level run of a case whose written
# words the released bench checks against the reference model (case, case folder, lane)
LANE_TRACE_DIR ?= $(BUILD)/lane_trace
LANE_TRACE_OUT ?= tests/rate
LANE_TRACES := quads_lanes:tests/rate:0 mixed_gaps:tests/rate:4 workload:tests/cases:0

.PHONY: lane-trace
lane-trace:
	@test -n "$(RATE_SIM_BENCH)" || { echo "lane-trace: FAIL, no bench in design.json"; exit 1; }
	rm -rf $(LANE_TRACE_DIR)
	@status=0; \
	for trace in $(LANE_TRACES); do \
	  name=$${trace%%:*}; rest=$${trace#*:}; folder=$${rest%%:*}; lane=$${rest#*:}; \
	  dir=$(LANE_TRACE_DIR)/$$name; mkdir -p $$dir; \
	  printf '%s\n' $(abspath $(RATE_SIM_SOURCES) $(RATE_SIM_BENCH) tb/pbc_tb_lane_record.sv) \
	    +test=$$name +case_dir=$(abspath .)/$$folder +record_lane=$$lane +record_case=$$folder/$$name \
	    +record_file=$(abspath $(LANE_TRACE_DIR))/$$name/lane.trace > $$dir/files.f; \
	  if ($(call simulate,$$dir,pbc_tb)) > /dev/null && grep -q "BENCH PASS" $$dir/log.txt \
	      && test -s $$dir/lane.trace; then \
	    mkdir -p $(LANE_TRACE_OUT); cp $$dir/lane.trace $(LANE_TRACE_OUT)/$${name}_lane$$lane.trace; \
	    echo "lane-trace: wrote $(LANE_TRACE_OUT)/$${name}_lane$$lane.trace, $$(grep -vc '^#' $$dir/lane.trace) cycles"; \
	  else \
	    echo "lane-trace: FAIL, the top-level run of $$name or its trace; see $$dir/log.txt"; status=1; \
	  fi; \
	done; \
	exit $$status

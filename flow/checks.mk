# scan shift and capture on the routed netlists; the chain lengths and ends
# come from the stitch in placement, which the top's reorder by leaf keeps
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLISTS_pbc_lane = $(BUILD)/pbc_lane/final/pbc_lane.v
SCAN_NETLISTS_pbc_packer = $(BUILD)/pbc_packer/final/pbc_packer.v
SCAN_NETLISTS_pbc = $(TOP_FINAL)/pbc.v $(SCAN_NETLISTS_pbc_lane) $(SCAN_NETLISTS_pbc_packer)
SCAN_PLACED_pbc_lane = $(BUILD)/pbc_lane/final/pbc_lane.def
SCAN_PLACED_pbc_packer = $(BUILD)/pbc_packer/final/pbc_packer.def
SCAN_PLACED_pbc = $(TOP_FINAL)/pbc.def $(SCAN_PLACED_pbc_lane) $(SCAN_PLACED_pbc_packer)

scan_stitch_log = $(BUILD)/$(1)/place/log.txt

.PHONY: scan-sim reset-x-sim
scan-sim: scan-sim-pbc_lane scan-sim-pbc_packer scan-sim-pbc

define scan_sim_rules
.PHONY: scan-sim-$(1)
scan-sim-$(1): $(SCAN_PLACED_$(1))
	rm -rf $(SCAN_DIR)/$(1)
	python3 scripts/scan_sim.py prepare --level $(1) --out $(SCAN_DIR)/$(1) \
	  --netlists $(SCAN_NETLISTS_$(1)) --liberty $(LIBS_SS) --stitch-log $(call scan_stitch_log,$(1)) \
	  $(if $(SCAN_REFERENCE_$(1)),--reference $(SCAN_REFERENCE_$(1)))
	$$(call simulate,$(SCAN_DIR)/$(1),scan_bench)
	python3 scripts/scan_sim.py check --out $(SCAN_DIR)/$(1)
endef

$(foreach level,pbc_lane pbc_packer pbc,$(eval $(call scan_sim_rules,$(level))))

# the RTL from an unknown state through reset and traffic
XPROP_DIR := $(CHECKS_DIR)/scan/xprop
XPROP_ROOT = .
XPROP_RTL ?= $(RTL_pbc)
XPROP_CASE ?= tests/cases/sequential.stim
XPROP_SOURCES = $(XPROP_RTL) $(XPROP_ROOT)/tb/pbc_tb_pkg.sv $(XPROP_ROOT)/tb/pbc_tb_l2.sv \
  $(sort $(wildcard $(XPROP_ROOT)/tb/macros/*.sv)) $(sort $(wildcard $(XPROP_ROOT)/tb/cells/*.sv)) \
  $(XPROP_ROOT)/tests/xprop/pbc_reset_x_tb.sv

reset-x-sim:
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(abspath $(XPROP_SOURCES)) +stim=$(abspath $(XPROP_CASE)) > $(XPROP_DIR)/files.f
	$(call simulate,$(XPROP_DIR),pbc_reset_x_tb)
	@grep "^reset-x" $(XPROP_DIR)/log.txt

# flat timing of the routed strip in both modes at SS and FF, one session each
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_THREADS := 8
FLAT_LEVELS := pbc pbc_lane pbc_packer
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

.PHONY: flat-timing check-targets
flat-timing: $(FLAT_DIR)/done

$(FLAT_DIR)/done: $(foreach level,$(FLAT_LEVELS),$(call final_file,$(level),def)) \
  flow/flat_timing.tcl flow/flat_names.py constraints/pbc_func.sdc constraints/pbc_shift.sdc constraints/pbc_ports.tcl constraints/pbc_reference_gaps.tcl
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	python3 flow/flat_names.py $(TOP_FINAL)/pbc.v $(TOP_FINAL)/pbc.spef $(FLAT_DIR)/pbc.v $(FLAT_DIR)/pbc.spef
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  MODE=$(mode) CORNER=$(corner) SDC=constraints/pbc_$(mode).sdc FLAT_THREADS=$(FLAT_THREADS) PARTITION_COUNT=6 \
	  NETLISTS='$(FLAT_DIR)/pbc.v $(BUILD)/pbc_lane/final/pbc_lane.v $(BUILD)/pbc_packer/final/pbc_packer.v' \
	  TOP_SPEF=$(FLAT_DIR)/pbc.spef SPEF_pbc_lane=$(BUILD)/pbc_lane/final/pbc_lane.spef \
	  SPEF_pbc_packer=$(BUILD)/pbc_packer/final/pbc_packer.spef REPORT=$(FLAT_DIR)/$(mode)_$(corner).txt \
	  $(call lay_out_to,flow/flat_timing.tcl,$(FLAT_DIR)/log_$(mode)_$(corner).txt) &&)) true
	cat $(FLAT_REPORTS)
	touch $@

# the targets that sign-off does not measure, on the routed levels and the flat run;
# known misses stand in the pending file with their figures and causes
TARGETS_PENDING := scripts/targets.pending
check-targets: $(FLAT_DIR)/done $(TARGETS_PENDING)
	status=0; \
	python3 scripts/check_targets.py clock --pending $(TARGETS_PENDING) $(FLAT_DIR)/func_SS.txt $(FLAT_DIR)/func_FF.txt || status=1; \
	python3 scripts/check_targets.py flat --pending $(TARGETS_PENDING) $(FLAT_REPORTS) || status=1; \
	python3 scripts/check_targets.py hold-share --pending $(TARGETS_PENDING) $(foreach level,$(FLAT_LEVELS),$(dir $(call final_file,$(level),def))summary.txt) || status=1; \
	python3 scripts/check_targets.py slvt --pending $(TARGETS_PENDING) $(foreach level,$(FLAT_LEVELS),$(call final_file,$(level),v)) || status=1; \
	exit $$status

# one SRAM derate block in every SDC, timed at a macro of each kind at SS and FF
.PHONY: check-sram-derate
check-sram-derate:
	python3 scripts/check_sram_derate.py constraints/*.sdc

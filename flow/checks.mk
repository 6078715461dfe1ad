# scan shift and capture on the placed netlists
SCAN_DIR := $(BUILD)/scan
SCAN_NETLISTS_pbc_lane = $(BUILD)/pbc_lane/place/place.v
SCAN_NETLISTS_pbc_packer = $(BUILD)/pbc_packer/place/place.v
SCAN_NETLISTS_pbc = $(BUILD)/pbc/place/place.v $(SCAN_NETLISTS_pbc_lane) $(SCAN_NETLISTS_pbc_packer)
SCAN_PLACED_pbc_lane = $(BUILD)/pbc_lane/place/place.odb
SCAN_PLACED_pbc_packer = $(BUILD)/pbc_packer/place/place.odb
SCAN_PLACED_pbc = $(BUILD)/pbc/place/place.odb $(SCAN_PLACED_pbc_lane) $(SCAN_PLACED_pbc_packer)

.PHONY: scan-sim reset-x-sim
scan-sim: scan-sim-pbc_lane scan-sim-pbc_packer scan-sim-pbc

define scan_sim_rules
.PHONY: scan-sim-$(1)
scan-sim-$(1): $(SCAN_PLACED_$(1))
	rm -rf $(SCAN_DIR)/$(1)
	python3 scripts/scan_sim.py prepare --level $(1) --out $(SCAN_DIR)/$(1) \
	  --netlists $(SCAN_NETLISTS_$(1)) --liberty $(LIBS_SS) --stitch-log $(BUILD)/$(1)/place/log.txt \
	  $(if $(SCAN_REFERENCE_$(1)),--reference $(SCAN_REFERENCE_$(1)))
	$$(call simulate,$(SCAN_DIR)/$(1),scan_bench)
	python3 scripts/scan_sim.py check --out $(SCAN_DIR)/$(1)
endef

$(foreach level,pbc_lane pbc_packer pbc,$(eval $(call scan_sim_rules,$(level))))

# the RTL from an unknown state through reset and traffic
XPROP_DIR := $(BUILD)/scan/xprop
XPROP_RTL ?= $(RTL_pbc)
XPROP_CASE ?= tests/cases/sequential.stim
XPROP_SOURCES = $(XPROP_RTL) tb/pbc_tb_pkg.sv tb/pbc_tb_l2.sv $(wildcard tb/macros/*.sv) \
  $(wildcard tb/cells/*.sv) tests/xprop/pbc_reset_x_tb.sv

reset-x-sim:
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(abspath $(XPROP_SOURCES)) +stim=$(abspath $(XPROP_CASE)) > $(XPROP_DIR)/files.f
	$(call simulate,$(XPROP_DIR),pbc_reset_x_tb)
	@grep "^reset-x" $(XPROP_DIR)/log.txt

include flow/route_settings.mk
include flow/cts_settings.mk

REPAIR_SETTINGS = REPAIR_THREADS REPAIR_CORNERS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT \
  HOLD_AREA_PERCENT HOLD_REPAIR_DONT_USE REPAIR_FREE_CELLS PLACE_DONT_USE CTS_CLOCK_LAYER \
  REPAIR_HOLD_SETUP_MARGIN
ROUTE_SETTINGS = ROUTE_THREADS REPAIR_CORNERS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT \
  HOLD_REPAIR_DONT_USE REPAIR_FREE_CELLS PLACE_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT FILL_CELLS \
  ROUTE_HOLD_SETUP_MARGIN
ECO_SETTINGS = ROUTE_THREADS REPAIR_CORNERS HOLD_REPAIR_DONT_USE REPAIR_FREE_CELLS PLACE_DONT_USE FILL_CELLS \
  ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_WINDOW_CELLS ECO_ROUNDS ECO_INPUT_HOLD_MARGIN ECO_INPUT_HOLD_SKIP
FINAL_SETTINGS = ROUTE_THREADS REPAIR_CORNERS
REPAIR_SCRIPTS := flow/repair.tcl flow/slack.tcl flow/hold_cells.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/slack.tcl flow/hold_cells.tcl
ECO_SCRIPTS := flow/eco.tcl flow/eco_hold_cells.tcl flow/slack.tcl flow/hold_cells.tcl
FINAL_SCRIPTS := flow/final.tcl flow/slack.tcl flow/hold_cells.tcl flow/gds_merge.py

RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export RCX_RULES

.PHONY: repair gds
repair: $(foreach level,$(PARTITIONS),repair-$(level))
gds: $(foreach level,$(PARTITIONS),gds-$(level))

define route_rules
.PHONY: repair-$(1) route-$(1) gds-$(1) image-route-$(1)
repair-$(1): $(BUILD)/$(1)/repair/repair.odb
route-$(1): $(BUILD)/$(1)/route/eco.odb
gds-$(1): $(BUILD)/$(1)/final/$(1).gds
image-route-$(1): $(BUILD)/$(1)/final/final.png

$(BUILD)/$(1)/repair/inputs.sha: $(BUILD)/$(1)/cts/cts.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/cts/cts.def $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(REPAIR_SCRIPTS) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(REPAIR_SETTINGS))

$(BUILD)/$(1)/repair/repair.odb: $(BUILD)/$(1)/repair/inputs.sha
	LEVEL=$(1) SDC=$(SDC_$(1)) STAGE_DIR=$(BUILD)/$(1)/repair BUILT=$(BUILD)/$(1)/cts/cts.odb \
	  $(call values,$(1),$(REPAIR_SETTINGS)) \
	  $(call lay_out,flow/repair.tcl,$(BUILD)/$(1)/repair)
	cat $(BUILD)/$(1)/repair/summary.txt

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/repair/repair.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/repair/repair.def $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(ROUTE_SCRIPTS) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(ROUTE_SETTINGS))

$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/route/inputs.sha
	LEVEL=$(1) SDC=$(SDC_$(1)) STAGE_DIR=$(BUILD)/$(1)/route REPAIRED=$(BUILD)/$(1)/repair/repair.odb \
	  $(call values,$(1),$(ROUTE_SETTINGS)) \
	  $(call lay_out,flow/route.tcl,$(BUILD)/$(1)/route)
	cat $(BUILD)/$(1)/route/summary.txt

$(BUILD)/$(1)/route/eco_inputs.sha: $(BUILD)/$(1)/route/route.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/route/route.def $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(ECO_SCRIPTS) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(ECO_SETTINGS))

# rounds of the ECO, each in a session of its own, until one finds no miss
$(BUILD)/$(1)/route/eco.odb: $(BUILD)/$(1)/route/eco_inputs.sha
	rm -f $(BUILD)/$(1)/route/eco_summary_*.txt $(BUILD)/$(1)/route/eco_[0-9]*.*
	for round in $$$$(seq 1 $(call setting,ECO_ROUNDS,$(1))); do \
	  { ECO_ROUND=$$$$round LEVEL=$(1) SDC=$(SDC_$(1)) STAGE_DIR=$(BUILD)/$(1)/route \
	    $(call values,$(1),$(ECO_SETTINGS)) \
	    $(call lay_out_to,flow/eco.tcl,$(BUILD)/$(1)/route/eco_log_$$$$round.txt); } || exit 1; \
	  last=$$$$round; grep -q "no miss" $(BUILD)/$(1)/route/eco_summary_$$$$round.txt && break; \
	done; \
	cp $(BUILD)/$(1)/route/eco_$$$$last.odb $(BUILD)/$(1)/route/eco.odb && \
	cp $(BUILD)/$(1)/route/eco_$$$$last.def $(BUILD)/$(1)/route/eco.def
	cat $(BUILD)/$(1)/route/eco_summary_*.txt > $(BUILD)/$(1)/route/eco_summary.txt
	cat $(BUILD)/$(1)/route/eco_summary.txt

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/route/eco.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/route/eco.def $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(FINAL_SCRIPTS) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(FINAL_SETTINGS))

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final/inputs.sha
	LEVEL=$(1) SDC=$(SDC_$(1)) STAGE_DIR=$(BUILD)/$(1)/final ROUTED=$(BUILD)/$(1)/route/eco.odb \
	  $(call values,$(1),$(FINAL_SETTINGS)) \
	  $(call lay_out,flow/final.tcl,$(BUILD)/$(1)/final)
	cat $(BUILD)/$(1)/final/summary.txt

# The layer tech finds its LEFs from the DEF's folder, so every LEF is named in full.
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/gds_merge.py
	klayout -zz -rd layout_def=$$< -rd out=$$@ -rd tech=$(LAYER_TECH) -rd lefs='$(LEFS)' \
	  -rd gds='$(CELL_GDS)' -rd empty='$(call setting,GDS_EMPTY_CELLS,$(1))' \
	  -r flow/gds_merge.py > $(BUILD)/$(1)/final/gds_log.txt 2>&1 $(call show_failure,$(BUILD)/$(1)/final/gds_log.txt)
	tail -n 3 $(BUILD)/$(1)/final/gds_log.txt

$(BUILD)/$(1)/final/final.png: $(BUILD)/$(1)/final/$(1).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=$$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/$(1)/final/image_log.txt 2>&1
endef

$(foreach level,$(PARTITIONS),$(eval $(call route_rules,$(level))))

# equivalence of the routed netlist with the RTL, scan held off as for the placed one
define equiv_final_rules
.PHONY: equiv-final-$(1)
equiv-final-$(1): $(BUILD)/$(1)/equiv_final/report.json

$(BUILD)/$(1)/equiv_final/report.json: $(BUILD)/$(1)/final/$(1).gds
	rm -rf $(BUILD)/$(1)/equiv_final
	mkdir -p $(BUILD)/$(1)/equiv_final/in
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv_final/in/stages
	python3 flow/drop_port.py $(BUILD)/$(1)/final/$(1).v $(1) scan_out $(BUILD)/$(1)/equiv_final/in/netlist.v
	$$(call equiv_reference,$(1),$(BUILD)/$(1)/equiv_final,$(EQUIV_REFERENCE_NO_SCAN_OUT))
	$$(call equiv_job,$(1),$(BUILD)/$(1)/equiv_final,$(EQUIV_JOB_SCAN_OFF))
	$$(call equivalence,$(1),$(BUILD)/$(1)/equiv_final)
endef

$(foreach level,$(PARTITIONS) pbc,$(eval $(call equiv_final_rules,$(level))))

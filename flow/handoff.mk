# hand-off views of the routed strip for chip integration
HANDOFF_DIR := $(CHECKS_DIR)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2
HANDOFF_LEVELS := pbc pbc_lane pbc_packer
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_LEVELS),$(call final_file,$(level),def))
HANDOFF_FLAT_SCRIPTS := flow/handoff_flat.tcl flow/flat_names.py flow/view_sdc.py $(SDC_pbc) constraints/pbc_ports.tcl constraints/pbc_reference_gaps.tcl
HANDOFF_VIEWS := $(HANDOFF_DIR)/pbc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pbc_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_DIR)/pbc.gds $(HANDOFF_DIR)/pbc.v \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/pbc_$(mode).sdc)
HANDOFF_PORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/ports_$(corner).txt)

# the strip flat, for a session of the timer
handoff_flat = HANDOFF_THREADS=$(HANDOFF_THREADS) PARTITION_COUNT=6 STAGE_DIR=$(HANDOFF_DIR) \
  NETLISTS='$(HANDOFF_DIR)/work/pbc.v $(BUILD)/pbc_lane/final/pbc_lane.v $(BUILD)/pbc_packer/final/pbc_packer.v' \
  TOP_SPEF=$(HANDOFF_DIR)/work/pbc.spef SPEF_pbc_lane=$(BUILD)/pbc_lane/final/pbc_lane.spef \
  SPEF_pbc_packer=$(BUILD)/pbc_packer/final/pbc_packer.spef

.PHONY: handoff
handoff: $(HANDOFF_DIR)/done

$(HANDOFF_DIR)/done: $(HANDOFF_FILES) $(HANDOFF_PORTS) $(TOP_FINAL)/pbc.def \
  scripts/check_model.py scripts/check_abstract.py
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/pbc.lef $(TOP_FINAL)/pbc.def
	python3 scripts/check_model.py $(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_DIR)/pbc_$(corner).lib $(HANDOFF_DIR)/work/ports_$(corner).txt)
	touch $@

# The lane copies are renamed, because the timer finds no instance with
# brackets in its name for a partition's SPEF.
$(HANDOFF_DIR)/work/names.done: $(HANDOFF_LAYOUTS) $(HANDOFF_FLAT_SCRIPTS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	python3 flow/flat_names.py $(TOP_FINAL)/pbc.v $(TOP_FINAL)/pbc.spef \
	  $(HANDOFF_DIR)/work/pbc.v $(HANDOFF_DIR)/work/pbc.spef
	python3 flow/view_sdc.py $(SDC_pbc) > $(HANDOFF_DIR)/work/model.sdc
	touch $@

$(HANDOFF_DIR)/pbc.gds: $(TOP_FINAL)/pbc.gds $(HANDOFF_DIR)/work/names.done
	cp $< $@

$(HANDOFF_DIR)/pbc.v: $(HANDOFF_DIR)/work/names.done
	cat $(foreach level,$(HANDOFF_LEVELS),$(call final_file,$(level),v)) > $@

$(HANDOFF_DIR)/%.spef: $(HANDOFF_DIR)/work/names.done
	cp $(call final_file,$*,spef) $@

# The stamp line of the layout tool is dropped from the committed views, so
# that they name no tool.
$(HANDOFF_DIR)/pbc.lef: $(HANDOFF_DIR)/work/names.done flow/handoff_abstract.tcl
	ROUTED=$(TOP_FINAL)/pbc.odb STAGE_DIR=$(HANDOFF_DIR) \
	  $(call lay_out_to,flow/handoff_abstract.tcl,$(HANDOFF_DIR)/work/log_abstract.txt)
	sed -i '1{/generated-by/d}' $@

# the timing model, each corner in a session of its own
$(HANDOFF_DIR)/pbc_%.lib: $(HANDOFF_DIR)/work/names.done flow/handoff.tcl
	$(handoff_flat) HANDOFF_CORNERS=$* SDC=$(HANDOFF_DIR)/work/model.sdc \
	  $(call lay_out_to,flow/handoff.tcl,$(HANDOFF_DIR)/work/log_model_$*.txt)
	sed -i '1{/generated-by/d}' $@

# flat figures of every port, for the model check
$(HANDOFF_DIR)/work/ports_%.txt: $(HANDOFF_DIR)/work/names.done flow/handoff_ports.tcl
	$(handoff_flat) HANDOFF_CORNERS=$* SDC=$(HANDOFF_DIR)/work/model.sdc PORT_REPORT=$@ \
	  $(call lay_out_to,flow/handoff_ports.tcl,$(HANDOFF_DIR)/work/log_ports_$*.txt)

# each mode's SDC as the timer holds it, with both corners loaded
$(HANDOFF_DIR)/pbc_%.sdc: $(HANDOFF_DIR)/work/names.done flow/handoff_sdc.tcl constraints/pbc_%.sdc
	$(handoff_flat) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' MODE=$* SDC=constraints/pbc_$*.sdc \
	  $(call lay_out_to,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/work/log_sdc_$*.txt)

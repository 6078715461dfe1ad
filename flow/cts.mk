include flow/cts_settings.mk

# options of the tree builder that are the tool's own
CTS_TOOL_ARGS ?=

CTS_SETTINGS = CTS_THREADS CTS_CLOCK_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_ROOT_DELAY CTS_MACRO_DELAY_CELL CTS_MACRO_DELAY_MAX CTS_TOOL_ARGS PLACE_DONT_USE \
  CLOCK_LATENCY_PS LATENCY_SPREAD \
  PORT_GATE_CELL PORT_GATE_TIE_HIGH PORT_GATE_TIE_LOW PORT_GATE_GROUP PORT_GATE_DIAMETER
CTS_SCRIPTS := flow/libs.tcl flow/cts.tcl flow/cts_report.tcl flow/timing.tcl

.PHONY: cts
cts: $(foreach level,$(PARTITIONS),cts-$(level))

define cts_rules
.PHONY: cts-$(1) image-cts-$(1) port-offsets-cts-$(1) port-offsets-$(1)
cts-$(1): $(BUILD)/$(1)/cts/reports.done
image-cts-$(1): $(BUILD)/$(1)/cts/cts.png

$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/place.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place/place.def $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(CTS_SCRIPTS) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(CTS_SETTINGS))

$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/cts/inputs.sha
	LEVEL=$(1) SDC=$(SDC_$(1)) STAGE_DIR=$(BUILD)/$(1)/cts PLACED=$(BUILD)/$(1)/place/place.odb \
	  $(call values,$(1),$(CTS_SETTINGS)) \
	  $(call lay_out,flow/cts.tcl,$(BUILD)/$(1)/cts)

# one session a corner, so that no corner's views leak into another's
$(BUILD)/$(1)/cts/reports.done: $(BUILD)/$(1)/cts/cts.odb
	$(foreach corner,$(CTS_CORNERS),\
	  LEVEL=$(1) CORNER=$(corner) SDC=$(SDC_$(1)) STAGE_DIR=$(BUILD)/$(1)/cts BUILT=$$< \
	  $(call values,$(1),CTS_CLOCK_LAYER) \
	  $(call lay_out_to,flow/cts_report.tcl,$(BUILD)/$(1)/cts/log_$(corner).txt) &&) true
	cat $(foreach corner,$(CTS_CORNERS),$(BUILD)/$(1)/cts/report_$(corner).txt)
	touch $$@

$(BUILD)/$(1)/cts/cts.png: $(BUILD)/$(1)/cts/cts.odb flow/cts_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/cts/cts.def IMAGE=$$@ \
	  openroad -no_init -no_splash -exit flow/cts_image.tcl > $(BUILD)/$(1)/cts/image_log.txt 2>&1

# clock arrival of each port's registers against the mean, at SS and FF
port-offsets-cts-$(1): $(BUILD)/$(1)/cts/cts.odb flow/port_offsets.tcl
	$(foreach corner,SS FF,\
	  LEVEL=$(1) CORNER=$(corner) SDC=$(SDC_$(1)) ROUTED=$(BUILD)/$(1)/cts/cts.odb SPEF= CTS_CLOCK_LAYER=$(CTS_CLOCK_LAYER) \
	  REPORT=$(BUILD)/$(1)/cts/offsets_$(corner).txt \
	  $(call lay_out_to,flow/port_offsets.tcl,$(BUILD)/$(1)/cts/offsets_log_$(corner).txt) &&) true
	cat $(BUILD)/$(1)/cts/offsets_SS.txt $(BUILD)/$(1)/cts/offsets_FF.txt

port-offsets-$(1): $(BUILD)/$(1)/final/$(1).def flow/port_offsets.tcl
	$(foreach corner,SS FF,\
	  LEVEL=$(1) CORNER=$(corner) SDC=$(SDC_$(1)) ROUTED=$(BUILD)/$(1)/final/$(1).odb SPEF=$(BUILD)/$(1)/final/$(1).spef \
	  REPORT=$(BUILD)/$(1)/final/offsets_$(corner).txt \
	  $(call lay_out_to,flow/port_offsets.tcl,$(BUILD)/$(1)/final/offsets_log_$(corner).txt) &&) true
	cat $(BUILD)/$(1)/final/offsets_SS.txt $(BUILD)/$(1)/final/offsets_FF.txt
endef

$(foreach level,$(PARTITIONS),$(eval $(call cts_rules,$(level))))

include flow/platform.mk
include flow/settings.mk
include tools/tools.mk

BUILD ?= build
STAMP := python3 flow/stamp.py

TOP_FINAL = $(BUILD)/pbc/final
CHECKS_DIR = $(BUILD)
final_file = $(if $(filter pbc,$(1)),$(TOP_FINAL)/pbc.$(2),$(BUILD)/$(1)/final/$(1).$(2))

PARTITIONS := pbc_lane pbc_packer
LEVELS := $(PARTITIONS) pbc

# sources: each package ahead of the modules that import it
sv_files = $(filter %_pkg.sv,$(sort $(wildcard $(1)/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
RTL_COMMON := $(call sv_files,rtl/common)
RTL_pbc_lane ?= $(RTL_COMMON) $(call sv_files,rtl/lane)
RTL_pbc_packer ?= $(RTL_COMMON) $(call sv_files,rtl/packer)
RTL_pbc ?= $(RTL_COMMON) $(call sv_files,rtl/lane) $(call sv_files,rtl/packer) $(call sv_files,rtl/top)
BLACKBOXES_pbc := pbc_lane pbc_packer

SDC_pbc_lane ?= constraints/pbc_lane.sdc
SDC_pbc_packer ?= constraints/pbc_packer.sdc
SDC_pbc ?= constraints/pbc.sdc

empty :=
space := $(empty) $(empty)
comma := ,

# a level's own value of a setting, else the common one
setting = $(or $($(1)_$(2)),$($(1)))

SYNTH_SETTINGS = SYNTH_EFFORT LEAK_PRICE CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS SYNTH_DONT_USE \
  CLOCK_LATENCY_PS LATENCY_SPREAD
FLOORPLAN_SETTINGS = PARTITION_HEIGHT CORE_MARGIN CORE_UTILIZATION TAP_CELL TAP_DISTANCE \
  MACRO_HALO_X MACRO_HALO_Y PIN_ROOM_DEPTH PIN_PITCH LANE_PROBE_SHARE \
  PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_OFFSET PARTITION_WIDTH \
  PIN_SHIFT_MACROS PIN_SHIFT PDN_MACRO_M5_PITCH PDN_MACRO_M5_OFFSET
PLACE_SETTINGS = PLACE_THREADS PLACE_DENSITY SCAN_CHAINS CLOCK_LATENCY_PS LATENCY_SPREAD PLACE_DONT_USE MACRO_GATE_DELAY_PS
VIEW_SETTINGS = VIEW_CORNERS CLOCK_LATENCY_PS

# NAME=VALUE words for the stamps and the environment of a stage
values = $(foreach name,$(2),$(name)='$(call setting,$(name),$(1))')

FLOORPLAN_SCRIPTS := flow/libs.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/libs.tcl flow/place.tcl flow/scan_stitch.tcl flow/timing.tcl flow/macro_gates.tcl
VIEW_SCRIPTS := flow/libs.tcl flow/views.tcl flow/timing.tcl flow/view_sdc.py

.PHONY: all synth floorplan place views images FORCE
all: views images synth-pbc
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(PARTITIONS),floorplan-$(level))
place: $(foreach level,$(PARTITIONS),place-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
images: $(foreach level,$(PARTITIONS),image-$(level))

define synth_rules
.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
equiv-$(1): $(BUILD)/$(1)/equiv/report.json

$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@$(STAMP) $$@ $(RTL_$(1)) $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(SYNTH_SETTINGS)) BLACKBOXES='$(BLACKBOXES_$(1))'

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	rm -rf $(BUILD)/$(1)/synth/stages
	mkdir -p $(BUILD)/$(1)/synth/stages
	LEVEL=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth SYNTH_THREADS=4 \
	  SYNTH_LIBS='$(LIBS_SS)' SYNTH_LEFS='$(LEFS)' \
	  RTL_FILES='$(RTL_$(1))' SYNTH_SDC=$(SDC_$(1)) SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
	  SIGNOFF_DIR=/opt/signoff DONT_USE_CELLS='$(call setting,SYNTH_DONT_USE,$(1))' \
	  $(call values,$(1),SYNTH_EFFORT LEAK_PRICE CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_LATENCY_PS LATENCY_SPREAD) \
	  $(call synthesize,$(BUILD)/$(1)/synth)
	python3 flow/cell_counts.py $$@ > $(BUILD)/$(1)/synth/counts.txt

# the synthesized netlist against its RTL
$(BUILD)/$(1)/equiv/report.json: $(BUILD)/$(1)/synth/$(1).v
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/equiv/in/netlist.v
	$$(call equiv_reference,$(1),$(BUILD)/$(1)/equiv)
	$$(call equiv_job,$(1),$(BUILD)/$(1)/equiv)
	$$(call equivalence,$(1),$(BUILD)/$(1)/equiv)
endef

define layout_rules
.PHONY: floorplan-$(1) place-$(1) views-$(1) image-$(1) check-$(1) equiv-place-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan/floorplan.odb
place-$(1): $(BUILD)/$(1)/place/place.odb
views-$(1): $(BUILD)/$(1)/views/views.done
image-$(1): $(BUILD)/$(1)/place/place.png
equiv-place-$(1): $(BUILD)/$(1)/equiv_place/report.json

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/synth/$(1).v $(FLOORPLAN_SCRIPTS) flow/floorplan_$(1).tcl $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(FLOORPLAN_SETTINGS))

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sha
	LEVEL=$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v STAGE_DIR=$(BUILD)/$(1)/floorplan \
	  $(call values,$(1),$(FLOORPLAN_SETTINGS)) \
	  $(call lay_out,flow/floorplan.tcl,$(BUILD)/$(1)/floorplan)

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/floorplan.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/floorplan/floorplan.def $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(PLACE_SCRIPTS) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(PLACE_SETTINGS))

$(BUILD)/$(1)/place/place.odb: $(BUILD)/$(1)/place/inputs.sha
	LEVEL=$(1) SDC=$(SDC_$(1)) STAGE_DIR=$(BUILD)/$(1)/place FLOORPLAN=$(BUILD)/$(1)/floorplan/floorplan.odb \
	  $(call values,$(1),$(PLACE_SETTINGS)) \
	  $(call lay_out,flow/place.tcl,$(BUILD)/$(1)/place)

$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/$(1).def FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).spef $(SDC_$(1)) $(wildcard constraints/$(1)_ports.tcl) constraints/pbc_reference_gaps.tcl $(VIEW_SCRIPTS) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,$(1),$(VIEW_SETTINGS))

# the views of the routed partition, each corner in a session of its own
$(BUILD)/$(1)/views/views.done: $(BUILD)/$(1)/views/inputs.sha
	python3 flow/view_sdc.py $(SDC_$(1)) > $(BUILD)/$(1)/views/view.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  LEVEL=$(1) CORNER=$(corner) SDC=$(BUILD)/$(1)/views/view.sdc STAGE_DIR=$(BUILD)/$(1)/views \
	  ROUTED=$(BUILD)/$(1)/final/$(1).odb SPEF=$(BUILD)/$(1)/final/$(1).spef \
	  $(call lay_out_to,flow/views.tcl,$(BUILD)/$(1)/views/log_$(corner).txt) &&) true
	touch $$@

# the placed netlist against its RTL, in the functional mode
$(BUILD)/$(1)/equiv_place/report.json: $(BUILD)/$(1)/place/place.odb
	rm -rf $(BUILD)/$(1)/equiv_place
	mkdir -p $(BUILD)/$(1)/equiv_place/in
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv_place/in/stages
	python3 flow/drop_port.py $(BUILD)/$(1)/place/place.v $(1) scan_out $(BUILD)/$(1)/equiv_place/in/netlist.v
	$$(call equiv_reference,$(1),$(BUILD)/$(1)/equiv_place,$(EQUIV_REFERENCE_NO_SCAN_OUT))
	$$(call equiv_job,$(1),$(BUILD)/$(1)/equiv_place,$(EQUIV_JOB_SCAN_OFF))
	$$(call equivalence,$(1),$(BUILD)/$(1)/equiv_place)

# the placed partition against its floorplan and scan targets
check-$(1): $(BUILD)/$(1)/place/place.odb
	LEVEL=$(1) PLACED=$(BUILD)/$(1)/place/place.odb OUTLINE_REPORT=$(BUILD)/$(1)/floorplan/outline.txt \
	  $(call values,$(1),PARTITION_HEIGHT CORE_UTILIZATION MACRO_HALO_X MACRO_HALO_Y PIN_ROOM_DEPTH SCAN_CHAINS) \
	  $(call lay_out_to,flow/check_layout.tcl,$(BUILD)/$(1)/place/check_log.txt)
	@grep -h "^checked\|^FAIL" $(BUILD)/$(1)/place/check_log.txt

$(BUILD)/$(1)/place/place.png: $(BUILD)/$(1)/place/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/place/place.def IMAGE=$$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/$(1)/place/image_log.txt 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call layout_rules,$(level))))


# early sign-off of a placed level: constraints in every mode and the tap rule
early-%: $(BUILD)/%/place/place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/place/place.def

# the top level builds on the partitions' views
-include flow/top.mk

# the reset stage check and the reset edge run on the routed netlists
-include flow/reset_stage.mk
-include flow/reset_edge.mk

# scan shift and four-state reset simulations
-include flow/checks.mk
-include flow/flat_reports.mk

# every case with the lane index checks bound into the packer
-include flow/index_sim.mk

# macro port activity on the workload, the macro clock gate checks and the register
# clock gate checks
-include flow/activity.mk
-include flow/gate_sim.mk
-include flow/register_gate_sim.mk

# separate quads on one lane against the specified rate
-include flow/rate_sim.mk
-include flow/lane_trace.mk

# trial clock trees of the partitions
-include flow/cts.mk

# repair, routing and GDS of the partitions
-include flow/route.mk
-include flow/handoff.mk
-include flow/gds_merge_bad.mk

# continuous integration: every step, then a count of passes and failures
.PHONY: ci
ci:
	python3 scripts/ci.py

# every level from its RTL to GDS, then the whole sign-off of the partitions
# side by side while the hand-off views are built (the top's rebuilt check reads
# them), then of the top, whose levels check reads the partitions' runs, and the
# project's own checks; a failed step does not stop the others
.PHONY: signoff signoff-release
signoff:
	$(MAKE) gds
	$(MAKE) gds-pbc
	status=0; \
	signoff run signoff/pbc_lane.toml --record > $(BUILD)/signoff_pbc_lane.log 2>&1 & lane=$$!; \
	signoff run signoff/pbc_packer.toml --record > $(BUILD)/signoff_pbc_packer.log 2>&1 & packer=$$!; \
	$(MAKE) handoff || status=1; \
	wait $$lane || status=1; wait $$packer || status=1; \
	cat $(BUILD)/signoff_pbc_lane.log $(BUILD)/signoff_pbc_packer.log; \
	signoff run signoff/pbc.toml --record || status=1; \
	$(MAKE) flat-timing check-targets flat-reports || status=1; \
	$(MAKE) check-floorplan scan-sim reset-x-sim index-sim || status=1; \
	$(MAKE) check-reset-stage reset-edge-netlist check-gds-merge-bad check-sram-derate || status=1; \
	$(MAKE) gate-sim gate-sim-bad gate-mutants register-gate-sim register-gate-sim-bad || status=1; \
	$(MAKE) rate-sim || status=1; \
	for level in $(LEVELS); do $(MAKE) equiv-$$level || status=1; done; \
	for level in $(LEVELS); do $(MAKE) equiv-final-$$level || status=1; done; \
	exit $$status

# the release bars on the build that make signoff left, each level in a run of
# its own, since a release run compares its figures with the record that make
# signoff wrote and refuses to write one
signoff-release:
	status=0; \
	signoff run signoff/pbc_lane.toml --release --out $(BUILD)/release/pbc_lane > $(BUILD)/release_pbc_lane.log 2>&1 & lane=$$!; \
	signoff run signoff/pbc_packer.toml --release --out $(BUILD)/release/pbc_packer > $(BUILD)/release_pbc_packer.log 2>&1 & packer=$$!; \
	wait $$lane || status=1; wait $$packer || status=1; \
	tail -n 1 $(BUILD)/release_pbc_lane.log $(BUILD)/release_pbc_packer.log; \
	signoff run signoff/pbc.toml --release --out $(BUILD)/release/pbc || status=1; \
	exit $$status


# alone, as make -f flow/top.mk, after make synth-pbc
ifndef lay_out
include flow/platform.mk
include flow/settings.mk
include tools/tools.mk
BUILD ?= build
STAMP := python3 flow/stamp.py
SDC_pbc ?= constraints/pbc.sdc
setting = $(or $($(1)_$(2)),$($(1)))
values = $(foreach name,$(2),$(name)='$(call setting,$(name),$(1))')
.PHONY: FORCE
endif

# top floorplan
STRIP_ASPECT := 5
CORRIDOR_HEIGHT := 18
PARTITION_GAP := 2
PARTITION_GAP_LIMIT := 12
BLOCK_HALO := 2
CORRIDOR_CELLS := g_lane* u_write_stage* u_write_credit_stage* u_l2_port*
CORRIDOR_DENSITY := 30
PIN_PITCH_pbc := 0.192
PDN_M5_PITCH_pbc := 5.4
PDN_M5_OFFSET_pbc := 1.0
PDN_M6_PITCH_pbc := 10.8
PDN_M6_OFFSET_pbc := 3.0
PDN_M7_PITCH := 10.8
PDN_M7_OFFSET := 2.0
# M8 and M9 at 1.6 um: M8 pairs every 5.4 um; M9 in bundles of nine straps
# 2.7 um apart under each pad column (scripts/power_sources.py holds the same
# bundle). At 20 um and one M9 strap a pad the top's drop was 4.99%.
PDN_M8_PITCH := 5.4
PDN_M8_OFFSET := 1.0
PDN_M9_PITCH := 50
PDN_M9_OFFSET := 12.0
PDN_M9_STRAPS := 5
PDN_M9_STEP := 5.0

# top placement
PLACE_THREADS_pbc := 4
PLACE_DENSITY_pbc := 0.85
SCAN_CHAINS_pbc := 8
CLOCK_LATENCY_PS_pbc := 600

# top routing
SIGNAL_LAYERS_pbc := M2-M7
CLOCK_LAYERS_pbc := M4-M7
ROUTE_ADJUSTMENT := 0.25

TOP_BLOCKS := pbc_lane pbc_packer
VIEWS_pbc_lane ?= $(BUILD)/pbc_lane/views
VIEWS_pbc_packer ?= $(BUILD)/pbc_packer/views
TOP_BLOCK_LEFS = $(foreach block,$(TOP_BLOCKS),$(VIEWS_$(block))/$(block).lef)
TOP_BLOCK_LIBS = $(foreach block,$(TOP_BLOCKS),$(foreach corner,SS TT FF,$(VIEWS_$(block))/$(block)_$(corner).lib))

TOP_FLOORPLAN_SETTINGS = CORE_MARGIN CORE_UTILIZATION TAP_CELL TAP_DISTANCE CORRIDOR_HEIGHT \
  PARTITION_GAP PARTITION_GAP_LIMIT BLOCK_HALO CORRIDOR_CELLS CORRIDOR_DENSITY PIN_PITCH \
  PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_OFFSET PDN_M7_PITCH PDN_M7_OFFSET \
  PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_PITCH PDN_M9_OFFSET PDN_M9_STRAPS PDN_M9_STEP
TOP_PLACE_SETTINGS = PLACE_THREADS PLACE_DENSITY SCAN_CHAINS CORRIDOR_HEIGHT CLOCK_LATENCY_PS LATENCY_SPREAD \
  PLACE_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS
TOP_ROUTE_SETTINGS = PLACE_THREADS CORRIDOR_HEIGHT PARTITION_GAP CLOCK_LATENCY_PS LATENCY_SPREAD \
  SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT

TOP_FLOORPLAN_SCRIPTS := flow/libs.tcl flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/scan_swap.tcl
TOP_PLACE_SCRIPTS := flow/libs.tcl flow/top/place.tcl flow/top/scan_stitch.tcl flow/timing.tcl
TOP_ROUTE_SCRIPTS := flow/libs.tcl flow/top/global_route.tcl flow/timing.tcl

TOP_DIR := $(BUILD)/pbc
TOP_SDC_SOURCES := $(wildcard constraints/pbc_*.tcl)
top_block_libs = $(foreach block,$(TOP_BLOCKS),$(VIEWS_$(block))/$(block)_$(1).lib)
top_views = LEFS='$(LEFS) $(TOP_BLOCK_LEFS)' LIBS_SS='$(LIBS_SS) $(call top_block_libs,SS)' \
  LIBS_TT='$(LIBS_TT) $(call top_block_libs,TT)' LIBS_FF='$(LIBS_FF) $(call top_block_libs,FF)'

# under the Makefile, the partitions' own views are built first
top_view_stamps = $(if $(PARTITIONS),$(foreach block,$(TOP_BLOCKS),\
  $(if $(filter $(BUILD)/$(block)/views,$(VIEWS_$(block))),$(BUILD)/$(block)/views/views.done)))

.PHONY: floorplan-pbc place-pbc route-pbc image-pbc check-floorplan route
floorplan-pbc: $(TOP_DIR)/floorplan/floorplan.odb
place-pbc: $(TOP_DIR)/place/place.odb
route-pbc: $(TOP_DIR)/route/global_route.odb
image-pbc: $(TOP_DIR)/route/images.done

# under the Makefile, the stages of all levels
ifdef PARTITIONS
all floorplan: floorplan-pbc
all place: place-pbc
all route: route-pbc
all images: image-pbc
endif

$(TOP_DIR)/floorplan/inputs.sha: $(TOP_DIR)/synth/pbc.v $(top_view_stamps) FORCE
	@$(STAMP) $@ $(TOP_DIR)/synth/pbc.v $(TOP_BLOCK_LEFS) $(TOP_FLOORPLAN_SCRIPTS) $(TOOL_SCRIPTS) flow/top.mk \
	  -- $(call values,pbc,$(TOP_FLOORPLAN_SETTINGS))

$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/floorplan/inputs.sha
	NETLIST=$(TOP_DIR)/synth/pbc.v STAGE_DIR=$(TOP_DIR)/floorplan $(top_views) \
	  $(call values,pbc,$(TOP_FLOORPLAN_SETTINGS)) \
	  $(call lay_out,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan)

$(TOP_DIR)/place/inputs.sha: $(TOP_DIR)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/floorplan/inputs.sha $(TOP_BLOCK_LIBS) $(SDC_pbc) $(TOP_SDC_SOURCES) $(TOP_PLACE_SCRIPTS) $(TOOL_SCRIPTS) \
	  -- $(call values,pbc,$(TOP_PLACE_SETTINGS))

$(TOP_DIR)/place/place.odb: $(TOP_DIR)/place/inputs.sha
	SDC=$(SDC_pbc) STAGE_DIR=$(TOP_DIR)/place FLOORPLAN=$(TOP_DIR)/floorplan/floorplan.odb $(top_views) \
	  $(call values,pbc,$(TOP_PLACE_SETTINGS)) \
	  $(call lay_out,flow/top/place.tcl,$(TOP_DIR)/place)

$(TOP_DIR)/route/inputs.sha: $(TOP_DIR)/place/place.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/place/inputs.sha $(SDC_pbc) $(TOP_SDC_SOURCES) $(TOP_ROUTE_SCRIPTS) $(TOOL_SCRIPTS) \
	  -- $(call values,pbc,$(TOP_ROUTE_SETTINGS))

$(TOP_DIR)/route/global_route.odb: $(TOP_DIR)/route/inputs.sha
	SDC=$(SDC_pbc) STAGE_DIR=$(TOP_DIR)/route PLACED=$(TOP_DIR)/place/place.odb $(top_views) \
	  $(call values,pbc,$(TOP_ROUTE_SETTINGS)) \
	  $(call lay_out,flow/top/global_route.tcl,$(TOP_DIR)/route)

# The picture tool cannot read the router's database, so the congestion map
# is drawn from the router's own report of the gcells over capacity.
$(TOP_DIR)/route/images.done: $(TOP_DIR)/route/global_route.odb flow/top/images.tcl flow/top/overflow_map.py
	QT_QPA_PLATFORM=offscreen LEFS='$(LEFS) $(TOP_BLOCK_LEFS)' DEF=$(TOP_DIR)/place/place.def \
	  PLACE_IMAGE=$(TOP_DIR)/place/place.png \
	  openroad -no_init -no_splash -exit flow/top/images.tcl > $(TOP_DIR)/route/image_log.txt 2>&1
	python3 flow/top/overflow_map.py $(TOP_DIR)/place/place.def $(TOP_DIR)/route/congestion.rpt \
	  $(TOP_DIR)/route/congestion.png $(TOP_BLOCK_LEFS) >> $(TOP_DIR)/route/image_log.txt
	touch $@

check-floorplan: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/views.done) $(TOP_DIR)/place/place.odb
	LEFS='$(LEFS) $(TOP_BLOCK_LEFS)' python3 scripts/check_floorplan.py --build $(BUILD)

# clock tree, repair, routing and GDS of the top, on the partitions' routed views
include flow/route_settings.mk
include flow/cts_settings.mk
CTS_ROOT_BUFFER_pbc := BUFx24_ASAP7_75t_L
# With BUFx12 in the list the builder took it for trunk stages and large leaves on the
# placement of the lanes with finer table gates: 960 leaves, slews of 46 ps at the registers
# and an estimated latency of 363 to 660 ps. Without it the same placement gave 1,126 leaves,
# 38 ps and 298 to 581 ps (run record signoff_11).
CTS_BUFFERS_pbc := BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_MAX_SKEW := 40
# Clusters of 50 sinks within 60 um took the top's tree from 638 to 555 ps of
# estimated latency against 30 within 40 um, with fewer levels over its
# 29,000 flops; every partition pin's branch came earlier by the same.
CTS_CLUSTER_SIZE_pbc := 50
CTS_CLUSTER_DIAMETER_pbc := 60
# The top's clock: the tree builder over every sink (builder), or the spine of
# flow/top/cts_spine.tcl (spine), which is not yet signed off.
TOP_CLOCK_TREE := builder
# The spine: an INVx13 at each partition pin and one halfway to the first lane,
# on M6 at double width and spacing along the corridor's middle. Pad stages
# are the same cell laid back and forth about their node at the lanes' pitch.
# A BUFx24 stage came to 40 ps on the estimate, against about 30 for an inverter.
SPINE_CELL := INVx13_ASAP7_75t_L
SPINE_ROOT_CELL := BUFx16f_ASAP7_75t_L
SPINE_TAP_CELL := INVx4_ASAP7_75t_L
SPINE_TAP_EVEN_CELL := BUFx4f_ASAP7_75t_L
SPINE_TRIM_BUFFER := BUFx4_ASAP7_75t_L
SPINE_TRIM_STEP_PS := 14
SPINE_ROUNDS := 12
SPINE_PAD_STOP_PS := 45
SPINE_CELL_STOP_PS := 14
SPINE_FINE_CELLS := BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
SPINE_NDR_WIDTH := *2
SPINE_NDR_SPACING := *2
SPINE_LAYER := M6
SPINE_Y := 9
SPINE_ROOT_X := 2
SPINE_PAD_PITCH := 120
SPINE_TARGET_PS := 555
SPINE_ESTIMATE_SCALES := spine 1.16 pads 1.16 cells 1.0 partition 1.0 gates 1.07 registers 1.12
# routed minus predicted at each tap, from the routed build with pads of 86.4 um
SPINE_TAP_OFFSETS := {partition at node 2} 1.2 {partition at node 3} 1.0 {partition at node 4} -1.2 \
  {partition at node 5} 1.9 {partition at node 6} 5.8 {partition at node 7} 15.5 {gates at node 1} -1.9 \
  {gates at node 7} 14.3 {registers at node 1} -2.2 {registers at node 2} -3.1 {registers at node 3} 2.1 \
  {registers at node 4} 3.9 {registers at node 5} 5.2 {registers at node 6} 6.3 {registers at node 7} 10.9
GATE_TRIM_ROUNDS := 4
GATE_REFERENCE_SHARE := 0.9
PARTITION_INSERTION_PS := 246.5
TOP_CTS_SETTINGS = CTS_THREADS CTS_CLOCK_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  CTS_MAX_SKEW CTS_TOOL_ARGS PLACE_DONT_USE CLOCK_LATENCY_PS LATENCY_SPREAD SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS \
  SPINE_CELL SPINE_ROOT_CELL SPINE_TAP_CELL SPINE_TAP_EVEN_CELL SPINE_TRIM_BUFFER SPINE_TRIM_STEP_PS SPINE_NDR_WIDTH SPINE_NDR_SPACING SPINE_LAYER SPINE_Y SPINE_ROOT_X \
  SPINE_PAD_PITCH SPINE_TARGET_PS SPINE_ESTIMATE_SCALES SPINE_TAP_OFFSETS SPINE_ROUNDS SPINE_PAD_STOP_PS SPINE_CELL_STOP_PS SPINE_FINE_CELLS GATE_TRIM_ROUNDS GATE_REFERENCE_SHARE \
  PARTITION_INSERTION_PS
TOP_CTS_SCRIPT := $(if $(filter spine,$(TOP_CLOCK_TREE)),flow/top/cts_spine.tcl,flow/top/cts.tcl)
TOP_CTS_SCRIPTS := flow/libs.tcl $(TOP_CTS_SCRIPT) flow/top/spine.tcl flow/top/scan_order.tcl flow/timing.tcl
TOP_REPAIR_SETTINGS = REPAIR_THREADS REPAIR_CORNERS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT \
  HOLD_AREA_PERCENT HOLD_REPAIR_DONT_USE REPAIR_FREE_CELLS PLACE_DONT_USE CTS_CLOCK_LAYER REPAIR_HOLD_SETUP_MARGIN
TOP_ROUTE_STAGE_SETTINGS = ROUTE_THREADS REPAIR_CORNERS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT \
  HOLD_REPAIR_DONT_USE REPAIR_FREE_CELLS PLACE_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT FILL_CELLS \
  ROUTE_HOLD_SETUP_MARGIN SPINE_LAYER
TOP_ECO_SETTINGS = ROUTE_THREADS REPAIR_CORNERS HOLD_REPAIR_DONT_USE REPAIR_FREE_CELLS PLACE_DONT_USE FILL_CELLS \
  ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_WINDOW_CELLS ECO_ROUNDS ECO_INPUT_HOLD_MARGIN ECO_INPUT_HOLD_SKIP SPINE_LAYER
TOP_PARTITION_GDS = $(foreach block,$(TOP_BLOCKS),$(BUILD)/$(block)/final/$(block).gds)
top_settings = $(call values,pbc,$(1)) LEVEL=pbc SDC=$(SDC_pbc) $(top_views)

.PHONY: cts-pbc repair-pbc route-detail-pbc gds-pbc image-route-pbc
cts-pbc: $(TOP_DIR)/cts/cts.odb
repair-pbc: $(TOP_DIR)/repair/repair.odb
route-detail-pbc: $(TOP_DIR)/detail/eco.odb
gds-pbc: $(TOP_DIR)/final/pbc.gds
image-route-pbc: $(TOP_DIR)/final/final.png

$(TOP_DIR)/cts/inputs.sha: $(TOP_DIR)/place/place.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/place/inputs.sha $(SDC_pbc) $(TOP_SDC_SOURCES) $(TOP_CTS_SCRIPTS) $(TOOL_SCRIPTS) \
	  -- $(call values,pbc,$(TOP_CTS_SETTINGS))

$(TOP_DIR)/cts/cts.odb: $(TOP_DIR)/cts/inputs.sha
	STAGE_DIR=$(TOP_DIR)/cts PLACED=$(TOP_DIR)/place/place.odb $(call top_settings,$(TOP_CTS_SETTINGS)) \
	  $(call lay_out,$(TOP_CTS_SCRIPT),$(TOP_DIR)/cts)
	cat $(TOP_DIR)/cts/branches.txt

$(TOP_DIR)/repair/inputs.sha: $(TOP_DIR)/cts/cts.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/cts/inputs.sha $(REPAIR_SCRIPTS) $(TOOL_SCRIPTS) -- $(call values,pbc,$(TOP_REPAIR_SETTINGS))

$(TOP_DIR)/repair/repair.odb: $(TOP_DIR)/repair/inputs.sha
	STAGE_DIR=$(TOP_DIR)/repair BUILT=$(TOP_DIR)/cts/cts.odb $(call top_settings,$(TOP_REPAIR_SETTINGS)) \
	  $(call lay_out,flow/repair.tcl,$(TOP_DIR)/repair)
	cat $(TOP_DIR)/repair/summary.txt

$(TOP_DIR)/detail/inputs.sha: $(TOP_DIR)/repair/repair.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/repair/inputs.sha $(ROUTE_SCRIPTS) $(TOOL_SCRIPTS) -- $(call values,pbc,$(TOP_ROUTE_STAGE_SETTINGS))

$(TOP_DIR)/detail/route.odb: $(TOP_DIR)/detail/inputs.sha
	STAGE_DIR=$(TOP_DIR)/detail REPAIRED=$(TOP_DIR)/repair/repair.odb $(call top_settings,$(TOP_ROUTE_STAGE_SETTINGS)) \
	  $(call lay_out,flow/route.tcl,$(TOP_DIR)/detail)
	cat $(TOP_DIR)/detail/summary.txt

$(TOP_DIR)/detail/eco_inputs.sha: $(TOP_DIR)/detail/route.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/detail/inputs.sha $(TOP_DIR)/detail/route.def $(ECO_SCRIPTS) $(TOOL_SCRIPTS) \
	  -- $(call values,pbc,$(TOP_ECO_SETTINGS))

$(TOP_DIR)/detail/eco.odb: $(TOP_DIR)/detail/eco_inputs.sha
	rm -f $(TOP_DIR)/detail/eco_summary_*.txt $(TOP_DIR)/detail/eco_[0-9]*.*
	for round in $$(seq 1 $(call setting,ECO_ROUNDS,pbc)); do \
	  { ECO_ROUND=$$round STAGE_DIR=$(TOP_DIR)/detail $(call top_settings,$(TOP_ECO_SETTINGS)) \
	    $(call lay_out_to,flow/eco.tcl,$(TOP_DIR)/detail/eco_log_$$round.txt); } || exit 1; \
	  last=$$round; grep -q "no miss" $(TOP_DIR)/detail/eco_summary_$$round.txt && break; \
	done; \
	cp $(TOP_DIR)/detail/eco_$$last.odb $(TOP_DIR)/detail/eco.odb && \
	cp $(TOP_DIR)/detail/eco_$$last.def $(TOP_DIR)/detail/eco.def
	cat $(TOP_DIR)/detail/eco_summary_*.txt > $(TOP_DIR)/detail/eco_summary.txt
	cat $(TOP_DIR)/detail/eco_summary.txt

$(TOP_DIR)/final/inputs.sha: $(TOP_DIR)/detail/eco.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/detail/eco_inputs.sha $(TOP_DIR)/detail/eco.def $(FINAL_SCRIPTS) $(TOOL_SCRIPTS) \
	  -- $(call values,pbc,$(FINAL_SETTINGS))

$(TOP_DIR)/final/pbc.def: $(TOP_DIR)/final/inputs.sha
	STAGE_DIR=$(TOP_DIR)/final ROUTED=$(TOP_DIR)/detail/eco.odb $(call top_settings,$(FINAL_SETTINGS)) \
	  $(call lay_out,flow/final.tcl,$(TOP_DIR)/final)
	cat $(TOP_DIR)/final/summary.txt

# the partitions' own layouts replace their abstracts
$(TOP_DIR)/final/pbc.gds: $(TOP_DIR)/final/pbc.def $(TOP_PARTITION_GDS) flow/gds_merge.py
	klayout -zz -rd layout_def=$< -rd out=$@ -rd tech=$(LAYER_TECH) -rd lefs='$(LEFS) $(TOP_BLOCK_LEFS)' \
	  -rd gds='$(CELL_GDS)' -rd blocks='$(TOP_PARTITION_GDS)' -rd empty='$(GDS_EMPTY_CELLS)' \
	  -r flow/gds_merge.py > $(TOP_DIR)/final/gds_log.txt 2>&1 $(call show_failure,$(TOP_DIR)/final/gds_log.txt)
	tail -n 3 $(TOP_DIR)/final/gds_log.txt

$(TOP_DIR)/final/final.png: $(TOP_DIR)/final/pbc.def flow/top/images.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(LEFS) $(TOP_BLOCK_LEFS)' DEF=$< PLACE_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/top/images.tcl > $(TOP_DIR)/final/image_log.txt 2>&1

# the floorplan check, seen to fail on a lane with half its cells and on a
# top whose packer stands 14 um from the last lane
.PHONY: check-floorplan-bad
check-floorplan-bad: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/views.done) $(TOP_DIR)/place/place.odb
	LEFS='$(LEFS) $(TOP_BLOCK_LEFS)' python3 scripts/floorplan_bad.py $(BUILD) $(BUILD)/floorplan_bad

# estimate of the top's drop on its floorplan (flow/top/ir_estimate.tcl), with
# the partitions' power from their sign-off runs of the build of a89d0a6
IR_POWER_MW := pbc_lane=76.29 pbc_packer=67.77
.PHONY: ir-estimate-pbc
ir-estimate-pbc: $(TOP_DIR)/floorplan/floorplan.odb flow/top/ir_estimate.tcl scripts/power_sources.py
	mkdir -p $(TOP_DIR)/ir_estimate
	python3 scripts/power_sources.py --tsv > $(TOP_DIR)/ir_estimate/sources.tsv
	FLOORPLAN=$< STAGE_DIR=$(TOP_DIR)/ir_estimate SOURCES=$(TOP_DIR)/ir_estimate/sources.tsv \
	  REPORT=$(TOP_DIR)/ir_estimate/sources.txt $(top_views) \
	  $(foreach pair,$(IR_POWER_MW),POWER_MW_$(firstword $(subst =, ,$(pair)))=$(lastword $(subst =, ,$(pair)))) \
	  $(call lay_out_to,flow/top/ir_estimate.tcl,$(TOP_DIR)/ir_estimate/log.txt)
	grep -E "ir estimate|Worstcase|Percentage|Average" $(TOP_DIR)/ir_estimate/log.txt

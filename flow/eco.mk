# release 1.1: the reset port stage as an ECO on release 1.0's routed top
ECO_DIR := $(BUILD)/pbc_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv tests/xprop/*.sv tests/cases/*.* tests/gen_cases.py))
RTL_pbc_eco := $(patsubst %,$(ECO_SRC)/%,$(RTL_pbc))

.PHONY: eco-src synth-pbc-eco equiv-pbc-eco eco-pbc gds-pbc-eco equiv-final-pbc-eco
eco-src: $(ECO_SRC)/applied
synth-pbc-eco: $(ECO_DIR)/synth/pbc.v
equiv-pbc-eco: $(ECO_DIR)/equiv/report.json
eco-pbc: $(ECO_DIR)/final/pbc.def
gds-pbc-eco: $(ECO_DIR)/final/pbc.gds
equiv-final-pbc-eco: $(ECO_DIR)/equiv_final/report.json

# a copy of the frozen RTL and benches with the patches applied
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/xprop $(ECO_SRC)/tests/
	cp -r tests/cases tests/gen_cases.py $(ECO_SRC)/tests/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -d $(ECO_SRC) < $(patch) &&) true
	touch $@

# synthesis of the patched RTL, the reference for equivalence
$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(ECO_DIR)/synth
	@$(STAMP) $@ $(RTL_pbc_eco) $(SDC_pbc) $(wildcard constraints/pbc_ports.tcl) $(TOOL_SCRIPTS) flow/platform.mk \
	  -- $(call values,pbc,$(SYNTH_SETTINGS)) BLACKBOXES='$(BLACKBOXES_pbc)'

$(ECO_DIR)/synth/pbc.v: $(ECO_DIR)/synth/inputs.sha
	rm -rf $(ECO_DIR)/synth/stages
	mkdir -p $(ECO_DIR)/synth/stages
	LEVEL=pbc SYNTH_DIR=$(ECO_DIR)/synth SYNTH_THREADS=4 \
	  SYNTH_LIBS='$(LIBS_SS)' SYNTH_LEFS='$(LEFS)' \
	  RTL_FILES='$(RTL_pbc_eco)' SYNTH_SDC=$(SDC_pbc) SYNTH_BLACKBOXES='$(BLACKBOXES_pbc)' \
	  SIGNOFF_DIR=/opt/signoff DONT_USE_CELLS='$(call setting,SYNTH_DONT_USE,pbc)' \
	  $(call values,pbc,SYNTH_EFFORT LEAK_PRICE CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_LATENCY_PS LATENCY_SPREAD) \
	  $(call synthesize,$(ECO_DIR)/synth)
	python3 flow/cell_counts.py $@ > $(ECO_DIR)/synth/counts.txt

# the ECO on release 1.0's routed top: the new cells in free sites next to the
# synchronizer, the changed nets routed again, then extraction
ECO_STAGE_SETTINGS = ROUTE_THREADS REPAIR_CORNERS FILL_CELLS
ECO_STAGE_SCRIPTS := flow/eco_reset.tcl flow/slack.tcl

$(ECO_DIR)/final/inputs.sha: $(TOP_DIR)/final/pbc.def FORCE
	@mkdir -p $(ECO_DIR)/final
	@$(STAMP) $@ $(TOP_DIR)/final/inputs.sha $(TOP_DIR)/final/pbc.def $(TOP_DIR)/place/log.txt $(ECO_STAGE_SCRIPTS) $(TOOL_SCRIPTS) \
	  -- $(call values,pbc,$(ECO_STAGE_SETTINGS))

$(ECO_DIR)/final/pbc.def: $(ECO_DIR)/final/inputs.sha
	STAGE_DIR=$(ECO_DIR)/final RELEASED=$(TOP_DIR)/final/pbc.odb STITCH_LOG=$(TOP_DIR)/place/log.txt \
	  $(call top_settings,$(ECO_STAGE_SETTINGS)) \
	  $(call lay_out,flow/eco_reset.tcl,$(ECO_DIR)/final)
	cat $(ECO_DIR)/final/summary.txt

$(ECO_DIR)/final/pbc.gds: $(ECO_DIR)/final/pbc.def $(TOP_PARTITION_GDS) flow/gds_merge.py
	klayout -zz -rd layout_def=$< -rd out=$@ -rd tech=$(LAYER_TECH) -rd lefs='$(LEFS) $(TOP_BLOCK_LEFS)' \
	  -rd gds='$(CELL_GDS)' -rd blocks='$(TOP_PARTITION_GDS)' -rd empty='$(GDS_EMPTY_CELLS)' \
	  -r flow/gds_merge.py > $(ECO_DIR)/final/gds_log.txt 2>&1 $(call show_failure,$(ECO_DIR)/final/gds_log.txt)
	tail -n 3 $(ECO_DIR)/final/gds_log.txt

# equivalence with the patched RTL's synthesis, which is itself proved equal to
# the patched RTL; the ECO's routed netlist is compared with it, scan held off
# and the scan outputs taken off both. Against the RTL's own reference the
# checker paired no registers and gave no answer in 884 s, since the routed
# netlist descends from release 1.0's synthesis and neither set of stage hints
# names both sides.
$(ECO_DIR)/equiv/report.json: RTL_pbc = $(RTL_pbc_eco)

$(ECO_DIR)/equiv/report.json: $(ECO_DIR)/synth/pbc.v
	rm -rf $(ECO_DIR)/equiv
	mkdir -p $(ECO_DIR)/equiv/in
	cp -r $(ECO_DIR)/synth/stages $(ECO_DIR)/equiv/in/stages
	cp $(ECO_DIR)/synth/pbc.v $(ECO_DIR)/equiv/in/netlist.v
	$(call equiv_reference,pbc,$(ECO_DIR)/equiv)
	$(call equiv_job,pbc,$(ECO_DIR)/equiv)
	$(call equivalence,pbc,$(ECO_DIR)/equiv)

$(ECO_DIR)/equiv_final/report.json: $(ECO_DIR)/final/pbc.def $(ECO_DIR)/equiv/report.json
	rm -rf $(ECO_DIR)/equiv_final
	mkdir -p $(ECO_DIR)/equiv_final/in
	python3 flow/drop_port.py $(ECO_DIR)/synth/pbc.v pbc scan_out $(ECO_DIR)/equiv_final/in/reference.v
	cp $(ECO_DIR)/equiv/in/reference.v.boxes $(ECO_DIR)/equiv_final/in/reference.v.boxes
	python3 flow/drop_port.py $(ECO_DIR)/final/pbc.v pbc scan_out $(ECO_DIR)/equiv_final/in/netlist.v
	$(call equiv_job,pbc,$(ECO_DIR)/equiv_final,$(EQUIV_JOB_SCAN_OFF))
	$(call equiv_job_no_hints,$(ECO_DIR)/equiv_final)
	$(call equivalence,pbc,$(ECO_DIR)/equiv_final)

# the new cells next to the synchronizer, for the run record
.PHONY: image-pbc-eco
image-pbc-eco: $(ECO_DIR)/final/eco_cells.svg

$(ECO_DIR)/final/eco_cells.svg: $(ECO_DIR)/final/pbc.def flow/eco_picture.py
	python3 flow/eco_picture.py $< $@ $(LEFS) $(TOP_BLOCK_LEFS)

# the ECO's routed top as a whole, and a copy at half the size for the run record
.PHONY: image-final-pbc-eco
image-final-pbc-eco: $(ECO_DIR)/final/final.png

$(ECO_DIR)/final/final.png: $(ECO_DIR)/final/pbc.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(LEFS) $(TOP_BLOCK_LEFS)' DEF=$< IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(ECO_DIR)/final/image_log.txt 2>&1
	convert $@ -resize 50% $(ECO_DIR)/final/final_small.png

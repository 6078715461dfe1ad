# clock insertion and boundary hold of the routed strip, from the same final files as flat-timing
FLAT_REPORT_DIR := $(CHECKS_DIR)/flat_reports
FLAT_REPORT_MODES := func shift
FLAT_REPORT_THREADS := 4
FLAT_REPORT_PATHS := 1000
FLAT_REPORT_LEVELS := pbc pbc_lane pbc_packer

# $(1): mode, $(2): corner
flat_report_session = MODE=$(1) CORNER=$(2) SDC=constraints/pbc_$(1).sdc FLAT_THREADS=$(FLAT_REPORT_THREADS) \
  PARTITION_COUNT=6 PATH_LIMIT=$(FLAT_REPORT_PATHS) \
  NETLISTS='$(FLAT_REPORT_DIR)/pbc.v $(BUILD)/pbc_lane/final/pbc_lane.v $(BUILD)/pbc_packer/final/pbc_packer.v' \
  TOP_SPEF=$(FLAT_REPORT_DIR)/pbc.spef SPEF_pbc_lane=$(BUILD)/pbc_lane/final/pbc_lane.spef \
  SPEF_pbc_packer=$(BUILD)/pbc_packer/final/pbc_packer.spef REPORT=$(FLAT_REPORT_DIR)/$(1)_$(2).txt \
  $(call lay_out_to,flow/flat_reports.tcl,$(FLAT_REPORT_DIR)/log_$(1)_$(2).txt)

.PHONY: flat-reports
flat-reports: $(FLAT_REPORT_DIR)/done

# A flat session takes several GB, so the two corners of a mode run together and
# the modes one after the other.
$(FLAT_REPORT_DIR)/done: $(foreach level,$(FLAT_REPORT_LEVELS),$(call final_file,$(level),def)) \
  flow/flat_reports.tcl flow/flat_reports_summary.py flow/flat_names.py \
  constraints/pbc_func.sdc constraints/pbc_shift.sdc constraints/pbc_ports.tcl constraints/pbc_reference_gaps.tcl
	rm -rf $(FLAT_REPORT_DIR)
	mkdir -p $(FLAT_REPORT_DIR)
	python3 flow/flat_names.py $(TOP_FINAL)/pbc.v $(TOP_FINAL)/pbc.spef \
	  $(FLAT_REPORT_DIR)/pbc.v $(FLAT_REPORT_DIR)/pbc.spef
	status=0; \
	for mode in $(FLAT_REPORT_MODES); do \
	  $(call flat_report_session,$${mode},SS) & slow=$$!; \
	  $(call flat_report_session,$${mode},FF) & fast=$$!; \
	  wait $$slow || status=1; \
	  wait $$fast || status=1; \
	done; \
	exit $$status
	python3 flow/flat_reports_summary.py $(FLAT_REPORT_DIR) || (cat $(FLAT_REPORT_DIR)/hold.txt; exit 1)
	cat $(FLAT_REPORT_DIR)/clock.txt $(FLAT_REPORT_DIR)/hold.txt
	touch $@

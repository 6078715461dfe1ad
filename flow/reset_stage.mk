# the flops fed by the reset synchronizer reach no port and no partition reset without a
# register between
RESET_STAGE_NETLISTS ?= $(BUILD)/pbc/synth/pbc.v $(TOP_FINAL)/pbc.v

check_reset_stage = python3 scripts/check_reset_stage.py $(1) --liberty $(LIBS_SS) $(2)

.PHONY: check-reset-stage
check-reset-stage:
	@status=0; \
	for netlist in $(RESET_STAGE_NETLISTS); do \
	  $(call check_reset_stage,$$netlist) || status=1; \
	done; \
	exit $$status

# the flops fed by the reset synchronizer reach no port and no partition reset without a
# register between; release 1.0 must fail it on its port registers and partition leaves
RESET_STAGE_NETLISTS ?= $(BUILD)/pbc_eco/synth/pbc.v $(BUILD)/pbc_eco/final/pbc.v
RESET_STAGE_1_0_NETLISTS ?= $(BUILD)/pbc/synth/pbc.v $(BUILD)/pbc/final/pbc.v
RESET_STAGE_1_0_OFFENDERS := u_distributor.u_tiler_input.ready_q u_l2_port.l2_ready_q u_l2_port.l2_valid_q \
  $(foreach lane,0 1 2 3 4,u_reset.lane_rst_n[$(lane)]) u_reset.packer_rst_n
reset_stage_offenders = $(subst $(space),$(comma),$(strip $(RESET_STAGE_1_0_OFFENDERS)))

check_reset_stage = python3 scripts/check_reset_stage.py $(1) --liberty $(LIBS_SS) $(2)

.PHONY: check-reset-stage check-reset-stage-1.0
check-reset-stage:
	@status=0; \
	for netlist in $(RESET_STAGE_NETLISTS); do \
	  $(call check_reset_stage,$$netlist) || status=1; \
	done; \
	exit $$status

check-reset-stage-1.0:
	@status=0; \
	for netlist in $(RESET_STAGE_1_0_NETLISTS); do \
	  $(call check_reset_stage,$$netlist,--expect-fail '$(reset_stage_offenders)') || status=1; \
	done; \
	exit $$status

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# $(1): log file; the tail is shown when a run fails
show_failure = || (tail -n 40 $(1); exit 1)

# $(1): stage folder, which receives the log
synthesize = $(SYNTHESIS) tools/synth.tcl > $(1)/log.txt 2>&1 $(call show_failure,$(1)/log.txt)

# $(1): flow script, $(2): stage folder
lay_out = $(LAYOUT) -no_init -no_splash -exit $(1) > $(2)/log.txt 2>&1 $(call show_failure,$(2)/log.txt)

# $(1): flow script, $(2): log file, for runs that share a stage folder
lay_out_to = $(LAYOUT) -no_init -no_splash -exit $(1) > $(2) 2>&1 $(call show_failure,$(2))

TOOL_SCRIPTS := tools/synth.tcl tools/tools.mk

# equivalence of a netlist with its RTL; $(1): level, $(2): real folder of the job, $(3): further
# options of the reference or lines of the job.
# The checker refuses inputs reached through a link or lying in its own folder, so the
# job runs in the real folder with copies of its inputs one folder below.
equiv_reference = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(LIBS_SS),--lib $(lib)) \
  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) $(3) --findings $(2)/in/findings.txt \
  -o $(2)/in/reference.v $(RTL_$(1)) > $(2)/reference_log.txt 2>&1 $(call show_failure,$(2)/reference_log.txt)

equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: $(1)" \
  "verilog_design2_top: $(1)" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIBS_SS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk]" \
  "hints: ['in/stages']" \
  "budget_wall_s: 3600" \
  "threads: 4" \
  "report_json: report.json" $(3) > $(2)/job.yaml

equivalence = cd -P $(2) && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1 $(call show_failure,log.txt)

# four-state simulation of a prepared bench; $(1): folder holding files.f, which receives
# log.txt and whatever the bench writes; $(2): top module of the bench
simulate = cd $(1) && $(SIMULATOR) sim --threads 4 -f files.f --top $(2) > log.txt 2>&1 $(call show_failure,log.txt)

# equivalence of a netlist with scan: scan_en held off and scan_out taken off both sides
EQUIV_REFERENCE_NO_SCAN_OUT := --remove-port scan_out
EQUIV_JOB_SCAN_OFF := "constants: {scan_en: 0}"

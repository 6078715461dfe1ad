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

source flow/libs.tcl

# the routed partition with its extracted wires, one corner in each session,
# because with several corners loaded the fast view took the slow delays
read_db $::env(ROUTED)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set level $::env(LEVEL)
set corner $::env(CORNER)
write_timing_model -library_name ${level}_$corner $::env(STAGE_DIR)/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$level.lef
}

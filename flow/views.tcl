source flow/libs.tcl

read_db $::env(PLACED)
read_sdc $::env(SDC)
source flow/timing.tcl
estimate_parasitics -placement

set level $::env(LEVEL)
set corner $::env(CORNER)
write_timing_model -library_name ${level}_$corner $::env(STAGE_DIR)/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$level.lef
}

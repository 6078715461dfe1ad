source flow/libs.tcl
set_thread_count $::env(PLACE_THREADS)

read_db $::env(FLOORPLAN)
read_sdc $::env(SDC)
source flow/timing.tcl
set_dont_use $::env(PLACE_DONT_USE)

# a first spread of the cells gives the chains their order
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 10 -from [all_registers] -to [all_registers] \
  -format full_clock_expanded > $reports/internal_paths.txt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/summary.txt
report_tns >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt

# supplies of the swapped flops and of every cell that repair added
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "place: $unconnected supply pins on no net"
}

write_db $reports/place.odb
write_def $reports/place.def
write_verilog $reports/place.v

# congestion on the partition's own layers, after the database is saved
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

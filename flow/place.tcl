source flow/libs.tcl
set_thread_count $::env(PLACE_THREADS)

read_db $::env(FLOORPLAN)
read_sdc $::env(SDC)
source flow/timing.tcl
set_dont_use $::env(PLACE_DONT_USE)

# The tree balances each macro gate's output to the registers, so the gate's
# clock pin sees the clock one gate delay earlier and its enable has that much
# less of the cycle. Until the tree is built, the gates' clock pins carry the
# planned latency less that delay.
source flow/macro_gates.tcl
set gate_clock_pins {}
foreach gate [macro_gates] {
  lappend gate_clock_pins [get_pins $gate/CLK]
}
if {[llength $gate_clock_pins] == 0} {
  error "place: no macro clock gates found"
}
set gate_delay $::env(MACRO_GATE_DELAY_PS)
set_clock_latency -max [expr {$latency * (1.0 + $spread) - $gate_delay}] $gate_clock_pins
set_clock_latency -min [expr {$latency * (1.0 - $spread) - $gate_delay}] $gate_clock_pins
puts "macro gates: [llength $gate_clock_pins], clocked $gate_delay ps ahead of the registers"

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

# the macro gates' enables and the read cycle out of each macro
set gate_enables [lmap gate [macro_gates] {get_pins $gate/ENA}]
report_checks -path_delay max -to $gate_enables -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/gate_enable_paths.txt
set macro_outputs [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ fake*"] -filter "direction == output"]
report_checks -path_delay max -from $macro_outputs -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/read_paths.txt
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

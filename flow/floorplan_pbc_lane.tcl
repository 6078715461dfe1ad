# The probe and insert logic reads and writes both vertex table copies and
# all four edge table macros in one cycle, so these six stand in two facing
# columns with that logic between them. The history ring and the vertex
# list serve the later stages and face the east region.
set vertex_tables [macros_of fakeregfile_128x64]
set edge_tables [macros_of fakeregfile_64x64]
set ring [macros_of fakeram7_256x32]
set vertex_list [macros_of fakeram7_128x64]

set probe_east [expr {$core_x0 + $::env(LANE_PROBE_SHARE) * ($core_x1 - $core_x0)}]

place_column [list [lindex $vertex_tables 0] [lindex $edge_tables 0] [lindex $edge_tables 1]] $core_x0 east
place_column [list [lindex $vertex_tables 1] [lindex $edge_tables 2] [lindex $edge_tables 3]] $probe_east west
place_column [concat $ring $vertex_list] $core_x1 west

keep_pin_room [concat $vertex_tables $edge_tables $ring $vertex_list] $::env(PIN_ROOM_DEPTH)

# records arrive from the distributor in the west, codes leave for the packer in the east
set record_pins [concat tri_valid [bus tri_data 72] tri_credit]
set control_pins [concat [bus scan_in 4] scan_en rst_n clk [bus scan_out 4]]
set code_pins [concat code_credit code_valid [bus code_kind 3] [bus code_len 7] [bus code_data 64]]

set pitch $::env(PIN_PITCH)
set span [expr {$core_x1 - $core_x0}]
place_south_pins $record_pins [expr {$core_x0 + 0.25 * $span}] $pitch
place_south_pins $control_pins [expr {$core_x0 + 0.5 * $span}] $pitch
place_south_pins $code_pins [expr {$core_x0 + 0.75 * $span}] $pitch

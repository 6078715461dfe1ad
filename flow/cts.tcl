source flow/libs.tcl
set_thread_count $::env(CTS_THREADS)

read_db $::env(PLACED)
read_sdc $::env(SDC)
source flow/timing.tcl
set_dont_use $::env(PLACE_DONT_USE)

# The platform estimates clock wires at 51 ohm/um, nearly three times what the
# tree gets on M5, which would make the builder add buffers it does not need.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# macro clock pins leave the net until the register tree stands
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins detached: [llength $macro_pins]"

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_ARGS)

# the ungated part of the tree: nets reached from clk through buffers alone
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# leaves: ungated nets that reach flip-flop clock pins
set leaves {}
foreach net [ungated_nets $clock_net] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
puts "ungated leaf nets: [llength $leaves]"

# Every macro clock pin gets a buffer of its own beside it, fed from the net
# that feeds the nearest ungated leaf buffer, so that the pin is a sibling of
# that leaf. Hung on the leaf net itself, the 25 fF of a macro clock pin
# slowed the leaf's flops, and one buffer for both pins of a macro left the
# macros 25 ps behind the flops.
set db [ord::get_db]
set macro_buffer [$db findMaster $::env(CTS_MACRO_BUFFER)]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set feed ""
  set best_distance inf
  foreach net $leaves {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "macro pin %s/%s fed from %s, %.1f um from the leaf driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [expr {$best_distance / 1000.0}]]
}

# The partition's published insertion holds in the strip, where a strong
# buffer of the top drives the clock pin. Routed, each tree came in under it
# there (the lane by 50 ps), since the tree is built against the driving
# cell of the constraints. Buffers in a row ahead of the root, beside it,
# make up the difference: every sink of the partition gets the same delay.
set root_delay $::env(CTS_ROOT_DELAY)
if {[llength $root_delay] > 0} {
  set loads [$clock_net getITerms]
  if {[llength $loads] != 1} {
    error "root delay: clk has [llength $loads] loads, one root buffer expected"
  }
  set count 0
  foreach cell $root_delay {
    set root [[lindex [$clock_net getITerms] 0] getInst]
    lassign [[$root findITerm A] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_root_delay -net_name clknet_root_delay]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr count
  }
  puts "root delay: $count buffers ahead of the tree's root ([join $root_delay { }])"
}

detailed_placement
check_placement -verbose

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_clock_skew > $reports/skew.txt

write_db $reports/cts.odb
write_def $reports/cts.def
write_verilog $reports/cts.v

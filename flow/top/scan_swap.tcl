# Every flop becomes its scan twin in place, with SE on scan_en. The two
# flops of the reset synchronizer keep their asynchronous clear and stay
# out of the chains. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $name -> drive]} {
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# inferred clock gates come with their test enable tied off
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

# tie cells that drove only those test enables
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

set plain {}
set synchronizers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASR* $name] && [string match *u_sync.* [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
puts "scan: $swapped flops swapped, $gates clock gates moved to scan_en, $synchronizers synchronizer flops kept"
if {[llength $plain] > 0} {
  error "scan: flops without a scan twin are left, first [lindex $plain 0]"
}

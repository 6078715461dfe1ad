# clock gates whose output drives a macro clock pin
proc macro_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend gates [$inst getName]
        break
      }
    }
  }
  return $gates
}

foreach lef $::env(LEFS) {
  read_lef $lef
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

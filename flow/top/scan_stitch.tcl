# The RTL links the partition chains into the eight top chains from the west
# pins eastward. The top flops join each chain on its way back: a share of
# the corridor flops from east to west, then one of eight horizontal bands
# of the distributor region, in columns from east to west, so that the
# chain ends beside its pin on the west edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set corridor_top [ord::microns_to_dbu $::env(CORRIDOR_HEIGHT)]
set column [ord::microns_to_dbu 5.4]

set corridor {}
set region {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $corridor_top} {
    lappend corridor [list $inst $x $y]
  } else {
    lappend region [list $inst $x $y]
  }
}
if {[llength $region] < $chains} {
  error "scan: [llength $region] region flops for $chains chains"
}

set corridor [lsort -integer -decreasing -index 1 $corridor]
set region [lsort -integer -index 2 $region]

# columns from east to west, each walked down and up in turn
proc westward {members column} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set index [expr {-($x / $column)}]
    set along [expr {($index % 2) ? $y : -$y}]
    lappend keyed [list $index $along $inst]
  }
  return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $key 2}]
}

set region_count [llength $region]
for {set chain 0} {$chain < $chains} {incr chain} {
  set shared {}
  for {set i $chain} {$i < [llength $corridor]} {incr i $chains} {
    lappend shared [lindex $corridor $i 0]
  }
  set first [expr {$chain * $region_count / $chains}]
  set last [expr {($chain + 1) * $region_count / $chains - 1}]
  set order [concat $shared [westward [lrange $region $first $last] $column]]

  # the chain comes back from the partition that drives its scan_out port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_out getNet]
  set source "port"
  foreach iterm [$previous getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  $scan_out disconnect
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $scan_out connect $previous
  puts "scan: chain $chain returns from $source through [llength $shared] corridor and\
    [expr {[llength $order] - [llength $shared]}] region flops"
}

set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "scan: $open flops were left off the chains"
}

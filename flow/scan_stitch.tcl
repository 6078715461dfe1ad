# Four chains by location. The flops are cut into four vertical stripes of
# equal count; each chain climbs the west half of its stripe and comes back
# down the east half, so that it starts and ends near the south edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 5.4]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "scan: $count flops for $chains chains"
}

proc serpentine {members band up} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    if {!$up} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $key 2]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# a chain must not end on the first stage of a synchronizer
set no_end_pattern {*sync*first*}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band 0]]
  if {[string match $no_end_pattern [[lindex $order end] getName]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $no_end_pattern [[lindex $order $i] getName]]} {
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        break
      }
    }
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # the port leaves the tie net that the RTL gave it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

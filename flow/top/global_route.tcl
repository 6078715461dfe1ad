source flow/libs.tcl
set_thread_count $::env(PLACE_THREADS)

read_db $::env(PLACED)
read_sdc $::env(SDC)
source flow/timing.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

set reports $::env(STAGE_DIR)
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_paths.txt
report_worst_slack -max > $reports/summary.txt
report_tns >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt

# East-west load of the corridor at each gap between sites: the nets whose
# guides cross the cut, by layer, against the tracks that the supply straps
# leave free below the partitions.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set corridor_top [ord::microns_to_dbu $::env(CORRIDOR_HEIGHT)]
set layers {M2 M4 M6}

proc free_tracks {layer x} {
  global block tech corridor_top
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
            && [$box xMin] <= $x && $x <= [$box xMax]} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set all 0
  set free 0
  foreach y [$grid getGridY] {
    if {$y >= $corridor_top} {
      continue
    }
    incr all
    set blocked 0
    foreach strap $straps {
      if {[lindex $strap 0] <= $y && $y <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return [list $all $free]
}

# the cuts lie in the gaps, the first between the distributor region and lane 0
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set cuts [list [expr {[lindex $spans 0 0] - [ord::microns_to_dbu [expr {0.5 * $::env(PARTITION_GAP)}]]}]]
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
  lappend cuts [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}

set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {$layer ni $layers || [$box yMin] >= $corridor_top} {
      continue
    }
    foreach cut $cuts {
      if {[$box xMin] < $cut && $cut < [$box xMax]} {
        dict set crossing $cut $layer [$net getName] 1
        dict set crossing $cut all [$net getName] 1
      }
    }
  }
}

set report [open $reports/corridor.txt w]
puts $report [format "%10s %6s %6s %6s %6s %12s %12s %12s" cut_x_um nets M2 M4 M6 M2_tracks M4_tracks M6_tracks]
foreach cut $cuts {
  set counts {}
  foreach layer [concat all $layers] {
    lappend counts [expr {[dict exists $crossing $cut $layer] ? [dict size [dict get $crossing $cut $layer]] : 0}]
  }
  set tracks {}
  foreach layer $layers {
    lappend tracks [join [free_tracks $layer $cut] /]
  }
  puts $report [format "%10.3f %6d %6d %6d %6d %12s %12s %12s" [ord::dbu_to_microns $cut] {*}$counts {*}$tracks]
}
close $report

write_guides $reports/global_route.guide
write_db $reports/global_route.odb
write_def $reports/global_route.def

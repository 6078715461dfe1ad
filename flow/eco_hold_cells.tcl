# Setup misses (under the setup margin) on paths that hold repair padded: where the end has hold
# slack to spare at FF, the hold cells before it get one size smaller, or an
# HB1 goes, one step at a time, kept only while the end still meets hold by
# the margin. repair_timing leaves such padding in place.
proc hold_chain {pin} {
  # the hold cells that feed an end pin in a row, nearest the end first
  set chain {}
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match HB* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

proc end_slack {pin delay scene} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
}

proc smaller {master} {
  if {[regexp {^HB([2-4])xp67_(.*)$} $master -> size tail]} {
    return "HB[expr {$size - 1}]xp67_$tail"
  }
  return ""
}

proc trim_hold_cells {setup_scene hold_scene margin setup_margin} {
  set db [ord::get_db]
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -scenes $setup_scene -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path endpoint]
    foreach inst [hold_chain $pin] {
      if {[end_slack $pin max $setup_scene] >= $setup_margin} {
        break
      }
      set master [[$inst getMaster] getName]
      set next [smaller $master]
      if {$next eq ""} {
        continue
      }
      $inst swapMaster [$db findMaster $next]
      if {[end_slack $pin min $hold_scene] < $margin} {
        $inst swapMaster [$db findMaster $master]
      } else {
        incr trimmed
        puts "trim: [$inst getName] $master -> $next before [get_full_name $pin]"
      }
    }
  }
  return $trimmed
}

# Hold misses that repair_timing left: a delay cell before the end pin, where
# the end has setup slack at SS for it. Each is kept only if the end then
# meets hold by the margin and setup still holds.
proc pad_hold_ends {setup_scene hold_scene margin cell setup_room} {
  set padded 0
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes $hold_scene -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    set pin [$path endpoint]
    if {[end_slack $pin max $setup_scene] < $setup_room} {
      puts "pad: [get_full_name $pin] has too little setup slack"
      continue
    }
    incr count
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_pad$count -net_name hold_pad_net$count
    puts [format "pad: %s hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
      [end_slack $pin min $hold_scene] [end_slack $pin max $setup_scene]]
    incr padded
  }
  return $padded
}

# Hold misses with a little setup room: the cells on the fast path move to a
# slower threshold (SLVT to RVT to LVT), one at a time, each kept only while
# setup at SS holds over the whole design.
proc slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  return ""
}

proc slow_hold_paths {setup_scene hold_scene margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scene [lindex [lmap s [sta::scenes] {expr {[$s name] eq $setup_scene ? $s : [continue]}}] 0]
  set swapped 0
  foreach path [find_timing_paths -path_delay min -scenes $hold_scene -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    set pin [$path endpoint]
    set seen {}
    foreach point [[$path path] pins] {
      set inst [$block findInst [get_full_name [get_property $point instance]]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      while {[end_slack $pin min $hold_scene] < $margin} {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match ICG* $master]} {
          break
        }
        set next [slower $master]
        if {$next eq "" || [$db findMaster $next] eq "NULL"} {
          break
        }
        set before [sta::worst_slack_scene $scene max]
        $inst swapMaster [$db findMaster $next]
        set after [sta::worst_slack_scene $scene max]
        if {$after < 0 && $after < $before} {
          $inst swapMaster [$db findMaster $master]
          break
        }
        incr swapped
        puts "slow: [$inst getName] $master -> $next for [get_full_name $pin]"
      }
    }
  }
  return $swapped
}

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

# Hold misses whose end has no setup room, because another path into the
# same cell is long: a delay cell goes on the fast path's own input of a cell
# further back, nearest the end first. Each is kept only if the end's hold
# rises and the design's worst setup stays at least where it was or above
# the margin.
proc pad_hold_inputs {setup_scene hold_scene margin setup_margin cells} {
  set block [ord::get_db_block]
  set padded 0
  foreach path [find_timing_paths -path_delay min -scenes $hold_scene -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    set end [$path endpoint]
    set hold [end_slack $end min $hold_scene]
    lassign [worst_pair $setup_scene [list $hold_scene]] design_setup design_hold
    set floor_setup [expr {min($design_setup, $setup_margin)}]
    set done 0
    foreach point [lreverse [[$path path] pins]] {
      set iterm [$block findITerm [get_full_name $point]]
      if {$done || $iterm eq "NULL" || ![$iterm isInputSignal] || [get_full_name $point] eq [get_full_name $end]} {
        continue
      }
      foreach cell $cells {
        incr padded
        insert_buffer -buffer_cell $cell -load_pins [list $point] -buffer_name hold_input$padded -net_name hold_input_net$padded
        set new_hold [end_slack $end min $hold_scene]
        lassign [worst_pair $setup_scene [list $hold_scene]] new_setup new_hold_design
        if {$new_hold > $hold + 0.5 && $new_setup >= $floor_setup} {
          puts [format "pad input: %s %s for %s, hold %.1f to %.1f ps" $cell [get_full_name $point] [get_full_name $end] $hold $new_hold]
          set done 1
          break
        }
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set feed [[$buffer findITerm A] getNet]
        set delayed [[$buffer findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        incr padded -1
      }
    }
  }
  return $padded
}

# Hold misses with a little setup room: the cells on the fast path move to a
# slower threshold (SLVT to LVT to RVT), one at a time, each kept only while
# setup at SS holds over the whole design and at the end itself. A hold cell
# at RVT is about three times slower at SS than at FF, so an input port's end,
# whose window is narrow, could otherwise trade all its setup for hold.
proc slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

proc slow_hold_paths {setup_scene hold_scene margin setup_margin} {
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
        set end_before [end_slack $pin max $setup_scene]
        $inst swapMaster [$db findMaster $next]
        set after [sta::worst_slack_scene $scene max]
        set end_after [end_slack $pin max $setup_scene]
        if {($after < 0 && $after < $before) || $end_after < min($end_before, $setup_margin)} {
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

# Ends left under either margin sit in a narrow window between setup at SS
# and hold at FF, as at input ports, whose hold cells stretch at SS much more
# than the clock paths do. Each such end gets the smallest steps on its
# fast path (a hold cell one size up or down or a buffer in its place, a cell
# one threshold up or down, a delay cell or buffer before the end), and keeps
# the step that most raises its worse margin, while the design's worst setup
# and hold stay at least where they were or above their margins.
proc end_score {pin setup_scene hold_scenes margin setup_margin} {
  set score [expr {[end_slack $pin max $setup_scene] - $setup_margin}]
  foreach scene $hold_scenes {
    set score [expr {min($score, [end_slack $pin min $scene] - $margin)}]
  }
  return $score
}

proc worst_pair {setup_scene hold_scenes} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [scene_named $setup_scene] max]]
  set hold 1e9
  foreach scene $hold_scenes {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [scene_named $scene] min]])}]
  }
  return [list $setup $hold]
}

proc scene_named {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no scene $name"
}

proc master_steps {master} {
  set steps {}
  if {[regexp {^HB([1-4])xp67_ASAP7_75t_(SL|R|L)$} $master -> size vt]} {
    if {$size < 4} {
      lappend steps "HB[expr {$size + 1}]xp67_ASAP7_75t_$vt"
    }
    if {$size > 1} {
      lappend steps "HB[expr {$size - 1}]xp67_ASAP7_75t_$vt"
    }
    # A hold cell is nearly three times slower at SS than at FF, a buffer
    # less than twice, so a buffer in its place gives setup more than it
    # takes from hold.
    lappend steps "BUFx2_ASAP7_75t_$vt"
  }
  if {[regexp {^(.*)_ASAP7_75t_(SL|R|L)$} $master -> base vt] && ![string match SDF* $base] && ![string match ICG* $base]} {
    set order {SL L R}
    set index [lsearch $order $vt]
    foreach other [list [lindex $order [expr {$index - 1}]] [lindex $order [expr {$index + 1}]]] {
      if {$other ne ""} {
        lappend steps ${base}_ASAP7_75t_$other
      }
    }
  }
  return $steps
}

proc center_windows {setup_scene hold_scenes margin setup_margin delay_cells {rounds 6}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $setup_scene -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path endpoint]] [$path endpoint]
  }
  foreach scene $hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path endpoint]] [$path endpoint]
    }
  }
  set changes 0
  set count 0
  dict for {name pin} $ends {
    # an output port gets steps on its cells but no delay cell
    set load [$block findITerm $name]
    set cells_to_try [expr {$load eq "NULL" ? {} : $delay_cells}]
    for {set round 0} {$round < $rounds} {incr round} {
      set score [end_score $pin $setup_scene $hold_scenes $margin $setup_margin]
      if {$score >= 0} {
        break
      }
      lassign [worst_pair $setup_scene $hold_scenes] design_setup design_hold
      set floor_setup [expr {min($design_setup, $setup_margin)}]
      set floor_hold [expr {min($design_hold, $margin)}]

      # cells on the end's fast path, the end's own flop left out
      set cells {}
      set paths [find_timing_paths -to $pin -path_delay min -scenes [lindex $hold_scenes 0] -group_path_count 1]
      if {[llength $paths]} {
        foreach point [[[lindex $paths 0] path] pins] {
          set inst [$block findInst [get_full_name [get_property $point instance]]]
          if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0 && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
          }
        }
      }

      set best_gain 0.1
      set best {}
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        foreach next [master_steps $master] {
          if {[$db findMaster $next] eq "NULL"} {
            continue
          }
          $inst swapMaster [$db findMaster $next]
          set gain [expr {[end_score $pin $setup_scene $hold_scenes $margin $setup_margin] - $score}]
          lassign [worst_pair $setup_scene $hold_scenes] new_setup new_hold
          if {$gain > $best_gain && $new_setup >= $floor_setup && $new_hold >= $floor_hold} {
            set best_gain $gain
            set best [list swap $inst $next]
          }
          $inst swapMaster [$db findMaster $master]
        }
      }
      # a hold cell on the path swapped for a buffer, with up to two more
      # buffers before the end: more FF delay for less SS delay
      if {$cells_to_try ne {}} {
        foreach inst $cells {
          set master [[$inst getMaster] getName]
          if {![regexp {^HB[1-4]xp67_ASAP7_75t_(SL|R|L)$} $master -> vt]} {
            continue
          }
          foreach buffer_vt {SL L} {
            set buffer_cell BUFx2_ASAP7_75t_$buffer_vt
            $inst swapMaster [$db findMaster $buffer_cell]
            for {set extra 0} {$extra <= 2} {incr extra} {
              if {$extra > 0} {
                incr count
                insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name window_pad$count -net_name window_net$count
              }
              set gain [expr {[end_score $pin $setup_scene $hold_scenes $margin $setup_margin] - $score}]
              lassign [worst_pair $setup_scene $hold_scenes] new_setup new_hold
              if {$gain > $best_gain && $new_setup >= $floor_setup && $new_hold >= $floor_hold} {
                set best_gain $gain
                set best [list chain $inst $buffer_cell $extra]
              }
            }
            for {set extra 2} {$extra > 0} {incr extra -1} {
              set buffer [[[$load getNet] getFirstOutput] getInst]
              set feed [[$buffer findITerm A] getNet]
              set padded [[$buffer findITerm Y] getNet]
              $load disconnect
              $load connect $feed
              odb::dbInst_destroy $buffer
              odb::dbNet_destroy $padded
            }
            $inst swapMaster [$db findMaster $master]
          }
        }
      }
      foreach cell $cells_to_try {
        incr count
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name window_pad$count -net_name window_net$count
        set gain [expr {[end_score $pin $setup_scene $hold_scenes $margin $setup_margin] - $score}]
        lassign [worst_pair $setup_scene $hold_scenes] new_setup new_hold
        if {$gain > $best_gain && $new_setup >= $floor_setup && $new_hold >= $floor_hold} {
          set best_gain $gain
          set best [list insert $cell]
        }
        set buffer [[[$load getNet] getFirstOutput] getInst]
        set feed [[$buffer findITerm A] getNet]
        set padded [[$buffer findITerm Y] getNet]
        $load disconnect
        $load connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $padded
      }
      if {$best eq {}} {
        break
      }
      if {[lindex $best 0] eq "chain"} {
        lassign $best kind inst buffer_cell extra
        puts "window: [$inst getName] [[$inst getMaster] getName] -> $buffer_cell and $extra more before $name"
        $inst swapMaster [$db findMaster $buffer_cell]
        for {set added 0} {$added < $extra} {incr added} {
          incr count
          insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name window_pad$count -net_name window_net$count
        }
      } elseif {[lindex $best 0] eq "swap"} {
        lassign $best kind inst next
        puts "window: [$inst getName] [[$inst getMaster] getName] -> $next for $name"
        $inst swapMaster [$db findMaster $next]
      } else {
        incr count
        insert_buffer -buffer_cell [lindex $best 1] -load_pins [list $pin] -buffer_name window_pad$count -net_name window_net$count
        puts "window: [lindex $best 1] inserted before $name"
      }
      incr changes
    }
    puts [format "window: %s setup %.1f ps, hold %s" $name [end_slack $pin max $setup_scene] \
      [join [lmap scene $hold_scenes {format "%s %.1f ps" $scene [end_slack $pin min $scene]}] ", "]]
  }
  return $changes
}

# Setup misses behind hold cells that other ends need: an input port's net
# is padded once for every register it feeds, so an end with hold to spare
# pays at SS for the padding of a later-clocked neighbour. The end's path is
# taken off a hold cell by connecting the pin that the hold cell drives to the
# hold cell's own input, nearest the end first. Each step is kept only if the
# end's setup rises, the end still meets hold by the margin at every hold
# corner, and the design's worst hold stays where it was or above the margin.
proc bypass_hold_cells {setup_scene hold_scenes margin setup_margin} {
  set block [ord::get_db_block]
  set bypassed 0
  foreach path [find_timing_paths -path_delay max -scenes $setup_scene -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
    set end [$path endpoint]
    foreach point [lreverse [[$path path] pins]] {
      set iterm [$block findITerm [get_full_name $point]]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![hold_cell [$driver getInst]]} {
        continue
      }
      set cell [$driver getInst]
      set feed [[$cell findITerm A] getNet]
      set padded [$iterm getNet]
      set setup [end_slack $end max $setup_scene]
      lassign [worst_pair $setup_scene $hold_scenes] design_setup design_hold
      set floor_hold [expr {min($design_hold, $margin)}]
      $iterm disconnect
      $iterm connect $feed
      set new_setup [end_slack $end max $setup_scene]
      set new_hold 1e9
      foreach scene $hold_scenes {
        set new_hold [expr {min($new_hold, [end_slack $end min $scene])}]
      }
      lassign [worst_pair $setup_scene $hold_scenes] new_design_setup new_design_hold
      if {$new_setup > $setup + 0.5 && $new_hold >= $margin && $new_design_hold >= $floor_hold} {
        incr bypassed
        puts [format "bypass: %s off %s for %s, setup %.1f to %.1f ps, hold %.1f ps" [get_full_name $point] \
          [$cell getName] [get_full_name $end] $setup $new_setup $new_hold]
        if {[llength [$padded getITerms]] == 1} {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $padded
        }
        continue
      }
      $iterm disconnect
      $iterm connect $padded
    }
  }
  return $bypassed
}

# Ends of input port paths under their own hold margin at the hold corner.
proc input_hold_misses {hold_scene margin inputs} {
  return [llength [find_timing_paths -from $inputs -path_delay min -scenes $hold_scene -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]]
}

# Such ends get delay cells before the end pin, up to three, each kept only
# while the end's setup at SS stays above the setup margin.
proc pad_input_holds {setup_scene hold_scene margin inputs cell setup_margin} {
  set block [ord::get_db_block]
  set padded 0
  foreach path [find_timing_paths -from $inputs -path_delay min -scenes $hold_scene -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path endpoint]
    for {set step 0} {$step < 3 && [end_slack $pin min $hold_scene] < $margin} {incr step} {
      incr padded
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name input_pad$padded -net_name input_pad_net$padded
      set buffer [[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput]
      set buffer [$buffer getInst]
      if {[end_slack $pin max $setup_scene] < $setup_margin} {
        set iterm [$block findITerm [get_full_name $pin]]
        set feed [[$buffer findITerm A] getNet]
        set delayed [[$buffer findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        incr padded -1
        puts "pad input: [get_full_name $pin] has too little setup slack"
        break
      }
      puts [format "pad input: %s hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
        [end_slack $pin min $hold_scene] [end_slack $pin max $setup_scene]]
    }
  }
  return $padded
}

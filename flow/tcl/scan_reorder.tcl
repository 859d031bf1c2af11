# Scan chains reordered by clock leaf, once the clock tree is built (sourced by cts.tcl)
#
# Scan insertion stitches each chain by location, before any clock tree exists. At the top, whose
# registers sit 550 to 625 ps down the tree, neighbours in a chain mostly hang on different leaves,
# and the early and late derates on the branches that they don't share open a hold window on
# nearly every shift path: hold repair found 14,263 endpoints and added 16,416 buffers (run P6),
# which left the rows 87.5% full, and the global route did not converge.
# Here each chain keeps its flops, its clock and its two ports, but takes them leaf by leaf. From
# the chain's first flop, the next leaf is always the nearest one not yet taken (by the centre of
# its flops), and inside a leaf the next flop is the nearest one. Only the step from one leaf to
# the next still crosses two branches. Ordering the leaves by their flops' mean place in the old
# chain instead made the links 93.5 mm long in all, against 37.3 mm stitched by location (run R1).

# The input pins reached from net through buffers alone, each as {iterm first_load}, where
# first_load is the load on net itself that leads to it. Ports reached are given as {bterm bterm}.
proc scan_buffer_fanout {net} {
  set found {}
  set pending [list $net ""]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current first]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set head [expr {$first eq "" ? $load : $first}]
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell ne "" && ![$master isBlock] && [get_property $cell is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] $head
          }
        }
        continue
      }
      lappend found [list $load $head]
    }
  }
  return $found
}

# A chain as a dict: flops in order, head_net (the net that the first SI sits on), and tail_load
# (the load on the last flop's QN net that leads to scan_out).
proc scan_chain_trace {block index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    error "chain $index: scan_in or scan_out port missing or unconnected"
  }
  set net [$in_port getNet]
  set flops {}
  set head_net ""
  set limit [llength [$block getInsts]]
  while {1} {
    set scan_inputs {}
    set tail ""
    foreach entry [scan_buffer_fanout $net] {
      lassign $entry term first
      if {[string match "*dbBTerm*" $term]} {
        if {$term eq $out_port} {
          set tail $first
        }
        continue
      }
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend scan_inputs $term
      }
    }
    if {$tail ne ""} {
      if {[llength $scan_inputs]} {
        error "chain $index: [$net getName] reaches scan_out and a scan input"
      }
      break
    }
    if {[llength $scan_inputs] != 1} {
      error "chain $index: [$net getName] reaches [llength $scan_inputs] scan inputs"
    }
    set si [lindex $scan_inputs 0]
    if {$head_net eq ""} {
      set head_net [$si getNet]
    }
    set flop [$si getInst]
    lappend flops $flop
    if {[llength $flops] > $limit} {
      error "chain $index does not end"
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index: [$flop getName] has no QN net"
    }
  }
  return [dict create flops $flops head_net $head_net tail_load $tail]
}

proc flop_distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# Each chain is taken leaf by leaf. Returns the buffers that may have lost their loads.
proc scan_chain_reorder {block index first_stage_pattern report} {
  set chain [scan_chain_trace $block $index]
  set flops [dict get $chain flops]
  # leaves, each with its flops' locations and centre
  set leaves [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend leaves [[[$flop findITerm CLK] getNet] getId] [list $flop $x $y]
  }
  set centres [dict create]
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  # nearest leaf next, nearest flop next inside it
  # The old last flop and its leaf stay last, so that the chain still ends beside its scan_out
  # port, which func times at 300 ps like any output.
  lassign [[lindex $flops 0] getLocation] here_x here_y
  set first_leaf [[[[lindex $flops 0] findITerm CLK] getNet] getId]
  set last_leaf [[[[lindex $flops end] findITerm CLK] getNet] getId]
  set order {}
  while {[dict size $centres]} {
    if {$first_leaf ne ""} {
      set leaf $first_leaf
      set first_leaf ""
    } elseif {[dict size $centres] == 1} {
      set leaf [lindex [dict keys $centres] 0]
    } else {
      set best ""
      dict for {candidate centre} $centres {
        if {$candidate eq $last_leaf} {
          continue
        }
        set distance [expr {abs([lindex $centre 0] - $here_x) + abs([lindex $centre 1] - $here_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set leaf $best
    }
    dict unset centres $leaf
    set members [dict get $leaves $leaf]
    while {[llength $members]} {
      set best_index 0
      set best_distance ""
      set position 0
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_index $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $members $best_index] flop here_x here_y
      lappend order $flop
      set members [lreplace $members $best_index $best_index]
    }
  }
  set last_flop [lindex $flops end]
  set order [concat [lsearch -all -inline -not -exact $order $last_flop] [list $last_flop]]
  if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  # steps between leaves, and link length from flop to flop, before and after
  set steps_before 0
  set steps_after 0
  set length_before 0
  set length_after 0
  foreach old [lrange $flops 0 end-1] old_next [lrange $flops 1 end] \
      new [lrange $order 0 end-1] new_next [lrange $order 1 end] {
    if {[[$old findITerm CLK] getNet] ne [[$old_next findITerm CLK] getNet]} {
      incr steps_before
    }
    if {[[$new findITerm CLK] getNet] ne [[$new_next findITerm CLK] getNet]} {
      incr steps_after
    }
    incr length_before [flop_distance $old $old_next]
    incr length_after [flop_distance $new $new_next]
  }
  # every scan input off its old net, and the buffers that fed them noted
  set touched {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    set driver [driver_inst [$si getNet]]
    if {$driver ne ""} {
      lappend touched $driver
    }
    $si disconnect
  }
  set tail [dict get $chain tail_load]
  set driver [driver_inst [$tail getNet]]
  if {$driver ne ""} {
    lappend touched $driver
  }
  $tail disconnect
  # restitched
  set previous [dict get $chain head_net]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
  }
  $tail connect $previous
  set dbu [$block getDbUnitsPerMicron]
  puts $report [format "chain %d: %d flops on %d leaves, steps between leaves %d before, %d after,\
    links %.0f um before, %.0f um after" $index [llength $flops] [dict size $leaves] \
    $steps_before $steps_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
  return $touched
}

# Buffers whose output lost its last load go, and so on up. They are taken out by the resizer,
# since a repair after cells destroyed through the database alone crashed on their stale pins.
# The resizer must have repaired once in the session (repair_design), or this stops with
# EST-0104.
proc remove_unloaded_buffers {candidates} {
  set removed 0
  while {[llength $candidates]} {
    set names {}
    set upstream {}
    foreach inst [lsort -unique $candidates] {
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        continue
      }
      set loaded 0
      set driver ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set driver [driver_inst [$iterm getNet]]
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getBTerms]]} {
            set loaded 1
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              set loaded 1
            }
          }
        }
      }
      if {!$loaded} {
        lappend names [$inst getName]
        if {$driver ne ""} {
          lappend upstream $driver
        }
      }
    }
    if {![llength $names]} {
      break
    }
    # an empty list would take out every buffer
    remove_buffers {*}$names
    foreach name $names {
      if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "buffer $name without loads was not removed"
      }
    }
    incr removed [llength $names]
    set candidates $upstream
  }
  return $removed
}

proc scan_chains_reorder_by_leaf {block report} {
  set first_stage_pattern {*stage1*}
  set touched {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend touched {*}[scan_chain_reorder $block $index $first_stage_pattern $report]
  }
  if {$index == 0} {
    error "no scan_in ports: no chain to reorder"
  }
  puts $report "buffers left without loads and removed: [remove_unloaded_buffers $touched]"
}

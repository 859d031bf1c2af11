# Timing and slew ECO on the routed top by threshold-voltage swaps, after the routed ECO's last round
# After the fourth round (run E12) one pin stood over the 80 ps slew limit at SS, and only just:
# partition_clock_branch_3_core_clk/A at 80.42 ps, on the partitions' clock trunk, where the
# branch buffer partition_clock_branch_0_core_clk (BUFx12 in L) drives 182 um of wire to two
# branch buffers (sign-off run F18). Another round of the routed ECO routes the whole top again.
# The kit's flavours of a cell (_R, _L, _SL) share its layout but for the implant layers, so a
# swap leaves every pin and wire in place and needs no new route, only a new GDS.
#
# ECO_SWAP_STEP=choose extracts the routed database ECO_SWAP_SOURCE. It first steps the cells on
# the paths that still miss setup at SS to a faster flavour, and those on paths that miss hold at
# FF to a slower one, where the other check leaves room (see below). Then, up to three times, it
# steps the driver of each pin over ECO_SWAP_SLEW_PS at the slow corner to its next faster
# flavour. Clock-network pins are held to the 50 ps clock limit (ECO_SWAP_CLOCK_SLEW_PS) instead.
# Clock buffers are included, and registers and clock gates keep their flavour. Setup at the slow
# corner and hold at both corners are timed before and after with each corner's own derates and
# scan_en at 0, as in func. If the swaps leave any of the three worse than before and below 0,
# the swaps of clock-network cells are undone, since they move clock arrivals, and then, if that
# is not enough, every swap: the stage keeps only a set of swaps that leaves no figure worse and
# below 0, and says which it kept. (Run K1's stage stopped with an error there instead, when a
# clock buffer's swap took hold at FF from -3.9 to -5.4 ps, and the target ended before the final
# database.) The stage fails if even the database without swaps times worse than before, which
# would mean the timing is not repeatable. The swaps go to ECO_SWAP_STEM_swaps.txt. Extraction
# drops the detailed router's patches from the database in memory, so ECO_SWAP_STEP=apply swaps
# them in the routed database in a session of its own and writes ECO_SWAP_STEM.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] timing_helpers.tcl]
set source $::env(ECO_SWAP_SOURCE)
set stem $::env(ECO_SWAP_STEM)
set step $::env(ECO_SWAP_STEP)
set swap_file $::env(RESULTS_DIR)/${stem}_swaps.txt
read_db $::env(RESULTS_DIR)/$source.odb
set block [ord::get_db_block]
set db [ord::get_db]

if {$step eq "apply"} {
  set swaps [open $swap_file]
  set count 0
  while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_slew_swap: no instance $name or cell $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $swaps
  puts "eco_slew_swap: $count cells swapped"
  write_db $::env(RESULTS_DIR)/$stem.odb
  file copy -force $::env(RESULTS_DIR)/$source.sdc $::env(RESULTS_DIR)/$stem.sdc
} elseif {$step ne "choose"} {
  error "eco_slew_swap: unknown step $step"
} else {
  set limit_ps [expr {[info exists ::env(ECO_SWAP_SLEW_PS)] ? $::env(ECO_SWAP_SLEW_PS) : 78.0}]
  set clock_limit_ps [expr {[info exists ::env(ECO_SWAP_CLOCK_SLEW_PS)] ?
    $::env(ECO_SWAP_CLOCK_SLEW_PS) : 50.0}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$stem.spef
  write_spef $spef
  read_routed_timing $spef
  source $::env(DERATE_TCL)
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }

  # worst slack in ps of a check at a corner with its own derates
  proc worst {corner check} {
    corner_derates $corner
    set ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "eco_slew_swap: no $check path at the $corner corner"
    }
    return [get_property [lindex $ends 0] slack]
  }
  proc figures {} {
    return [list [worst slow max] [worst slow min] [worst fast min]]
  }
  # the master of the cell's next flavour along steps (from, to, ...), or "" for none; registers
  # and clock gates keep theirs
  proc step_flavour {name steps} {
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
      return ""
    }
    foreach {from to} $steps {
      if {[string match *$from $name]} {
        set master [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
        return [expr {$master eq "NULL" ? "" : $master}]
      }
    }
    return ""
  }
  proc faster_master {name} {
    return [step_flavour $name {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
  }
  proc slower_master {name} {
    return [step_flavour $name {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
  }

  set report [open $::env(REPORTS_DIR)/${stem}_swap.rpt w]
  proc note {text} {
    global report
    puts "eco_slew_swap: $text"
    puts $report $text
  }
  set before [figures]
  set pins [slew_violators $limit_ps $clock_limit_ps]
  note [format "before: setup %.1f ps (slow), hold %.1f ps (slow) %.1f ps (fast), %d pins over %s ps (clock %s ps)" \
    {*}$before [llength $pins] $limit_ps $clock_limit_ps]
  set swap_list {}
  set original {}

  # Setup and hold misses left by the routed rounds, by swaps that need no new route
  # A cell on the worst path of an endpoint that misses setup at SS steps to its next faster
  # flavour where its output keeps 10 ps of hold slack at FF; a cell on the worst path of an
  # endpoint that misses hold at FF steps to its next slower flavour where its output keeps
  # 25 ps of setup slack at SS. Each corner's own derates, registers, clock gates and the clock
  # network aside. Up to four rounds of each.
  proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }
  # the worst slack in ps of an instance's outputs for a check, at the derates in force
  proc output_slack {cell check} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }
  # the instances on the worst path of each endpoint that misses the check at the corner
  proc cells_on_misses {corner check} {
    global missing_ends
    corner_derates $corner
    set cells {}
    set ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set missing_ends [llength $ends]
    foreach end $ends {
      foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell]} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
    return [dict values $cells]
  }
  foreach {check corner other room flavour} {max slow fast 10.0 faster min fast slow 25.0 slower} {
    for {set round 1} {$round <= 4} {incr round} {
      set candidates {}
      foreach cell [cells_on_misses $corner $check] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [on_clock_network $inst]} {
          continue
        }
        set master [${flavour}_master [[$inst getMaster] getName]]
        if {$master ne ""} {
          lappend candidates [list $cell $inst $master]
        }
      }
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      if {!$missing_ends} {
        note [format "%s round %d: no endpoint misses %s at the %s corner" $kind $round $kind $corner]
        break
      }
      if {![llength $candidates]} {
        note [format "%s round %d: %d endpoints miss at the %s corner, and no cell on their paths can step to a %s flavour" \
          $kind $round $missing_ends $corner $flavour]
        break
      }
      # the room at the other corner, with its own derates
      corner_derates $other
      set count 0
      foreach candidate $candidates {
        lassign $candidate cell inst master
        if {[output_slack $cell [expr {$check eq "max" ? "min" : "max"}]] < $room} {
          continue
        }
        set name [$inst getName]
        if {![dict exists $original $name]} {
          dict set original $name [[$inst getMaster] getName]
        }
        $inst swapMaster $master
        dict set swap_list $name [$master getName]
        incr count
      }
      note [format "%s round %d: %d endpoints miss at the %s corner, %d cells on their paths, %d to a %s flavour" \
        $kind $round $missing_ends $corner [llength $candidates] $count $flavour]
      if {$count == 0} {
        break
      }
    }
  }
  set timed [figures]
  note [format "after the setup and hold swaps: setup %.1f ps (slow), hold %.1f ps (slow) %.1f ps (fast), %d cells swapped" \
    {*}$timed [dict size $swap_list]]
  set pins [slew_violators $limit_ps $clock_limit_ps]

  for {set round 1} {$round <= 3 && [llength $pins]} {incr round} {
    set drivers {}
    foreach pin $pins {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
      }
    }
    set count 0
    dict for {name pin_name} $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set from [[$inst getMaster] getName]
      set master [faster_master $from]
      if {$master eq ""} {
        note "round $round: $name ($from) drives $pin_name, no faster flavour"
        continue
      }
      $inst swapMaster $master
      if {![dict exists $original $name]} {
        dict set original $name $from
      }
      dict set swap_list $name [$master getName]
      incr count
      note "round $round: $name $from to [$master getName], for $pin_name"
    }
    set pins [slew_violators $limit_ps $clock_limit_ps]
    if {$count == 0} {
      break
    }
  }
  set after [figures]
  note [format "after: setup %.1f ps (slow), hold %.1f ps (slow) %.1f ps (fast), %d pins over %s ps (clock %s ps), %d cells swapped" \
    {*}$after [llength $pins] $limit_ps $clock_limit_ps [dict size $swap_list]]

  # the figures that the swaps leave worse than before (by more than 0.01 ps) and below 0
  proc worse {before after} {
    set labels {}
    foreach label {setup_slow hold_slow hold_fast} was $before now $after {
      if {$now < 0 && $now < $was - 0.01} {
        lappend labels [format "%s from %.1f ps to %.1f ps" $label $was $now]
      }
    }
    return $labels
  }
  # undo the swaps of the cells that match the filter: all, or those on the clock network
  proc undo {which} {
    global block swap_list original
    set kept {}
    set undone 0
    dict for {name master_name} $swap_list {
      set inst [$block findInst $name]
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$which eq "all" || $on_clock} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
        incr undone
      } else {
        dict set kept $name $master_name
      }
    }
    set swap_list $kept
    return $undone
  }
  foreach which {clock all} {
    set misses [worse $before $after]
    if {![llength $misses]} {
      break
    }
    set undone [undo $which]
    set after [figures]
    note [format "the swaps take %s: %d swaps of %s cells undone, leaving %d; now setup %.1f ps (slow), hold %.1f ps (slow) %.1f ps (fast), %d pins over %s ps (clock %s ps)" \
      [join $misses ", "] $undone [expr {$which eq "all" ? "all" : "clock-network"}] \
      [dict size $swap_list] {*}$after [llength [slew_violators $limit_ps $clock_limit_ps]] \
      $limit_ps $clock_limit_ps]
  }
  close $report
  set misses [worse $before $after]
  if {[llength $misses]} {
    error "eco_slew_swap: with every swap undone, the timing is worse than before: [join $misses {, }]"
  }
  set swaps [open $swap_file w]
  dict for {name master} $swap_list {
    puts $swaps [list $name $master]
  }
  close $swaps
}

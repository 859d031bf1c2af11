# Slew ECO on the routed top by threshold-voltage swaps, after the routed ECO's last round
# After the fourth round (run E12) one pin stood over the 80 ps slew limit at SS, and only just:
# partition_clock_branch_3_core_clk/A at 80.42 ps, on the partitions' clock trunk, where the
# branch buffer partition_clock_branch_0_core_clk (BUFx12 in L) drives 182 um of wire to two
# branch buffers (sign-off run F18). Another round of the routed ECO routes the whole top again.
# The kit's flavours of a cell (_R, _L, _SL) share its layout but for the implant layers, so a
# swap leaves every pin and wire in place and needs no new route, only a new GDS.
#
# ECO_SWAP_STEP=choose extracts the routed database ECO_SWAP_SOURCE and, up to three times,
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
  proc faster_master {name} {
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
      return ""
    }
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
      if {[string match *$from $name]} {
        set master [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
        return [expr {$master eq "NULL" ? "" : $master}]
      }
    }
    return ""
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

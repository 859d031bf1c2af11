# Timing ECO on the routed database, by threshold-voltage swaps: the choice of swaps
# The kit's threshold-voltage flavours of a cell (_R, _L, _SL) share its layout except for the
# implant layers, so a swap leaves every pin and wire in place: the routed database needs no new
# routing, only a new GDS. The database is extracted and timed as sign-off times it, with the
# clocks propagated and the port delays from the mean clock arrival. Cells on the setup paths
# that miss (by less than a margin) step to the next faster flavour, round by round, and the
# drivers of pins over the slew limit do the same. Clock-tree cells are left alone. Hold is
# checked after the swaps, and the stage fails if they break it. A database with nothing to
# repair passes through unchanged.
#
# Extraction drops the detailed router's patches from the database in memory, so this session
# only chooses the swaps and writes them to 5_3_eco_swaps.txt. eco_apply.tcl applies them to the
# routed database in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]
read_db $::env(RESULTS_DIR)/5_2_route.odb

# Extracted parasitics and the constraints with the tree
# The SDC's set_load is timed wrongly until the SPEF is read again, so it is read twice.
set spef $::env(OBJECTS_DIR)/5_3_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_routed_timing $spef

# func: scan_en at 0, as sign-off times it
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  set_case_analysis 0 $scan_enable
}

# setup margin over sign-off's 0, in ps
set margin 2.0
set block [ord::get_db_block]
set db [ord::get_db]

# The next faster flavour of a cell, or "" for the fastest
proc faster_master {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      set master [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        return $master
      }
      return ""
    }
  }
  return ""
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swap_list {}
# A cell whose output has less than 10 ps of hold slack keeps its flavour, since a faster one
# would take that slack. Without this guard the top's swaps took hold from -7.1 ps to -18.2 ps at
# the fast corner (run P9).
proc hold_tight {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 10.0} {
      return 1
    }
  }
  return 0
}

proc swap_faster {inst} {
  global swap_list
  if {[on_clock_net $inst] || [hold_tight $inst]} {
    return 0
  }
  set master [faster_master [[$inst getMaster] getName]]
  if {$master eq ""} {
    return 0
  }
  $inst swapMaster $master
  dict set swap_list [$inst getName] [$master getName]
  return 1
}

proc setup_worst {} {
  return [sta::worst_slack_scene [sta::find_scene slow] max]
}

set report [open $::env(REPORTS_DIR)/5_3_eco_repair.rpt w]
set setup_before [setup_worst]
set slews_before [sta::max_slew_violation_count]
puts $report [format "before: setup WNS %s ps, %d endpoints, %d slew violations" \
  [sta::format_time $setup_before 1] [sta::endpoint_violation_count max] $slews_before]

# Hold before the swaps
# A routed database can come with hold misses of its own (the top's, run P9), so the swaps are
# held to not making hold worse: neither its worst slack nor its count of failing endpoints.
set hold_before [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], \
  [sta::worst_slack_scene [sta::find_scene fast] min])}]
set hold_count_before [sta::endpoint_violation_count min]

# Setup, round by round, on the worst path of every endpoint within the margin
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set worst [setup_worst]
  if {$worst >= $margin * 1e-12} {
    break
  }
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        dict set cells [sta::sta_to_db_inst $cell] 1
      }
    }
  }
  set count 0
  foreach inst [dict keys $cells] {
    if {[swap_faster $inst]} {
      incr count
    }
  }
  incr swapped $count
  puts $report [format "round %d: setup WNS %s ps, %d cells to a faster flavour" \
    $round [sta::format_time $worst 1] $count]
  if {$count == 0} {
    break
  }
}

# Slew: the driver of each pin over the limit, from the design-rule report
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set rule_report $::env(REPORTS_DIR)/5_3_eco_slew.rpt
  report_check_types -max_slew -violators > $rule_report
  set drivers {}
  foreach line [split [exec cat $rule_report] "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  set count 0
  foreach inst [dict keys $drivers] {
    if {[swap_faster $inst]} {
      incr count
    }
  }
  incr slew_swaps $count
  puts $report "slew round $round: [dict size $drivers] drivers, $count to a faster flavour"
  if {$count == 0} {
    break
  }
}

# Hold after the swaps, at both corners, in func
set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
set setup_after [setup_worst]
set slews_after [sta::max_slew_violation_count]
puts $report [format "after: setup WNS %s ps, %d endpoints, %d slew violations, hold WNS %s ps (slow) %s ps (fast)" \
  [sta::format_time $setup_after 1] [sta::endpoint_violation_count max] $slews_after \
  [sta::format_time $hold_slow 1] [sta::format_time $hold_fast 1]]
puts $report [format "%-34s %12d" "cells swapped for setup" $swapped]
puts $report [format "%-34s %12d" "cells swapped for slew" $slew_swaps]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_3_eco_repair.rpt]
set hold_after [expr {min($hold_slow, $hold_fast)}]
set hold_count_after [sta::endpoint_violation_count min]
if {($swapped + $slew_swaps) > 0 && $hold_after < 0
    && ($hold_after < $hold_before - 1e-13 || $hold_count_after > $hold_count_before)} {
  error "eco: the swaps leave hold at [sta::format_time $hold_after 1] ps on $hold_count_after endpoints,\
    against [sta::format_time $hold_before 1] ps on $hold_count_before before"
}

if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
report_stage 5_3_eco

# The swaps, one cell a line: instance, new cell
set swaps [open $::env(RESULTS_DIR)/5_3_eco_swaps.txt w]
dict for {name master} $swap_list {
  puts $swaps [list $name $master]
}
close $swaps

# Flat timing across the hierarchy, one corner a session
# The top's final netlist and the partition's final netlist are linked into one design, the top's
# parasitics are read for the top and the partition's for each of its eight copies (read_spef
# -path), and the top's constraints are read with the clocks propagated, their port delays counted
# from the mean clock arrival at the top's own registers, as at sign-off. The partitions' timing
# views play no part, so every path between a partition and the top is timed through both
# levels' own cells and wires. Run by the flow's stage machinery with the top's settings:
#   FLAT_CORNER     slow, typical or fast
#   HEAD_RESULTS    the partition's build folder (6_final.v and 6_final.spef)
# The worst paths go to REPORTS_DIR/flat_timing_CORNER.rpt, every failing endpoint to
# flat_timing_CORNER_violations.rpt and a summary line to the log. A negative setup or hold
# slack fails the run after the reports are written, as do a missing file, an unlinked instance
# and a copy without parasitics.

set corner $::env(FLAT_CORNER)
if {$corner ni {slow typical fast}} {
  error "flat_timing: FLAT_CORNER '$corner' is none of slow, typical, fast"
}
set ::SIGNOFF_ROLE $corner
set top_results $::env(RESULTS_DIR)
set head_results $::env(HEAD_RESULTS)
foreach file [list $top_results/6_final.v $top_results/6_final.spef \
    $head_results/6_final.v $head_results/6_final.spef] {
  if {![file exists $file]} {
    error "flat_timing: $file is missing"
  }
}

# Libraries of the corner: the kit's cells and the partition's macros, not the partition's views
set libraries {}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {![string match *das_head_* [file tail $library]]} {
    lappend libraries $library
  }
}
lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
foreach library $libraries {
  read_liberty $library
}

read_verilog $head_results/6_final.v
read_verilog $top_results/6_final.v
link_design mezdra_das

set heads [get_cells -quiet u_head_*]
if {[llength $heads] != 8} {
  error "flat_timing: [llength $heads] partition copies linked, not 8"
}

# Parasitics, then the constraints, then the parasitics again: port delays count from the mean
# clock arrival, and the SDC's set_load is timed wrongly until the SPEF is read once more.
proc read_parasitics {top_results head_results heads} {
  read_spef $top_results/6_final.spef
  foreach head $heads {
    read_spef -path [get_full_name $head] $head_results/6_final.spef
  }
}
read_parasitics $top_results $head_results $heads
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the top's own registers, as at sign-off,
# where the partitions are timing views and their registers take no part in the mean. Linked
# flat, the SDC's at_mean_arrival would average over the partitions' registers too, about
# 70 ps later than the top's at the slow corner (run X7), and move every port's budget with
# them. A copy of the SDC reads flat_port_reference in its place: the rising-edge registers
# of the clock outside the partition copies, clock gates aside, their mean arrival midway
# between early and late, and the register nearest it as the reference pin.
proc flat_port_reference {clock} {
  set pins {}
  set total 0.0
  foreach pin [get_pins -quiet [all_registers -clock $clock -rise_clock $clock -edge_triggered \
      -clock_pins]] {
    set name [get_full_name $pin]
    if {[string match u_head_*/* $name]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "flat_timing: no clock arrival at $name ('$early', '$late')"
    }
    set time [expr {($early + $late) / 2.0}]
    lappend pins [list $name $time]
    set total [expr {$total + $time}]
  }
  if {![llength $pins]} {
    error "flat_timing: $clock reaches no register of the top"
  }
  set mean [expr {$total / [llength $pins]}]
  set best ""
  foreach entry [lsort -index 0 $pins] {
    lassign $entry name time
    if {$best eq "" || abs($time - $mean) < $best_off} {
      set best $name
      set best_off [expr {abs($time - $mean)}]
    }
  }
  puts [format "flat_timing: %s port reference: mean arrival %.1f ps over %d top registers, %s at %+.1f ps from it" \
    $clock $mean [llength $pins] $best [expr {[lindex [lsearch -exact -inline -index 0 $pins $best] 1] - $mean}]]
  set ::flat_port_mean($clock) $mean
  return [list -clock $clock -reference_pin [get_pins $best]]
}
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set references [regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[flat_port_reference \1]} constraints]
if {$references == 0} {
  error "flat_timing: the SDC calls no at_mean_arrival, so the port reference can't be set"
}
set flat_sdc $::env(OBJECTS_DIR)/flat_timing_$corner.sdc
file mkdir [file dirname $flat_sdc]
set copy [open $flat_sdc w]
puts $copy $constraints
close $copy
read_sdc $flat_sdc
read_parasitics $top_results $head_results $heads
# the mean over every register of each clock, the partitions' among them, for comparison
foreach clock [array names ::flat_port_mean] {
  puts [format "flat_timing: %s mean arrival over all registers, the partitions' among them: %.1f ps" \
    $clock [mean_clock_arrival $clock]]
}

# Every net of every copy must carry parasitics.
set report_file $::env(REPORTS_DIR)/flat_timing_$corner.rpt
set report [open $report_file w]
puts $report "Flat timing of mezdra_das with eight das_head copies, $corner corner, func"
puts $report ""
close $report
# The tree builder's dummy loads drive no net and carry no parasitics, and unused input ports
# have no wire, so only drivers with a loaded net count.
report_parasitic_annotation -report_unannotated > $report_file.annotation
set annotation [split [exec cat $report_file.annotation] "\n"]
# The report has two sections, each a count and then one driver a line: drivers with no
# parasitics, and drivers whose net lacks parasitics for some of its pins. Every driver of the
# second kind fails; one of the first fails if its net has a load.
set listed [dict create unannotated -1 partial -1]
set names [dict create unannotated 0 partial 0]
set section ""
set unannotated {}
set partial {}
set without_net 0
set without_load 0
foreach line $annotation {
  if {[regexp {^Found\s+(\d+)\s+unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set listed $section $count
  } elseif {[regexp {^Found\s+(\d+)\s+partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set listed $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict incr names $section
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    # a driver is a pin, or an input port of the top
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      # for an output with no net, such as a dummy load's, this gives the string NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL"} {
        set net ""
      }
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "flat_timing: unannotated driver '$name' is neither a pin nor a port"
    }
    if {![llength $net]} {
      incr without_net
    } elseif {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr without_load
    } else {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    error "flat_timing: unparsed line in report_parasitic_annotation: '$line'"
  }
}
foreach section {unannotated partial} {
  if {[dict get $listed $section] < 0} {
    error "flat_timing: no count of $section drivers in report_parasitic_annotation"
  }
  if {[dict get $names $section] != [dict get $listed $section]} {
    error "flat_timing: report_parasitic_annotation counts [dict get $listed $section] $section drivers and lists [dict get $names $section]"
  }
}
puts "flat_timing: [dict get $listed unannotated] unannotated drivers: $without_net drive no net, $without_load drive no load, [llength $unannotated] drive loads; [llength $partial] partially annotated"
if {[llength $unannotated]} {
  error "flat_timing: [llength $unannotated] loaded nets without parasitics, such as [lindex $unannotated 0] (see $report_file.annotation)"
}
if {[llength $partial]} {
  error "flat_timing: [llength $partial] drivers with parasitics for only some of their pins, such as [lindex $partial 0] (see $report_file.annotation)"
}

# every failing endpoint, for counting by kind
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $::env(REPORTS_DIR)/flat_timing_${corner}_violations.rpt
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format end >> $::env(REPORTS_DIR)/flat_timing_${corner}_violations.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} >> $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} >> $report_file

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [format "%s corner, setup WNS %s ps, hold WNS %s ps, %d setup and %d hold endpoints over" \
  $corner [sta::format_time $setup 1] [sta::format_time $hold 1] \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts "flat_timing: $summary"

# Verdict
# A design without a timed path gives a slack of about 1e30 s, which is no pass either.
if {$setup > 1.0 || $hold > 1.0} {
  puts "FAIL flat_timing: no setup or no hold path timed at the $corner corner"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat_timing: $summary"
  exit 1
}
puts "PASS flat_timing: $summary"

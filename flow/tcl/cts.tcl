# Clock tree, SRAM clocks, timing repair at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc

# The platform estimates clock wire at 51 ohm/um. The trunk runs on M5 and above, where it is
# nearer 19 ohm/um, so the tree is built and timed with the layer's own values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from the registers that the
# SRAMs exchange data with. Their clock pins are detached here, and each one is hung on the
# register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set is_sram 0
  foreach pattern [env_var_or_empty CTS_SRAM_MASTERS] {
    if {[string match $pattern [$master getName]]} {
      set is_sram 1
    }
  }
  if {!$is_sram} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getNet] eq "NULL" || $port eq "" || ![get_property [lindex $port 0] is_clock]} {
      continue
    }
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "SRAM clock pins detached: [expr {[llength $sram_clocks] / 2}]"

# Root clock gate
# The partition's wrapper instantiates the kit's smallest ICG. It drove 101 ps of slew into the
# first tree buffer at the slow corner (run C1), against 50 ps on clock nets, so the tree is
# built below a stronger gate of the same function. The top has no root gate.
set root_gates {das_head {u_clock_gate.u_icg ICGx4_ASAP7_75t_L}}
if {[dict exists $root_gates [$block getName]]} {
  lassign [dict get $root_gates [$block getName]] root_name root_cell
  set root_gate [$block findInst $root_name]
  set root_master [[ord::get_db] findMaster $root_cell]
  if {$root_gate eq "NULL" || $root_master eq "NULL"} {
    error "root clock gate $root_name or cell $root_cell not found"
  }
  puts "Root clock gate $root_name: [[$root_gate getMaster] getName] to $root_cell"
  $root_gate swapMaster $root_master
}

# Hardened partitions among the clock sinks
# At a level with partitions, their clock pins come off the tree builder's nets and the large
# clock gates are split by cluster (flow/tcl/cts_partitions.tcl, whose head says why).
source [file join [file dirname [info script]] cts_partitions.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
set partition_report [open $::env(REPORTS_DIR)/4_cts_register_branch.rpt w]
set partition_clocks [partition_clock_pins_detach $block]
if {[llength $partition_clocks]} {
  # each copy of a gate clocks at most 24 registers, as the miss arbiter's gates do unsplit
  clone_clock_gates $block 24 ICGx4_ASAP7_75t_L $partition_report
  # The copies' enable and scan enable nets now reach over each gate's whole register group.
  # Without wire parasitics the repair saw 8 of them (run R1) and left up to 919 ps of slew.
  estimate_parasitics -placement
  repair_design
} else {
  puts $partition_report "no partition among the clock sinks"
}

# Clock tree
set cts_arguments {-sink_clustering_enable -repair_clock_nets}
if {[env_var_exists_and_non_empty CTS_BUF_LIST]} {
  lappend cts_arguments -buf_list $::env(CTS_BUF_LIST)
}
# Double spacing on the root nets only at a level with partitions. With the default rule on half
# of the top's 2,642 clock nets, the global router took it off one net at a time and began its
# overflow passes again after each, and had not converged after 3 h 40 min (run P6).
if {[llength $partition_clocks]} {
  lappend cts_arguments -apply_ndr root_only
}
clock_tree_synthesis {*}$cts_arguments

# SRAM clock pins on the register tree
# Each pin gets a copy of the leaf buffer nearest to it, driven from that buffer's input net, so
# the SRAM is clocked about when those registers are. Only buffers are followed from the pin's
# old net: a clock gate below it belongs to other registers.
set sram_index 0
foreach {iterm root_net} $sram_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set cell [get_lib_cells -quiet */[[$load_inst getMaster] getName]]
      if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
        continue
      }
      set output_net ""
      foreach output [$load_inst getITerms] {
        if {[$output isOutputSignal]} {
          set output_net [$output getNet]
        }
      }
      if {$output_net eq "" || $output_net eq "NULL"} {
        continue
      }
      lappend pending $output_net
      set drives_register 0
      foreach sink [$output_net getITerms] {
        set sink_master [[$sink getInst] getMaster]
        set sink_port [get_lib_pins -quiet */[$sink_master getName]/[[$sink getMTerm] getName]]
        if {![$sink_master isBlock] && $sink_port ne ""
            && [get_property [lindex $sink_port 0] is_register_clock]} {
          set drives_register 1
        }
      }
      if {!$drives_register} {
        continue
      }
      lassign [$load_inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $load_inst
        set nearest_distance $distance
        set nearest_input $net
      }
    }
  }
  set sram_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$nearest eq ""} {
    puts "SRAM clock $sram_name: no leaf buffer below [$root_net getName], reconnected to it"
    $iterm connect $root_net
    continue
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$sram_index]
  set clock_net [odb::dbNet_create $block sram_clock_$sram_index]
  $clock_net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $nearest_input
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $clock_net
    }
  }
  $iterm connect $clock_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock $sram_name: buffer beside [$nearest getName]\
    ([expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] um away)"
  incr sram_index
}

# Legalization of the tree
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement

# Ungated branch
# The tree builder balances the registers that bypass the root clock gate against the whole gated
# tree with a chain of delay buffers, and overshoots: in run C1 the ungated port registers were
# clocked about 65 ps after the mean of the port registers at the slow corner, and sign-off holds
# every port register within 45.5 ps of that mean. Buffers are taken off the front of the chain
# until the ungated port registers' mean arrival is nearest the gated ones'. Port registers are
# those that an input port other than a clock reaches, and those that reach an output port.
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc port_register_clock_pins {} {
  set clock_ports [clock_port_names]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Registers reached from the clock port through buffers and inverters alone, and the run of
# buffers with a single load that starts their branch at the port
proc ungated_branch {block} {
  set registers {}
  set driver [dict create]
  set pending {}
  foreach port_name [clock_port_names] {
    set term [$block findBTerm $port_name]
    if {$term ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      set port [lindex [get_lib_pins -quiet */[$master getName]/[[$load getMTerm] getName]] 0]
      if {$port ne "" && ![$master isBlock] && [get_property $port is_register_clock]} {
        lappend registers $load
        dict set driver $inst $net
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set driver $inst $net
          lappend pending [$output getNet]
        }
      }
    }
  }
  set chain {}
  if {[llength $registers]} {
    # path from one ungated register up to the port, then read from the port down
    set register [[lindex $registers 0] getInst]
    set path {}
    set net [dict get $driver $register]
    while {1} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "" || ![dict exists $driver $source]} {
        break
      }
      set path [linsert $path 0 $source]
      set net [dict get $driver $source]
    }
    foreach inst $path {
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      set output_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {![get_property $cell is_buffer] || [llength [$output_net getITerms]] != 2} {
        break
      }
      lappend chain $inst
    }
  }
  return [list $chain $registers]
}

proc buffer_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# A buffer comes off by moving its loads to its input net.
proc remove_clock_buffer {block inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Only a level with a root clock gate has an ungated branch to balance. At the top, whose
# registers hang on the clock port directly, the chain at the port is the trunk itself.
set balance_report [open $::env(REPORTS_DIR)/4_cts_ungated_branch.rpt w]
if {![dict exists $root_gates [$block getName]]} {
  puts $balance_report "no root clock gate: nothing to balance"
} else {
  set_propagated_clock [all_clocks]
  lassign [ungated_branch $block] ungated_chain ungated_pins
  # In func the scan enable holds 0, so the scan inputs reach only the chains' first flops.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }
  set port_pins [port_register_clock_pins]
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }
  set ungated_port_pins {}
  set gated_port_pins {}
  set ungated_iterms {}
  foreach iterm $ungated_pins {
    dict set ungated_iterms $iterm 1
  }
  foreach pin $port_pins {
    if {[dict exists $ungated_iterms [sta::sta_to_db_pin $pin]]} {
      lappend ungated_port_pins $pin
    } else {
      lappend gated_port_pins $pin
    }
  }
  puts $balance_report "port registers: [llength $port_pins], ungated [llength $ungated_port_pins]"
  puts $balance_report "ungated branch: [llength $ungated_pins] registers, chain of [llength $ungated_chain] buffers"
  # One buffer comes off at a time, with the step measured as the chain's mean buffer delay, until
  # the ungated mean is within half a step of the gated one.
  if {[llength $ungated_port_pins] && [llength $gated_port_pins] && [llength $ungated_chain] > 1} {
    while {1} {
      set gated_mean [mean_arrival $gated_port_pins]
      set ungated_mean [mean_arrival $ungated_port_pins]
      set step [expr {([get_property [buffer_input_pin [lindex $ungated_chain end]] arrival_max_rise] \
        - [get_property [buffer_input_pin [lindex $ungated_chain 0]] arrival_max_rise]) \
        / ([llength $ungated_chain] - 1)}]
      puts $balance_report [format "gated port registers %.1f ps, ungated %.1f ps, %.1f ps a buffer" \
        $gated_mean $ungated_mean $step]
      if {$ungated_mean - $gated_mean < $step / 2 || [llength $ungated_chain] < 3} {
        break
      }
      set inst [lindex $ungated_chain 0]
      set ungated_chain [lrange $ungated_chain 1 end]
      puts $balance_report "removed [$inst getName]"
      remove_clock_buffer $block $inst
      estimate_parasitics -placement
    }
    puts $balance_report [format "all port registers %.1f ps" [mean_arrival $port_pins]]
  } else {
    puts $balance_report "nothing to balance"
  }
}
close $balance_report
puts [exec cat $::env(REPORTS_DIR)/4_cts_ungated_branch.rpt]

# Partition clock trunk and the registers' delay, at a level with partitions
if {[llength $partition_clocks]} {
  partition_clock_trunk $block $partition_clocks $partition_report
}
close $partition_report
puts [exec cat $::env(REPORTS_DIR)/4_cts_register_branch.rpt]
if {[llength $partition_clocks]} {
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
  repair_design
  # scan chains taken leaf by leaf (flow/tcl/scan_reorder.tcl, whose head says why)
  set scan_report [open $::env(REPORTS_DIR)/4_cts_scan_reorder.rpt w]
  scan_chains_reorder_by_leaf $block $scan_report
  close $scan_report
  puts [exec cat $::env(REPORTS_DIR)/4_cts_scan_reorder.rpt]
  # the new links are nets that no repair has seen
  estimate_parasitics -placement
  repair_design
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
}

# Constraints with the tree
# Port delays count from the registers' mean clock arrival, which exists only now, so the SDC
# is read again with the clocks propagated. scan_en stays free, as in placement.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SDC_FILE)

# Hold margin at the partitions' inputs, for the flow only
# After run P9, flat timing at the fast corner found the partitions' edge registers 29 to 31 ps
# worse than sign-off did with the views (u_head_3/smp_data[46]: +14.2 ps with the views,
# -16.7 ps flat, run X1). Part of it is that a view holds each input's hold check as one number,
# which the top's derates on cell and net delays do not reach, while flat timing derates the
# clock and data paths inside the partition too; the rest is not explained. The spine's paths into the partitions keep 190 ps of setup
# slack or more at the slow corner, so hold is repaired there with 30 ps more. The uncertainty
# goes to the partitions' clock pins and so reaches only their input checks. It is written into
# 4_cts.sdc for the global route's repair; sign-off reads the SDC itself and does not see it.
set partition_hold_margin 30
set partition_clock_pins [get_pins -quiet u_head_*/core_clk]
if {[llength $partition_clocks] && [llength $partition_clock_pins] != 8} {
  error "cts: [llength $partition_clock_pins] partition clock pins, expected 8"
}
if {[llength $partition_clock_pins]} {
  # the SDC's 8 ps of hold uncertainty on core_clk, and the margin
  set hold_uncertainty [expr {8 + $partition_hold_margin}]
  set_clock_uncertainty -hold $hold_uncertainty $partition_clock_pins
  puts "cts: hold uncertainty $hold_uncertainty ps at [llength $partition_clock_pins] partition clock pins"
}

# Timing repair
# Both corners are loaded, so setup is repaired at the slow corner and hold at the slow and fast
# ones. Setup is repaired with scan_en held at 0, as in func. Left free, the enable's buffer
# chain to every scan flop (2.6 ns deep after placement) would be timed at 909 ps, but it
# switches only in shift, at 10 ns. Hold is repaired with it free, so the shift paths get their
# buffers too.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  set_case_analysis 0 $scan_enable
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
report_checks -path_delay min -group_path_count 500 -sort_by_slack -format end \
  > $::env(REPORTS_DIR)/4_cts_hold_before_repair.rpt
# Nearly every scan link at the top needs a hold buffer, since neighbours in a chain hang on
# different leaves of the tree. With the resizer's default cap of 20% more cells, hold repair
# stopped at -53 ps after 12,720 buffers (run T2), so a level with partitions may add 40%.
set hold_arguments {}
if {[llength $partition_clocks]} {
  lappend hold_arguments -max_buffer_percent 40
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_arguments -verbose

# Legalization
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# SRAM clock arrival against the registers, late arrivals at the slow corner
set arrival_report [open $::env(REPORTS_DIR)/4_cts_sram_clock.rpt w]
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend register_arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts $arrival_report [format "%-48s %8.1f" "registers, mean clock arrival (ps)" $register_mean]
for {set index 0} {$index < $sram_index} {incr index} {
  foreach pin [get_pins -of_objects [get_nets sram_clock_$index] -filter "direction == input"] {
    puts $arrival_report [format "%-48s %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
close $arrival_report

report_stage 4_cts

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc

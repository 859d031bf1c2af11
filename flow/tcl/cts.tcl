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

# Clock tree
set cts_arguments {-sink_clustering_enable -repair_clock_nets}
if {[env_var_exists_and_non_empty CTS_BUF_LIST]} {
  lappend cts_arguments -buf_list $::env(CTS_BUF_LIST)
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

# Constraints with the tree
# Port delays count from the registers' mean clock arrival, which exists only now, so the SDC
# is read again with the clocks propagated. scan_en stays free, as in placement.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SDC_FILE)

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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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

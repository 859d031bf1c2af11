# Timing, design rule and clock reports of a stage, in func

# Extracted parasitics at both corners and the constraints with the tree built
# Port delays count from the mean clock arrival, so the parasitics are read before the SDC, and
# the SDC's set_load is timed wrongly until the SPEF is read again, so it is read twice.
proc read_routed_timing {spef} {
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)

  # The flow leaves scan_en free so that repair sees the shift paths. The reports hold it at 0,
  # as func and sign-off do.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }

  # Paths
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end \
    > $reports/${stage}_setup_endpoints.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${stage}_setup_paths.rpt
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -format end \
      > $reports/${stage}_hold_endpoints_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} > $reports/${stage}_hold_paths_$scene.rpt
  }

  # Slew, capacitance and fanout
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_design_rules.rpt

  # Clock tree
  set clock_report $reports/${stage}_clock.rpt
  file delete $clock_report
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene >> $clock_report
    report_clock_skew -setup -scenes $scene >> $clock_report
    report_clock_skew -hold -scenes $scene >> $clock_report
  }

  # Summary
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [format "%-34s %12s" Figure Value]
  foreach {name scene check} {
    "setup WNS, slow (ps)" slow max
    "hold WNS, slow (ps)" slow min
    "hold WNS, fast (ps)" fast min
  } {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $check]
    puts $summary [format "%-34s %12s" $name [sta::format_time $slack 1]]
  }
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  puts $summary [format "%-34s %12s" "setup TNS, slow (ps)" [sta::format_time $tns 1]]
  puts $summary [format "%-34s %12d" "setup violating endpoints" [sta::endpoint_violation_count max]]
  puts $summary [format "%-34s %12d" "hold violating endpoints" [sta::endpoint_violation_count min]]
  puts $summary [format "%-34s %12d" "max slew violations" [sta::max_slew_violation_count]]
  puts $summary [format "%-34s %12d" "max capacitance violations" [sta::max_capacitance_violation_count]]
  puts $summary [format "%-34s %12d" "max fanout violations" [sta::max_fanout_violation_count]]
  puts $summary [format "%-34s %12.1f" "cell area (um2)" [expr {[rsz::design_area] * 1e12}]]
  puts $summary [format "%-34s %12.1f" "utilization (%)" [expr {[rsz::utilization] * 100}]]
  close $summary

  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }
  puts [exec cat $reports/${stage}_summary.rpt]
}

# Final database, netlist, parasitics and timing at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]
read_db $::env(RESULTS_DIR)/5_3_eco.odb

# Supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Layout views
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v

# Extraction
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints as sign-off reads them
# Port delays count from the mean clock arrival, so the parasitics are read before the SDC.
# The SDC's set_load is then timed wrongly until the SPEF is read again, so it is read twice.
# scan_en is held at 0 by the SDC here, as in func.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Reports
report_stage 6_final
utl::redirectFileBegin $::env(REPORTS_DIR)/6_final_cell_usage.rpt
report_cell_usage
utl::redirectFileEnd

# Hold of the shift paths
# report_stage leaves scan_en free, so the scan chains' hold paths are timed at the core clock.
set summary [open $::env(REPORTS_DIR)/6_final_summary.rpt a]
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -format end \
    > $::env(REPORTS_DIR)/6_final_hold_scan_free_$scene.rpt
  set slack [sta::worst_slack_scene [sta::find_scene $scene] min]
  puts $summary [format "%-34s %12s" "hold WNS, scan_en free, $scene (ps)" [sta::format_time $slack 1]]
}
close $summary

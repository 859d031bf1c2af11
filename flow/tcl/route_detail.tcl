# Filler cells and detailed route
# The stage reads 5_1_grt and writes 5_2_route; the top's routed ECO (eco_route.tcl) gives other
# names in ROUTE_SOURCE and ROUTE_RESULT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]
set source 5_1_grt
set result 5_2_route
if {[info exists ::env(ROUTE_SOURCE)]} {
  set source $::env(ROUTE_SOURCE)
  set result $::env(ROUTE_RESULT)
}
read_db $::env(RESULTS_DIR)/$source.odb
read_sdc $::env(RESULTS_DIR)/$source.sdc

if {![grt::have_routes]} {
  error "detailed route: $source.odb holds no global route"
}

# Filler cells
# The decap cells carry M1 obstructions, so they go in before the router, which then keeps its
# wires and vias clear of them. Placed after routing, they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Detailed route
set drc_report $::env(REPORTS_DIR)/${result}_drc.rpt
file delete $drc_report
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $drc_report -verbose 1

# Violations
# The router's count and its report must agree, and both must be zero.
set violations [drt::detailed_route_num_drvs]
if {![file exists $drc_report]} {
  error "detailed route: no DRC report"
}
set reported [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
if {$reported != $violations} {
  error "detailed route: $violations violations counted, $reported in $drc_report"
}
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/${result}_failed.odb
  error "detailed route: $violations violations remain (see $drc_report)"
}
if {![design_is_routed]} {
  error "detailed route: unrouted nets remain"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${result}_antennas.rpt]
if {$antenna_nets > 0} {
  error "detailed route: $antenna_nets nets break the antenna rules"
}

write_db $::env(RESULTS_DIR)/$result.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$result.sdc

# Reports on extracted parasitics
# Extraction drops the router's patches from the database, so it runs only after the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/$result.spef
write_spef $spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
report_stage $result
set summary [open $::env(REPORTS_DIR)/${result}_summary.rpt a]
puts $summary [format "%-34s %12d" "detailed route violations" $violations]
puts $summary [format "%-34s %12d" "antenna violations" $antenna_nets]
close $summary

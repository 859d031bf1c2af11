# Timing-driven placement, design repair, legalization
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb

# Constraint checks
# The stage reads the source SDC itself, not the copy that earlier stages wrote, so a name in it
# that matches nothing on the scan netlist stops the stage, as does an endpoint without a
# constraint, which would never be repaired.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found.*$} $sdc_messages unmatched]} {
  error "SDC matches nothing: $unmatched"
}

# check_setup also lists endpoints that only a set_max_delay times (the reset synchronizers' first
# stages at the top), so an endpoint with a finite slack counts as constrained.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_report [utl::redirectStringEnd]
puts $setup_report
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match *unconstrained* $section]} {
      error "check_setup: $section"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
      set object [get_ports $endpoint]
    }
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || $slack > 1e29} {
      error "check_setup: unconstrained endpoint $endpoint"
    }
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Global placement
# Synthesis buffers go first, so timing-driven placement sees the real drivers. Every port gets a
# buffer at the edge, since the spine drives and loads it from outside.
remove_buffers
buffer_ports
set placement_modes {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_modes -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Scan enable
# The SDC holds scan_en at 0 in func, which keeps its thousands of loads out of timing-driven
# placement (whose buffering stopped on it at the top with RSZ-2008). Repair would then leave
# them on one unbuffered net, so the flow sets it free here, and the enable gets its buffers.
unset_case_analysis [get_ports scan_en]

# Design repair
# Slew and capacitance are repaired to 20% under the limits, since estimated placement wires are
# shorter than routed ones.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
  [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
  [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Legalization
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supply check
# Buffers from placement and repair join the supply nets here.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Reports at the slow corner
# The reports are in func, with scan_en held at 0 as the SDC and sign-off hold it. The SDC for
# the next stages leaves it free, so they repair shift paths too.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end \
  > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_place_design_rules.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
unset_case_analysis [get_ports scan_en]

write_db $::env(RESULTS_DIR)/3_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc

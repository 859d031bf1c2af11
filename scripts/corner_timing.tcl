# Setup, hold and slew of a routed level with each corner's own derates
# The flow loads the slow and fast corners in one session, where every path carries the slow
# corner's late derate and the fast corner's early one (derate.tcl). Sign-off times one corner a
# session with that corner's derates. This report sets the derates of one corner at a time on the
# flow's extracted parasitics, with scan_en at 0 as in func.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow tcl stage_reports.tcl]
source [file join [file dirname [info script]] .. flow tcl timing_helpers.tcl]
set stem [file rootname $::env(CHECK_DB)]
read_db $::env(CHECK_DB)
read_routed_timing $stem.spef
source $::env(DERATE_TCL)
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  set_case_analysis 0 $scan_enable
}

proc misses {corner check} {
  set ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set worst [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  puts [format "corner_timing: %-5s %-5s %6d endpoints, worst %s ps" $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] [llength $ends] $worst]
  foreach end [lrange $ends 0 9] {
    puts [format "corner_timing:   %8.1f  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}

corner_derates slow
misses slow max
misses slow min
corner_derates fast
misses fast min
puts "corner_timing: pins over the slew limit at the slow corner: [sta::max_slew_violation_count]"

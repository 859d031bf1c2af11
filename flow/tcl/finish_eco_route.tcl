# Final stage of the top from its routed ECO
# finish.tcl reads the swaps' database (5_3_eco); the top's final takes the routed ECO's
# (5_4_eco_route, or FINAL_SOURCE) in its place. finish.tcl stays as the partition's stage runs it, so that the
# partition's final database and GDS are not built again.
set ::final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_4_eco_route"}]
rename read_db read_db_as_named
proc read_db {args} {
  read_db_as_named {*}[string map [list 5_3_eco.odb $::final_source.odb] $args]
}
source [file join [file dirname [info script]] finish.tcl]

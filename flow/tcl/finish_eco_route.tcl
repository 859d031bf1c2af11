# Final stage of the top from its routed ECO
# finish.tcl reads the swaps' database (5_3_eco); the top's final takes the routed ECO's
# (5_4_eco_route) in its place. finish.tcl stays as the partition's stage runs it, so that the
# partition's final database and GDS are not built again.
rename read_db read_db_as_named
proc read_db {args} {
  read_db_as_named {*}[string map {5_3_eco.odb 5_4_eco_route.odb} $args]
}
source [file join [file dirname [info script]] finish.tcl]

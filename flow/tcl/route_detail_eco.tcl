# Detailed route of the top's routed ECO
# After a routed ECO the router can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch (runs E7 and E8); with that net's wires taken off it routed (run E7b). On
# that stop the pin's net loses its wires and the route starts again, twice at most. The
# partition's detailed route runs route_detail.tcl alone.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route_once {*}$args} route_error]} {
      return
    }
    # The error carries only its number; the pin is named in the stage's log.
    set pin_name ""
    set log_file $::env(LOG_DIR)/$::env(ROUTE_RESULT).log
    if {[regexp {DRT-1231} $route_error] && [file exists $log_file]} {
      foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log_file]] {
        set pin_name $name
      }
    }
    if {$attempt > 2 || $pin_name eq ""} {
      error $route_error
    }
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "detailed route: $route_error; instance $inst_name not found"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    puts "detailed route: DRT-1231 at $pin_name, wires of [$net getName] taken off, attempt [expr {$attempt + 1}]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
source [file join [file dirname [info script]] route_detail.tcl]

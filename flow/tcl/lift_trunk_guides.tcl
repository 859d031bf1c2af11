# Clock trunk guides lifted onto the level's assigned trunk layers, between global and detailed
# route
# The global router keeps a trunk net in its clock range until layer assignment finds no free
# track there for an edge. It then puts that edge on a lower layer without a message (run G4).
# This step takes each such guide that spans more than one gcell and puts it on the lowest
# assigned layer of the same direction. M2 and M4 go to M6 in the partition, and M3 goes to M5.
# It keeps a stack of one-gcell guides from the old layer up to the new one at each end, so the
# guide still meets the guides and pins that it met before. The detailed router then routes the
# trunk on the assigned layers where it finds room.
# Not yet part of the build: run G5 ran it by hand on a global-route database of the partition,
# through the flow's stage machinery:
#   LIFT_SOURCE   database and SDC to read, without extension (a 5_1_grt)
#   LIFT_RESULT   database and SDC to write, without extension
# The trunk nets and their layers come from scripts/clock_layers.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LIFT_SOURCE).odb
read_sdc $::env(LIFT_SOURCE).sdc
set ::env(CLOCK_LAYERS_STEP) restrict
source $::env(PROJECT_ROOT)/scripts/clock_layers.tcl

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set first [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set last [[$tech findLayer [lindex $trunk_layers end]] getRoutingLevel]
proc layer_at {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return $layer
    }
  }
  error "lift_trunk_guides: no routing layer at level $level"
}

set lifted 0
set lifted_um 0.0
foreach name $trunk_nets {
  set net [$block findNet $name]
  # wire guides below the trunk layers that span more than one gcell; a via guide names the
  # layer above its own
  set todo {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] >= $first} {
      continue
    }
    if {[$guide getViaLayer] ne "NULL" && [[$guide getViaLayer] getName] ne [$layer getName]} {
      continue
    }
    set box [$guide getBox]
    if {max([$box dx], [$box dy]) <= 1.5 * min([$box dx], [$box dy])} {
      continue
    }
    lappend todo $guide
  }
  foreach guide $todo {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set direction [$layer getDirection]
    set target ""
    for {set l $first} {$l <= $last} {incr l} {
      if {[[layer_at $l] getDirection] eq $direction} {
        set target [layer_at $l]
        break
      }
    }
    if {$target eq ""} {
      continue
    }
    set box [$guide getBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set cell [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$direction eq "HORIZONTAL"} {
      set ends [list [list $x1 $y1 [expr {$x1 + $cell}] $y2] [list [expr {$x2 - $cell}] $y1 $x2 $y2]]
    } else {
      set ends [list [list $x1 $y1 $x2 [expr {$y1 + $cell}]] [list $x1 [expr {$y2 - $cell}] $x2 $y2]]
    }
    odb::dbGuide_create $net $target $target [odb::new_Rect $x1 $y1 $x2 $y2] 0
    foreach end $ends {
      set end_box [odb::new_Rect {*}$end]
      for {set l $level} {$l < [$target getRoutingLevel]} {incr l} {
        odb::dbGuide_create $net [layer_at $l] [layer_at [expr {$l + 1}]] $end_box 0
      }
    }
    set lifted_um [expr {$lifted_um + (max($x2 - $x1, $y2 - $y1) - $cell) / double($dbu)}]
    odb::dbGuide_destroy $guide
    incr lifted
  }
}
puts [format "lift_trunk_guides: %d guides, %.1f um lifted onto %s" $lifted $lifted_um \
  [join $trunk_layers -]]
write_db $::env(LIFT_RESULT).odb
write_sdc -no_timestamp $::env(LIFT_RESULT).sdc

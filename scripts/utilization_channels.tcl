# Channels between the partition columns and the spine of the top

proc fail {text} {
  puts "FAIL utilization_channels: $text"
  exit 1
}

set maximum_channel 12.0
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set db_file $::env(RESULTS_DIR)/2_floorplan.odb
} else {
  fail "neither CHECK_DB nor RESULTS_DIR is set"
}
if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
puts "Database $db_file"

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

# Partitions
# The starting utilization of the partition itself is held by check_floorplan.tcl on the
# partition's database. Here the eight das_head instances are hard macros.
set heads {}
for {set head 0} {$head < 8} {incr head} {
  set inst [$block findInst u_head_$head]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "das_head"} {
    fail "[$block getName] has no das_head instance u_head_$head"
  }
  if {![$inst isPlaced]} {
    fail "u_head_$head is not placed"
  }
  lappend heads $inst
}

# Columns and rows
# Heads 2c and 2c+1 form column c. Each column's east and west edges are taken over both its
# heads, so a head standing out of line narrows or widens the channel beside it.
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set north [lindex $heads [expr {2 * $column}]]
  set south [lindex $heads [expr {2 * $column + 1}]]
  set north_box [$north getBBox]
  set south_box [$south getBBox]
  if {[$north_box xMin] >= [$south_box xMax] || [$south_box xMin] >= [$north_box xMax]} {
    fail "u_head_[expr {2 * $column}] and u_head_[expr {2 * $column + 1}] do not share a column"
  }
  lappend columns [list \
    [expr {min([$north_box xMin], [$south_box xMin])}] \
    [expr {max([$north_box xMax], [$south_box xMax])}]]
}
set south_top [tcl::mathfunc::max {*}[lmap head {1 3 5 7} {[[lindex $heads $head] getBBox] yMax}]]
set south_bottom [tcl::mathfunc::min {*}[lmap head {1 3 5 7} {[[lindex $heads $head] getBBox] yMin}]]
set north_bottom [tcl::mathfunc::min {*}[lmap head {0 2 4 6} {[[lindex $heads $head] getBBox] yMin}]]
set north_top [tcl::mathfunc::max {*}[lmap head {0 2 4 6} {[[lindex $heads $head] getBBox] yMax}]]

set misses {}

# Spine
set spine [expr {$north_bottom - $south_top}]
puts "Spine: [um $spine] um between the rows"
if {$spine <= 0} {
  lappend misses "the rows overlap by [um [expr {-$spine}]] um"
}

# Channel widths
set widest 0
for {set column 1} {$column < 4} {incr column} {
  set west [lindex $columns [expr {$column - 1}]]
  set east [lindex $columns $column]
  set width [expr {[lindex $east 0] - [lindex $west 1]}]
  set widest [expr {max($widest, $width)}]
  set between "u_head_[expr {2 * $column - 2}]/[expr {2 * $column - 1}] and u_head_[expr {2 * $column}]/[expr {2 * $column + 1}]"
  puts "Channel $column: [um $width] um between $between"
  if {$width < 0} {
    lappend misses "columns overlap by [um [expr {-$width}]] um at channel $column"
  } elseif {$width > $maximum_channel * $dbu} {
    lappend misses "channel $column is [um $width] um wide"
  }

  # A plain channel holds no macro. The halo is not part of the channel: it is only a keep-out
  # for the top's rows.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "das_head"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [lindex $east 0] && [lindex $west 1] < [$box xMax]
        && [$box yMin] < $north_top && $south_bottom < [$box yMax]} {
      lappend misses "macro [$inst getName] ([[$inst getMaster] getName]) stands in channel $column"
    }
  }
}

foreach miss $misses {
  puts "Miss: $miss"
}
set summary [format "widest channel %s um, limit %.0f um; spine %s um" \
  [um $widest] $maximum_channel [um $spine]]
if {[llength $misses]} {
  fail "[llength $misses] misses, $summary"
}
puts "PASS utilization_channels: $summary"

# SLVT share of one level's standard cells

proc fail {text} {
  puts "FAIL slvt_share: $text"
  exit 1
}

set limit 32.0
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set db_file $::env(RESULTS_DIR)/6_final.odb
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
set design [$block getName]

# Cells by threshold flavour
# Taps, fillers, decaps and end caps have no logic and are left out. Macros are counted apart:
# at the top the das_head partitions are hard macros, and their cells are judged on the
# partition's own database.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set macros {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr macros $name
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  fail "$design in $db_file has no standard cells"
}

# Report
proc share {count} {
  global total
  format "%d (%.1f%%)" $count [expr {100.0 * $count / $total}]
}
puts "Database $db_file"
puts "Level $design: $total standard cells, LVT [share [dict get $counts L]],\
  RVT [share [dict get $counts R]], SLVT [share [dict get $counts SL]]"
puts "Left out: $physical taps, fillers and decaps"
dict for {name count} $macros {
  if {$name eq "das_head"} {
    puts "Left out: $count das_head partitions, hard macros at this level"
  } else {
    puts "Left out: $count $name macros"
  }
}

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "%s SLVT %.1f%% of %d cells, limit %.0f%%" $design $slvt $total $limit]
if {$slvt > $limit} {
  fail $summary
}
puts "PASS slvt_share: $summary"

# Standard-cell power of the workload's idle window against its load window

proc fail {text} {
  puts "FAIL idle_power: $text"
  exit 1
}

set limit 15.0
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set db_file $::env(RESULTS_DIR)/6_final.odb
} else {
  fail "neither CHECK_DB nor RESULTS_DIR is set"
}
foreach name {IDLE_POWER_DIR TYPICAL_LIB_FILES SET_RC_TCL} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set power_dir $::env(IDLE_POWER_DIR)
if {![file exists $power_dir/windows]} {
  fail "no $power_dir/windows; run scripts/idle_power.sh first"
}
set sdc_file [file rootname $db_file].sdc
if {![file exists $sdc_file]} {
  fail "no constraints $sdc_file beside the database"
}

# Typical corner
# Power is a typical-corner figure, and the macros have only typical views.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_file: $message"
}
set design [[ord::get_db_block] getName]
read_sdc $sdc_file
puts "Database $db_file, constraints $sdc_file"

# Parasitics
# Extracted parasitics where the level has them, placement estimates before routing
set spef_file [file rootname $db_file].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
  puts "Parasitics from $spef_file"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Instances in the dump
# The partition's netlist is timed once for each of the eight heads, with that head's activity.
switch $design {
  das_head {
    set prefixes [lmap head {0 1 2 3 4 5 6 7} {string cat u_head_$head .}]
  }
  mezdra_das {
    set prefixes [list ""]
  }
  default {
    fail "no testbench instance for $design"
  }
}

# Activity
# OpenSTA's read_vcd matches pins only, and an RTL dump holds nets, so it finds the ports and no
# register. idle_power_activity.py has turned each dump into a rate and a duty for every bit. A
# flop keeps the name of its RTL register bit, with a suffix from Yosys ($_DFF_P_ and the like),
# so the bit's figures go onto the flop's output. QN has the same rate and the opposite duty.
# Clock ports keep the SDC's clocks, and clock gates and macros are left to the tool.
set registers [lmap cell [all_registers -cells] {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  expr {[$master isBlock] || [string match ICG* [$master getName]] ? [continue] : $cell}
}]
set inputs [lmap port [all_inputs] {expr {[sta::is_clock_src [sta::get_port_pin $port]] ? [continue] : $port}}]
if {![llength $registers]} {
  fail "$design has no registers"
}

proc read_activity {file} {
  set rates {}
  set table [open $file]
  while {[gets $table line] >= 0} {
    if {[string index $line 0] ne "#"} {
      dict set rates [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $table
  return $rates
}

proc annotate {rates prefix} {
  global registers inputs
  set found 0
  set missed {}
  foreach register $registers {
    set key $prefix[string map {\\ {} / .} [regsub {\$.*$} [get_full_name $register] {}]]
    if {![dict exists $rates $key]} {
      lappend missed $key
      continue
    }
    lassign [dict get $rates $key] rate duty
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      if {[get_property $pin lib_pin_name] eq "QN"} {
        sta::set_power_pin_activity $pin $rate [expr {1.0 - $duty}]
      } else {
        sta::set_power_pin_activity $pin $rate $duty
      }
    }
    incr found
  }
  set ports 0
  foreach port $inputs {
    set key $prefix[string map {\\ {}} [get_full_name $port]]
    if {[dict exists $rates $key]} {
      lassign [dict get $rates $key] rate duty
      sta::set_power_input_port_activity $port $rate $duty
      incr ports
    } else {
      lappend missed $key
    }
  }
  return [list $found $ports $missed]
}

# Windows
# design_power gives internal, switching, leakage and total power for the whole design, then
# for sequential, combinational, clock, macro and pad cells.
set windows [split [string trim [exec cat $power_dir/windows]] "\n"]
if {[lsort [lmap window $windows {lindex $window 0}]] ne {idle load}} {
  fail "$power_dir/windows does not list a load and an idle window"
}
foreach window $windows {
  lassign $window name from_ns to_ns
  set activity_file $power_dir/$name.activity
  if {![file exists $activity_file]} {
    fail "no $activity_file"
  }
  set rates [read_activity $activity_file]
  set total 0.0
  foreach prefix $prefixes {
    lassign [annotate $rates $prefix] found ports missed
    if {$found == 0 || $ports == 0} {
      fail "no register or input of $design matched a bit under ${prefix}* in $activity_file"
    }
    set power [sta::design_power [sta::cmd_scene]]
    set cells [expr {[lindex $power 7] + [lindex $power 11] + [lindex $power 15]}]
    set total [expr {$total + $cells}]
    set instance [expr {$prefix eq "" ? $design : [string trimright $prefix .]}]
    puts [format "%s %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f),\
      macros %.3f mW left out; %d of %d registers and %d of %d inputs from the dump" \
      [string totitle $name] $instance [expr {1e3 * $cells}] [expr {1e3 * [lindex $power 7]}] \
      [expr {1e3 * [lindex $power 11]}] [expr {1e3 * [lindex $power 15]}] [expr {1e3 * [lindex $power 19]}] \
      $found [llength $registers] $ports [llength $inputs]]
    if {[llength $missed]} {
      puts "  not in the dump: [llength $missed], such as [lrange [lsort $missed] 0 2]"
    }
  }
  dict set standard $name $total
  puts [format "%s window %s to %s ns: %s standard cells %.3f mW" \
    [string totitle $name] $from_ns $to_ns $design [expr {1e3 * $total}]]
}

# Partitions at the top
# The partitions are hard macros at the top, so the block's figure adds the partition run's
# totals, which that run leaves in the same folder.
set partition_file $power_dir/das_head.power
if {$design eq "das_head"} {
  set file [open $partition_file w]
  puts $file "# written by scripts/idle_power.tcl from $db_file"
  dict for {name total} $standard {
    puts $file "$name $total"
  }
  close $file
} else {
  if {![file exists $partition_file]} {
    fail "no partition figures $partition_file; run the check on das_head first"
  }
  set partitions [dict create]
  foreach line [split [string trim [exec cat $partition_file]] "\n"] {
    if {[string index $line 0] ne "#"} {
      dict set partitions [lindex $line 0] [lindex $line 1]
    }
  }
  if {![dict exists $partitions load] || ![dict exists $partitions idle]} {
    fail "$partition_file lacks a load or an idle figure"
  }
  set own_share [expr {100.0 * [dict get $standard idle] / [dict get $standard load]}]
  puts [format "Top's own cells: idle %.1f%% of load" $own_share]
  puts [format "Partitions from %s: load %.3f mW, idle %.3f mW" $partition_file \
    [expr {1e3 * [dict get $partitions load]}] [expr {1e3 * [dict get $partitions idle]}]]
  foreach name {load idle} {
    dict set standard $name [expr {[dict get $standard $name] + [dict get $partitions $name]}]
  }
  set design "block"
}

# Verdict
set load [dict get $standard load]
set idle [dict get $standard idle]
if {$load <= 0.0} {
  fail "standard-cell power under load is [expr {1e3 * $load}] mW"
}
set share [expr {100.0 * $idle / $load}]
set summary [format "%s idle %.3f mW is %.1f%% of load %.3f mW, limit %.0f%%" \
  $design [expr {1e3 * $idle}] $share [expr {1e3 * $load}] $limit]
if {$share > $limit} {
  fail $summary
}
puts "PASS idle_power: $summary"

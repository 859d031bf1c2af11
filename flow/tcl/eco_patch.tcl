# The top's last routed ECO: buffers on the few pins that still miss after the swap stage, and an
# incremental route of their nets alone
# On run K2's final database, after four routed rounds and the swap stage, sign-off found three
# kinds of miss, each on a few pins:
# - Setup at SS, -9.0 ps on 30 endpoints: the read slice's AXI read-address registers, from the
#   input m_axi_arready through a data path already all in SLVT. Their clock arrives about 45 ps
#   before the mean of the registers at ports.
# - Hold at FF, -0.6 ps on a scan input, whose path has no cell that a swap can slow.
# - Slew: eco_csplit_312/A at 112 ps at SS, the far end of a 146 um branch of the register tree's
#   root net.
# Each round of eco_route.tcl routes the whole top again from the guides, and that alone moved
# the worst setup and hold figures by 3 to 6 ps from round to round (rounds 2 to 4 of K2). This
# stage therefore takes the wires off only the nets whose pins change and those of the cells
# beside new ones, so that every other net keeps its wire and its timing; route_detail_eco.tcl
# then routes them.
#
# ECO_PATCH_SOURCE is the swap stage's database, and ECO_STEM's SPEF (eco_extract.tcl) its
# extracted parasitics. Timing uses each corner's own derates (timing_helpers.tcl). The edits:
# 1. Capture clock. A register endpoint under ECO_PATCH_SETUP_PS at SS, with scan_en at 0, gets
#    buffers (ECO_PATCH_SKEW_CELL) beside its clock pin, as many as its slack needs and at most
#    two, where its own launch paths at SS keep 10 ps, its data pins' hold at both corners keeps
#    ECO_PATCH_HOLD_PS (a pin with 100 ps of setup room is left to step 2), and, for a register on
#    a path from an input port or to an output port, its clock stays at or before the mean arrival
#    of the registers on its clock, around which sign-off's port-skew check holds the registers at
#    ports (5% of the period). The delays of one such buffer are read from the
#    capture-clock buffers of the earlier rounds, which stand beside one register clock pin each
#    (the least delay at SS for the gain, the most at each corner for the cost); the stage fails
#    if it finds none.
# 2. Hold. A data pin under ECO_PATCH_HOLD_PS at FF or SS, with scan_en free, after step 1's
#    cost, gets delay buffers (ECO_PATCH_HOLD_CELL) in front of it, where its setup at SS keeps
#    ECO_PATCH_HOLD_ROOM_PS.
# 3. Clock slew. A clock-network input pin over ECO_PATCH_CLOCK_SLEW_PS at SS, whose driver
#    stands more than ECO_PATCH_REPEAT_UM away, gets a repeater (the tree's buffer) half way
#    between them, which drives it alone. The registers below it are then clocked at another
#    time, so the stage fails if any of them has less than ECO_PATCH_CLOCK_ROOM_PS of setup or
#    hold slack on either side. On K2's final database eco_csplit_312 took 82.8 ps at SS from the
#    root buffer's output to its own (35.1 ps of it in the wire to its input, 47.7 ps in the
#    buffer at a 112 ps input slew); with two wires of a quarter of that delay, a repeater of
#    about 27 ps and the buffer at about 30 ps, about 75 ps, so its 62 registers move by about
#    8 ps (the default room). Their least slack was 9.6 ps, hold at FF on a path they launch.
# The report (ECO_STEM_eco_patch.rpt) lists each edit with the figures that decided it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] timing_helpers.tcl]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set source [setting ECO_PATCH_SOURCE 5_8_eco_swap]
set stem [setting ECO_STEM 5_9]
set setup_target [setting ECO_PATCH_SETUP_PS 5.0]
set hold_target [setting ECO_PATCH_HOLD_PS 3.0]
set hold_room [setting ECO_PATCH_HOLD_ROOM_PS 30.0]
set skew_cell [setting ECO_PATCH_SKEW_CELL BUFx2_ASAP7_75t_L]
set hold_cell [setting ECO_PATCH_HOLD_CELL BUFx2_ASAP7_75t_R]
set clock_slew_limit [setting ECO_PATCH_CLOCK_SLEW_PS 80.0]
set repeat_um [setting ECO_PATCH_REPEAT_UM 100.0]
set clock_room [setting ECO_PATCH_CLOCK_ROOM_PS 8.0]

read_db $::env(RESULTS_DIR)/$source.odb
read_routed_timing $::env(OBJECTS_DIR)/${stem}_eco_route_in.spef
source $::env(DERATE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_enable [get_ports -quiet scan_en]
set report [open $::env(REPORTS_DIR)/${stem}_eco_patch.rpt w]
proc note {text} {
  puts $::report $text
  puts "eco_patch: $text"
}
# Derates and case analysis are set only when they change, since each change times the top again.
set ::mode_now ""
set ::corner_now ""
proc use_corner {corner} {
  if {$corner ne $::corner_now} {
    corner_derates $corner
    set ::corner_now $corner
  }
}
proc func_mode {on} {
  if {![llength $::scan_enable] || $on eq $::mode_now} {
    return
  }
  set ::mode_now $on
  if {$on} {
    set_case_analysis 0 $::scan_enable
  } else {
    unset_case_analysis $::scan_enable
  }
}
# worst slack in ps of the paths to or from a pin at a corner, or 1e6 for none
proc pin_slack {direction pin check corner} {
  use_corner $corner
  set ends [find_timing_paths -$direction $pin -path_delay $check -scenes $corner -group_path_count 1]
  expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e6}
}
proc figures {label} {
  func_mode 1
  set setup [pin_slack_all max slow]
  func_mode 0
  note [format "%s: setup %.1f ps (slow, func); hold %.1f ps (slow) %.1f ps (fast), scan_en free" $label \
    $setup [pin_slack_all min slow] [pin_slack_all min fast]]
}
proc pin_slack_all {check corner} {
  use_corner $corner
  sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] $check] 3
}
# the timing cell of a database instance
proc sta_inst {inst} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "eco_patch: no timing cell for [$inst getName]"
  }
  return $cell
}
proc data_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] ne "CLK"} {
      lappend pins $pin
    }
  }
  return $pins
}
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq "CLK"} {
      return $pin
    }
  }
  return ""
}
proc arrival {pin} {
  get_property $pin arrival_max_rise
}
figures before

proc load_iterms {net} {
  lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}
}
proc driver_iterm {net} {
  lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0
}
proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}
proc inst_pin {inst name} {
  foreach pin [get_pins -of_objects [sta_inst $inst]] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  error "eco_patch: [$inst getName] has no pin $name"
}
proc iterm_pin {iterm} {
  inst_pin [$iterm getInst] [[$iterm getMTerm] getName]
}

# Delays of the earlier rounds' buffers of a master whose output drives one pin, named by a
# pattern: the least at SS with the early derate, the most at SS with the late one, and the
# least and most at FF with the early and late ones
proc buffer_delays {pattern master} {
  set pairs {}
  foreach inst [$::block getInsts] {
    if {[llength $pairs] < 400 && [string match $pattern [$inst getName]]
        && [[$inst getMaster] getName] eq $master
        && [llength [load_iterms [[driver_iterm_of $inst] getNet]]] == 1} {
      lappend pairs [list [inst_pin $inst A] [inst_pin $inst Y]]
    }
  }
  set result {}
  foreach {corner kind} {slow min slow max fast min fast max} {
    use_corner $corner
    set delays {}
    foreach pair $pairs {
      lassign $pair a y
      set at_y [get_property $y arrival_${kind}_rise]
      set at_a [get_property $a arrival_${kind}_rise]
      # a buffer on an untimed path has no finite arrival
      if {[string is double -strict $at_y] && [string is double -strict $at_a]
          && abs($at_y) < 1e6 && abs($at_a) < 1e6} {
        lappend delays [expr {$at_y - $at_a}]
      }
    }
    if {![llength $delays]} {
      error "eco_patch: no timed buffer $pattern of $master beside one pin to read its delays from"
    }
    lappend result [tcl::mathfunc::$kind {*}$delays]
  }
  note [format "%s (%s) beside one pin, %d of them: SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
    $master $pattern [llength $pairs] {*}$result]
  return $result
}
proc driver_iterm_of {inst} {
  lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0
}

# Every edit is planned on the routed parasitics first, and then made: an edit takes a net's
# parasitics away, which would change the figures of the edits after it.
lassign [buffer_delays eco_skew_* $skew_cell] gain cost_slow - cost_fast
lassign [buffer_delays hold* $hold_cell] - hold_cost_slow hold_gain_fast -
set plan {}

# 3. Clock slew (planned first, as its guard reads the registers' slack before any edit)
use_corner slow
set clock_cell [lindex $::env(CTS_BUF_LIST) 0]
foreach pin [slew_violators $clock_slew_limit $clock_slew_limit] {
  if {![llength [get_property $pin clocks]] || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [driver_iterm [$iterm getNet]]
  lassign [pin_xy $pin] x y
  lassign [pin_xy [iterm_pin $driver]] dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  set text [format "%s: %.1f ps at SS, %.1f um from its driver" [get_full_name $pin] \
    [get_property $pin slew_max] $distance]
  if {$distance <= $repeat_um} {
    note "clock $text, left as it is"
    continue
  }
  # registers below the pin, and their slack on either side
  set todo [list [$iterm getInst]]
  set registers {}
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set out [driver_iterm_of $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [load_iterms [$out getNet]] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} {
        error "eco_patch: clock $text drives the partition [[$load getInst] getName]"
      }
      if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend registers [sta_inst [$load getInst]]
      } else {
        lappend todo [$load getInst]
      }
    }
  }
  set least 1e6
  foreach {mode check corner} {1 max slow 0 min slow 0 min fast} {
    func_mode $mode
    foreach cell $registers {
      set least [expr {min($least, [pin_slack from [clock_pin $cell] $check $corner])}]
      foreach data [data_pins $cell] {
        set least [expr {min($least, [pin_slack to $data $check $corner])}]
      }
    }
  }
  set text [format "%s; %d registers below it, the least slack %.1f ps" $text [llength $registers] $least]
  if {$least < $clock_room} {
    error "eco_patch: clock $text, under $clock_room ps"
  }
  note "clock $text: a repeater half way"
  lappend plan [list $clock_cell [list $pin] [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}] crep]
}

# 1. Capture clock
# Sign-off holds the registers at ports within 5% of the period of the mean clock arrival of the
# level's registers. The mean of the registers' CLK pins on each clock, at SS in func:
func_mode 1
use_corner slow
proc clock_mean {clock} {
  if {![info exists ::clock_means($clock)]} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      set at [arrival $pin]
      if {[get_name $pin] eq "CLK" && [string is double -strict $at] && abs($at) < 1e6} {
        set sum [expr {$sum + $at}]
        incr count
      }
    }
    if {!$count} {
      error "eco_patch: no register on $clock"
    }
    set ::clock_means($clock) [expr {$sum / $count}]
    note [format "mean clock arrival of the %d registers on %s: %.1f ps at SS" $count $clock $::clock_means($clock)]
  }
  return $::clock_means($clock)
}
# the paths' figures are read first, since a later query invalidates the paths found
set candidates {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {
  lappend candidates [list [get_property $path_end endpoint] [get_property $path_end slack] \
    [get_property [get_property $path_end startpoint] is_port]]
}
set skews {}
foreach candidate $candidates {
  lassign $candidate end_pin slack from_port
  set cell [get_cells -quiet -of_objects $end_pin]
  if {![llength $cell] || [clock_pin $cell] eq "" || [string match ICG* [get_property $cell ref_name]]} {
    note [format "skew %s: setup %.1f ps, not a register, left as it is" [get_full_name $end_pin] $slack]
    continue
  }
  if {[dict exists $skews [get_full_name $cell]]} {
    continue
  }
  set name [get_full_name $cell]
  set clock_pin [clock_pin $cell]
  set to_port [llength [find_timing_paths -from $clock_pin -to [all_outputs] -path_delay max \
    -scenes slow -group_path_count 1]]
  dict set skews $name [list cell $cell setup $slack \
    count [expr {min(2, int(ceil(($setup_target - $slack) / $gain)))}] \
    launch [pin_slack from $clock_pin max slow] arrival [arrival $clock_pin] \
    port [expr {$from_port || $to_port}] \
    mean [clock_mean [get_property [lindex [get_property $clock_pin clocks] 0] name]]]
}
func_mode 0
# hold at each corner on the data pins with under 100 ps of setup room
set limiting {}
dict for {name figures} $skews {
  dict set limiting $name {}
  foreach pin [data_pins [dict get $figures cell]] {
    if {[pin_slack to $pin max slow] <= 100.0} {
      dict lappend limiting $name $pin
    }
  }
}
foreach corner {slow fast} {
  dict for {name pins} $limiting {
    set hold 1e6
    foreach pin $pins {
      set hold [expr {min($hold, [pin_slack to $pin min $corner])}]
    }
    dict set skews $name hold_$corner $hold
  }
}
set skewed {}
dict for {name figures} $skews {
  dict with figures {
    set limit $count
    while {$limit > 0 && ($launch - $limit * $cost_slow < 10.0
        || $hold_slow - $limit * $cost_slow < $hold_target
        || $hold_fast - $limit * $cost_fast < $hold_target
        || ($port && $arrival + $limit * $cost_slow > $mean))} {
      incr limit -1
    }
    set text [format "setup %.1f ps, launch %.1f ps, hold %.1f ps (slow) %.1f ps (fast), clock %.1f ps%s" \
      $setup $launch $hold_slow $hold_fast $arrival [expr {$port ? " (at a port)" : ""}]]
    if {$limit <= 0} {
      note "skew $name: $text, no room"
      continue
    }
    set pin [clock_pin $cell]
    lassign [pin_xy $pin] x y
    for {set k 0} {$k < $limit} {incr k} {
      lappend plan [list $skew_cell [list $pin] $x $y skew]
    }
    dict set skewed $name $limit
    note "skew $name: $text, $limit of $count buffers in front of its clock pin"
  }
}

# 2. Hold, scan_en free, on the timing before any edit less step 1's cost
set hold_pins {}
foreach corner {slow fast} {
  use_corner $corner
  set cost [expr {$corner eq "slow" ? $cost_slow : $cost_fast}]
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$hold_target + 2 * $cost}] -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $skewed [get_full_name $cell]]} {
      set slack [expr {$slack - [dict get $skewed [get_full_name $cell]] * $cost}]
    }
    set name [get_full_name $pin]
    if {$slack < $hold_target && (![dict exists $hold_pins $name] || $slack < [lindex [dict get $hold_pins $name] 1])} {
      dict set hold_pins $name [list $pin $slack]
    }
  }
}
# the data pins of the registers whose clock step 1 delays, which the query above need not reach
# (it keeps the worst 1,000 endpoints)
foreach corner {slow fast} {
  set cost [expr {$corner eq "slow" ? $cost_slow : $cost_fast}]
  dict for {cell_name limit} $skewed {
    foreach pin [data_pins [dict get $skews $cell_name cell]] {
      set slack [expr {[pin_slack to $pin min $corner] - $limit * $cost}]
      set name [get_full_name $pin]
      if {$slack < $hold_target && (![dict exists $hold_pins $name] || $slack < [lindex [dict get $hold_pins $name] 1])} {
        dict set hold_pins $name [list $pin $slack]
      }
    }
  }
}
dict for {name figures} $hold_pins {
  lassign $figures pin slack
  if {![llength [get_cells -quiet -of_objects $pin]]} {
    note [format "hold %s: %.1f ps, a port, left as it is" $name $slack]
    continue
  }
  set count [expr {int(ceil(($hold_target - $slack) / $hold_gain_fast))}]
  set room [pin_slack to $pin max slow]
  set text [format "hold %.1f ps, setup %.1f ps at SS" $slack $room]
  if {$room - $count * $hold_cost_slow < $hold_room} {
    note "hold $name: $text, no room"
    continue
  }
  lassign [pin_xy $pin] x y
  for {set k 0} {$k < $count} {incr k} {
    lappend plan [list $hold_cell [list $pin] $x $y hold]
  }
  note "hold $name: $text, $count buffers in front of it"
}

# The edits, made after the incremental global route has started (as in eco_route.tcl)
remove_fillers
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/scripts/clock_layers.tcl
global_route -start_incremental
set new_cells {}
set intended {}
set touched_nets {}
set counts {}
foreach edit $plan {
  lassign $edit master pins x y prefix
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list $x $y] -buffer_name patch_$prefix -net_name patch_${prefix}_net]]
  lappend new_cells $inst
  dict set intended [$inst getName] [list $x $y]
  dict incr counts $prefix
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
note "edits: [llength $plan] buffers ([expr {[llength $plan] ? $counts : "none"}])"

# Legalization of the new cells alone, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
dict for {name location} $intended {
  lassign [[$block findInst $name] getLocation] x y
  lappend moved [expr {abs($x / double($units) - [lindex $location 0]) + abs($y / double($units) - [lindex $location 1])}]
}
if {[llength $moved]} {
  note [format "new cells moved by legalization: at most %.1f um" [tcl::mathfunc::max {*}$moved]]
}

# The nets of the cells in a row within 1 um of a new cell are routed again too (eco_route.tcl
# says why: DRT-1231 on a neighbour's pin in run E7).
set reach [expr {int(1.0 * $units)}]
set rows {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]] || [[$inst getMaster] isBlock] || $inst in $new_cells} {
    continue
  }
  foreach span [dict get $rows [$box yMin]] {
    lassign $span low high
    if {[$box xMax] >= $low && [$box xMin] <= $high} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched_nets [$net getName] 1
        }
      }
      break
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "cells beside new ones: $neighbours; nets whose wires come off: [dict size $touched_nets]"
global_route -end_incremental
close $report
write_db $::env(RESULTS_DIR)/${stem}_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_eco_grt.sdc

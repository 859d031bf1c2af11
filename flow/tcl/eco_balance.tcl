# Partition clock balance of the top, for the routed ECO (sourced by eco_extract.tcl and
# eco_route.tcl, with the database, the constraints and the helpers of eco_route.tcl loaded)
# The clock tree stage put the registers' mean arrival at the partitions' clock pins' mean plus
# the partition's insertion delay with the late derate (cts_partitions.tcl). The routed ECO
# keeps the routed database's error from that target, both measured on placement parasitics,
# since the incremental global route keeps routes only for the nets that it routes again, and
# the resizer does not take placement estimates and a SPEF in one session (EST-0104).
# Small helpers on the database: the iterms of a net or an instance that are outputs or inputs
proc iterms_of {object direction} {
  set found {}
  foreach iterm [$object getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}
proc driver_iterm {net} {
  return [lindex [iterms_of $net output] 0]
}
proc load_iterms {net} {
  return [iterms_of $net input]
}
proc input_iterm {inst} {
  return [lindex [iterms_of $inst input] 0]
}
proc output_iterm {inst} {
  return [lindex [iterms_of $inst output] 0]
}
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source [file join [file dirname [info script]] cts_partitions.tcl]
source $::env(DERATE_TCL)
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      lappend partition_pins $iterm
    }
  }
}
set partition_sta_pins {}
foreach iterm $partition_pins {
  lappend partition_sta_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# the port net that feeds the partitions' trunk, and its clock's registers
set head_inst [[driver_iterm [[lindex $partition_pins 0] getNet]] getInst]
set root_net ""
for {set step 0} {$step < 50} {incr step} {
  set in_net [[input_iterm $head_inst] getNet]
  set port_driver [driver_iterm $in_net]
  if {$port_driver eq "" || [string match clock_port_buffer_* [[$port_driver getInst] getName]]} {
    set root_net $in_net
    break
  }
  set head_inst [$port_driver getInst]
}
if {$root_net eq ""} {
  error "eco_route: no port buffer found ahead of the partitions' clock pins"
}
set port_buffer [[driver_iterm $root_net] getInst]
set port_name [[lindex [[[input_iterm $port_buffer] getNet] getBTerms] 0] getName]
set register_sta_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $port_name} {
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
          lappend register_sta_pins $pin
        }
      }
    }
  }
}
set insertion 0.0
foreach iterm $partition_pins {
  set insertion [expr {max($insertion, [view_insertion_delay [[[$iterm getInst] getMaster] getName]])}]
}
set target_offset [expr {$insertion * $late_cell}]
proc balance_error {} {
  global partition_sta_pins register_sta_pins target_offset
  return [expr {[mean_pin_arrival $register_sta_pins] - [mean_pin_arrival $partition_sta_pins] - $target_offset}]
}

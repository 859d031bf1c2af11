# Full scan: SDFH flops, scan enable on every clock gate, four chains stitched by location
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_pdn.odb 2_floorplan.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc remove_if_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

set scan_enable [port_net $block scan_en]

# Flop swap
# SDFHxN is DFFHQNxN with SE and SI. Pins can't be added in place, so each flop is rebuilt under
# its own name on the same nets.
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFFHQN* $name]} {
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $name]]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
puts "Scan flops: [llength $flops]"

# Anything else that stores state would be left out of every chain.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]]} {
    continue
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan equivalent"
  }
}

# Clock gate test enables
# Synthesis ties SE of the gates it infers low. Shift mode must clock every flop, so every gate
# takes scan_en. A gate whose enable is tied high (an enable that is constant only across a kept
# module boundary) is bypassed, since OpenSTA passes no clock edge through it.
set clock_gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $clock_gates {
  set enable_net [[$inst findITerm ENA] getNet]
  set enable_driver [lindex [lmap iterm [$enable_net getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}}] 0]
  if {$enable_driver ne "" && [string match TIEHI* [$enable_driver getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    puts "Clock gate [$inst getName] bypassed, its enable is tied high"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated_net
    remove_if_unloaded $enable_net
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_enable disconnect
    remove_if_unloaded $old_net
  }
  $test_enable connect $scan_enable
}

# Placement for the chain order
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Clock domains
# A chain stays within one clock, so no shift path crosses between core_clk and fabric_clk. Each
# flop's clock is traced back through buffers, inverters and clock gates to its clock port.
proc clock_port {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match *BUF* $name] || [string match INV* $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($name)"
    }
  }
}
set domains {}
foreach flop $flops {
  dict lappend domains [clock_port [[$flop findITerm CLK] getNet]] $flop
}
# Domains go in order of their clock's name, so at the top core_clk takes the first chains and
# fabric_clk the last, as the SDC times their ports.
set sorted {}
foreach clock [lsort [dict keys $domains]] {
  dict set sorted $clock [dict get $domains $clock]
}
set domains $sorted
if {[dict size $domains] > $chains} {
  error "[dict size $domains] clock domains for $chains chains"
}

# Chains per domain
# Every domain gets at least one chain, and the rest go by flop count.
set shares {}
dict for {clock members} $domains {
  dict set shares $clock 1
}
for {set spare [expr {$chains - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {clock members} $domains {
    set length [expr {[llength $members] / double([dict get $shares $clock])}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Chains
# A domain's flops are split by x into strips of equal count, one a chain. In each strip the chain
# runs south through the west half and back north through the east half, in bands of 8 rows
# snaking east and west, so both ends stay near the spine edge with the scan ports.
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(2.16 * $dbu)}]

# A synchronizer's first stage may sit anywhere in a chain except at its end.
set first_stage_pattern {*stage1*}

set k 0
dict for {clock members} $domains {
  set count [dict get $shares $clock]
  set by_x [lsort -integer -index 1 [lmap flop $members {
    list $flop [[$flop getBBox] xMin] [[$flop getBBox] yMin]
  }]]
  set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set strip_index 0} {$strip_index < $count} {incr strip_index; incr k} {
    set strip [lrange $by_x [expr {$strip_index * $per_chain}] \
      [expr {($strip_index + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach side {west east} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
      set bands {}
      foreach entry $part {
        dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
      }
      set band_keys [lsort -integer [dict keys $bands]]
      if {$side eq "west"} {
        set band_keys [lreverse $band_keys]
      }
      set eastward 1
      foreach key $band_keys {
        set band_members [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
          set band_members [lreverse $band_members]
        }
        set eastward [expr {!$eastward}]
        foreach entry $band_members {
          lappend order [lindex $entry 0]
        }
      }
    }
    if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net $block "scan_in\[$k\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }

    # scan_out is tied low in the RTL until now
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL"} {
      remove_if_unloaded $tie_net
    }
    $scan_out connect $previous
    puts "Chain $k: [llength $order] flops on $clock"
  }
}

write_db $::env(RESULTS_DIR)/3_scan.odb

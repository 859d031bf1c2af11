#!/usr/bin/env bash
# Scan shift simulation through every chain of one level
set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 das_head|mezdra_das DATABASE.odb|NETLIST.v" >&2
  exit 2
fi
level=$1
input=$(realpath -e "$2") || { echo "scan shift FAIL: no file $2"; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_WORK:-$root/build/scan/$level}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "scan shift FAIL: $*"
  exit 1
}

case $level in
  das_head) define=LEVEL_DAS_HEAD ;;
  mezdra_das) define=LEVEL_MEZDRA_DAS ;;
  *) fail "unknown level $level" ;;
esac

for tool in openroad yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[[ -d $platform ]] || fail "no ASAP7 platform at $platform"

mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/{scan_chains.tcl,trace.log,netlist.v,stubs.v,chains.txt,trace_misses.txt} \
  "$work"/{cells.v,cells.log,compile.log,sim.vvp,sim.log}
start=$SECONDS

# Chains and netlist
# A netlist needs the LEFs that the flow reads, the partition's abstract among them at the top.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs+=" $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x28.lef"
if [[ $level == mezdra_das && -f $root/build/das_head/views/das_head.lef ]]; then
  lefs+=" $root/build/das_head/views/das_head.lef"
fi
models=$(for model in "$root"/sim/*.v; do basename "$model" .v; done)

cat >"$work/scan_chains.tcl" <<'TCL'
# Written by scripts/scan_shift.sh: scan chains of a database or netlist
set level $::env(SCAN_LEVEL)
set input $::env(SCAN_INPUT)
set work $::env(SCAN_WORK)
set chains 4

if {[string match *.odb $input]} {
  read_db $input
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_verilog $input
  link_design $level
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$input holds [$block getName], not $level"
}

# Netlist for simulation
# Tap, filler and decap cells have no signal pins.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v

# Stubs for hard blocks without a model
# A stub drives none of its outputs, so nothing behind it can pass scan data.
set stubs [open $work/stubs.v w]
puts $stubs "// Written by scripts/scan_shift.sh from the abstracts in $input"
set stubbed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] || $name in $::env(SCAN_MODELED) || $name in $stubbed} {
    continue
  }
  lappend stubbed $name
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
      if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
        dict set widths $base [expr {$bit + 1}]
      }
    } else {
      set base $pin
      dict set widths $base 0
    }
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  puts $stubs "module $name ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stubs "  [dict get $directions $base] $range$base;"
  }
  puts $stubs "endmodule"
}
close $stubs
puts "Stubs: [expr {[llength $stubbed] ? [join $stubbed {, }] : {none}}]"

# Cell classes
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match {BUF*} $name] || [string match {HB[0-9]*} $name]} {
    return buffer
  }
  if {[string match {INV*} $name] || [string match {CKINV*} $name]} {
    return inverter
  }
  if {[string match {ICG*} $name]} {
    return clock_gate
  }
  return other
}

# Scan inputs and output ports reached from a net, each with the inversions on the way
proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {$kind in {buffer inverter}} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    switch [cell_kind $driver] {
      clock_gate {set net [[$driver findITerm CLK] getNet]}
      buffer -
      inverter {set net [[$driver findITerm A] getNet]}
      default {return none}
    }
  }
  return none
}

# Chains
# A line per chain: index, flops, inversions from scan_in to scan_out, clock port, end reached.
set misses {}
set chained {}
set clock_ports {}
set report [open $work/chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend misses "chain $k has no scan_in\[$k\]"
    puts $report "$k 0 0 none no"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set inversions 0
  set end_inversions ""
  while 1 {
    set loads [scan_loads $net $inversions]
    set next {}
    foreach load $loads {
      lassign $load type object load_inversions
      if {$type eq "flop"} {
        lappend next $object $load_inversions
      } elseif {$object eq "scan_out\[$k\]"} {
        set end_inversions $load_inversions
      } elseif {[string match scan_out* $object]} {
        lappend misses "chain $k reaches $object after [llength $flops] flops"
      }
    }
    if {[llength $next] > 2} {
      lappend misses "chain $k forks after [llength $flops] flops"
    }
    if {![llength $next]} {
      break
    }
    lassign $next flop inversions
    if {[dict exists $chained [$flop getName]]} {
      lappend misses "chain $k runs into [$flop getName] of chain [dict get $chained [$flop getName]]"
      break
    }
    if {$end_inversions ne ""} {
      lappend misses "chain $k reaches scan_out\[$k\] before its last flop"
      set end_inversions ""
    }
    dict set chained [$flop getName] $k
    lappend flops $flop
    incr inversions
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }

  if {![llength $flops]} {
    lappend misses "chain $k has no flops"
  }
  set reached [expr {$end_inversions ne ""}]
  if {!$reached} {
    lappend misses "chain $k ends without reaching scan_out\[$k\] after [llength $flops] flops"
    set end_inversions $inversions
  }
  # A chain on two clocks is still simulated on the clock of most of its flops.
  set clock_counts {}
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    if {![dict exists $clock_ports $clock_net]} {
      dict set clock_ports $clock_net [clock_port $clock_net]
    }
    dict incr clock_counts [dict get $clock_ports $clock_net]
  }
  set clocks [lsort [dict keys $clock_counts]]
  if {[llength $flops] && ([llength $clocks] != 1 || $clocks eq "none")} {
    lappend misses "chain $k runs on clocks [join $clocks {, }]"
  }
  set clock none
  dict for {name count} $clock_counts {
    if {$clock eq "none" || $count > [dict get $clock_counts $clock]} {
      set clock $name
    }
  }
  puts $report "$k [llength $flops] $end_inversions $clock [expr {$reached ? "yes" : "no"}]"
  puts "Chain $k: [llength $flops] flops, [expr {$end_inversions - [llength $flops]}] inverters,\
    clock [expr {[llength $clocks] ? [join $clocks {, }] : "none"}],\
    [expr {$reached ? "reaches" : "misses"}] scan_out\[$k\]"
}
close $report

# Full scan
# A netlist read without Liberty marks no master as sequential, so ASAP7's flop and latch names
# are matched as well.
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr flop_count
    if {![dict exists $chained [$inst getName]]} {
      lappend misses "flop [$inst getName] is on no chain"
    }
  } elseif {[$master isBlock] || [cell_kind $inst] eq "clock_gate"} {
    continue
  } elseif {[$master isSequential] || [string match {D[FHL][FL]*} $name] || [string match SDFL* $name]} {
    lappend misses "[$inst getName] ($name) stores state outside every chain"
  }
}
puts "Scan flops: $flop_count, chained: [dict size $chained]"

set miss_file [open $work/trace_misses.txt w]
foreach miss $misses {
  puts $miss_file $miss
}
close $miss_file
TCL

SCAN_LEVEL=$level SCAN_INPUT=$input SCAN_WORK=$work SCAN_LEFS=$lefs SCAN_MODELED=$models \
  openroad -exit -no_splash -threads 3 "$work/scan_chains.tcl" >"$work/trace.log" 2>&1 ||
  { tail -5 "$work/trace.log"; fail "tracing the chains failed, see $work/trace.log"; }
for file in netlist.v stubs.v chains.txt trace_misses.txt; do
  [[ -f $work/$file ]] || fail "tracing wrote no $file"
done
[[ $(wc -l <"$work/chains.txt") -eq 4 ]] || fail "tracing found $(wc -l <"$work/chains.txt") of 4 chains"
grep -E '^(Chain|Scan flops|Stubs)' "$work/trace.log"
trace_seconds=$((SECONDS - start))

# Cell models
# read_liberty without -lib builds each cell from its functions, at the slow corner. The clock
# gates come from tb/cells/asap7_icg.v, because their statetable gives read_liberty nothing.
liberty=""
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    file=$platform/lib/NLDM/asap7sc7p5t_$group
    [[ -f $file ]] || fail "no Liberty file $file"
    liberty+="read_liberty -ignore_miss_func $file; "
  done
done
yosys -q -l "$work/cells.log" -p "$liberty write_verilog -noattr $work/cells.v" >/dev/null ||
  fail "yosys could not build the cell models, see $work/cells.log"

# Compile
iverilog -g2012 -D$define -s scan_shift_tb -o "$work/sim.vvp" \
  "$root/tb/scan/scan_shift_tb.sv" "$root/tb/cells/asap7_icg.v" "$root"/sim/*.v \
  "$work/cells.v" "$work/stubs.v" "$work/netlist.v" >"$work/compile.log" 2>&1 ||
  { grep -v -i warning "$work/compile.log" | head -20; fail "compile failed, see $work/compile.log"; }
if grep -q -i warning "$work/compile.log"; then
  head -20 "$work/compile.log"
  fail "compile warnings, see $work/compile.log"
fi
compile_seconds=$((SECONDS - start - trace_seconds))

# Simulate
plusargs=()
while read -r chain flops inversions clock reached; do
  plusargs+=("+length$chain=$flops" "+inversions$chain=$inversions" "+clock$chain=$clock")
done <"$work/chains.txt"
vvp -n "$work/sim.vvp" "${plusargs[@]}" >"$work/sim.log" 2>&1 || fail "simulation failed, see $work/sim.log"
simulate_seconds=$((SECONDS - start - trace_seconds - compile_seconds))
grep -E '^(chain|scan shift)' "$work/sim.log"

# Verdict
misses=$(wc -l <"$work/trace_misses.txt")
if [[ $misses -gt 0 ]]; then
  echo "Netlist misses ($misses):"
  head -20 "$work/trace_misses.txt"
  [[ $misses -le 20 ]] || echo "... and $((misses - 20)) more in $work/trace_misses.txt"
fi
passed=$(grep -c -E '^chain [0-3] on .*: pass$' "$work/sim.log")
echo "Time: trace ${trace_seconds} s, compile ${compile_seconds} s, simulation ${simulate_seconds} s"
if [[ $misses -eq 0 && $passed -eq 4 ]] && grep -q '^scan shift pass$' "$work/sim.log"; then
  echo "scan shift pass: $level, 4 chains"
  exit 0
fi
fail "$level, $passed of 4 chains shift, $misses netlist misses"

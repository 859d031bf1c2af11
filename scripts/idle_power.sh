#!/usr/bin/env bash
# Activity of the workload run's load and idle windows, for scripts/idle_power.tcl
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: idle_power.sh OUT_DIR [SIGNOFF_DIR]}
signoff_dir=${2:-$root/build/signoff/mezdra_das}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/windows"

fail() {
  echo "FAIL idle_power: $*"
  exit 1
}
trap 'fail "line $LINENO of $0 failed"' ERR

# Bench command of the sign-off run
# The traced bench is the sign-off bench with its own object folder, --trace and two more files,
# so it compiles the same sources with the same macro and clock gate models.
command_file=$signoff_dir/bench/build.log.cmd
[[ -f $command_file ]] || fail "no bench command $command_file; run 'signoff run signoff/mezdra_das.toml --only bench' first"
command=$(cat "$command_file")
grep -q -- '--Mdir [^ ]*/bench/obj ' <<<"$command" || fail "no --Mdir in $command_file"

# Traced scope
# The design under test with every partition, and nothing of the testbench
cat > "$out/trace.vlt" <<'EOF'
`verilator_config
// written by scripts/idle_power.sh
tracing_off -scope "*"
tracing_on -scope "mezdra_das_tb.dut*"
EOF

# Window dump
# Verilator ignores $dumpoff, so each window is a run of its own that opens the file at the
# window's start and ends the simulation at its end.
cat > "$out/power_window.sv" <<'EOF'
// written by scripts/idle_power.sh
module power_window;
  string file;
  longint from_ns;
  longint to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)
        && $value$plusargs("power_from_ns=%d", from_ns)
        && $value$plusargs("power_to_ns=%d", to_ns)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, mezdra_das_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("POWER window %0d to %0d ns written", from_ns, to_ns);
      $finish;
    end
  end
endmodule

bind mezdra_das_tb power_window power_window();
EOF

# Build
command=$(sed -e "s#--Mdir [^ ]*/bench/obj #--Mdir $out/obj --trace #" <<<"$command")
command="$command $out/trace.vlt $out/power_window.sv"
echo "$command" > "$out/build.log.cmd"
bash -c "$command" > "$out/build.log" 2>&1 || fail "Verilator failed, see $out/build.log"
make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
  || fail "compile failed, see $out/compile.log"

# Workload run and its windows
run_file="$signoff_dir/bench/run.test=workload.log.cmd"
[[ -f $run_file ]] || fail "no workload run command $run_file"
arguments=$(sed -n 's#^.*/bench/obj/bench \(.*\)$#\1#p' "$run_file")
[[ $arguments == *+test=workload* ]] || fail "no workload arguments in $run_file"
cd "$root"
run="$out/obj/bench $arguments"
$run > "$out/workload.log" 2>&1 || fail "workload run failed, see $out/workload.log"
grep -q '^BENCH PASS' "$out/workload.log" || fail "workload run did not pass, see $out/workload.log"
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$out/workload.log")
  [[ -n $value ]] || fail "no FIGURE $1 in $out/workload.log"
  echo "$value"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)

# Dumps
# The window runs stop early on purpose, so their exit status says nothing. Each must instead
# report its window written and leave a file that reaches the window's end.
dump() {
  local name=$1 from=$2 to=$3 last
  rm -f "$out/$name.vcd" "$out/$name.activity"
  $run +power_vcd="$out/$name.vcd" +power_from_ns="$from" +power_to_ns="$to" > "$out/$name.log" 2>&1 || true
  grep -q "^POWER window $from to $to ns written" "$out/$name.log" || fail "no $name window, see $out/$name.log"
  last=$(grep '^#' "$out/$name.vcd" | tail -n 1 | tr -d '#')
  (( last >= to * 1000 - 1000 )) || fail "$name.vcd ends at $last ps, before $to ns"
  python3 "$root/scripts/idle_power_activity.py" "$out/$name.vcd" mezdra_das_tb/dut "$out/$name.activity" \
    || fail "no activity from $name.vcd"
  echo "$name $from $to" >> "$out/windows.new"
}
rm -f "$out/windows.new"
dump load "$load_start" "$load_end"
dump idle "$idle_start" "$idle_end"
mv "$out/windows.new" "$out/windows"
echo "Load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

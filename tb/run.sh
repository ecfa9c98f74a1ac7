#!/usr/bin/env bash
# Build the top-level testbench and run every plusarg set
set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=build/tb/verilator
logs=build/tb/logs
period_ns=1.111
mkdir -p "$build" "$logs"

sources=(rtl/clc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/clc_pkg.sv ] || sources+=("$file")
done
sources+=(tb/clc_tb_clock_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv)
sources+=("$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
sources+=(tb/clc_tb_pkg.sv tb/clc_tb_traffic.sv tb/clc_tb_ring.sv tb/clc_tb_tap.sv tb/westport_clc_tb.sv)

# Build once
echo "build: verilator, ${#sources[@]} files"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps +incdir+tb \
    --top-module westport_clc_tb -Mdir "$build" -o westport_clc_tb "${sources[@]}" > "$logs/build.log" 2>&1; then
  tail -20 "$logs/build.log"
  echo "build failed, see $logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
printf 'build: done in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each line of the run list
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r line; do
  line=${line%%#*}
  [ -z "${line// }" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/westport_clc_tb" $line "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-40s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-40s %6.1f s  exit %d, %s\n' "$name" "$seconds" "$code" "$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
  fi
done < tests/cases/bench_runs.txt
printf 'runs: %.1f s in all\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

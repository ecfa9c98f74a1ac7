#!/usr/bin/env bash
# Build the top-level testbench and run every plusarg set
set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
logs=build/tb/logs
period_ns=1.111
mkdir -p "$logs"

sources=(rtl/clc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/clc_pkg.sv ] || sources+=("$file")
done
sources+=(tb/clc_tb_clock_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv)
sources+=("$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
sources+=(tb/clc_tb_pkg.sv tb/clc_tb_traffic.sv tb/clc_tb_ring.sv tb/clc_tb_tap.sv tb/westport_clc_tb.sv)

passed=0
failed=0

# Build the bench into a folder, with any extra files after the bench's own
build_bench() {
  local build=$1
  local log=$2
  shift 2
  local start
  echo "build: verilator into $build, $((${#sources[@]} + $#)) files"
  start=$(date +%s.%N)
  mkdir -p "$build" "$(dirname "$log")"
  if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps +incdir+tb \
      --top-module westport_clc_tb -Mdir "$build" -o westport_clc_tb "${sources[@]}" "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "build failed, see $log"
    return 1
  fi
  printf 'build: done in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
}

# Run each line of a run list. With monitored set, a run passes only if its
# log shows the gate monitors bound.
run_list() {
  local binary=$1
  local list=$2
  local folder=$3
  local monitored=$4
  local line name log start code seconds verdict problem summary unmonitored
  local list_start
  list_start=$(date +%s.%N)
  mkdir -p "$folder"
  echo "runs: $list"
  while read -r line; do
    line=${line%%#*}
    [ -z "${line// }" ] && continue
    name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
    log="$folder/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$binary" $line "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
    problem=$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' "$log")
    summary=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    unmonitored=no
    if [ "$monitored" = yes ]; then
      if grep -q '^monitor: enable rules bound' "$log"; then
        summary="$(grep -m1 '^monitor: enable rules bound' "$log" | sed 's/^monitor: //') $summary"
      else
        unmonitored=yes
        [ -n "$problem" ] || problem="the gate monitors were not bound, so the run is not monitored"
      fi
    fi
    if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ $unmonitored = no ] \
        && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
      passed=$((passed + 1))
      printf 'PASS %-40s %6.1f s  %s\n' "$name" "$seconds" "$summary"
    else
      failed=$((failed + 1))
      printf 'FAIL %-40s %6.1f s  exit %d, %s\n' "$name" "$seconds" "$code" "$problem"
    fi
  done < "$list"
  printf 'runs: %.1f s for %s\n' "$(echo "$(date +%s.%N) - $list_start" | bc)" "$list"
}

# Run the listed runs on the plain bench
if build_bench build/tb/verilator "$logs/build.log"; then
  run_list build/tb/verilator/westport_clc_tb tests/cases/bench_runs.txt "$logs" no
else
  failed=$((failed + 1))
fi

# Run the second list with the gate monitors bound into the design
if build_bench build/tb/verilator_monitor "$logs/monitor/build.log" tb/clc_tb_gate_monitor.sv; then
  run_list build/tb/verilator_monitor/westport_clc_tb tests/cases/monitor_runs.txt "$logs/monitor" yes
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

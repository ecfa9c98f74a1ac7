#!/usr/bin/env bash
# Run the top-level testbench in Poppy, four-state
set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
logs=build/tb/poppy
period_ns=1.111
mkdir -p "$logs"

sources=(rtl/clc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/clc_pkg.sv ] || sources+=("$file")
done
sources+=(tb/clc_tb_clock_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv)
sources+=("$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

# Set the time precision back to 1 ps after the cell models, whose 10 ps
# precision the simulator would otherwise carry into the bench and so run
# clk at 1.120 ns
printf '`timescale 1ns/1ps\n' > "$logs/timescale.sv"
sources+=("$logs/timescale.sv")
sources+=(tb/clc_tb_pkg.sv tb/clc_tb_traffic.sv tb/clc_tb_ring.sv tb/clc_tb_tap.sv tb/westport_clc_tb.sv)

if ! command -v poppy > /dev/null; then
  echo "poppy not found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Compile and run each line of a run list, with any extra files after the
# bench's own. With monitored set, a run passes only if its log shows the
# gate monitors bound.
run_list() {
  local list=$1
  local folder=$2
  local monitored=$3
  shift 3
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
    timeout 300 poppy sim --timescale 1ns/1ps +incdir+tb --top westport_clc_tb --threads 2 --cache "$folder/cache" \
      "${sources[@]}" "$@" $line "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -E '^FIGURE |warning:' "$log" | grep -v '^\s*$' | tail -1)
    problem=$(grep -m1 -E 'ERROR|BENCH FAIL|error:' "$log")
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
        && ! grep -q -E 'BENCH FAIL|error:' "$log"; then
      passed=$((passed + 1))
      printf 'PASS %-40s %6.1f s  %s\n' "$name" "$seconds" "$summary"
    else
      failed=$((failed + 1))
      printf 'FAIL %-40s %6.1f s  exit %d, %s\n' "$name" "$seconds" "$code" "$problem"
    fi
  done < "$list"
  printf 'runs: %.1f s for %s\n' "$(echo "$(date +%s.%N) - $list_start" | bc)" "$list"
}

# Run the listed runs on the plain bench, then the second list with the
# gate monitors bound into the design
run_list tests/cases/bench_runs.txt "$logs" no
run_list tests/cases/monitor_runs.txt "$logs/monitor" yes tb/clc_tb_gate_monitor.sv

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

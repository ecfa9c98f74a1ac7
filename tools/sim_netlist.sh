#!/usr/bin/env bash
# Netlist simulation in Poppy, four-state
set -u
cd "$(dirname "$0")/.."

usage="usage: tools/sim_netlist.sh LOG CACHE_DIR TOP FILE... [+PLUSARG...]"
log=${1:?$usage}
cache=${2:?$usage}
top=${3:?$usage}
shift 3
threads=${THREADS:-4}
limit=${SIM_TIMEOUT:-1800}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$(dirname "$log")" "$cache"

if ! command -v poppy > /dev/null; then
  echo "sim_netlist: FAIL, poppy not found" | tee "$log"
  exit 1
fi

# Put every kit cell on its behavioural model, without timing
cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
if [ ! -f "${cells[0]}" ]; then
  echo "sim_netlist: FAIL, no cell models under $flow_home" | tee "$log"
  exit 1
fi

timeout "$limit" poppy sim --timescale 1ns/1ps --top "$top" --threads "$threads" --cache "$cache" \
  -nospecify "${cells[@]}" "$@" > "$log" 2>&1
code=$?
if [ $code -eq 124 ]; then
  echo "sim_netlist: FAIL, $top did not end within $limit s" >> "$log"
fi
exit $code

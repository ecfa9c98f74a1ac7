#!/usr/bin/env bash
# Four-state check of the control outputs in Poppy
set -u
cd "$(dirname "$0")/.."

out=${1:?usage: tools/xprop.sh OUT_DIR [NETLIST]}
netlist=${2:-}
threads=${THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
bench=tests/xprop/xprop_tb.sv
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
  echo "xprop: FAIL, poppy not found"
  exit 1
fi

# Simulate one design under the bench and judge its log
simulate() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "xprop: $name, log in $log"
  timeout 900 poppy sim --timescale 1ns/1ps --top xprop_tb --threads "$threads" --cache "$out/cache" \
    "$@" "$bench" > "$log" 2>&1
  local code=$?
  grep -E '^xprop: ' "$log" | sed 's/^/  /'
  local verdict
  verdict=$(grep -E '^XPROP ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "XPROP PASS" ] && ! grep -q -E '^(ERROR|Error|error):' "$log"; then
    echo "xprop: $name PASS"
    return 0
  fi
  grep -m3 -E '^(ERROR|Error|error)' "$log" | sed 's/^/  /'
  echo "xprop: $name FAIL, exit $code"
  return 1
}

failed=""

# RTL, with the clock gate cell that its wrapper instantiates
rtl=(rtl/clc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/clc_pkg.sv ] || rtl+=("$file")
done
rtl+=(tb/clc_tb_clock_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv)
rtl+=("$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v")
simulate rtl "${rtl[@]}" || failed="$failed rtl"

# Layout netlist on the kit's cell models, without their timing
if [ -n "$netlist" ]; then
  cells=("$cell_models"/asap7sc7p5t_*.v)
  simulate netlist -nospecify "$netlist" "${cells[@]}" tb/clc_tb_clock_pkg.sv \
    models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
    || failed="$failed netlist"
fi

if [ -n "$failed" ]; then
  echo "xprop: FAIL,$failed"
  exit 1
fi
echo "xprop: PASS, no control output unknown after reset"

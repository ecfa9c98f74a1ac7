#!/usr/bin/env bash
# Integration checks of every landing
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/westport_clc}
threads=${THREADS:-8}
config=signoff/westport_clc.toml

# CI lays out the whole netlist of this commit through placement
export LAYOUT=full
passed=0
failed=0

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED after $((SECONDS - start)) s"
  fi
}

# make the register file views that the sign-off configuration names
step macro_views make macro_views BUILD="$build"

# check the sources, the testbench, its coverage and its mutants
step function signoff run "$config" --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j "$threads"

# synthesize, count cells and hold the SLVT share, and find constant registers
step synthesis make cells check_constant_registers BUILD="$build" THREADS="$threads"

# lay out through placement and hold it to the floorplan and scan targets
step placement make place place_checks check_floorplan BUILD="$build" THREADS="$threads"

# prove the placed netlist with its scan chains equal to the RTL
step equivalence make equivalence_layout BUILD="$build" THREADS="$threads"

# shift, capture a few patterns and run MBIST on the placed netlist
step scan_mbist make check_scan check_scan_capture check_mbist_netlist CHECK_STAGE=7_place \
  CAPTURE_PATTERNS=16 BUILD="$build" THREADS="$threads"

# hold the constraints and taps of the placed design to the limits
step early signoff run "$config" --early "$build/pnr/7_place.def" \
  --out build/signoff/ci_early -j "$threads"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Each case spoils one input of make check-floorplan and expects exactly its item to fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/flow}
results=$work/results/ihp-sg13g2/heze_cfu/base
scratch=$work/check_floorplan_fails
mkdir -p "$scratch"
misses=0

expect_failure() {
  local name=$1 item=$2
  shift 2
  local log=$scratch/$name.log
  make --no-print-directory -f "$root/Makefile" check-floorplan FLOW_WORK="$work" CHECK_LOG="check_fails_$name" "$@" \
    > "$log" 2>&1
  local status=$?
  local failed
  failed=$(grep -c '^FAIL' "$log")
  if [ $status -ne 0 ] && grep -q "^FAIL $item " "$log" && [ "$failed" -eq 1 ]; then
    echo "PASS $name: only $item fails, exit $status"
  else
    echo "FAIL $name: exit $status, $failed items failed, $item expected alone (see $log)"
    misses=$((misses + 1))
  fi
}

# Runs an edit script on a copy of the placed database, then the check on that copy.
spoiled() {
  local name=$1 item=$2
  CHECK_INPUT=$results/3_place.odb CHECK_OUTPUT=$scratch/$name.odb \
    openroad -exit -no_init "$root/tests/cases/floorplan_$name.tcl" > "$scratch/${name}_edit.log" 2>&1
  expect_failure "$name" "$item" CHECK_DB="$scratch/$name.odb"
}

if [ ! -r "$results/3_place.odb" ]; then
  echo "FAIL pin_moved: no placed database in $results"
  exit 1
fi
spoiled pin_moved pins_clk
spoiled spare_moved spare_reach
spoiled capture_moved capture_registers
spoiled keepout_removed keepouts

# A SETTING CHANGED
expect_failure top_layer routing_layers MAX_ROUTING_LAYER=TopMetal2
expect_failure frozen_die utilization "OUTLINE_DIE=2256.00 1409.94"

# MISSING INPUTS
expect_failure no_netlist utilization CHECK_NETLIST="$scratch/absent.v"
expect_failure no_outline utilization CHECK_OUTLINE="$scratch/absent.txt"
expect_failure no_database database CHECK_DB="$scratch/absent.odb"

exit $((misses > 0))

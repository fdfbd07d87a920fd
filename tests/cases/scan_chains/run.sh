#!/bin/bash
# The chain-length checks on the small netlists here: scripts/scan_chain_plan.py
# on a synthesized top, the stitcher of flow/scan_insert.tcl on nine scan
# flops and scripts/scan_shift_sim.py on a stitched top with one block. Each
# must pass at a limit its longest chain meets and fail one flop below it.
# Run from the project's root; the logs go to CASES.

set -u
here=tests/cases/scan_chains
cases=${CASES:-build/scan_chains/cases}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $cases
misses=0

# name, the line that a failing run prints, whether it must fail, command
expect() {
  local name=$1 pattern=$2 must_fail=$3
  shift 3
  "$@" > $cases/$name.log 2>&1
  local status=$?
  local line=$(grep -m1 -E "$pattern" $cases/$name.log)
  if [ $must_fail = yes ] && [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "$name: fails as it must: $line"
  elif [ $must_fail = no ] && [ $status -eq 0 ] && [ -z "$line" ]; then
    echo "$name: passes: $(grep -m1 PASS $cases/$name.log)"
  else
    echo "$name: MISS, exit $status, see $cases/$name.log"
    misses=$((misses + 1))
  fi
}

# planned from synthesis: five flops for the top's one free scan_in port
expect plan_over "^FAIL scan_chain_plan: top: 5 flops in 1 chains, longest 5" yes \
  python3 scripts/scan_chain_plan.py $here/plan.v --limit 4
expect plan_within "^FAIL" no python3 scripts/scan_chain_plan.py $here/plan.v --limit 5

# stitched: nine flops in two chains make one of five
stitched() { SCAN_INSERT=flow/scan_insert.tcl CHAIN_LIMIT=$1 openroad -exit -no_init $here/stitch.tcl; }
expect stitch_over "9 scan flops in 2 chains make chains of 5 flops, more than 4" yes stitched 4
expect stitch_within "^Error" no stitched 5

# shifted: the top's chain of four and the block's chain of two
shifted() { python3 scripts/scan_shift_sim.py --top top --chain-limit $1 --work $cases/shift_$1 $here/shift.v; }
expect shift_over "^FAIL scan_shift_sim: .*chains too long: top 4 > 3" yes shifted 3
expect shift_within "^FAIL" no shifted 4

if [ $misses -ne 0 ]; then
  echo "FAIL scan_chains cases: $misses missed"
  exit 1
fi
echo "PASS scan_chains cases"

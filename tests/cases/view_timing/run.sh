#!/bin/bash
# Bad inputs for scripts/view_timing.py, each of which must fail it with the
# given line. Run from the project's root. SLICE names the slice's build
# folder and SPEF its sign-off parasitics (default the current build and
# sign-off run); the copies and logs go to CASES.

set -u
slice=${SLICE:-build/tlsrx_slice}
spef=${SPEF:-build/signoff/tlsrx_slice/parasitics/SS.spef}
cases=${CASES:-build/view_timing/cases}
mkdir -p $cases
misses=0

expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  FLOW_THREADS=4 python3 scripts/view_timing.py --level tlsrx_slice --corner slow --work $cases/$name --odb $slice/final.odb \
    "$@" > $cases/$name.log 2>&1
  local status=$?
  local reason=$(grep -m1 -E "^FAIL view_timing: $pattern" $cases/$name.log)
  if [ $status -ne 0 ] && [ -n "$reason" ]; then
    echo "$name: fails as it must: $reason"
  else
    echo "$name: MISS, exit $status, no line 'FAIL view_timing: $pattern'"
    misses=$((misses + 1))
  fi
}

# no view
expect_fail missing_view "missing input" --spef $spef --lib $cases/no_such.lib

# an SDC whose budgets do not count from the reference register
grep -v at_mean_arrival constraints/tlsrx_slice_func.sdc > $cases/no_reference.sdc
expect_fail no_reference ".*expected one" --spef $spef --lib $slice/tlsrx_slice_slow.lib --sdc $cases/no_reference.sdc

# the FF view against the level at SS
expect_fail fast_view_at_slow "tlsrx_slice SS: .* read more than" --spef $spef --lib $slice/tlsrx_slice_fast.lib

# the view with a milder early derate than its arcs bear
sed 's/-early \([0-9.]*\) on this cell/-early 0.950 on this cell/' $slice/tlsrx_slice_slow.lib > $cases/mild_early.lib
expect_fail mild_early "tlsrx_slice SS: [1-9][0-9]* port checks read more than" --spef $spef --lib $cases/mild_early.lib

# the view as write_timing_model leaves it, with no derate in its arcs
cp $slice/tlsrx_slice_slow_nominal.lib $cases/nominal.lib
expect_fail nominal_view "view session .*states no early derate" --spef $spef --lib $cases/nominal.lib

# a view with the input arcs of one port removed
awk '/pin\(/ { skip = ($0 ~ /pin\("ing_valid"\)/) } skip && /timing\(\)/ { drop = 1 } drop { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth <= 0) { drop = 0; depth = 0 }; next } { print }' \
  $slice/tlsrx_slice_slow.lib > $cases/no_valid_arcs.lib
expect_fail no_valid_arcs "tlsrx_slice SS: .*timed on one side only" --spef $spef --lib $cases/no_valid_arcs.lib

[ $misses -eq 0 ]

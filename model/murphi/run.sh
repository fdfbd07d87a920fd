#!/usr/bin/env bash
# Generate, compile and check the Murphi models (make model)
#
# Each model must pass as written. Each fix that a model found is then turned
# off again, and the model must fail with the counterexample that the fix
# resolved, so that a check that no longer bites is noticed.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
work=$root/build/murphi
threads=4
limit=300

mkdir -p "$work" || exit 1

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (the models need the Debian package rumur and gcc)"
    exit 1
  fi
done

failures=0

# build NAME SOURCE
build() {
  if ! rumur --quiet --threads "$threads" --output "$work/$1.c" "$2" > "$work/$1.gen.log" 2>&1; then
    echo "FAIL: $1: rumur could not generate the verifier"
    cat "$work/$1.gen.log"
    return 1
  fi
  if ! gcc -O2 -mcx16 -o "$work/$1" "$work/$1.c" -lpthread > "$work/$1.cc.log" 2>&1; then
    echo "FAIL: $1: gcc could not compile the verifier"
    cat "$work/$1.cc.log"
    return 1
  fi
}

# check NAME SOURCE
check() {
  build "$1" "$2" || { failures=$((failures + 1)); return; }
  local start=$SECONDS
  timeout "$limit" "$work/$1" > "$work/$1.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$1.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $1: no result within $limit s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$1.log" || [ -z "$summary" ]; then
    echo "FAIL: $1 (exit $status), see $work/$1.log"
    grep -E 'failed|violated|deadlock|error' "$work/$1.log" | grep -v 'error trace' | head -5
    failures=$((failures + 1))
  else
    echo "PASS: $1: $summary (${seconds} s wall)"
  fi
}

# expect_counterexample NAME SOURCE CONSTANT MESSAGE
expect_counterexample() {
  local variant=$work/$1.$3.m
  if ! grep -q "^  $3: true;" "$2"; then
    echo "FAIL: $1: constant $3 not found"
    failures=$((failures + 1))
    return
  fi
  sed "s/^  $3: true;/  $3: false;/" "$2" > "$variant"
  build "$1.$3" "$variant" || { failures=$((failures + 1)); return; }
  timeout "$limit" "$work/$1.$3" > "$work/$1.$3.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $1 without $3: no result within $limit s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] && grep -q "$4" "$work/$1.$3.log"; then
    echo "PASS: $1 without $3 fails as expected: $4"
  else
    echo "FAIL: $1 without $3 did not report: $4 (exit $status), see $work/$1.$3.log"
    failures=$((failures + 1))
  fi
}

check flow_protocol "$models/flow_protocol.m"
check context_pipeline "$models/context_pipeline.m"

expect_counterexample flow_protocol "$models/flow_protocol.m" DRIVER_REJECTS \
  'liveness property "offload resumes once the network stops losing" violated'
expect_counterexample flow_protocol "$models/flow_protocol.m" DRIVER_FORGETS_ON_EVICT \
  'answer of an evicted flow applied to its successor'
expect_counterexample context_pipeline "$models/context_pipeline.m" SCOREBOARD_ALL_ENTRIES \
  'context read sees a stale word'
expect_counterexample context_pipeline "$models/context_pipeline.m" COMMANDS_WAIT_FOR_SLOT \
  'write-back of an evicted flow lands on its successor\|context read sees another flow'

if [ "$failures" -ne 0 ]; then
  echo "models: $failures failure(s)"
  exit 1
fi
echo "models: all checks passed"

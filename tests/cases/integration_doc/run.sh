#!/bin/bash
# Bad inputs for scripts/integration_doc.py, each of which must stop it with
# the given line and write nothing. The inputs are written here, into CASES:
# a small engine abstract whose pins break one rule of the integration notes
# each. Run from the project's root.

set -u
cases=${CASES:-build/integration_doc/cases}
rm -rf $cases
mkdir -p $cases
misses=0

# A LEF pin on the west (x = 0) or east (x = 10) edge of a 10 x 10 die.
pin() {
  local name=$1 edge=$2 y=$3 layer=${4:-M4}
  local x1=0 x2=0.2
  if [ $edge = east ]; then x1=9.8; x2=10; fi
  printf '  PIN %s\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER %s ;\n        RECT %s %s %s %s ;\n    END\n  END %s\n' \
    "$name" "$layer" "$x1" "$(awk "BEGIN{print $y - 0.012}")" "$x2" "$(awk "BEGIN{print $y + 0.012}")" "$name"
}

# The receive pins in the order of the notes, from y = 4.0 up, with tready
# and tvalid swapped when the first argument is 'swapped'.
abstract() {
  local first=s_axis_tvalid second=s_axis_tready
  if [ "${1:-}" = swapped ]; then first=s_axis_tready; second=s_axis_tvalid; fi
  echo "MACRO tlsrx_engine"
  echo "  SIZE 10 BY 10 ;"
  pin scan_en west 3.0; pin "scan_in[0]" west 3.24
  pin $first west 4.0; pin $second west 4.24; pin s_axis_tlast west 4.48
  pin "s_axis_tuser[0]" west 4.72; pin clk west 4.84 M6; pin "s_axis_tkeep[0]" west 4.96
  pin "s_axis_tdata[0]" west 5.2; pin rst_n west 5.44; pin "scan_in[1]" west 6.0
  pin "scan_out[0]" east 3.0; pin m_axis_tvalid east 4.0; pin m_axis_tready east 4.12
  pin m_axis_tlast east 4.24; pin "m_axis_tuser[0]" east 4.36; pin "m_axis_tkeep[0]" east 4.48
  pin "m_axis_tdata[0]" east 4.6; pin "scan_out[1]" east 6.0
  echo "END tlsrx_engine"
}

expect_fail() {
  local name=$1 pattern=$2
  python3 scripts/integration_doc.py --build $cases/$name --release test --commit 0000000 \
    --out $cases/$name.rst > $cases/$name.log 2>&1
  local status=$?
  local reason=$(grep -m1 -E "^FAIL integration_doc: $pattern" $cases/$name.log)
  if [ $status -ne 0 ] && [ -n "$reason" ] && [ ! -e $cases/$name.rst ]; then
    echo "$name: fails as it must: $reason"
  else
    echo "$name: MISS, exit $status, no line 'FAIL integration_doc: $pattern', or notes written"
    misses=$((misses + 1))
  fi
}

# no build at all
expect_fail no_build "no file .*tlsrx_engine.lef"

# receive pins out of the order that the notes give
mkdir -p $cases/swapped/handoff
abstract swapped > $cases/swapped/handoff/tlsrx_engine.lef
expect_fail swapped "receive pins: s_axis_tready pins do not follow the group before"

# pins in order, but no supply pin
mkdir -p $cases/no_supply/handoff
abstract > $cases/no_supply/handoff/tlsrx_engine.lef
expect_fail no_supply "engine abstract has no pin VDD"

if [ $misses -ne 0 ]; then
  echo "FAIL integration_doc cases: $misses of 3 bad inputs passed"
  exit 1
fi
echo "PASS integration_doc cases: 3 bad inputs fail the script"

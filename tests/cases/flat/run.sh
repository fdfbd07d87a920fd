#!/bin/bash
# Bad inputs for scripts/flat_timing.tcl, each of which must fail it. Run from
# the project's root. SLICE_RUN and ENGINE_RUN name good run folders (default
# the sign-off runs); the broken copies go to build/flat/cases.

set -u
slice_run=${SLICE_RUN:-build/signoff/tlsrx_slice}
engine_run=${ENGINE_RUN:-build/signoff/tlsrx_engine}
cases=build/flat/cases
mkdir -p $cases
misses=0

# Runs the check with the given settings and expects a non-zero exit and
# the given FAIL line.
expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  env SLICE_RUN=$slice_run ENGINE_RUN=$engine_run MODE=func CORNER=SS "$@" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/$name.log 2>&1
  local status=$?
  local reason=$(grep -m1 "^FAIL $pattern" $cases/$name.log)
  if [ $status -ne 0 ] && [ -n "$reason" ]; then
    echo "$name: fails as it must: $reason"
  else
    echo "$name: MISS, exit $status, no line 'FAIL $pattern'"
    misses=$((misses + 1))
  fi
}

# missing SPEF
expect_fail missing_spef "missing input" SLICE_SPEF=$cases/no_such.spef

# the slice's SPEF given for the engine
expect_fail wrong_design_spef ".* is a SPEF of" ENGINE_SPEF=$slice_run/parasitics/SS.spef

# the engine's SPEF cut down to its first 100 nets
awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' $engine_run/parasitics/SS.spef > $cases/sparse.spef
expect_fail sparse_spef "parasitics:" ENGINE_SPEF=$cases/sparse.spef

# an instance of a cell that no library holds
sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_GONE /' $engine_run/layout/final.v > $cases/unknown_cell.v
expect_fail unknown_cell "tlsrx_engine does not link" ENGINE_NETLIST=$cases/unknown_cell.v

# one slice removed from the engine
awk '/^ *tlsrx_slice \\gen_slice\[5\]\.u_slice / { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' \
  $engine_run/layout/final.v > $cases/five_slices.v
expect_fail five_slices "5 copies" ENGINE_NETLIST=$cases/five_slices.v

# a window around the slices' mean that no top tree meets
expect_fail tight_top_window "tlsrx_engine registers against" TOP_WINDOW="0 0"

# a clock slew limit no tree meets
expect_fail tight_clock_slew "clock slew" SDC=tests/cases/flat/tight_clock_slew.sdc

[ $misses -eq 0 ]

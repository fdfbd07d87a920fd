#!/bin/bash
# Bad inputs for scripts/ir_hierarchy.tcl, each of which must stop it before
# the solver with the given error. Run from the project's root. POWER_TSV
# names the engine's good power table (default the sign-off run's), SCRIPT
# the check under test.

set -u
power_tsv=${POWER_TSV:-build/signoff/tlsrx_engine/power/instances.tsv}
script=${SCRIPT:-scripts/ir_hierarchy.tcl}
cases=${CASES:-build/irhier/cases}
mkdir -p $cases
misses=0

expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  env POWER_TSV=$power_tsv WORK=$cases/$name TILES=2x2 FLOW_THREADS=4 "$@" \
    openroad -exit -no_init -no_splash $script > $cases/$name.log 2>&1
  local status=$?
  local reason=$(grep -m1 "^Error: .*$pattern" $cases/$name.log)
  if [ $status -ne 0 ] && [ -n "$reason" ]; then
    echo "$name: fails as it must: $reason"
  else
    echo "$name: MISS, exit $status, no line 'Error: ...$pattern'"
    misses=$((misses + 1))
  fi
}

# the power row of one slice removed
grep -v -F 'gen_slice[4].u_slice	' $power_tsv > $cases/no_slice_row.tsv
expect_fail no_slice_row "no row for instance gen_slice\[4\]\.u_slice" POWER_TSV=$cases/no_slice_row.tsv

# a VDD bump beyond the die's right edge
cat > $cases/off_die.toml << 'EOF'
[power]
sources.VDD = [["M9", 28.080, 37.500], ["M9", 700.000, 37.500]]
sources.VSS = [["M9", 3.080, 12.500]]
EOF
expect_fail off_die "source (700.000, 37.500) lies outside the die" SOURCES=$cases/off_die.toml

[ $misses -eq 0 ]

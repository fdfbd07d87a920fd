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

# a slice voltage file with a line that is not a node
slice_ir=${SLICE_IR:-build/signoff/tlsrx_slice/ir}
mkdir -p $cases/bad_slice_ir
cp $slice_ir/VSS.voltage.csv $cases/bad_slice_ir/
{ head -2 $slice_ir/VDD.voltage.csv; echo "FILLER_1,VDD,M1,1.0,2.0,volts"; } > $cases/bad_slice_ir/VDD.voltage.csv
expect_fail bad_slice_ir "cannot parse 'FILLER_1,VDD,M1,1.0,2.0,volts'" SLICE_IR=$cases/bad_slice_ir

# A slice that drops 15 mV of its own on VDD, at the tiling of the real
# run: the top alone and the VSS sum pass, the VDD sum must fail. This one
# runs the solver.
mkdir -p $cases/deep_slice_ir
cp $slice_ir/VSS.voltage.csv $cases/deep_slice_ir/
{ head -2 $slice_ir/VDD.voltage.csv; echo "FILLER_1,VDD,M1,1.0,2.0,0.685"; } > $cases/deep_slice_ir/VDD.voltage.csv
env POWER_TSV=$power_tsv WORK=$cases/deep_slice_ir/work TILES=8x8 FLOW_THREADS=4 SLICE_IR=$cases/deep_slice_ir \
  openroad -exit -no_init -no_splash $script > $cases/deep_slice_ir.log 2>&1
status=$?
over=$(grep -m1 -E "^IR VDD both levels (2\.[0-9]*[1-9]|[3-9]\.[0-9]+|[1-9][0-9]+\.[0-9]+) %" $cases/deep_slice_ir.log)
within=$(grep -c -E "^IR (VDD (0|1\.[0-4])[0-9.]* %|VDD 1\.50 %|VSS both levels (0|1)\.[0-9]+ %|VSS both levels 2\.00 %)" $cases/deep_slice_ir.log)
if [ $status -ne 0 ] && [ -n "$over" ] && [ "$within" -eq 2 ]; then
  echo "deep_slice_ir: fails as it must: $over"
else
  echo "deep_slice_ir: MISS, exit $status, no VDD sum over 2 % with the top and the VSS sum within their limits"
  misses=$((misses + 1))
fi

[ $misses -eq 0 ]

#!/bin/bash
# Probe of the clock-net rule's pin access on a routed slice build: the
# clock tree alone, detailed-routed three ways, and the rule report on each.
#   A   the database's own guides
#   B1  guides from a global route with every net held to M5 and M6
#   B2  B1's guides on a one-row gcell grid, pin guides cut to the cell rows
# Usage: SLICE=build/tlsrx_slice WORK=build/probes/clock_access THREADS=3 \
#        scripts/probes/clock_access/run.sh
# Not part of the flow or of CI; the record is in the runs (Pin access of
# the slice's clock tree alone).
set -eu
here=$(cd $(dirname $0) && pwd)
slice=$(cd ${SLICE:-build/tlsrx_slice} && pwd)
work=${WORK:-build/probes/clock_access}
threads=${THREADS:-3}
mkdir -p $work/a $work/b1 $work/b2
work=$(cd $work && pwd)
odb=$slice/5_1_grt.odb
run() { ODB=$odb THREADS=$threads "$@"; }

OUT=$work/a run openroad -exit -no_init $here/clock_only.tcl > $work/a/run.log 2>&1
ODB=$odb OUT=$work/pins.txt openroad -exit -no_init $here/dump_pins.tcl > $work/pins.log 2>&1
KEPT=$work/a/kept.txt OUT=$work/b1 run openroad -exit -no_init $here/clock_guides.tcl > $work/b1/guides.log 2>&1
GUIDES=$work/b1/clock56.guide OUT=$work/b1 run openroad -exit -no_init $here/clock_only.tcl > $work/b1/run.log 2>&1
python3 $here/row_guides.py $work/b1/clock56.guide $work/pins.txt $work/b2/row.guide
GUIDES=$work/b2/row.guide ROW_GRID=1 OUT=$work/b2 run openroad -exit -no_init $here/clock_only.tcl > $work/b2/run.log 2>&1
for variant in a b1 b2; do
  ODB=$work/$variant/clock_only.odb LEVEL=tlsrx_slice RESERVED_LAYER=6 REPORT_DIR=$work/$variant/rules \
    openroad -exit -no_init $here/../../rule_reports.tcl > $work/$variant/rules.log 2>&1 || true
  echo "$variant: $(grep -h 'DRT-0199' $work/$variant/run.log | tail -1); $(grep -h 'clock net report:' $work/$variant/rules.log || echo 'no clock net report')"
done

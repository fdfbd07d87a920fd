#!/bin/bash
# Figures of one routed slice database: rule report pieces by kind,
# detailed-router violations (last DRT-0199 of the log), routing time and
# peak memory. Usage: report.sh ROUTED.odb FOLDER ROUTE_LOG
set -eu
here=$(cd $(dirname $0) && pwd)
odb=$1 folder=$2 log=$3
mkdir -p $folder
name=$(basename $folder)
ODB=$odb LEVEL=tlsrx_slice RESERVED_LAYER=6 REPORT_DIR=$folder/rules \
  openroad -exit -no_init $here/../../rule_reports.tcl > $folder/rules.log 2>&1 || true
# the rule report fails on any piece; only a missing report is an error here
grep -q '^clock net report: ' $folder/rules/tlsrx_slice.clock_net.rpt 2>/dev/null \
  || { echo "$name: FAIL no clock net report"; exit 1; }
tally=$(python3 $here/tally.py $folder/rules/tlsrx_slice.clock_net.rpt) || { echo "$name: $tally"; exit 1; }
violations=$(grep 'DRT-0199' $log | tail -1 | sed 's/.*= //; s/\.$//')
[ -n "$violations" ] || { echo "$name: FAIL no violation count in $log"; exit 1; }
seconds=$(grep -E '^detailed routing: [0-9]+ s' $log | sed 's/detailed routing: //; s/ s//' || true)
[ -n "$seconds" ] || seconds=$(grep 'DRT-0267' $log | tail -1 | sed 's/.*elapsed time = \([0-9:]*\),.*/\1/')
[ -n "$seconds" ] || { echo "$name: FAIL no routing time in $log"; exit 1; }
peak=$(grep 'Maximum resident' $folder/time.txt 2>/dev/null | awk '{printf "%.1f GB", $NF/1048576}' || true)
wall=$(grep 'Elapsed (wall clock)' $folder/time.txt 2>/dev/null | awk '{print $NF}' || true)
first=$(grep -E '^clock first: routed in [0-9]+ s' $log | sed 's/clock first: routed in //' || true)
[ -z "$first" ] || seconds="$seconds (clock-first pass $first before it)"
others="padding $(sed -n 's/^padding report: \([0-9]*\) exceptions.*/\1/p' $folder/rules/tlsrx_slice.padding.rpt), reserved tracks $(sed -n 's/^reserved track report: \([0-9]*\) exceptions.*/\1/p' $folder/rules/tlsrx_slice.reserved_track.rpt)"
echo "$name: $tally; detailed routing $violations violations, $seconds; $others; whole run ${wall:-unknown}, peak ${peak:-unknown}"

#!/bin/bash
# Route the slice's clock tree alone with the flow's stacks, with an optional
# fix, then the rule report and the tally of pieces by kind.
# Usage: GRT=path/5_1_grt.odb WORK=folder THREADS=4 [UPPER_ONLY=1] [FLOW_DIR=dir] run_tree.sh NAME [FIX.tcl [UNFIX.tcl]]
# Prints one line per run: pieces by kind, detailed-router violations and
# routing time. Any missing figure fails the run.
set -eu
here=$(cd $(dirname $0) && pwd)
name=$1
fix=${2:+$(cd $(dirname $2) && pwd)/$(basename $2)}
unfix=${3:+$(cd $(dirname $3) && pwd)/$(basename $3)}
grt=${GRT:?set GRT to a slice 5_1_grt.odb}
threads=${THREADS:?set THREADS}
out=${WORK:?set WORK}/$name
mkdir -p $out
out=$(cd $out && pwd)
env ODB=$grt OUT=$out THREADS=$threads FIX=$fix UNFIX=$unfix UPPER_ONLY=${UPPER_ONLY:-0} FLOW_DIR=${FLOW_DIR:-} \
  /usr/bin/time -v -o $out/time.txt openroad -exit -no_init $here/tree_alone.tcl > $out/run.log 2>&1 \
  || { echo "$name: FAIL routing stopped: $(grep -m1 -E 'ERROR|Error' $out/run.log)"; exit 1; }
$here/report.sh $out/clock_tree.odb $out $out/run.log

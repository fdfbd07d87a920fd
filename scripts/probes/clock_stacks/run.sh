#!/bin/bash
# Clock stacks on a routed slice build. The clock tree alone is routed in
# several ways, with the rule report and the tally of pieces on each; the tree pins
# without room for a stack are listed; the sign-off deck runs on a window of
# the stacked routing; with FULL=1 the slice is also routed in full by the
# flow's detailed routing stage, stacks included.
#   s1  stacks, no mirrored cells, one routing pass
#   s2  stacks on every pin (cells mirrored where needed), the upper clock
#       nets alone, routed on M5 and M6 only
#   s3  as s2, then the leaf nets routed in a second pass
#   v1  no stacks, the router's via-in-pin option on M1
# Usage: SLICE=build/tlsrx_slice WORK=build/probes/clock_stacks THREADS=4 [FULL=1] \
#        DECK=path/to/deck.drc scripts/probes/clock_stacks/run.sh
set -eu
here=$(cd $(dirname $0) && pwd)
slice=$(cd ${SLICE:-build/tlsrx_slice} && pwd)
work=${WORK:-build/probes/clock_stacks}
threads=${THREADS:-4}
mkdir -p $work
work=$(cd $work && pwd)
odb=$slice/5_1_grt.odb

tree() {
  local variant=$1
  shift
  mkdir -p $work/$variant
  env ODB=$odb OUT=$work/$variant THREADS=$threads "$@" \
    openroad -exit -no_init $here/tree_alone.tcl > $work/$variant/run.log 2>&1 \
    || echo "$variant: routing stopped, $(grep -m1 ERROR $work/$variant/run.log)"
}

rules() {
  local odb=$1 folder=$2
  ODB=$odb LEVEL=tlsrx_slice RESERVED_LAYER=6 REPORT_DIR=$folder/rules \
    openroad -exit -no_init $here/../../rule_reports.tcl > $folder/rules.log 2>&1 || true
  echo "$(basename $folder): $(grep -h 'DRT-0199' $folder/*.log | tail -1 | sed 's/.*Number/number/')"
  echo "  $(grep -h 'PASS rule_reports\|FAIL rule_reports' $folder/rules.log || echo 'no rule report')"
  echo "  $($here/tally.py $folder/rules/tlsrx_slice.clock_net.rpt)"
}

tree s1 STACKS=1 STACK_FLIP=0
tree s2 STACKS=1 PREROUTE=1 UPPER_ONLY=1 PREROUTE_ITERATIONS=20
tree s3 STACKS=1 PREROUTE=1 PREROUTE_ITERATIONS=20
tree v1 STACKS=0 ROUTE_ARGS="-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1"
for variant in s1 s2 s3 v1; do
  rules $work/$variant/clock_tree.odb $work/$variant
done

mkdir -p $work/room
ODB=$odb STACK_FLIP=0 openroad -exit -no_init $here/stack_room.tcl > $work/room/room.log 2>&1
grep 'room summary' $work/room/room.log

if [ -n "${DECK:-}" ]; then
  ODB=$work/s1/clock_tree.odb WORK=$work/drc WINDOW="88 40 108 56" $here/drc_window.sh
fi

if [ "${FULL:-0}" = 1 ]; then
  mkdir -p $work/full
  cp $odb $work/full/5_1_grt.odb
  (cd $work/full && LEVEL=tlsrx_slice BUILD_DIR=$work/full FLOW_THREADS=$threads \
    openroad -exit -no_init $here/../../../flow/route_detail.tcl > route_detail.log 2>&1)
  rules $work/full/5_2_route.odb $work/full
fi

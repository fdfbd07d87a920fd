#!/bin/bash
# First global route of a slice's 4_1_cts.odb with release 1.3's M6
# adjustment (0.25) and with the flow's (0), and the upper clock nets that
# keep guides below M5 outside their cells.
# Usage: CTS_ODB=build/tlsrx_slice/4_1_cts.odb WORK=build/probes/clock_layers THREADS=2 \
#        scripts/probes/clock_layers/run.sh
set -eu
here=$(cd $(dirname $0) && pwd)
odb=$(readlink -f ${CTS_ODB:-build/tlsrx_slice/4_1_cts.odb})
work=${WORK:-build/probes/clock_layers}
threads=${THREADS:-2}
mkdir -p $work/before $work/after
work=$(cd $work && pwd)

# The count must refuse a database that was never globally routed.
if ODB=$odb REPORT=$work/unrouted.rpt openroad -exit -no_init $here/guide_count.tcl > $work/unrouted.log 2>&1; then
  echo "guide_count judged $odb, which has no guides"
  exit 1
fi
grep -h '^FAIL guide_count' $work/unrouted.log

for variant in before after; do
  adjustment=$([ $variant = before ] && echo "M6_ADJUSTMENT=0.25" || echo "")
  start=$(date +%s)
  env $adjustment LEVEL=tlsrx_slice ODB=$odb OUT=$work/$variant/grt.odb FLOW_THREADS=$threads \
    openroad -exit -no_init $here/first_route.tcl > $work/$variant/route.log 2>&1
  seconds=$(( $(date +%s) - start ))
  ODB=$work/$variant/grt.odb REPORT=$work/$variant/clock_guides.rpt \
    openroad -exit -no_init $here/guide_count.tcl > $work/$variant/count.log 2>&1 || { cat $work/$variant/count.log; exit 1; }
  overflow=$(grep -A11 'GRT-0096' $work/$variant/route.log | awk '$1 == "Total" {print $NF}')
  wirelength=$(grep -h 'GRT-0018' $work/$variant/route.log | tail -1 | awk '{print $(NF-1)}')
  echo "$variant: $(grep -h 'clock layer guides:' $work/$variant/count.log); overflow $overflow, wirelength $wirelength um, stage $seconds s"
done

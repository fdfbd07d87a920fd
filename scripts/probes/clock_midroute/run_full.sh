#!/bin/bash
# The slice routed in full by the flow's own detailed-routing stage, from a
# copy of the flow (REPO holds flow/), on a copy of a global route, then the
# rule report and the figures.
# Usage: GRT=path/5_1_grt.odb REPO=dir WORK=folder THREADS=4 run_full.sh NAME
set -eu
here=$(cd $(dirname $0) && pwd)
name=$1
grt=${GRT:?set GRT to a slice 5_1_grt.odb}
repo=$(cd ${REPO:?set REPO to a folder holding flow/} && pwd)
threads=${THREADS:?set THREADS}
out=${WORK:?set WORK}/$name
mkdir -p $out
out=$(cd $out && pwd)
cp $grt $out/5_1_grt.odb
# Detailed routing and the antenna check use no timing view, so only the
# slow corner's libraries are read, which keeps the run within 12 GB.
cat > $out/route_detail_slow.tcl <<TCL
set flow_corners {slow}
source $repo/flow/route_detail.tcl
TCL
(cd $out && LEVEL=tlsrx_slice BUILD_DIR=$out FLOW_THREADS=$threads \
  /usr/bin/time -v -o $out/time.txt openroad -exit -no_init $out/route_detail_slow.tcl > $out/route_detail.log 2>&1) \
  || { echo "$name: FAIL routing stopped: $(grep -m1 -E 'ERROR|Error' $out/route_detail.log)"; exit 1; }
[ -f $out/5_2_route.odb ] || { echo "$name: FAIL no routed database"; exit 1; }
$here/report.sh $out/5_2_route.odb $out $out/route_detail.log

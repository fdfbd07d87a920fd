#!/bin/bash
# The sign-off DRC deck on a window of a stacked routing: GDS of the window
# from the database, the deck's markers, and those that touch a clock stack.
# Usage: ODB=routed.odb DECK=deck.drc WORK=folder WINDOW="x1 y1 x2 y2" (um) drc_window.sh
set -eu
here=$(cd $(dirname $0) && pwd)
kit=$FLOW_HOME/platforms/asap7
mkdir -p $WORK
work=$(cd $WORK && pwd)
read x1 y1 x2 y2 <<< "$WINDOW"

ODB=$ODB OUT=$work/routed.def STACKS_OUT=$work/stacks.txt WINDOW="$WINDOW" \
  openroad -exit -no_init $here/drc_export.tcl > $work/export.log 2>&1
lefs="$kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/fakeram7_64x256.lef $kit/lef/fakeregfile_128x64.lef"
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt --output $work/klayout.lyt \
  --lef-files $lefs --reference-dir $work > $work/tech.log 2>&1
gds="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds"
(cd $work && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tlsrx_slice -rd in_def=routed.def -rd in_files="$gds" \
  -rd seal_file= -rd out_file=routed.gds -rd tech_file=klayout.lyt -rd layer_map= -r $FLOW_HOME/util/def2stream.py > gds.log 2>&1)
klayout -zz -rd source=$work/routed.gds -rd target=$work/window.gds -rd box="$x1 $y1 $x2 $y2" -r $here/clip.py > $work/clip.log 2>&1
(cd $work && klayout -b -r $DECK -rd input=$work/window.gds -rd report=$work/window.lyrdb -rd top_cell=window \
  -rd topcell=window -rd thr=2 -rd threads=2 -rd in_gds=$work/window.gds -rd report_file=$work/window.lyrdb > drc.log 2>&1)
python3 $here/drc_markers.py $work/window.lyrdb $work/stacks.txt "$WINDOW"

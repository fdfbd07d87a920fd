First placement of the flow slice
=================================

The slice was synthesized with ORFS (slang front end, LVT then RVT, adders
left to ABC) and taken through the project's stages: floorplan, power grid,
scan flop swap, global placement, chain stitching, repair and legalization.
Timing is at SS with ideal clocks and placement parasitics, and rests on the
typical-only SRAM views, so it is an estimate.

Size
----

The slice came out at twice the plan's size, which sets the outline.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - outline (um)
   * - first
     - 56,706
     - 9,793
     - 52
     - 7,454
     - 179.280 x 165.952
   * - second
     - 50,794
     - 10,201
     - 
     - 7,165
     - 177.552 x 164.416

The outline is sized for 56% with a quarter more cell area after the tree
and repair, and shaped so that the engine comes out at 2:1 (754.128 x
376.832 um with eight slices). About 3,250 of the flops are the descriptor
queue (16 entries of descriptor and tail).

Slice count
-----------

The specification asks for the slice count, six to eight, that comes nearest
206,000 cells in all. With 50,794 cells a slice and about 26,000 for the top
(synthesized with the slices as black boxes), six slices give about 331,000,
seven about 382,000 and eight about 432,000, so the engine is built with six.
The outline below was first sized for eight and then for six.

Scan enable in the functional timing
------------------------------------

The first run read ``worst slack max -1581.2``. Every one of the worst
endpoints was an ``SE`` pin, reached from ``scan_en`` through the buffer tree
over 9,793 scan flops::

    _100833_/SE (SDFHx1_ASAP7_75t_L)      859.03 2440.25 -1581.22 (VIOLATED)

The flow lifts the case analysis on ``scan_en`` so that the shift paths
between neighbouring flops are repaired with the functional ones, which also
timed the enable's own fanout against 943 ps. That tree settles within a
shift period and the shift mode times it, so the flow now sets a false path
from ``scan_en``. The sign-off constraints are unchanged: they hold
``scan_en`` low in mode func and high in mode shift.

With the enable out, the same placement read -396.8 ps. Of the 2,810
endpoints below -47 ps, 1,440 started at ``u_ingress.queue_read``, whose
16:1 read of the descriptor queue fans out through nine buffer levels to the
context SRAM addresses, the tracker and the operation queue. The second RTL
no longer shows that path.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - first RTL, enable timed at 943 ps
     - -1581.2
     - -6,057,571
     - -9.8
   * - first RTL, enable left to shift (report only)
     - -396.8
     - -599,340
     - 
   * - second RTL, enable left to shift
     - -65.7
     - -218.6
     - -9.3

The six endpoints left in the second run::

    u_datapath.tag_mismatch$_DFFE_PP_/D   891.43  957.14  -65.71
    u_datapath.auth_fail$_SDFFE_PP0P_/D   891.40  956.19  -64.80
    u_datapath.entry[19]$_DFFE_PP_/D      880.02  919.69  -39.66
    u_datapath.entry[18]$_DFFE_PP_/D      880.14  915.41  -35.27
    u_ghash.product[74]$_DFFE_PP_/D       886.30  899.28  -12.98
    u_ghash.product[95]$_DFFE_PP_/D       886.32  886.46   -0.14

The worst starts at ``u_keystream.u_keystream.read_select[0]``, whose FIFO
read feeds the tag compare through 17 levels. This run had no
``repair_timing`` at placement.

Timing repair at placement
--------------------------

``repair_timing -setup`` after ``repair_design`` closed the rest: -1.2 ps
and -1.6 ps of TNS on the eight-slice outline, and +2.4 ps on the outline
for the six slices that the engine now places (208.224 x 140.864 um, 53.6%
placed). The placed slice then holds 52,145 cells (8,206 um2, 4,578
buffers), 10,202 scan flops in 23 chains of 443 and 444, 52 clock gates,
14,329 LVT and 37,816 RVT cells and no SLVT. The closest endpoints are the
ingress buffer's read address (+2.4 ps), ``u_datapath.auth_fail`` (+2.6 ps)
and ``u_datapath.tag_mismatch`` (+5.7 ps); the GHASH loop
(``u_ghash.product``) sits within 15 ps of the period. Hold reads -11.4 ps
before the clock tree.

Stage times on 8 threads, last run: synthesis 3.5 min, floorplan 20 s,
power grid 85 s, scan swap 13 s, global placement 633 s, stitching 17 s,
repair and legalization 195 s.

The CI run on a clean clone of the landed commit (same RTL and flow, 8
threads) read -0.6 ps of worst slack and -0.6 ps of TNS at placement, and
-11.7 ps of hold before the clock tree; the whole CI run took 22 minutes.
The flow's own run used its working files before they were committed, and
the 3 ps between the two runs was not traced; both lie well inside the
-47 ps allowed before the first full pass.

Open
----

The first RTL declared 12 slice chains, which made chains of 816 against the
limit of 450. The second declares 23, and the 10,201 flops stitch into
chains of 443 and 444. Clock tree, routing and sign-off timing were not run.

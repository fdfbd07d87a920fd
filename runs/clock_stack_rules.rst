Clock stacks under the router's rules
=====================================

The first release run with the clock stacks (runs: First release 1.4 run)
failed the slice's sign-off routing item on 161 markers between stacks and
stopped the engine's repair stage with DRT-0206. This record covers the
fixes, and a change of the stacks' guides that takes the clock-net rule in
the slice from 842 to 486 pieces.

Rule clearances
---------------

The stack script kept the plain spacing between pads and from the supply.
The router's checker also applies the end-of-line keep-out (31 nm ahead of
an M2 or M3 line end, 48 nm on M4 and M5) and the convex corner spacing (40
nm on M4 and M5), and the pads of abutting cells often meet end to end on
one M2 track. ``flow/clock_stacks.tcl`` now keeps every stack 32 nm (M2, M3)
or 48 nm (M4, M5) from every other stack and from the supply's small shapes,
with an index of the stacks already placed, since the neighbours of a cell
were not seen before. The router's checker on the stacks alone
(``scripts/probes/clock_stacks/stack_drc.tcl``, on the slice's global route
of the release run) found 161 markers with the old script, the same count
as the sign-off item, and 0 with the new one. On release 1.3's engine it
found 0 with the new one.

Joints at the block pins
------------------------

During detailed routing each stack stands as a block pin on M5 from 23 nm
below to 23 nm above the VIA45, lengthened to the M5 end. The join drew the
stack's M5 centre line from the via to that end only, so a router wire that
met the box on the other side of the via overlapped the stack but did not
touch its centre line, and the router's connectivity check reads that as an
open net. ``scripts/probes/clock_stacks/stack_joints.tcl`` counts such wire
ends. It found 261 on a slice routed with the old join. The join now adds a
second M5 path from the via over the rest of the box, so every wire end
that met the box lies on the centre line, and the probe finds none on the
slice routed again with the new join (the last run below, on seven
threads, with the same 486 pieces).

Guides on both clock layers
---------------------------

After the stacks, most pieces were the detailed router's own steps down to
M4 and back. The probe of them (``scripts/probes/clock_midroute``) grouped
the 842 pieces of the slice into 264 excursions: 94 M5 track changes (282
pieces), 53 steps under M6 (159), 51 steps beside a stacked cell (133), 18
at the 21 pins without a stack (72), 22 U-turns between M5 tracks (66) and
26 others (130). In 84 of the 94 track changes the straight way on M5 was
taken by another clock net, its end-of-line keep-out, another stack or other
nets' vias. Where a net's guides hold only one clock layer, a step on the
other lies outside the guides as much as one on M4, and the router takes the
empty M4. So every M5 or M6 guide box of an upper clock net is now guided on
both layers. On the clock tree alone the pieces fell from 688 to 510, and on
the full slice from 842 to 590, both with 0 routing violations.

Cells without room
------------------

A tree cell whose pin has no room for a stack in either orientation (21 in
the slice, 11 to 20 at the engine), mostly one under a pair of M5 straps and
their stacks to the rails, is now moved along its row by up to 16 sites to
where it has room: to a free spot if one exists, else held there while the
detailed placer moves the neighbours aside (the tree cells are held too, so
the placer keeps their mirroring). Padding is set first and
``check_placement`` judges the result. The moved neighbours get guides over
their old and new places. In the slice 12 cells went to a free spot and 8
pushed 21 neighbours aside by at most 1.5 um, which leaves one pin without
a stack (1,491 stacked). At the engine of the release run 8 and 3 (23
neighbours, at most 1.6 um), and every one of its 939 pins is stacked.

Runs
----

All from the slice's global route of the release run, on four threads.
Pieces are the rule report's.

.. list-table::
   :header-rows: 1

   * - run
     - pieces
     - VIA45
     - M4
     - VIA34
     - M3
     - VIA23
     - M2
     - routing
   * - release run (old stacks)
     - 842
     - 498
     - 282
     - 34
     - 23
     - 3
     - 2
     - 0 violations; sign-off routing item 161 markers
   * - guides on both layers (old stacks otherwise)
     - 590
     - 346
     - 197
     - 24
     - 18
     - 3
     - 2
     - 0 violations, 82 min
   * - rule clearances, guides on both layers, cells moved
     - 486
     - 298
     - 165
     - 15
     - 8
     - 0
     - 0
     - 0 violations, 89 min

In the last run the padding and reserved-track reports stayed at 0, the
antenna check found no violation and the router reached all 1,491 stacks.
Routed again with the new join on seven threads, it gave the same 486
pieces in 50 minutes, with 0 violations, and the repair stage then ended at
setup +8.7 ps and hold +8.1 ps in the flow's report (+9.0 and +8.0 in the
release run).

The engine, detailed-routed with the new code from the release run's global
route on seven threads, reached all 939 stacks with 0 violations in 53
minutes. Its clock-net report reads 207 pieces (VIA45 128, M4 70, VIA34 6,
M3 3), against 2,070 in release 1.3 and 348 with the first stacks, with
padding and reserved tracks at 0, and the joint probe finds no open joint.
Its repair stage then ran through, with the inserted cells' incremental
routing that had stopped the release run (0 routing violations, 4 rerouted
nets, none open), and ended at setup +15.5 ps and hold +2.3 ps in the flow's
report, on the release run's slice views.

Not checked yet: the sign-off tool's routing, DRC, LVS and slack items on a
slice or engine with these stacks. The router's checker
(``drt::check_drc``), run by hand on a database straight from the flow,
reads more than the sign-off item does. On the release run's final slice,
over the strip x < 52 um, it gave 72 markers where the sign-off item had
found 6: the same 6 M2 end-of-line markers between stacks, and 66 others,
mostly between signal nets. Over the same strip of the last run above it
gave 58, none of them between stacks on M2, and the other kinds in similar
numbers. Over that run's whole die it gave 271. These counts only show that
the stack-to-stack markers are gone; the sign-off item has to judge the
rest. The clock-first pass (the upper clock nets routed alone with M4
closed) routed the tree alone with 20 um of M4, but the router crashed while
writing the held nets' pin access back.

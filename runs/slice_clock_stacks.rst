Clock pins stacked to M5, and M6 capacity for the clock layers
==============================================================

The fifth attempt at the clock-net rule in the slice (no piece of an upper
clock net below M5 outside the cells that it connects). The probe of the
clock tree alone (runs: Pin access of the slice's clock tree alone) had shown
that the pieces come from the routers, not from congestion. This attempt
changes the routers' choices instead of shaping guides around them.

Two causes
----------

The global router took about 50 upper clock nets across gcells on M4 although
the flow sets ``-clock M5-M6``. Every one of them is a clock net in the
database and in the timer. The cause is capacity. M6 is the only horizontal
layer that the clock range allows, and the flow took the reserved M6 tracks
off it twice: the floorplan blocks them with obstructions, which the global
router counts, and the layer adjustment took another 25%. Where M6 runs short
the router puts horizontal clock segments on M4, with no overflow and no
message. On release 1.3's tree database, a first global route of the slice
leaves 49 upper clock nets with guides below M5 outside their cells' gcells
(500 guides, up to 37 gcells long); with the M6 adjustment at 0, 7 (37
guides), with no overflow, and the wirelength falls from 667,750 to 645,720
um (``scripts/probes/clock_layers``; the probe then set the adjustment to 0
with a script of its own, which the flow's setting has replaced, and its
scripts were changed to match without being run again).

The detailed router reaches each clock pin from M1 with its own pin access,
which leaves M3 and M4 stubs and VIA34 and VIA45 on the row-edge M4 track. It
treats a net that already holds wiring as routed, so stacks cannot simply be
drawn into the nets (tried with both routed and fixed wires: the stacks were
never joined). ``flow/clock_stacks.tcl`` therefore builds a V1 to V4 stack
inside the cell for every pin of the 318 upper clock nets, with its M2 to M4
pads clear of the cell's other pins, the rails and the straps, turns the pads
into routing obstructions, moves each pin for the time of the routing to a
block pin on the stack's M5 segment, and lifts the nets' guides below M5 to
M5 and M6. ``flow/clock_stacks_join.tcl`` turns the stacks back into wiring
after routing and fails if the router has not reached any of them. A cell
whose pin has no room for a stack is mirrored in place when that gives it one
(33 cells); 21 pins of 21 cells still have none.

Runs
----

All runs start from the slice's databases of release 1.3. Pieces are the
rule report's, by kind from its tally line.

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
     - detailed routing
   * - release 1.3
     - 4,124
     - 1,331
     - 1,150
     - 768
     - 723
     - 81
     - 71
     - 0 violations
   * - the router's via-in-pin option on M1, clock tree alone
     - 4,113
     - 1,326
     - 1,128
     - 753
     - 729
     - 91
     - 86
     - 0 violations, 25 min on 4 threads
   * - M6 adjustment 0
     - 3,575
     - 1,153
     - 950
     - 664
     - 663
     - 76
     - 69
     - 0 violations, 55 min on 6 threads
   * - stacks, clock tree alone, no cell mirrored
     - 862
     - 448
     - 276
     - 66
     - 50
     - 11
     - 11
     - 0 violations, 18 min on 4 threads
   * - stacks, release 1.3's global routes
     - 945
     - 496
     - 302
     - 71
     - 53
     - 12
     - 11
     - 0 violations, 85 min on 4 threads
   * - stacks and M6 adjustment 0 (the flow now)
     - 842
     - 498
     - 282
     - 34
     - 23
     - 3
     - 2
     - 0 violations, 53 min on 8 threads

In the last run the router reached all 1,471 stacks, the antenna check found
no violation, and the padding and reserved-track reports stayed at 0. What
is left are mostly M4 jogs with their VIA45. In the run with the stacks on
release 1.3's global routes, 200 of the 945 pieces lay nearest to the cells
without a stack, and the other 745 were the detailed router's own steps from
M5 or M6 down to M4 and back partway along a route. The detailed router
takes the clock layers from the guides only, and why it steps down there was
not analysed.

The stacks were then tried at the engine, on release 1.3's globally routed
engine, with its own settings (the engine's M7 has no adjustment, so only
the stacks are new there). The router reached all 918 stacks of its 234
upper clock nets with 0 violations in 68 minutes on six threads, the antenna
check found none, and the clock-net rule fell from 2,070 pieces (VIA45 609,
M4 516, M3 399, VIA34 377, VIA23 88, M2 81) to 348 (VIA45 191, M4 112, VIA34
20, M3 16, VIA23 5, M2 4), with 20 pins left without a stack. The padding
and reserved-track reports stayed at 0. The flow now places the stacks at
both levels. The engine's repair stage, run on that routing with the
derated slice views, ended at setup +31.7 ps and hold +6.3 ps in the flow's
report (release 1.3: +38.0 and +6.6) and left the 348 pieces as they were.

The sign-off DRC deck was run with KLayout on one window of 20 x 16 um of the
stacked routing (about seven stacks) before the full run above, with no
marker on the stacks. The engine with the stacks has not been through the
sign-off tool's DRC and LVS. A clock-first pass
(the upper clock nets routed alone on M5 and M6 before the rest) stopped with
DRT-0255 while any pin was without a stack, and was not pursued. The scripts
of the probes are in ``scripts/probes/clock_layers`` and
``scripts/probes/clock_stacks``.

After the flow's repair stage on the extracted routing, the flow's own timing
report reads setup +10.5 ps and hold +8.1 ps for release 1.3, +8.4 and +8.0
ps with the M6 adjustment at 0, and +9.0 and +8.0 ps with the stacks as
well (setup at SS with 5% OCV, hold at FF). The sign-off tool passes the
slice with the stacks on DRC, LVS and slack (``--only drc,lvs,slack``)::

    PASS  lvs          7 of 7 items passed, 220 s
    PASS  slack        36 of 36 items passed, 482 s
    PASS  drc          3 of 3 items passed, 1424 s
            note: the deck ran on 63 of the die's 315 windows; --seed draws others
    figures: period_ns=0.943 setup_slack_ns=0.009041 hold_slack_ns=0.005327

against setup +10.5 ps and hold +6.2 ps in release 1.3. Neither new slice
has gone on to the engine.

The rule stays open, as the fifth missed attempt. Its best figure is 842
pieces in the slice.

Fourth and fifth routing of the engine
======================================

Both runs started from the placed database of the engine's third routing,
on the slice of the third slice routing, and ran the clock tree stage,
global and detailed routing, the repair stage and fill on eight threads.
They answer the third routing's flat timing, where the top's registers stood
up to 45.8 ps ahead of the slices' mean at SS against the 35 ps that the
Clocking document's skew split gives them (review finding K3).

Where the early registers came from
-----------------------------------

Every register's clock arrival in the third routing's flat timing (sign-off
parasitics of both levels, SS) puts the slices' mean at 625.0 ps and the
top's registers at 5.7 ps ahead of it on average. Two groups stand further
ahead::

    u_receive.beat_user[]      67 registers  -45.8 to -38.9 ps
    u_receive.beat_keep[]      32 registers  -45.8 to -38.8 ps
    u_receive.beat_data[]     256 registers  -45.4 to -37.4 ps
    gen_column[1].u_column.steer_descriptor_out[4]    -41.2 ps
    gen_column[].u_column.merge_data_out[]             -23.3 to -22.3 ps

The first three are the input registers, whose tree the flow built 30 ps
ahead of the target for hold at the ``s_axis`` pins. Once routed and
extracted they stood 7 to 16 ps further ahead than the tree stage built them.
The column register hangs on ``clknet_4_0__leaf_clkfeed_registers_1_out``, a
net of an upper level of its tree beside the next level's buffers, where the
tree builder had put it (-30.7 ps from its tree's target at the tree stage).

Timing the slice alone with its sign-off parasitics gave a third finding.
Its mean register latency behind the pin grows with the edge at the pin,
from 239.6 ps for an ideal edge (the figure in its views, which the top's
tree aims at) to 248.8 ps for the 40 ps edge that the taps drive, and the
slices' registers stand 257 ps after the tap buffers' outputs in flat timing.
The top's trees therefore aim about 17 ps early, and came out about 11 ps
later than built. The Clocking document now gives these figures. The
flow still aims at the ideal-edge figure.

Changes
-------

* The input registers' tree is built 15 ps ahead of the target instead of
  30 ps, and the hold repair adds the rest on the inputs.
* After padding, every register more than 12 ps ahead of its tree's target
  moves, with the other registers of its net, behind a ``BUFx16f`` of its own
  (``early_register_limit``), so that the net feeds buffers only.

At the tree stage the input registers' tree stood at -15.2 ps (-18.2 to
-9.1 ps) and the registers of column 1 from -8.1 to +14.0 ps around the
target (-30.7 to +13.6 ps in the third routing), with one buffer added. A
first try moved every load of the early register's net behind the buffer,
the next level's buffers included, and put part of the tree 48.8 ps late;
the flow moves only the registers.

Fourth routing: the trunk without its rule
------------------------------------------

The fourth routing used the committed flow, in which the trunk carried no
non-default rule at all since the third routing. Global routing, detailed
routing (0 violations, 38 minutes) and repair ran clean, with setup at
+37.4 ps and hold at +6.8 ps on the flow's own extraction. Flat timing with
the sign-off parasitics passed at FF and failed at SS on the slices' window::

    PASS clock skew across the levels: 64.1 ps, limit 100 ps
    FAIL tlsrx_slice registers against the slices' mean of 644.9 ps: 26.6 ps ahead (at most 25), 37.5 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 644.9 ps: 25.7 ps ahead (at most 35), 11.8 ps behind (at most 20)

The top's registers were now within their window. The slices' clock pins
were driven at 385.9, 383.7 and 392.5 ps by column, 8.8 ps apart against
2.2 ps in the third routing, so the slices of the late column pulled the
mean away from the others. Every trunk level was slower than in the third
routing (engine level, flow's extraction, SS, late arrival at the buffer
outputs):

.. list-table::
   :header-rows: 1

   * - trunk buffer
     - third routing
     - fourth routing
   * - ``clktrunk_feed_3`` (centre)
     - 188.8 ps
     - 200.2 ps
   * - ``clktrunk_column0_2``, ``column1_2``, ``column2_2``
     - 314.8, 308.7, 319.6 ps
     - 338.9, 326.5, 333.6 ps
   * - ``clktap_slices_0_end``, ``1_end``, ``2_end``
     - 393.8, 393.6, 396.2 ps
     - 413.5, 410.9, 420.2 ps

The difference is the global routes. The third routing had routed the trunk
globally with its double-width rule and then, after the detailed router
could not make the wide M5 pieces legal, taken the rule off and routed the
trunk at minimum width on the same guides. The committed flow had dropped
the rule altogether, so the global router routed the trunk like any clock
net. The flow now keeps the rule for global routing and takes it off in the
detailed routing stage, as the third routing was built.

Own checks on the fourth routing: hold cells 6.23% of the cell area (5,853),
SLVT 0.05% of cells, clock-net rule 1,935 exceptions, scan shift 157 of 157
chains intact. Its sign-off run was stopped once flat timing had found the
trunk, and the database was set aside.

Fifth routing: the rule back in global routing
----------------------------------------------

The fifth routing ran the same clock tree stage (its report is the fourth's,
line for line) with the trunk rule in global routing and taken off for
detailed routing. Global routing ended at +5.3 ps setup and +8.0 ps hold
(-10.7 ps and +8.0 ps in the fourth), detailed routing with no violation
after 38 minutes. The repair stage's extraction read +20.7 ps setup and
-2.9 ps hold, and its threshold swaps could not mend the two hold misses::

    worst slack max 20.7
    worst slack min -2.9
    eco: 0 cells swapped to SL for setup
    eco: 248 cells swapped for hold

Both misses are scan shift paths from column 0's merge registers into
column 1's steer registers, whose clock paths part at the centre node, so
the derates act on the 200 ps of each column's own branch. The launching
flop is already R and drives the capturing flop's scan input directly, so no
swap adds delay. The sign-off run, stopped after its first checks, failed
slack on them and passed every other check that had run::

    FAIL  slack        28 of 30 items passed, 213 s
        fail hold/func/FF: -0.002942 ns (at least 0), gen_column[0].u_column.merge_data_out[246]$_DFF_P_/QN to gen_column[1].u_column.steer_tail_out[36]$_DFF_P_/SI; 2 of 19743 endpoints miss, by 0.003096 ns in all

Flat timing with the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - third routing
     - fourth routing
     - fifth routing
   * - slice clock pins by column, SS
     - 367.0, 367.2, 369.2 ps
     - 385.9, 383.7, 392.5 ps
     - 372.9, 367.0, 356.3 ps
   * - setup at SS
     - +17.3 ps
     - +17.3 ps
     - +8.3 ps
   * - hold at FF
     - +1.8 ps
     - +1.8 ps
     - -2.9 ps (2 endpoints)
   * - skew across the levels, SS / FF
     - 79.1 / 48.7 ps
     - 64.1 / 42.3 ps
     - 72.0 / 48.6 ps
   * - slice registers ahead of / behind the slices' mean, SS (25 / 45 ps)
     - 24.1 / 33.3 ps
     - 26.6 / 37.5 ps
     - 32.8 / 39.2 ps
   * - top registers ahead of / behind the slices' mean, SS (35 / 20 ps)
     - 45.8 / 9.2 ps
     - 25.7 / 11.8 ps
     - 21.4 / 22.4 ps
   * - hold cells, share of cell area
     - 6.02%
     - 6.23%
     - 6.22%
   * - clock-net rule exceptions
     - 1,892
     - 1,935
     - 1,857

The changes did what they were meant to: the top's registers came within
their 35 ps ahead of the slices' mean in both runs. But the trunk, whose
buffers and taps were the same in all three runs, drove the three columns'
slice pins 2.2, 8.8 and 16.6 ps apart, and with each spread the slices'
registers of the early column fell out of their window, and in the fifth
also the top's registers on the late column's side. The tap mismatch comes
from how the routers draw the minimum-width trunk, which moves with any
change in the netlist, so the Clocking document's 5 ps for it holds only by
chance.

Decision
--------

The third routing stays the engine's best database: its sign-off slack
passes and its flat timing misses only the top's window. The flow returns to
its settings (input registers 30 ps ahead, ``early_register_limit`` off) and
keeps the trunk rule for global routing only, as the third routing was
built. A rerun of the clock tree stage and global routing with those settings, from
the same placed database, gave the third routing's tree stage report line for
line and its global routing guides byte for byte, with the same repair
figures; detailed routing from the same guides was not repeated. The next change to the trunk must
balance its taps after routing, before the input offset and the early
registers come back.

Threshold swaps of the trunk's last buffers can do that without touching a
wire. On the fifth routing's database (flow's extraction, SS, late arrival at
the slice taps' outputs), column 2's three tap buffers and its last trunk
buffer moved its taps as follows::

    VT base: slice taps 399.9, 393.5, 382.6
    VT column 2 tap and last trunk buffers R: slice taps 399.9, 393.5, 414.5
    VT column 2 tap and last trunk buffers SL: slice taps 399.9, 393.5, 364.6

That is about 8 ps a buffer from L to R and 4.5 ps from L to SL, enough to
bring the three columns within a few ps of each other in the repair stage.
This was measured, not yet built into the flow.

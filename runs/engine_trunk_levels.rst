Trunk balance by level, register taps set against the slices (engine)
=====================================================================

The split-leaf run (runs: Registered output credit and split clock leaves)
passed every sign-off timing check but left the top's registers 51.3 ps
ahead of the slices' mean at SS in flat timing, against the 35 ps of the
skew split. This run repeats only its repair and finish stages, on its
routed database (``5_2_route.odb``), with the repair stage's new trunk
balance. The slice is release 1.1's, whose views were written again with
the abstract stage that now also writes the latency by pin slew (LEF,
Liberty and the latency figures came out byte for byte the same).

Cause
-----

The routed trunk was timed stage by stage at SS, midway between early and
late, in an OpenSTA session of the engine alone with the repair stage's
extracted parasitics (``eco_routed.spef``, before any swap) and one corner
loaded. Level one's last stage, from the branch's second buffer to the
column's node:

.. list-table::
   :header-rows: 1

   * - column
     - second buffer's output
     - node buffer's input
     - wire
     - edge at the node buffer
   * - 0
     - 253.3 ps
     - 264.7 ps
     - 11.4 ps
     - 43.1 ps
   * - 1 (out and back)
     - 256.2 ps
     - 278.9 ps
     - 22.7 ps
     - 78.4 ps
   * - 2
     - 258.1 ps
     - 271.2 ps
     - 13.1 ps
     - 48.4 ps

The middle column's branch runs out to x = 234.6 um and back to its node at
343.1 um, in the corridor that column 0's branch also uses, and its return
wire came out twice as slow as the others. The column's slice pins (400.1
and 398.8 ps) and its register regions were late together, by about 20 ps
against columns 0 (371.5 ps) and 2 (378.0 ps). Each register region stood
238 to 250 ps after its own column's slice pins, close to what the tree
stage built, so the regions follow their column's branch.

The repair stage's old balance swapped only the slice taps' own buffers and
brought every column's slices to the late column's arrival. The registers of
columns 0 and 2 and of both ends stayed where routing had put them, so the
top came out early against the slices.

The same trees were also timed on the tree stage's database with placement
estimates and after a global route of it with global-route parasitics. Both
put every region within 4 ps of the others against the slice pins (slice
pins 415.1 and 336.7 ps on average, region means 653 to 663 and 581 to 593
ps, the input registers 15 ps ahead by design), so the spread arises in
detailed routing and can only be balanced after it.

A second, smaller error was in the target. The slices' insertion in their
views is for an ideal edge at the pin (239.9 ps at SS), while the taps drive
the pins with edges of 45 to 50 ps once routed, at which the slice's
registers come 10 to 11 ps later. Flat timing put the slices' mean at 639.3
ps, 258 ps after the tap buffers' outputs.

Fix
---

The repair stage now balances the trunk in three steps (Clocking document,
section Trunk delay): level one, each column's three branch buffers, to a
common slice pin arrival, which moves each column's slices and registers
together; the slice taps, for what is left; and each of the five register
taps, whose three buffers take the flavour combination that keeps its
registers furthest inside the top's window, less 5 ps on each side, around
the slices' mean register arrival (pin arrival plus the insertion at the
pin's slew), timed midway between early and late at SS. The abstract stage
writes the slice's latency for pin slews of 0 to 80 ps, and the tree stage
builds the top's trees to the same slew-aware target. The tree stage's
change is not part of this run, which starts from the routed database.

::

    trunk balance: column level, taps before slices_0 395.7, slices_1 424.9, slices_2 402.5
    trunk balance: column level, taps after: slices_0 417.4, slices_1 417.8, slices_2 417.3
    trunk balance: 4 column buffers swapped
    trunk balance: tap level, taps after: slices_0 418.5, slices_1 418.7, slices_2 418.3
    trunk balance: 6 tap buffers swapped
    trunk balance: slices' mean register arrival 642.6 ps (SS)
    trunk balance: west_end      2431 registers, mean  -12.1 ps,  -34.2 to   +3.1 ps before;   -0.5 ps,  -22.5 to  +14.8 ps after
    trunk balance: registers_0    237 registers, mean  -10.3 ps,  -25.1 to   +2.1 ps before;   -0.6 ps,  -15.4 to  +11.8 ps after
    trunk balance: registers_1   2607 registers, mean   -2.3 ps,   -9.3 to  +11.1 ps before;   -0.2 ps,   -7.1 to  +13.3 ps after
    trunk balance: registers_2    174 registers, mean  -11.4 ps,  -18.7 to   -1.3 ps before;   -0.3 ps,   -7.7 to   +9.8 ps after
    trunk balance: east_end      3387 registers, mean   +2.1 ps,   -9.4 to  +13.4 ps before;   +0.9 ps,  -10.6 to  +12.2 ps after
    trunk balance: 12 register tap buffers swapped

The six swaps of the tap level gained 0.2 ps. The committed balance takes,
among the near-best matches, the one with the fewest swaps; this run had the
earlier rule, which took the one nearest the latest tap. The repair then
swapped 49 cells for hold, and no delay cell was needed, so the database was
not routed again.

The repair stage was run once more on the same routed database with the
committed rule, and not taken further. Its tap level swapped three buffers
(each slice tap's first to SL), which put the slices within 0.1 ps of 414.0
ps, 4.5 ps earlier than above. The register taps then came out between 0.7
ps ahead of and 0.2 ps behind the slices' mean, and the stage ended at setup
+11.9 ps and hold +4.2 ps in its own timing, against +12.7 and +3.8 ps above.

Results
-------

Sign-off run of the timing checks (parasitics, corners, slack, clocks,
electrical), flat timing of both modes' functional corners, and the hold
buffer and threshold mix checks:

::

    PASS  slack        30 of 30 items passed, 305 s
    PASS  clocks       10 of 10 items passed, 980 s
    figures: period_ns=0.943 setup_slack_ns=0.014909 hold_slack_ns=0.003798
    flat func SS:
    PASS setup: worst slack 12.2 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 60.0 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 639.9 ps: 24.3 ps ahead (at most 25), 35.8 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 639.9 ps: 19.9 ps ahead (at most 35), 17.4 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 3.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 49.1 ps, limit 100 ps
    PASS tlsrx_engine registers against the slices' mean of 419.1 ps: 20.0 ps ahead (at most 35), 14.6 ps behind (at most 20)

.. list-table::
   :header-rows: 1

   * - figure
     - split-leaf run
     - this run
   * - sign-off setup / hold
     - +51.0 / +3.3 ps
     - +14.9 / +3.8 ps
   * - port registers against the mean (SS)
     - 40.5 ps
     - 22.1 ps
   * - clock pin slew at TT
     - 42.3 ps
     - 42.3 ps
   * - flat setup at SS / hold at FF
     - +19.8 / +2.5 ps
     - +12.2 / +3.8 ps
   * - skew across the levels, SS / FF
     - 86.3 / 59.4 ps
     - 60.0 / 49.1 ps
   * - top registers ahead / behind the slices' mean, SS
     - 51.3 / 21.2 ps (fail)
     - 19.9 / 17.4 ps
   * - top registers ahead / behind the slices' mean, FF
     - 30.7 / 17.4 ps
     - 20.0 / 14.6 ps
   * - slice registers ahead / behind the slices' mean, SS
     - 23.9 / 35.0 ps
     - 24.3 / 35.8 ps
   * - hold buffers, SLVT share
     - 2.70%, 0.02%
     - 2.70%, 0.02%

The worst setup path is now ``m_axis_tready`` into the output register's
gate (``u_output_queue.u_out_gate``) in both sign-off and flat timing, at
+14.9 ps and +12.2 ps. On the split-leaf run the repair stage had swapped its
four cells to SL, and the path passed by 51.0 ps; here setup met the repair's
5 ps margin once the trunk was balanced, so they stayed L and R (193.1 ps from
the pin to the enable, against 157.7 ps). The port's budget and the gate's
clock both moved about 11 ps later with the top's mean register arrival.
The slices' window, 24.3 ps ahead against 25, is the next closest figure.

Not run on this database: the rule reports, scan shift, flat timing in
shift mode, DRC, LVS, power and IR. The swaps change no layout, so the
clock-net rule's count is the split-leaf run's (2,061).

Second run: the slew-aware tree stage
-------------------------------------

The engine was then built again from the same placement with the committed
tree stage, which reads the slice's insertion at each pin's estimated slew
(55 ps on placement estimates, 251.6 ps against 239.9 ps), and the new
balance, on four threads: tree, global and detailed routing (81 minutes, no
violation), repair and finish. The tree stage aimed its trees 11.7 ps later
(target 665.3 ps against 653.6 ps). Routing again left the middle column
late, now by 40 ps, and level one took it back with six swaps::

    trunk balance: column level, taps before slices_0 394.5, slices_1 433.7, slices_2 392.5
    trunk balance: column level, taps after: slices_0 417.6, slices_1 417.2, slices_2 417.4
    trunk balance: 0 tap buffers swapped
    trunk balance: slices' mean register arrival 642.2 ps (SS)
    trunk balance: west_end      2431 registers, mean   -2.1 ps,  -24.4 to  +13.7 ps before;   -2.1 ps,  -24.4 to  +13.7 ps after
    trunk balance: registers_0    237 registers, mean   +1.9 ps,  -13.4 to  +12.4 ps before;   -0.1 ps,  -15.4 to  +10.4 ps after
    trunk balance: registers_1   2607 registers, mean   +7.5 ps,   -0.0 to  +20.3 ps before;   +0.5 ps,   -7.1 to  +13.3 ps after
    trunk balance: registers_2    174 registers, mean   -1.0 ps,   -8.3 to   +9.8 ps before;   +0.7 ps,   -6.6 to  +11.5 ps after
    trunk balance: east_end      3387 registers, mean  +13.1 ps,   -0.2 to  +30.1 ps before;   +3.5 ps,   -9.9 to  +20.4 ps after

Before the balance the regions' means now lay within -2.1 and +13.1 ps of
the slices' mean, against -12.1 to +2.1 ps with the ideal-edge target. But
the east end's registers spread over 30.3 ps, and its tap could not bring
them inside the window. The repair inserted one delay cell for hold, which
rerouted the die (40 minutes, no violation).

::

    PASS  slack        (setup +24.3 ps, hold +5.4 ps)
    PASS  clocks       10 of 10 items passed, 936 s
    flat func SS:
    PASS setup: worst slack 19.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 58.9 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 639.2 ps: 24.2 ps ahead (at most 25), 34.7 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 639.2 ps: 21.3 ps ahead (at most 35), 23.5 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 5.0 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 52.0 ps, limit 100 ps
    FAIL tlsrx_engine registers against the slices' mean of 418.6 ps: 18.8 ps ahead (at most 35), 20.3 ps behind (at most 20)

Every register later than 657.9 ps at SS belongs to one tree, the gate of
output queue entry 0 (``u_output_queue.gen_entry[0]``, 353 registers, up to
662.6 ps), while the other trees of the east end stand inside the window.
Port registers were within 24.7 ps of the mean, the worst clock pin slew
43.3 ps at TT, hold buffers 2.72% and SLVT 0.03%.

So one tap per region is not enough where one gate's tree drifts in routing
apart from its neighbours. The repair stage now ends the balance with a
trim of single trees: a tree whose registers reach outside the window has its
own feed and padding buffers swapped one at a time towards it, the output
register's gate excepted.

Third run: single trees trimmed
-------------------------------

The repair and finish stages were run again on the second run's routed
database with the trim. Only entry 0's tree stood outside the window, and
two swaps of its own buffers brought it in::

    trunk balance: east_end      3387 registers, mean  +13.1 ps,   -0.2 to  +30.1 ps before;   +3.5 ps,   -9.9 to  +20.4 ps after
    trunk balance: tree u_output_queue_gen_entry_0_u_gate_u_cell     353 registers,   +7.6 to  +20.4 ps before;   +0.1 to  +12.9 ps after
    trunk balance: 2 tree buffers swapped

The repair again inserted one delay cell and rerouted the die (34 minutes,
no violation).

::

    flat func SS:
    PASS setup: worst slack 19.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 58.9 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 639.2 ps: 24.2 ps ahead (at most 25), 34.7 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 639.2 ps: 21.3 ps ahead (at most 35), 16.9 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 5.0 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 52.0 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 418.6 ps: 21.7 ps ahead (at most 25), 30.3 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 418.6 ps: 18.8 ps ahead (at most 35), 20.3 ps behind (at most 20)

The sign-off run of the timing checks passed all five (setup +27.3 ps,
hold +5.4 ps, clock pin slew 43.3 ps at TT, port registers within 24.4 ps of
the mean). SS now meets every window. FF misses the top's late side by 0.3 ps, as in
the second run, on other registers: ``gen_column[2].u_column.steer_tail_out``
(438.9 ps in the second run), which hang on column 1's register tap (review
K4) and lie inside the window at SS. The balance aims at SS only, and level
one took column 1's branch to SL while slowing the others to R, whose delays
scale differently from SS to FF. Hold buffers 2.72%, SLVT 0.03%.

Fourth run: windows at SS and FF
--------------------------------

The register taps and the tree trim now judge each region at SS and at FF,
each corner against the slices' mean at that corner (from the slice's SS and
FF latency tables), and take the fit that reaches least outside either
window. Repair and finish were run again on the second run's routed
database::

    trunk balance: slices' mean register arrival 642.2 ps (SS)
    trunk balance: slices' mean register arrival 419.7 ps (FF)
    trunk balance: registers_1   2607 registers, mean   +7.5 ps,   -0.0 to  +20.3 ps before;   -2.6 ps,  -10.1 to  +10.3 ps after (SS)
    trunk balance: registers_1   2607 registers,   +4.8 to  +21.4 ps before;   +1.5 to  +18.1 ps after (FF)
    trunk balance: 11 register tap buffers swapped
    trunk balance: tree registers_1                                 2607 registers,  -10.1 to  +10.3 ps before;  -20.4 to   -0.1 ps after (SS)
    trunk balance: tree registers_1                                 2607 registers,   +1.5 to  +18.1 ps before;   -1.1 to  +15.5 ps after (FF)
    trunk balance: tree u_output_queue_gen_entry_0_u_gate_u_cell     353 registers,   +7.6 to  +20.4 ps before;   +0.1 to  +12.9 ps after (SS)
    trunk balance: 6 tree buffers swapped

Column 1's registers could not come inside the FF window less its margin
with their tap alone; their tree's own buffers then took them 2.6 ps earlier
at FF and 10.2 ps earlier at SS, since the SL flavour gains more at SS. No
delay cell was needed, so the die was not routed again.

::

    PASS  slack        30 of 30 items passed, 274 s
    PASS  clocks       10 of 10 items passed, 1001 s
    figures: period_ns=0.943 setup_slack_ns=0.027935 hold_slack_ns=0.006626
    flat func SS:
    PASS setup: worst slack 19.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 58.9 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 639.2 ps: 24.2 ps ahead (at most 25), 34.7 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 639.2 ps: 21.3 ps ahead (at most 35), 16.9 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 6.6 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 52.0 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 418.6 ps: 21.7 ps ahead (at most 25), 30.3 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 418.6 ps: 18.8 ps ahead (at most 35), 16.6 ps behind (at most 20)

Every flat window is met at both corners, with setup +19.8 ps and hold
+6.6 ps flat, +27.9 ps and +6.6 ps in sign-off, the port registers within
20.5 ps of the mean, clock pin slew 43.3 ps at TT, hold buffers 2.72% and
SLVT 0.04%. The slices' window at SS, 24.2 ps ahead against 25, is the
closest figure.

Not run on the databases of the second to fourth runs: the rule reports,
scan shift, flat timing in shift mode, DRC, LVS, power and IR.

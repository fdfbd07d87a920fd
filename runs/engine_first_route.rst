First clock tree and routing of the engine
==========================================

The engine top was taken through its clock tree and routing while the slice was
still being routed, on early slice views written from the slice's clock tree
database with placement parasitics (``VIEW_SOURCE``). The outline and pins of
those views equal the routed slice's; their clock latency (249.5 ps from the
pin to the mean register at SS) and port timing are estimates. Stages ran with
six threads.

Clock tree
----------

The tree builder's own handling of the slices, as macro sinks with the
insertion delay of their views, clocked the slice pins at 503 to 533 ps and
the top's registers at 750 to 900 ps, with 78 delay buffers, and hold repair
then ran out of buffers (RSZ-0060). A trunk of our own from the clock pin cost
about 34 ps for every 60 um of spine (0.57 ps/um with BUFx12f on M5), so the
far column's pins saw the clock at 357 ps before any padding, and the trunk
shared nothing with the register tree, so that the derates on both paths
counted in full on every crossing.

The flow now builds the register tree first, with the slices' clock pins off
the net, and then hangs each column's slices on a tap buffer that branches off
the register tree near the column, at the latest tree buffer whose arrival
leaves room for the tap and the slice latency. Padding buffers bring each
column to the top's mean register latency::

    column at 559.0 um: tap from clkbuf_1_0_2_clk (330.7 ps, 102.0 um away)
    column at 342.0 um: tap from clkbuf_0_clk_regs (388.9 ps, 25.0 um away)
    column at 124.0 um: tap from clkbuf_1_0_0_clk (257.4 ps, 244.0 um away)
    top registers at 692.0 ps, slice pins at 431.6, 436.6, 430.0 ps, slice registers 249.5 ps behind their pins

The top's registers spread over 669 to 785 ps at SS (419 to 520 ps at FF).
Hold repair after the tree found 5,483 endpoints short, mostly scan shift paths
in the output queue and the receive registers behind the ``s_axis`` inputs,
whose hold is set against the mean arrival with the early derate on it. With
plain buffers it stopped at 7,560 (RSZ-0060); with the kit's HB delay cells
freed for hold repair at this level it met hold (+2.2 ps) with 11,425 cells,
12.9% of the cell area against the specification's 10%.

Global routing
--------------

The first global route of the engine overflowed (GRT-0116, 663 edges after 50
extra rounds). Of the 322 congested tiles, 297 lay within 20 um of the west
edge between y = 170 and 199 um, and their nets were ``s_axis_tdata`` and
``scan_in``: 360 receive pins at 0.12 um over the spine's 48 um, the scan
inputs just beyond them, and the receive registers packed against them. The
receive pins now take a 0.24 um step and reach into the end strip beside the
slices, with the scan inputs beyond them.

Routed
------

With the pins spread, the engine placed at +7.3 ps (ideal clocks). The clock
tree stage tapped the columns at 327 to 444 ps and brought the slices' pins to
500 to 517 ps and the top's registers to 757.6 ps at SS; repair met setup
(-4.5 ps after legalization) and hold (+2.4 ps) with 13,227 hold cells. Global
routing converged in 17 minutes with 4 extra rounds, at +7.4 ps setup and
+4.4 ps hold after repair. Detailed routing took 49 minutes with six threads
(12,903 violations after the first round, 1,834 after the second) and ended
with none. The GDS holds the routed slice's GDS in all six places.

The project's own checks on the routed engine read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold-buffer area
     - 14,684 cells, 16.05% of the top's cell area (limit 10%)
   * - Vt mix
     - 45,642 logic cells, no SLVT
   * - rule reports
     - clock nets 6,404 pieces on M3 and M4 outside the cells, padding 0, reserved M7 tracks 0 (2,596 tracks)
   * - flat timing, func, SS
     - setup -818.8 ps, all on ``scan_in`` into the slices' first scan flops (the SDC's false path names the slices' pins, which the flat netlist lacks); skew 161.5 ps; slice registers 301.6 ps after their pin; east output registers 806.4 ps after the clock pin
   * - flat timing, func, FF
     - hold -66.0 ps, 1,173 endpoints, worst from the gated output-queue entries (427 ps) into the output registers (579 ps); skew 131.6 ps

The flat hold misses are inside the top. The flow's last repair ran on the
global routes, with clock wires estimated on M5, and the routed clock nets are
slower than that estimate on the long branches, so the ungated output
registers came out later than repair saw. A post-route repair stage on the
extracted parasitics is the next step, with a register tree that treats the
gated and ungated branches alike. The flat runs used the slice's netlist and
SPEF from its sign-off run and the engine's from the flow's own extraction.
Mode shift meets setup by 8.2 ns and shows the same hold misses. The
first flat run in mode func missed setup by 818.8 ps on ``scan_in`` paths into
the slices' first scan flops, because the SDC's false path ends on the
slices' pins, which are no timing nodes in a flat netlist; the script now
gives that exception through those pins, and the rerun reads -25.8 ps on 92
endpoints, the slice's own misses.

The sign-off tool's run on this database (with the routed slice's views)
agrees on the hold misses::

    fail hold/func/FF: -0.066014 ns (at least 0), u_output_queue.gen_entry[0].stored[2]$_DFF_P_/QN to u_output_queue.m_axis_tdata[1]$_DFF_P_/D; 970 of 19743 endpoints miss
    fail setup/func/SS: -0.003868 ns (at least 0), m_axis_tready to u_merge.credit[3]$_SDFFE_PN1P_/D; 5 of 19744 endpoints miss

It found no short in the engine's routing, and its first attempt at power and
IR drop stopped on the configuration, which named the SRAMs' power at the top
although they lie inside the slices; that entry is gone. The 157 scan chains
shift intact through the routed netlists of both levels.

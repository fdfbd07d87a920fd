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

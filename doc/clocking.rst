Clocking
========

The engine has one functional clock, ``clk``, which enters at the middle of the
west edge on the spine. Each level builds its own tree. The slice clocks its
registers a fixed insertion delay after its clock pin. At the top, a buffered
trunk runs along the spine and reaches every tap with the same delay: one tap
for each column's two slices, one for each column's registers and one for each
end of the engine. The slices hang directly on their taps. Below every other
tap the top's registers get local trees that are built to the slices' insertion
delay, so that the slices' registers and the top's see each edge at the same
time.

Slice
-----

The slice's tree starts at its clock pin in the middle of its spine-facing edge
(116.27 um from the slice's west edge, on M5) and is built and balanced inside
the slice. The top needs three figures from it, all behind the pin at SS:

* the insertion delay, the mean latency of the slice's registers, which the
  slice's timing views carry in their arcs and the abstract stage writes out
  with them;
* the register window, from the earliest to the latest register;
* how the insertion delay scales from SS to FF.

The top reads the insertion delay from the slice's views, as a table of the
mean latency against the slew at the pin (``tlsrx_slice_latency_slow.table``,
see below), at the slew that its tap drives. ``SLICE_INSERTION`` in the
environment gives one figure for every slew instead. Nothing else in the top's
tree assumes a value.
The slice of the second routing measures as follows (latencies midway between
early and late, from its routed database and extracted parasitics, one corner
loaded per session):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - mean (insertion)
     - latest
     - window
   * - SS
     - 217.6 ps
     - 240.9 ps
     - 284.7 ps
     - 67.1 ps
   * - FF
     - 132.1 ps
     - 148.9 ps
     - 179.2 ps
     - 47.1 ps

Its insertion at FF is 0.618 of that at SS. The top's local trees must scale the
same way, which decides their padding cell below.

The views' figure is for an ideal edge at the pin. In the engine a tap buffer
drives the pin with a slower edge, and the slice's insertion grows with it. On
the third routing of the slice (239.6 ps at an ideal edge), timed with its
sign-off parasitics at SS:

.. list-table::
   :header-rows: 1

   * - edge at the slice's clock pin
     - mean register latency behind the pin
   * - ideal
     - 239.6 ps
   * - 20 ps
     - 245.0 ps
   * - 40 ps
     - 248.8 ps
   * - 60 ps
     - 252.2 ps
   * - driven by ``BUFx4`` (the slice's SDC, as the sign-off tool times it)
     - 270.3 ps

The taps drive a 40 ps edge (flat timing of the third routing), and there
the slices' registers stood 256.8 to 257.2 ps after the tap buffer's output,
which includes the 24 um of wire to each pin. Up to release 1.1 the top's
trees were built to the ideal-edge figure, so they aimed about 10 ps early;
on the third routing that happened to cancel against routing, which made them
about 11 ps later than the tree stage built them, but on later placements it
did not. The abstract stage therefore also writes the latency for pin slews
of 0 to 80 ps in steps of 10 ps (``tlsrx_slice_latency_CORNER.table``, one
pair of slew and latency per line, each corner in a session of its own), and
the top's tree stage reads it at each slice pin's estimated slew. On the
slice of release 1.1 at SS it gives 239.9 ps at an ideal edge, 247.4 ps at
30 ps and 250.7 ps at 50 ps.

Inside the slice, the tree builder builds the tree from the pin, with clusters
of 20 sinks within 50 um and no dummy loads. A dummy load would make its leaf
net an upper net, which the clock-net rule judges with all its register pins.
Each macro gets a leaf buffer of its own beside the register leaf nearest its
clock pins, driven from that leaf's branch. Once the tree is built the scan
chains are stitched again leaf by leaf (Specification, Design for test), so
that a shift path sees the skew of one leaf net only. In the fourth routing
that left 871 hold buffers on scan inputs, against 7,065 in the third, and
the slice's insertion delay stayed at 239.9 ps (SS) and 148.7 ps (FF).

Engine trunk
------------

The trunk is a tree with three levels, all on the spine's middle line
(y = 165.89 um, halfway between the north and south slices' clock pins):

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - length
     - buffers
   * - feed
     - the pin (x = 0)
     - the centre, at the middle column's slice pins (x = 343.79 um)
     - 343.8 um in 3 segments of 114.6 um
     - ``BUFx16f``, one at the pin and one at each segment's end
   * - one
     - the centre
     - each column's node, at its slice pins (x = 126.35, 343.79, 561.23 um)
     - 217.44 um in 2 segments of 108.72 um
     - ``BUFx16f``
   * - two
     - each node
     - its taps
     - 75 um in 2 segments of 37.5 um
     - ``BUFx12f``, and one ``BUFx12f`` at the tap

A node's buffer drives only the first buffers of its branches, which stand
beside it. Every branch of a level has the same segments and the same
buffers, so every tap sees the same delay by construction. A branch whose end
lies nearer than the level's length runs out past its end and back: the middle
column's branch of level one turns 108.72 um west of the centre, and the taps
of the slices and of the column registers, which sit at their node, turn
37.5 um out. Only the ends' taps run straight, to x = 51.35 um and
x = 636.23 um. The trunk has 37 buffers.

The slices' tap stands at the node between the north and south pins and drives
both pins over 24.1 um each, so the two slices of a column see the same edge.
The trunk's points are computed from the slices' pin positions and the die in
the database, and each buffer goes to the nearest row site; legalisation moves
them by a few rows at most.

The trunk runs horizontally, so it is routed on M6, the one horizontal layer
among the clock layers M5 to M7. The vertical pieces (the slice pins' stubs and
the vias to the buffers) use M5 and M7. In global routing every trunk net
carries a non-default rule of double width and double spacing on M5 to M7
(``trunk_rule``), which keeps it on those layers with room to spare. The
detailed routing stage takes the rule off again, because the router left
228 M5 spacing violations on the wide pieces in the third routing that it
could not remove. The trunk is therefore routed at minimum width on guides
planned for double width.

Local trees
-----------

Each register and each clock gate belongs to the register tap nearest to it in
x, which divides the spine at x = 88.85, 235.07, 452.51 and 598.73 um. A clock
gate counts where its registers are: it is moved to their centre and stands at
the root of their tree, never among another tree's leaves. Below each tap:

* shared padding of ``BUFx24`` cells, as much as every tree of the region needs;
* for each tree, a padding buffer and a feed buffer of its own, so that a net
  that feeds a clock gate or a tree buffer feeds nothing else;
* a tree built by the tree builder from the feed buffer's net (free registers)
  or from the gate's output (gated registers), clustered 20 sinks within 50 um
  and without dummy loads, so that every leaf net carries register pins only;
* no leaf net whose registers span more than ``clock_leaf_span`` (60 um of
  width plus height). The tree builder keeps its 50 um only loosely: on the
  first placement with the registered output credit one leaf drove 17
  registers over 145 by 19 um, and their clock pins saw 104 ps of slew at TT
  in the sign-off run, against 60 ps. Such a net is split along its longer
  side into parts of equal count, again until no part spans more; the first
  part keeps the driver, moved to its centre, and each other part gets a
  like buffer at its centre, driven from the same net, so that no register
  gains or loses a tree level. The split runs before the padding and again
  after the early registers have moved.

.. list-table::
   :header-rows: 1

   * - tap
     - free registers
     - clock gates (registers)
   * - west end
     - 597, and 357 input registers in a tree of their own
     - ``u_receive`` head and second (398 each), ``u_header_search`` s2 (556) and kept (119)
   * - column 0
     - 224
     -
   * - column 1
     - 2,624
     -
   * - column 2
     - 178
     -
   * - east end
     - 206
     - ``u_output_queue`` entries 0 to 6 (353 each) and output register (352)

Every tree is built to the same latency, the target: the mean SS arrival at
its registers must equal the slices' mean register arrival, which is the
mean over the slice pins of each pin's arrival plus the insertion at its
slew. The one exception is the tree of the registers that the
``s_axis`` pin buffers drive, which is built 30 ps ahead of the target
(``input_register_offset``, see Hold).

After the tree builder has run, the stage measures each tree and pads it. The
region's shared padding takes the need of its least-needing tree, less 20 ps,
in whole ``BUFx24`` stages of about 24 ps. Each tree then adds ``BUFx16f``
stages of its own while it is more than 11 ps short, and finally the flavours
of its own buffers (``BUFx12f``, ``BUFx16f``, ``BUFx10``, ``BUFx12``, ``BUFx24``, 16 to
24 ps each) trim it to within 2 ps. A ``BUFx24`` stage takes 0.61 of its SS delay at FF,
close to the slice's 0.618, where a ``BUFx4`` chain takes 0.58, so a tree
matched at SS stays close at FF.

Sharing the padding keeps the clock path of a region's trees common as far as
the last few buffers, so that the derates cancel over most of it in crossings
between the region's gated and free registers.

The tree builder sometimes hangs a register on a net of an upper level of its
tree, beside the next level's buffers. Such a register is clocked about 30 ps
ahead of its tree (in the third routing one column register of column 1 stood
41 ps ahead of the slices' mean once routed, on a net named
``clknet_4_0__leaf_...``). With ``early_register_limit`` set, every register
further ahead of its tree's target is found after padding, and the registers
of its net move behind a ``BUFx16f`` of their own, so that the net feeds
buffers only (one buffer in the fifth routing).

The output register's gate (``u_output_queue.u_out_gate``) takes
``m_axis_tready`` through the pop logic at the east pins, and the later it
fires, the more of the 445 ps budget is left for its enable. Its 352 registers
are therefore not given to the tree builder. The gate is sized up to ``ICGx5``
and drives one level of 15 ``BUFx12f`` leaves of about 24 registers each, set
out in a grid over the registers, so it fires about 100 ps ahead of them at SS
instead of the 130 ps of a built tree (``shallow_gates`` lists such gates).

Skew budget
-----------

Skew across the hierarchy is the spread of all register latencies of both
levels, each slice's registers counted as its pin arrival plus its own
latencies. We measure every latency against the target T, the slices' mean.
The skew is then at most the largest excursion ahead of T plus the largest
behind it, plus the mismatch between the columns' slice pins and the drift of
the top against the slices at FF, where nothing is matched. The 100 ps are
split as follows:

.. list-table::
   :header-rows: 1

   * - part
     - ahead of T
     - behind T
   * - slice registers
     - 25 ps
     - 45 ps
   * - top registers
     - 35 ps (input registers, 15 ps by design)
     - 20 ps
   * - tap mismatch
     - 5 ps in all
     -
   * - SS against FF
     - 10 ps in all
     -

The largest allowances give 35 + 45 + 5 + 10 = 95 ps. The slice keeps the
largest share because its tree is the deeper one, and the top's registers stay
inside the slice's window except for the input registers, which use the
slice's room ahead of T.

Measured on the tree stage of run B3 (placement parasitics, as the stage
balances them), and on B3's global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - SS, tree
     - FF, tree
     - SS, routed
     - FF, routed
   * - slice registers ahead of / behind T
     - 23.3 / 43.8 ps
     - 16.8 / 30.3 ps
     - 23.3 / 43.8 ps
     - 16.8 / 30.3 ps
   * - top registers ahead of / behind T, input registers aside
     - 8.3 / 17.9 ps
     - 12.6 / 15.4 ps
     - 3.5 / 32.5 ps
     - 4.9 / 32.0 ps
   * - input registers ahead of T
     - 26.6 to 33.5 ps
     - 16.9 to 21.9 ps
     - 20.3 to 28.1 ps
     - 9.8 to 16.5 ps
   * - slice pins, earliest to latest
     - 2.2 ps
     - 1.6 ps
     - 0.9 ps
     - 0.6 ps
   * - top mean against slice mean
     - -1.9 ps
     - -6.4 ps
     - +7.1 ps
     - +1.2 ps
   * - skew across the hierarchy
     - 78.6 ps
     - 53.2 ps
     - 72.3 ps
     - 49.2 ps

On the global routes the top's late side exceeds its 20 ps by 12.5 ps at
both corners. The clock tree stage balances on placement estimates, with every
clock wire at M5's resistance, and once routed the local trees' last
registers come out about 15 ps later against the slices, whose insertion is
fixed in their views. The total stays within budget. The present
tree (run P) read 149.4 ps at SS and 86.9 ps at FF on its tree stage and 174.3
ps and 106.5 ps on its global routes, with the top's own window at 138 ps (SS,
tree stage) and the slice pins 24 ps apart.

Trunk delay
-----------

A repeated line costs, per stage of length L, the buffer's own delay t_0 plus
the wire's, 0.69 (R_d c L + r L C_in + r c L^2 / 2), with the driver's
resistance R_d, the next buffer's input capacitance C_in and the wire's r and c
per um. Per um this is smallest at L = sqrt(2 t_0 / (0.69 r c)). With M6's
11.9 ohm and 0.176 fF per um and t_0 of about 19 ps for ``BUFx16f`` it gives
about 160 um. The trunk's 109 and 115 um stages, which the column pitch sets,
lose about 5% per um against that and keep the slew near 25 ps.

We timed chains of six buffers on a test net with the layer's resistance and
capacitance (SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - buffer, layer
     - 50 um
     - 100 um
     - 150 um
     - 200 um
   * - ``BUFx16f``, M5
     - 0.607 ps/um
     - 0.494 ps/um
     - 0.493 ps/um
     - 0.523 ps/um
   * - ``BUFx16f``, M6
     - 0.561 ps/um
     - 0.424 ps/um
     - 0.399 ps/um
     - 0.405 ps/um
   * - ``BUFx12f``, M6
     - 0.532 ps/um
     - 0.410 ps/um
     - 0.390 ps/um
     - 0.396 ps/um
   * - ``BUFx24``, M6
     - 0.638 ps/um
     - 0.460 ps/um
     - 0.428 ps/um
     - 0.429 ps/um

On the trunk's global routes a feed stage of 114.6 um takes 48.5 ps at SS with
wires of minimum width (run B1), 0.42 ps/um, and 41.0 ps with the double rule
(run B2), 0.36 ps/um; a level-one stage of 108.72 um takes 48.3 and 40.3 ps.
The wide wire saves 7 to 8 ps a stage, 16%, but the detailed router cannot
draw it. In run B0 the global router also took part of one minimum-width
branch of level one down to M4, which left column 2's slice pins 19 ps late.
Routed at minimum width on the wide rule's guides, the third routing's slice
pins stood within 2.2 ps of each other at SS (flat timing). The fourth
routing, whose global routes had no rule, drove them 8.8 ps apart, with every
trunk level 10 to 24 ps slower. The fifth, with the rule in global routing
again, drove them at 372.9, 367.0 and 356.3 ps by column, 16.6 ps apart. The
trunk's buffers and taps are the same in all three runs, so the spread comes
from how the routers draw the minimum-width trunk, which changes with any
change elsewhere in the netlist. Equal delay by construction therefore holds
only up to that spread, which the 5 ps for tap mismatch in the skew split
does not cover.

The repair stage therefore balances the slice taps once the wires are
extracted. Each tap ends in three ``BUFx12f`` buffers, and a buffer's L, R
and SL twins share their layout, so a swap moves the tap's slice pins without
touching a wire: about +8 ps a buffer from L to R and -4.5 ps from L to SL at
SS. The stage times each tap's 27 flavour combinations and gives every tap
the one nearest a common arrival. On the fifth routing it took the taps from
408.0, 402.4 and 390.6 ps to within 0.3 ps of 405.5 ps with seven swaps, and
flat timing then met every window (runs: Trunk tap balance on the engine's
fifth routing). The estimate that the clock tree
stage balances on (every clock wire at M5's resistance) reads 45 to 50 ps for
the same stages.

Balancing the slice taps alone left the top's registers behind. On the
split-leaf run (runs: Registered output credit and split clock leaves) the
middle column's level-one branch, which runs out and back in the corridor
that column 0's branch also uses, came out of routing about 20 ps late: its
return stage took 22.7 ps of wire against 11.4 and 13.1 ps in the other
columns, with a 78 ps edge at its end against 43 and 48 ps. Its slices and
its registers were late together. The tap balance then slowed the other
columns' slices to match, while their registers and both ends stayed where
routing had put them, and the top ended 51.3 ps ahead of the slices' mean
in flat timing.

The repair stage now balances in four steps, all by threshold swaps:

1. Level one. Each column's three ``BUFx16f`` branch buffers take the
   combination that brings the column's slice pins to a common arrival. This
   moves the column's slices and registers together, which is where the
   routers' spread arises.
2. The slice taps, as above, for what is left between the columns.
3. The register taps. For each of the five register taps, the registers below
   it are timed at SS and at FF midway between early and late, as flat
   timing reads them, and its three ``BUFx12f`` buffers take the combination
   that keeps them furthest inside the top's window around the slices' mean
   register arrival at both corners, less 5 ps on each side
   (``balance_window``). Among equal fits the one whose mean at SS lies
   nearest the slices' mean is taken. The input
   registers count at their offset for the mean, and as they are for the
   window.
4. Single trees. A tree whose registers still reach outside that window
   has its own feed and padding buffers (not its region's shared padding)
   swapped one at a time, each time the swap that brings it furthest in.
   One gate's tree can drift in routing apart from the others of its region:
   in one run output queue entry 0's registers stood 23.5 ps behind the
   slices' mean with the rest of the east end inside the window. The output
   register's gate (``shallow_gates``) is left alone, since it fires as late
   as it can for its enable.

The slices' mean here is each slice pin's arrival plus the slice's insertion
at that pin's slew, from the slice's SS and FF tables, the figure that the
tree stage aims at for SS. The FF window counts because the flavours' delays
scale apart from SS to FF: balanced at SS alone, one run met every window at
SS and missed the top's late side at FF by 0.3 ps.

Latencies
---------

Mean clock latency from the pin, midway between early and late, on B3's
global routes (run P's in brackets):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - SS
     - FF
   * - west end, x < 100 um (input registers included)
     - 2,495
     - 580.4 ps (668.7)
     - 361.3 ps (416.6)
   * - column 0, x 100 to 235 um
     - 153
     - 580.8 ps (732.6)
     - 365.3 ps (445.6)
   * - column 1, x 235 to 452 um
     - 2,625
     - 583.8 ps (736.6)
     - 364.0 ps (451.3)
   * - column 2, x 452 to 570 um
     - 13
     - 599.9 ps (753.0)
     - 384.5 ps (465.0)
   * - east end, x over 570 um
     - 3,194
     - 588.3 ps (740.1)
     - 364.7 ps (449.9)
   * - all top registers (the mean that port budgets count from)
     - 8,480
     - 584.5 ps (717.9)
     - 363.5 ps (440.5)
   * - slice clock pins, all six
     - 6
     - 336.0 to 336.8 ps (469.0 to 493.2)
     - 213.0 to 213.6 ps (284.6 to 308.1)
   * - slice registers, mean (pin plus insertion)
     - 6 x 10,211
     - 576.9 to 577.7 ps
     - 361.9 to 362.5 ps

Against the top's mean:

.. list-table::
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - ``m_axis`` output registers (354)
     - -2.4 to +7.0 ps (+10.9 to +24.9)
     - -5.2 to +13.1 ps (+0.9 to +16.8)
   * - ``u_merge.credit`` (7), fed by ``m_axis_tready``
     - -4.8 to -1.0 ps (+52.1 to +54.5)
     - -3.3 to +0.5 ps (+41.3 to +43.2)
   * - input registers (357), fed by the ``s_axis`` pins
     - -35.2 to -27.4 ps
     - -17.7 to -11.0 ps
   * - output register's gate, clock pin
     - -103.2 ps (-122.4)
     - -59.9 ps (-71.9)

Every port register lies within the sign-off tool's 47 ps of the mean at both
corners. The output register's gate fires 103 ps ahead of the mean at SS, so
``m_axis_tready`` has 445 - 103 = 342 ps less the gate's setup to reach its
enable. On B3's global routes that path passes. The credit registers, which
``m_axis_tready`` also reaches, were placed at x = 394 um, 270 um from its
pin, and miss setup there by 0.5 ps. Run P met that path only because it
clocked them 53 ps late, beyond the port limit.
The committed RTL registers the pop beside the queue before it returns a
credit (Engine document, section Output port), so ``m_axis_tready`` now reaches
only the output queue's registers and gate at the east pins, and the credit
registers take a register-to-register path from there. The figures in the
table above are from the layout before that change.

Hold
----

At the slice boundary the slices' registers and the column registers see the
clock at the same time, and their clock paths part only at the column's node.
Before any hold repair (B3's tree stage, placement parasitics), the worst hold
slack of the 1,074 paths from the slices' ``egr_*`` pins into the column merge
registers is +31.2 ps at FF and +74.9 ps at SS, and of the 2,760 paths into the
slices' ``ing_*`` pins +41.4 ps at FF and +118.0 ps at SS. The present tree read
-23.4 ps and -9.4 ps at FF there, with 153 ingress paths below zero, since it
clocked the three columns' slices up to 33 ps apart and the columns' registers
from different branches.

At the ports, the input delay's reference is a register near the mean, and
no clock path is shared between it and an input register, so the 5% derates
apply to both whole latencies: about 40 ps at FF and 60 ps at SS. An input
that goes straight into a register through its pin buffer therefore needs hold
delay unless its register is early. The input registers' tree was built 30 ps
ahead of the target for that reason, which moved the worst hold slack of the
357 ``s_axis`` inputs at FF from -69.9 ps to -40.4 ps before repair (tree
stages of B1 and B3). Once routed and extracted, those registers stood 37 to
46 ps ahead of the slices' mean at SS (flat timing of the third routing),
beyond the 35 ps of the skew split. Built 15 ps ahead in the fourth and
fifth routings, they stood 21 to 26 ps ahead, and the hold repair took the
rest as delay cells on the inputs (hold cells 6.2% of the cell area in both,
against 6.0%). The flow builds them 15 ps ahead. Their setup budget of 490 ps is barely used. The ``m_axis`` outputs keep +35.5 ps
of hold at FF with their registers on the mean.

Hold cells, by what their chain connects and the corner at which the path
would miss the repair margin of 5 ps without it, on the global routes of runs
P, B0 (the same flow as P) and B3:

.. list-table::
   :header-rows: 1

   * - paths
     - run P
     - run B0
     - run B3
     - corner that needs them (B3)
   * - scan shift, register to the next register's scan input
     - 4,310
     - 3,021
     - 2,988
     - FF (2,499), FF and SS (458)
   * - functional, register to register or through logic
     - 2,506
     - 69
     - 124
     - FF
   * - ``s_axis`` and ``m_axis_tready`` inputs, before and after the pin buffer
     - 2,356
     - 2,205
     - 1,566
     - FF; 494 are no longer needed once routed
   * - ``scan_in`` inputs
     - 92
     - 83
     - 51
     - FF
   * - slice egress pins into the column registers
     - 155
     - 0
     - 0
     -
   * - column registers into the slice ingress pins
     - 498
     - 0
     - 0
     -
   * - total (hold cells in the database)
     - 9,917
     - 5,378
     - 4,729
     -

Run P's functional hold cells sat behind registers that its tree clocked
early. Of the 2,165 cells on paths from a register, 1,163 followed registers
clocked more than 30 ps ahead of the mean at FF, chiefly the header search's
and the receive port's gated registers (up to 111 ps ahead at SS and 58 ps at
FF, their gates on the tree builder's early leaves), and 158 more were on
eastbound spine stages whose capturing end was 50 ps later. In run B3 every
register that launches into a hold cell is within 30 ps of the mean, no such
pair is clocked more than 20 ps apart, and the slice boundary needs none.

What is left does not come from skew: the scan shift paths run from a register's ``QN``
straight to a neighbour's ``SI`` on registers of different trees (97% of them
within 10 ps of each other), so the derates on the parted clock paths and the
5 ps margin take more than a bare clock-to-output gives; the input ports pay
the derates on the whole latency as described above. Both count from the
latency: every picosecond of insertion costs 0.1 ps of hold at the ports.

The chains are now stitched again by leaf once the tree is built
(Specification, Design for test), so a shift path's two registers share
their clock path down to the leaf net, where no derate applies to the common
part. In the sixth routing the tree stage found 752 hold endpoints under the
margin instead of 3,620, and the engine kept 2,549 hold buffers (2.80% of its
cell area) against 5,671 in the third routing.

Runs
----

Every run started from the placed database of the engine's second routing,
with the slice's views of the second slice routing, on 4 threads, through the
clock tree stage and global routing.

.. list-table::
   :header-rows: 1

   * - run
     - tree
   * - P
     - the present tree: register tree from the pin, slices tapped off it; the flow before the design repair's wire length limit
   * - B0
     - balanced trunk and local trees, wires of minimum width, dummy loads, no input offset; the flow before the design repair's wire length limit
   * - B1
     - B0 on the flow with that limit
   * - B2
     - B1 with the trunk's double rule
   * - B3
     - B2 with the input registers 30 ps ahead and no dummy loads (the settings in the flow)

Latencies on global routes were measured in a session of their own, one
corner loaded, after routing the stage's database again as the flow does
(global routes read back from the guides carry no parasitics).

Settings
--------

The clock tree block of the engine's flow settings holds every figure above:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - meaning
   * - ``slice_insertion_table``
     - from the slice's views (239.9 ps at an ideal edge, 250.7 ps at 50 ps)
     - the slices' mean register latency behind the pin at SS, by pin slew
   * - ``trunk_buffer``, ``tap_buffer``
     - ``BUFx16f``, ``BUFx12f``
     - feed and level one; level two and the taps
   * - ``trunk_feed_segments``, ``trunk_branch_segments``, ``tap_segments``
     - 3, 2, 2
     - segments of the feed and of each branch of levels one and two
   * - ``tap_reach``
     - 75 um
     - length of level two, from the end columns' nodes to the end taps
   * - ``trunk_rule``, ``trunk_rule_detailed``
     - double width and spacing, M5 to M7; off
     - non-default rule of the trunk nets, in global routing only
   * - ``clock_root_buffer``, ``clock_buffers``, ``clock_cluster_size``, ``clock_cluster_diameter``
     - ``BUFx12f``; ``BUFx4``, ``BUFx8``, ``BUFx12``; 20; 50 um
     - the local trees
   * - ``pad_buffer``, ``pad_delay``, ``pad_reserve``
     - ``BUFx24``, 23.8 ps, 20 ps
     - shared padding after each tap
   * - ``tree_pad_buffer``, ``pad_trim_buffers``, ``pad_tolerance``, ``pad_rounds``
     - ``BUFx16f``; five flavours; 2 ps; 10
     - each tree's own padding and its trim
   * - ``input_register_ports``, ``input_register_offset``
     - ``s_axis_*``, -15 ps
     - the input registers' tree, ahead of the target
   * - ``clock_leaf_span``
     - 60 um
     - widest leaf net, width plus height of its registers
   * - ``early_register_limit``
     - 12 ps
     - registers further ahead of their tree's target move behind a buffer
   * - ``balance_taps``, ``balance_flavours``
     - the three slice taps; SL, L and R
     - columns and slice taps matched after routing by threshold swaps of their buffers
   * - ``balance_region_taps``, ``balance_window``
     - the five register taps; 30 ps ahead, 15 ps behind
     - register taps set against the slices' mean after routing, and the window that they aim inside
   * - ``shallow_gates``, ``shallow_gate_cell``, ``shallow_leaf_buffer``, ``shallow_leaf_size``
     - the output register's gate, ``ICGx5``, ``BUFx12f``, 24
     - gates with one level of leaves of their own

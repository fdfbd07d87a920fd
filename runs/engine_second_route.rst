Second routing of the engine
============================

This run rebuilt the engine top from the floorplan on the slice of the second
slice routing, with fixes for the misses of the engine's first routing: hold
and port skew at the output registers, clock slew at one column's registers,
the IR drop, unbuffered ports and unlisted crossings. Every stage ran on eight
threads.

The engine's floorplan, power grid and placement ran on the slice's views
taken from its routed database before the repair stage, while that stage was
being written. The abstract written after the repair was the same file, and
the clock tree and everything after it used the slice's final views (mean
register latency 240.9 ps at SS).

Clock gates on far leaves
-------------------------

The first routing read hold -66.0 ps at FF on 970 endpoints, from the output
queue's entries into the output registers::

    clkbuf_leaf_2_clk/Y (BUFx8_ASAP7_75t_L)       0.2983
    wire15116/Y (BUFx16f_ASAP7_75t_L)             0.3148
    wire15115/Y (BUFx16f_ASAP7_75t_L)             0.3884
    wire15114/Y (BUFx16f_ASAP7_75t_L)             0.4647
    u_output_queue.u_out_gate.u_cell/GCLK         0.5224

The tree builder gives the twelve clock gates a tree of their own and
clustered them four at a time within 419 um, so the output register's gate at
x = 657 um hung on a leaf at x = 193 um, and the wire's repair buffers clocked
the output registers 150 ps after the queue. A cluster diameter of 30 um still
joined gates 160 um apart, and clusters of one stopped the tree builder
(ORD-2008). The clock tree stage now moves every clock pin (register or gate)
that stands more than 60 um from the buffer that feeds it to the nearest leaf
of the same tree, or to a copy of that leaf beside it on the same branch, and
removes the repair buffers left without loads. In this run 59 pins moved and
one leaf copy was added. The same step mends the first run's clock slew of
221 ps: three ``egr_grant`` registers of column 2 stood 167 um from their
leaf.

Power grid
----------

The sign-off tool's IR check read 11.3% on VDD and 14.7% on VSS. Its current
file shows why: the solver takes each slice's 72 mW as one instance and puts
it on the slice's centre line. In slice 4 the M6 current across x = 549.72 um
sums to 91 mA, and 20 um to either side it is a few milliamperes. The
project's own check (``scripts/ir_hierarchy.tcl``, ``make ir-hierarchy``)
spreads each slice's current over tiles of its M6 supply wires instead. On the
first routing's grid it read, for the slice current on 1 x 1, 4 x 4, 8 x 8 and
16 x 16 tiles:

.. list-table::
   :header-rows: 1

   * - tiles
     - VDD
     - VSS
   * - 1 x 1
     - 11.32%
     - 14.73%
   * - 4 x 4
     - 6.40%
     - 7.50%
   * - 8 x 8
     - 8.26%
     - 6.81%
   * - 16 x 16
     - 8.91%
     - 6.70%

With one tile it gives the sign-off tool's figures, and the spread current
still misses 1.5% by far, with the top's own cells at 4% to 5%. The finer
tiles also showed a hole in the VDD grid: the M8 straps stopped at the outer
M9 straps, so the outer 20 to 26 um of the end columns' slices had no VDD M7
wires. The grid now has M8 straps every 10 um instead of 25 um, reaching the
die's edges, so that no minimum-width M7 wire carries its current far, and a
pair of M9 straps 5.6 um apart under each bump, whose pad covers 16 um of them.

The grid generator dropped the middle strap of each three-strap bus (it
left the two outer ones, 5.6 um apart, without a message), so the settings
now ask for that pair and the bump list puts the pad's points on both. The
M8 straps that reach the die's edges got pins there from the grid generator,
so the abstract shows VDD and VSS on M8 at the edges; the analyses feed the
grid at the bumps only.

With the new grid the sign-off tool's check reads 5.24% on VDD and 5.03% on
VSS, still at the slices' centre lines (a run of that check alone, on the
bump list of the final commit). The own check with 8 x 8 tiles reads::

    VDD: worst drop 9.91 mV (1.42 %), worst node 9.91 mV at M1 (101.5200, 323.1040) on tile 7,3 of gen_slice[0].u_slice
    VDD: worst top cell drawing power hold21525, 4.87 mV (0.70 %) at (4.5630, 191.9700)
    VSS: worst drop 6.27 mV (0.90 %), worst node 6.26 mV at M1 (128.1440, 234.1440) on tile 2,4 of gen_slice[0].u_slice

which meets the top's 1.5% on both rails. The worst VDD node lies at the north
edge of slice 0, where the M9 straps end 2.9 um short of the die.

Ports
-----

The first run's sign-off found 90 ports that met logic without a buffer
(``m_axis_tready``, ``rst_n`` and the scan ports, which run straight into the
slices). Placement now gives every such port a buffer at its pin (820 in
this run) and the repair stage gives each port back its net's name (see the
second slice routing).

Timing and repair
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - clock tree, before repair
     - -104.5
     - -124.9
   * - clock tree, repaired and legalized
     - +7.4
     - +2.7
   * - global routes, repaired
     - -15.8 (one path: ``m_axis_tready`` into the output register's clock gate)
     - +4.1
   * - routed and extracted, in the flow
     - -1.9
     - -14.4
   * - after the repair stage (155 slew, 0 setup and 443 hold swaps)
     - -1.9
     - -11.6
   * - sign-off, on the slice's views
     - +13.9
     - -11.6 (25 endpoints)
   * - flat over both levels (scripts/flat_timing.tcl)
     - -8.6 (1 endpoint)
     - -16.3 (42 endpoints)

The hold misses run from the slices' ``egr_data`` pins into the column merge
registers through one AO221 cell that is already of the slower flavour, so
only a delay buffer mends them, which the repair stage does not insert. The
output register's clock gate now stands on a leaf beside it, which clocks it
217 ps before the registers behind it, and ``m_axis_tready`` reaches its
enable with 8.6 ps too little in flat timing. Port skew is met at the output
registers; the merge's seven credit registers, fed by ``m_axis_tready``, stand
up to 81 ps from the mean against 47 ps.

Own checks on this run: scan shift 157 of 157 chains intact; four-state 0
unknown outputs; hold cells 11.05% of the cell area (9,651 cells, against
16.05% in the first run); clock-net rule 6,103 exceptions (6,404); padding and
reserved tracks 0; flat skew 185.9 ps at SS and 112.0 ps at FF (161.5 and
131.6 ps).

The sign-off tool's full run took 136 minutes, most of it DRC on 456 of the
die's 2,278 windows (167,225 markers in 17 rules that stock blocks break too,
not judged, and none beyond them). It passes every check but ir, slack,
clocks, electrical, levels and record; crossings, LVS, DRC and goals failed
only on their own pending rows, now removed. In this full run the ir check
stopped on the three-strap bump list (a point at x = 30.88 um lies on no VDD
wire), so its figures above come from a run of that check alone on the
corrected list.

Next fixes: the hold misses at the slices' egress pins read +4.1 ps on the
global routes and -14.4 ps once routed, so the hold margin of the repair at
global routing must cover that drift; the output register's clock gate needs
its leaf later in the tree, or ``m_axis_tready`` a shorter way to its enable.

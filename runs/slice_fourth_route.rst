Fourth routing of the slice
===========================

This run took the slice's third routing from its placed database (the same
netlist, floorplan and placement) through a new clock tree stage and the
later stages. It went after two misses of the third routing: the
utilization (57.48% against 56%) and the clock-net rule (17,220 exceptions).
The stages ran on eight threads.

Where the hold buffers were
---------------------------

Each of the third routing's 9,452 hold buffers was followed forward to the
pins that it feeds. 7,065 fed scan inputs alone, and 400 more a scan input
beside logic. Timed at FF before any hold repair, the shift paths ran from a
flop's ``QN`` straight into the next flop's ``SI`` with 28 ps of
clock-to-output, against 7 ps of hold time, 8 ps of uncertainty and the
10 ps repair margin, so any skew above 3 ps between the two flops needed a
buffer. The chains were stitched by location before the tree was built, and
neighbours in a chain often hung on different leaves: the worst paths ran
between the ingress queue's registers on leaves 43 ps apart. Of 10,183 scan
inputs, 2,667 were under the margin before repair.

The tree stage now stitches the chains again once the tree is built
(``restitch_scan_chains`` in ``flow/scan_insert.tcl``). Each chain keeps its
ports and its length and takes a run of whole leaf nets, the leaves of a
chain ordered up the west half of its strip and down the east half, and
inside a leaf each flop is followed by the nearest one left::

    scan chains by leaf: 23, lengths 442 443 443 442 ... 443, 847 changes of leaf, 2 buffers removed

Dummy loads
-----------

Of the 686 clock nets that the clock-net rule judged in the third routing,
367 were leaf nets that the tree builder had given a dummy load (a buffer or
inverter with no output, for balance), which made them upper nets, and those
nets carried 13,087 of the 17,220 exceptions on their register pins' access.
The slice's tree is now built with ``-dont_use_dummy_load``, as the engine's
already was.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - third routing
     - this run
   * - hold buffers at the tree stage
     - 8,686 (6,383 endpoints)
     - 2,852 (1,607 endpoints)
   * - hold buffers at global routing
     - 766
     - 194
   * - repair after routing
     - 12 setup, 173 hold swaps
     - 15 setup, 24 hold swaps
   * - hold buffers in the routed slice (limit 10% of cell area)
     - 9,452, 7.18%
     - 3,046, 2.44%
   * - hold buffers that feed scan inputs alone
     - 7,065
     - 871
   * - utilization (specification 56%)
     - 57.48%
     - 55.77%
   * - setup at SS, global routes after repair
     - -5.5 ps
     - +6.1 ps
   * - detailed routing
     - 0 violations, 43 minutes
     - 0 violations, 40 minutes
   * - setup / hold, sign-off
     - +6.6 / +1.8 ps
     - +10.5 / +6.2 ps
   * - insertion delay at SS / FF (views)
     - 239.6 / 148.6 ps
     - 239.9 / 148.7 ps
   * - clock-net rule exceptions
     - 17,220 on 686 nets (491 leaf nets exempt)
     - 4,124 on 318 nets (858 leaf nets exempt)
   * - power (sign-off, workload)
     - 72.3 mW
     - 72.1 mW

The slice's abstract came out identical to the third routing's, since the
floorplan and pins did not change. The sign-off run on this database passed
28 checks, DRC and LVS included, and failed only the record check, whose
figures in ``runs/signoff.csv`` are the third routing's (cell area 9,001.6
against 9,506 um2).

The 4,124 clock-net exceptions left are all on upper nets, at the pin access
of tree buffers and clock gates: the router leaves a cell on M3 or M4 to
reach a free M5 track. 944 pieces stand less than 0.05 um outside the cell,
1,397 less than 0.1 um and 750 more than 1 um (VIA45 1,331, M4 1,150,
VIA34 768, M3 723, VIA23 81, M2 71).

Keep-outs around the upper clock cells
--------------------------------------

Two earlier attempts at the pin access (a designed tree, and guides cut to
the cells' outlines) are in runs: Third routing of the slice. This run tried
routing keep-outs on M2 to M4 around every cell on an upper clock net (1,175
cells), which the router must honour for every net, so that an upper net
can leave its cells only on M5. The cells got a site of padding on each
side at global routing, and the keep-outs stood in those sites and a little
above and below the row; they were to be removed after detailed routing.

With the keep-outs against the cells' edges, detailed routing started with
47,145 violations against 18,650 and stalled (after passes 1 to 15: 8,328,
6,367, 2,426, 1,860, 1,634, 1,385, 1,297, 1,255, 1,072, 818, 801, 781, 760,
760 and 756). It was stopped after the fifteenth pass. The keep-outs then
stood nearer to the pins at a cell's edge than the layer's minimum spacing,
so the access to those pins could not be legal.

A second version set each keep-out one minimum spacing of its layer outside
the cell (0.018 um on M2 and M3, 0.024 um on M4), so that a cell's own wires
may reach its edge but not beyond, and left M2 open above and below the row,
where the rails stand. It converged further but slowly (45,708 after the
first pass, 2,401 after the fourth, 385 after the eleventh, 115 after the
twenty-fourth, and between 52 and 122 from the twenty-seventh to the
thirty-seventh), and it was stopped after 37 passes and 2 h 46 min on seven
threads with 52 violations, against 43 minutes for the whole detailed
routing without keep-outs. Neither version is in the flow. The keep-outs
that remain in the way are not known, since the router writes its report
only at its end.

Registered output credit and split clock leaves (engine)
========================================================

Two runs of the engine on the slice's fourth routing (runs: Fourth routing
of the slice; release 1.1 rebuilt it byte for byte), each with the RTL that
registers the output queue's pop before it returns a credit to the merge
(design review, K1; Engine document, sections Merge timing and Output
port). The engine was synthesized and placed anew on four threads with the
new RTL, so its placement differs from release 1.1's. Both runs share that
placement and differ from the tree stage on. Release 1.2 later placed the
same RTL on eight threads and got this placement byte for byte.

RTL change
----------

``u_output_queue.freed`` now registers the pop, and the queue has
``NUM_COLUMNS + 5`` entries (8 at six slices) instead of ``NUM_COLUMNS + 4``.
The register lengthens the credit's round trip ``R`` from
``2 * NUM_COLUMNS + 8`` to ``2 * NUM_COLUMNS + 9`` cycles, hence the extra
entry (Engine document, section Merge timing). With the unregistered credit and ``NUM_COLUMNS + 4``
entries, a stream of 1,514-byte packets from one slice left with exactly two
cycles between beats, and with one entry less it showed 4-cycle gaps.

The engine bench passed all 12 runs with the same throughput figures as
release 1.0 (81.336 Gb/s AES-128, 58.084 Gb/s AES-256, 149.29 Mpps of
64-byte frames). At six slices, with the registered credit and 8 entries, it
took as many cycles as the unregistered credit with 7 entries, or fewer, in
eleven of its twelve runs (workload_aes128 32,535 against 32,545,
workload_aes256 32,177 against 32,185, jumbo and small_packets equal);
corners, which holds ``m_axis_tready`` high only 10% of the time, took 34,869
against 34,552. Mutants (986 s, both items pass, five survivors, all listed
in the verification document), coverage and the early checks on the
synthesized netlist passed. With the registered credit and 7 entries the
bench also passed, but took more cycles in nine of the twelve runs
(workload_aes128 32,589 against 32,535).

``m_axis_tready`` then reaches only the queue's registers and gate. At
global routing the worst setup paths are the queue's own, with no credit
register among them:

.. list-table::
   :header-rows: 1

   * - run
     - setup before / after the repair at global routing
     - worst path
   * - sixth routing (unregistered credit, release 1.0's placement)
     - -26.3 / +5.7 ps
     - ``u_merge.credit[5]`` before the repair (-35.9 ps once the wires were buffered); after it ``gen_column[0].u_column.steer_slice_out[0]``, then ``u_output_queue.u_out_gate`` and five ``u_merge.credit`` bits
   * - registered credit, first run
     - +19.6 / +19.6 ps
     - ``m_axis_tready`` into ``u_output_queue.read_lap``; ``u_output_queue.freed`` at +108.1 ps
   * - registered credit, split leaves
     - +14.4 / +14.4 ps
     - ``m_axis_tready`` into the output register's gate (``u_output_queue.u_out_gate``), then ``u_output_queue.read_lap`` at +25.6 ps

The placer put ``u_output_queue.freed`` at x = 586.6 um, 77 um from the
pin, and the credit registers at x = 386 to 392 um, as before.

First run: a leaf across two columns
-------------------------------------

The first run went to GDS on four threads. Its repair stage matched the
slice taps (411.3, 432.1 and 403.7 ps before, within 0.3 ps of 418.7 after)
and ended at setup +5.1 ps and hold +3.2 ps. A sign-off run of the timing
checks (parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions) passed slack with setup +24.6 ps and hold +3.2 ps, and failed
the clock pin slew::

    FAIL  clocks       8 of 10 items passed, 823 s
            fail slew/func/TT: 103.83 ps (at most 60), gen_column[0].u_column.beat_return_out[3]$_SDFF_PN0_/CLK; 14 of 8836 pins over

All 14 pins hung on one leaf, ``clkbuf_leaf_11_clkfeed_registers_0_out``, whose
17 registers the tree builder had clustered over 145 x 19 um (x = 88.7 to
234.1 um), although it was given a cluster diameter of 50 um. The repair
stage can only swap that leaf's buffer to SL, which it already was. Release
1.1's engine, placed on eight threads, has the same fault on a smaller
scale: ``clkbuf_4_13__f_clkfeed_registers_2_out`` drives eight registers at
x = 576 to 594 um and one at 480 um, whose clock pin read 91.4 ps at TT in
the release's sign-off run.

Second run: leaves split by span
--------------------------------

The tree stage now splits every clock net whose registers span more than
``clock_leaf_span`` (60 um of width plus height) into parts, each with a
like buffer driven from the same net (Clocking document, section Local
trees). On the same placement it split six nets and none after the early
registers moved; the widest leaf after the tree stage spans 60.3 um (after
legalization), against 164.3 um in the first run.

The tree stage inserted 16 hold buffers against the first run's 1,479 (its
hold repair met 755 endpoints under its margin from -64.7 ps in both runs).
Global routing's repair left setup +14.4 ps and hold +7.7 ps with 71 hold
buffers. Detailed routing took 96 minutes on four threads beside the
release run and ended with no violation. The repair stage::

    trunk balance: taps before slices_0 395.7, slices_1 424.9, slices_2 402.5
    trunk balance: taps after: slices_0 416.8, slices_1 417.0, slices_2 417.2
    eco: worst clock pin slew at TT 42.31 ps, 0 leaf buffers swapped to SL
    eco_insert: 6 delay cells inserted, 0 endpoints left
    worst slack max 33.0
    worst slack min 3.3

Its insertion round rerouted the whole block in two passes of the router (40
minutes, 39 violations after the first, none after the second). The
sign-off run of the timing checks then passed all eight, the clock check
with 42.3 ps at the worst clock pin::

    PASS  slack        30 of 30 items passed, 191 s
    PASS  clocks       10 of 10 items passed, 742 s
    SIGNOFF PARTIAL tlsrx_engine (not signed off): 8 passed; not run: lock, design, ...

with setup +51.0 ps, hold +3.3 ps and the port registers within 40.5 ps of
the mean. Own checks on this database, with the slice of release 1.1::

    PASS hold_buffer_area: 2.70% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.02% of cells (limit 25%)
    FAIL rule_reports: tlsrx_engine: clock nets 2061, padding 0, reserved tracks 0 exceptions
    PASS scan_shift_sim: 157 of 157 chains shift intact, each over at least 65 bits
    PASS four_state_sim: 0 unknown control outputs in 200 cycles after a 16-cycle reset, 6 input beats taken, 6 output beats checked (RTL)
    flat func SS:
    PASS setup: worst slack 19.8 ps, TNS 0.0 ps, 0 violating endpoints
      earliest   588.0 ps at u_receive.beat_data[110]$_DFF_P_/CLK
    PASS clock skew across the levels: 86.3 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 639.3 ps: 23.9 ps ahead (at most 25), 35.0 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 639.3 ps: 51.3 ps ahead (at most 35), 21.2 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 2.5 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 59.4 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 417.5 ps: 21.9 ps ahead (at most 25), 28.7 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 417.5 ps: 30.7 ps ahead (at most 35), 17.4 ps behind (at most 20)

The split leaves added 193 clock-net rule exceptions (pin access of the new
leaf buffers). Flat timing in shift mode, DRC, LVS, power, IR and the
hand-off views were not run on this database.

What stays open
---------------

The top's window at SS. In both this run and release 1.1 the slice taps
came out of routing 20 to 40 ps apart with the middle column late, against
2.3 ps on the sixth routing (release 1.0's placement), and the west input
registers (built 15 ps ahead of the other trees) ended 51 to 53 ps ahead of
the slices' mean. The repair stage matches the slice taps to one another
only; it does not bring the top's trees to the slices' routed arrival.
Flat hold at FF came out at +2.5 ps here, against +8.0 ps in release 1.1.

The top's trees were read once more after this run, on the engine's own
routed database with its extracted parasitics at SS (an OpenSTA session of
the engine alone, the slices as their timing views): the mean clock arrival
of each tree's registers against the tree stage's target, the slices' mean
pin arrival plus their 239.9 ps of insertion. The tree stage had put every
tree within 2 ps of its target (the input registers 15 ps ahead of it).

.. list-table::
   :header-rows: 1

   * - tree (region)
     - release 1.1
     - this run
   * - slices' clock pins, mean
     - 387.5 ps
     - 391.7 ps
   * - west end input registers (357)
     - -40.6 ps
     - -38.8 ps
   * - west end free registers and its four gates' trees
     - -19.0 to -23.1 ps
     - -17.4 to -22.9 ps
   * - column 0's registers
     - -27.3 ps
     - -19.6 ps
   * - column 1's registers (2,607 to 2,620)
     - +21.1 ps
     - +15.4 ps
   * - column 2's registers
     - -19.8 ps
     - -14.2 ps
   * - east end, output queue and its gates
     - -7.8 to -20.6 ps
     - -5.3 to +5.1 ps

So routing moves whole regions by -27 to +21 ps, the middle column late as
its slice tap is. A trim of the region taps after routing, against the
slices' routed arrival, in the way the slice taps are matched now, is the
next step.

One such trim was tried on this run's routed database and is not in the
flow: after the slice taps, threshold swaps of each region's shared padding
and then of each tree's own padding and feed buffers, greedily, towards the
slices' mean pin arrival plus 239.9 ps (the input registers 15 ps ahead),
read in the repair stage's own timing. It swapped 48 buffers; the repair
stage then ended at setup +6.9 ps and hold +3.2 ps (two delay cells), and
the rerouted database gave::

    tree trim: region registers_1 +32.4 ps before, +29.0 ps after its shared padding
    tree trim: registers_1                                   2607 registers, +29.0 ps before, +16.6 ps after
    tree trim: west_end_inputs                                357 registers, -8.5 ps before, -0.7 ps after
    tree trim: u_output_queue_u_out_gate_u_cell               352 registers, +10.2 ps before, +0.6 ps after
    tree trim: target 656.9 ps (SS), 48 buffers swapped
    PASS  slack        30 of 30 items passed, 147 s
    PASS  clocks       10 of 10 items passed, 705 s
    flat func SS:
    FAIL setup: worst slack -1.1 ps, TNS -1.1 ps, 1 violating endpoints
    FAIL tlsrx_engine registers against the slices' mean of 639.3 ps: 44.0 ps ahead (at most 35), 6.4 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 2.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS tlsrx_engine registers against the slices' mean of 417.5 ps: 27.4 ps ahead (at most 35), 14.0 ps behind (at most 20)

The late side came within its window (21.2 to 6.4 ps behind), the early side
only part way (51.3 to 44.0 ps ahead), and flat setup broke on
``m_axis_tready`` into the output register's gate (-1.1 ps): the trim made
that gate's tree earlier, while the gate is built to fire as late as it can.
The repair stage's timing (the flow's extraction, three corners loaded) put
the west input registers 8.5 ps early against their target, where flat
timing on the sign-off extraction puts them 51.3 ps ahead of the slices'
mean, so the trim aimed at the wrong figure on that side. A next trim must
leave the shallow gates' trees alone and aim at flat timing's arrivals.

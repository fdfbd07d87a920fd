Releases
========

Each release is one ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of its commit: both levels built to GDS, the hand-off views
gathered, the sign-off tool run with its release bars at both levels, and
the project's own checks on the routed databases.

A first run for release 1.4, from commit ``2a21e05``, made no release. The
slice failed the sign-off routing item on its clock stacks and the engine's
repair stage stopped on a stack joint, both mended since (runs: First
release 1.4 run; Clock stacks under the router's rules).

Release 1.3
-----------

Release 1.3 is commit ``bc83908``: release 1.2 with the repair stage that
trims single clock trees outside the top's window and judges the trunk's
taps and trees at SS and FF. Its run began from a clean clone on eight
threads a level and took 299 minutes (06:11 to 11:10): the slice's build
about 82 minutes, the engine's about 107 after it (the repair stage 14 of
them), the engine's sign-off run about 83 (DRC 77 of them), and the own
checks 27.

The slice is signed off again: SIGNOFF PASS with the release bars, 29 checks,
setup +10.5 ps and hold +6.2 ps, its DEF and netlist byte for byte those of
releases 1.1 and 1.2. The engine's routed database before the repair stage
is byte for byte release 1.2's, and its final DEF and netlist are byte for
byte those of the fourth run of runs: Trunk balance by level.

The engine is not signed off. Its release run passed 29 checks, DRC (456
windows of 2,278, 0 violations), LVS, slack (setup +27.9 ps, hold +6.6 ps),
clocks (worst clock pin slew 43.3 ps at TT, port registers within 20.5 ps of
the mean) and record among them, and failed one:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1180 s
            fail drop/VDD: 4.9781 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384)
            fail drop/VSS: 5.1507 % (at most 1.5), 36.1 mV at gen_slice[2].u_slice (331.632, 260.512)
    SIGNOFF FAIL tlsrx_engine (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

ir is the sign-off tool's fault (see Release 1.0, Sign-off), tried again
here with the same figures; the release bars allow no open item, so the
verdict is FAIL rather than OPEN.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - limit
     - verdict
   * - flat timing, setup at SS and hold at FF
     - +19.8 ps, +6.6 ps (mode shift: +8626.2 ps, +6.6 ps)
     - 0
     - met
   * - clock skew across the levels
     - 58.9 ps at SS, 52.0 ps at FF
     - 100 ps
     - met
   * - slice registers against the slices' mean
     - SS 24.2 ps ahead, 34.7 ps behind; FF 21.7 and 30.3 ps
     - 25 ps ahead, 45 ps behind
     - met
   * - top registers against the slices' mean
     - SS 21.3 ps ahead, 16.9 ps behind; FF 18.8 and 16.6 ps
     - 35 ps ahead, 20 ps behind
     - met
   * - static IR drop, the top and both levels
     - 1.41% and 0.93%; 1.79% and 1.28%
     - 1.5% and 2%
     - met
   * - hold buffers
     - slice 2.44%, engine 2.72% of cell area
     - 10%
     - met
   * - SLVT share
     - 0.00%, 0.04%
     - 25%
     - met
   * - slice utilization
     - 55.77%
     - 56%
     - met
   * - scan shift, four-state reset
     - 157 of 157 chains; 0 unknown
     -
     - met
   * - clock nets below M5, padding, reserved tracks
     - slice 4,124, engine 2,070; 0; 0
     - none
     - clock nets missed (four attempts, see the README)
   * - abstracts against the routed layouts
     - both open exactly the reserved tracks
     -
     - met

Every flat window that release 1.2 missed is met. What remains open is the
sign-off tool's ir item at the engine and the clock-net rule at both
levels. The hand-off views are the same set as release 1.2's. A checkout of
``bc83908`` rebuilds the release with ``make -j2 signoff SIGNOFF_FLAGS=--release``.

Release 1.2
-----------

Release 1.2 is commit ``b834ed9``: release 1.1 with the registered output
credit (review K1), the tree stage's leaf split, the slice's latency by pin
slew and the trunk balance by column, slice tap and register tap. Its run
began from a clean clone on eight threads a level and took 326 minutes: the
slice's build 88 minutes, the engine's 133 (the repair stage 35 of them,
with one delay cell that rerouted the die), the engine's sign-off run 79
minutes (DRC 76 of them), and the own checks 26 minutes.

The slice is signed off again: SIGNOFF PASS with the release bars, 29 checks,
setup +10.5 ps and hold +6.1 ps. Its DEF, netlist, abstract and Liberty
views are byte for byte those of release 1.1.

The engine is not signed off. Its release run passed 28 checks, DRC (456
windows of 2,278, 0 violations), LVS, slack (setup +24.3 ps, hold +5.4 ps),
clocks (worst clock pin slew 43.3 ps at TT, port registers within 24.7 ps of
the mean) and levels among them, and failed two:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1256 s
            fail drop/VDD: 4.9781 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384)
            fail drop/VSS: 5.1507 % (at most 1.5), 36.1 mV at gen_slice[2].u_slice (331.632, 260.512)
    FAIL  record       20 of 21 items passed, 0 s
            fail timed_endpoints: 41919, recorded as 40493 (within 810)
    SIGNOFF FAIL tlsrx_engine (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

ir is the sign-off tool's fault (see Release 1.0, Sign-off), tried again
here. record compared the run with ``runs/signoff.csv``, which still held
release 1.1's figures; the extra output queue entry adds 1,426 timed
endpoints. The CSV now holds this release's figures.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - limit
     - verdict
   * - flat timing, setup at SS and hold at FF
     - +19.8 ps, +5.0 ps
     - 0
     - met
   * - clock skew across the levels
     - 58.9 ps at SS, 52.0 ps at FF
     - 100 ps
     - met
   * - slice registers against the slices' mean
     - SS 24.2 ps ahead, 34.7 ps behind; FF 21.7 and 30.3 ps
     - 25 ps ahead, 45 ps behind
     - met
   * - top registers against the slices' mean
     - SS 21.3 ps ahead, 23.5 ps behind; FF 18.8 and 20.3 ps
     - 35 ps ahead, 20 ps behind
     - missed on the late side
   * - static IR drop, the top and both levels
     - 1.41% and 0.91%; 1.79% and 1.28%
     - 1.5% and 2%
     - met
   * - hold buffers
     - slice 2.44%, engine 2.72% of cell area
     - 10%
     - met
   * - SLVT share
     - 0.00%, 0.03%
     - 25%
     - met
   * - slice utilization
     - 55.77%
     - 56%
     - met
   * - scan shift, four-state reset
     - 157 of 157 chains; 0 unknown
     -
     - met
   * - clock nets below M5, padding, reserved tracks
     - slice 4,124, engine 2,070; 0; 0
     - none
     - clock nets missed (three attempts, see the README)
   * - abstracts against the routed layouts
     - both open exactly the reserved tracks
     -
     - met

The top's late side misses at SS on one output queue entry's tree (entry 0,
up to 662.6 ps against the slices' mean of 639.2 ps) and at FF on column 2
registers that hang on column 1's register tap. The repair stage of this
release judges each register tap at SS only and cannot move one tree of a
region apart from the others. Both are mended after the release: the
repair stage now also trims single trees and judges both corners, and on
this release's routed database (the second engine run of runs: Trunk balance
by level, register taps set against the slices, which is byte for byte this
release's engine) every window was then met at SS and FF.

The hand-off views are the same set as release 1.1's, with the latency by
pin slew added (``tlsrx_slice_latency_*.table`` and the engine's). Their
agreement with the routed levels at the ports (``make view-timing``, run
after the release run on its build) passes at all six views, the largest
difference 51.0 ps (the engine's hold at ``s_axis_tuser[32]``, SS) against
the check's 60 ps. A
checkout of ``b834ed9`` rebuilds the release with
``make -j2 signoff SIGNOFF_FLAGS=--release``.

Release 1.1
-----------

Release 1.1 is commit ``eb36446``. Its run began from a clean clone on
eight threads a level and took 313 minutes: the slice's build 88
minutes, the engine's 109 after it (placement anew on the slice's views),
the engine's sign-off run 87 minutes (DRC 85 of them), with the slice's
sign-off run (19 minutes) beside the engine's build, and the own checks
30 minutes.

The slice is signed off again: SIGNOFF PASS with the release bars, 29
checks, setup +10.5 ps and hold +6.2 ps, static drop 0.384% on its worse
rail. Its DEF, netlist, abstract and Liberty views are byte for byte those
of the slice's fourth routing (runs: Fourth routing of the slice), its GDS
the same layout (KLayout's layout compare; the file differs in its date), and
its SPEF differs only in its date line.

The engine is not signed off. Its release run passed 28 checks, DRC (456
windows of 2,278, 0 violations), LVS, slack (setup +12.7 ps, hold +8.0 ps),
levels and record among them, and failed two:

.. code-block:: text

    FAIL  clocks       8 of 10 items passed, 1253 s
            fail slew/func/TT: 91.443 ps (at most 60), gen_column[1].u_column.merge_data_out[246]$_DFF_P_/CLK; 1 of 8480 pins over
    FAIL  ir           0 of 2 items passed, 1434 s
            fail drop/VDD: 4.9781 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384)
            fail drop/VSS: 5.1516 % (at most 1.5), 36.1 mV at gen_slice[2].u_slice (331.632, 260.512)
    SIGNOFF FAIL tlsrx_engine (not signed off): 28 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults

ir is the sign-off tool's fault that release 1.0 met too (see Release 1.0,
Sign-off). The clock pin hangs on a leaf of the top's tree,
``clkbuf_4_13__f_clkfeed_registers_2_out``, that the tree builder gave eight
registers at x = 576 to 594 um and this one at x = 480 um, about 100 um from
its buffer, although it was asked for clusters within 50 um. The repair
stage could only swap leaf buffers to SL. The tree stage after the release
splits every such leaf (runs: Registered output credit and split clock
leaves).

Own checks
~~~~~~~~~~

The project's own checks ran at the end of the release run
(runs: Release 1.1 run).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - limit
     - verdict
   * - flat timing, setup at SS and hold at FF
     - +1.5 ps, +8.0 ps
     - 0
     - met
   * - clock skew across the levels
     - 89.5 ps at SS, 64.7 ps at FF
     - 100 ps
     - met
   * - slice registers against the slices' mean
     - SS 26.7 ps ahead, 36.5 ps behind; FF 24.0 and 32.8 ps
     - 25 ps ahead, 45 ps behind
     - missed at SS by 1.7 ps
   * - top registers against the slices' mean
     - SS 53.0 ps ahead, 26.5 ps behind; FF 31.9 and 21.1 ps
     - 35 ps ahead, 20 ps behind
     - missed
   * - static IR drop, the top and both levels
     - 1.41% and 0.90%; 1.79% and 1.28%
     - 1.5% and 2%
     - met
   * - hold buffers
     - slice 2.44%, engine 2.64% of cell area
     - 10%
     - met
   * - SLVT share
     - 0.00%, 0.01%
     - 25%
     - met
   * - slice utilization
     - 55.77%
     - 56%
     - met
   * - scan shift, four-state reset
     - 157 of 157 chains; 0 unknown
     -
     - met
   * - clock nets below M5, padding, reserved tracks
     - slice 4,124, engine 1,868; 0; 0
     - none
     - clock nets missed (three attempts, see the README)
   * - abstracts against the routed layouts
     - both open exactly the reserved tracks
     -
     - met

The engine's placement is new in this release: release 1.0's had come from
an earlier flow, and the engine's fifth and sixth routings had started from
it. After routing, the three columns' slice taps stood at 388.6, 428.5 and
391.5 ps at SS (the sixth routing: 401.2, 398.9 and 401.2 ps), and the tap
balance matched them within 4.7 ps by slowing the outer two, so the slices'
mean moved about 10 ps later. The top's registers came out earlier still
against their tree stage's target, and flat timing at SS found the west
input registers (``u_receive.beat_data[135]`` at 582.0 ps) 53.0 ps ahead of
the slices' mean of 635.1 ps. The tap balance matches only the slice taps;
the top's trees are not trimmed after routing. This stays open.

The hand-off views are the same set as release 1.0's (see Release 1.0,
Contents), in ``build/handoff``; the engine's mean register latency behind
its clock pin is 611.6, 477.3 and 399.6 ps at SS, TT and FF. The views'
agreement with the routed levels at their ports (``make view-timing``) was
run after the release run on its build: all six pass, the largest difference
50.2 ps (the engine's hold at ``m_axis_tready``, SS) against the check's 60 ps. The integration notes keep
release 1.0's figures, since the engine of release 1.1 is not signed off
either and misses more.

A checkout of ``eb36446`` rebuilds the release with
``make -j2 signoff SIGNOFF_FLAGS=--release`` (about 40 GB of free disk and
40 GB of memory); the flow repeats exactly at its fixed thread count of eight.

Release 1.0
-----------

Release 1.0 is the engine ``tlsrx_engine`` with its six ``tlsrx_slice``
macros as commit ``5a247cd`` builds them. One
``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that
commit built both levels to GDS, gathered the hand-off views and ran the
sign-off tool with its release bars at both levels and the project's own
checks. The databases are the third routings of both levels (runs: Third
routing of the slice, Third routing of the engine). The release rebuilt the
slice's DEF, netlist, abstract and Liberty views byte for byte, and the
engine's routed database, DEF, netlist, abstract and Liberty views likewise.

The slice is signed off. The engine is not: its release run passes 29
checks, DRC and LVS included, and fails only ir, a fault of the sign-off tool
that the release bars do not accept. The project's own checks miss three
targets, listed under Known limits.

Contents
~~~~~~~~

``make handoff`` gathers the views of both levels in ``build/handoff``. The
NIC needs the engine's. The slice's come along because the engine's GDS holds
the slice's cells.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tlsrx_engine.gds``, ``tlsrx_slice.gds``
     - layouts, with filler and decap cells in every free site
   * - ``tlsrx_engine.lef``, ``tlsrx_slice.lef``
     - abstracts with the reserved tracks open and, at the engine, the M9
       supply pins at the bump grid
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - Liberty at SS, TT and FF with the clock latency in the arcs
   * - ``*_latency_slow.txt`` and the others
     - mean register latency behind the clock pin (engine: 609.8, 475.9 and
       398.6 ps at SS, TT and FF)
   * - ``tlsrx_engine.v``, ``tlsrx_slice.v``
     - netlists without fill and taps
   * - ``tlsrx_engine.spef``, ``tlsrx_slice.spef``
     - parasitics from the flow's extraction, one file for every corner
   * - ``*_func.sdc``, ``*_shift.sdc``
     - the sign-off constraints of each mode

The sign-off runs extract their own parasitics for each corner
(``build/signoff/LEVEL/parasitics``), and the rule reports are in
``build/reports``. The integration notes describe how the NIC uses the
views, and their figures are this release's.

Sign-off
~~~~~~~~

Both runs used signoff 1.6d with ``--release``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold slack
     - checks
   * - ``tlsrx_slice``
     - SIGNOFF PASS
     - +6.6 / +1.8 ps
     - 29 pass; frozen, antenna, rebuilt, levels and faults have nothing to
       judge
   * - ``tlsrx_engine``
     - SIGNOFF FAIL
     - +45.7 / +3.6 ps
     - 29 pass, DRC (456 windows, 106 minutes) and LVS among them; ir fails
       at 4.99% (VDD) and 5.17% (VSS) against 1.5%; frozen, antenna,
       rebuilt and faults have nothing to judge

The record check of both runs found every main figure within 2% of
runs/signoff.csv. The engine's ir check gives each slice's power (72.3 mW)
to its solver as one instance on the slice's centre line. The project's own
check spreads each slice's current over 8 x 8 tiles of its supply wires and
reads 1.41% (VDD) and 0.90% (VSS) at the top, and 1.79% and 1.28% for both
levels together at the worst slice, within the 1.5% and 2% of the
specification.

The first sign-off run of the slice failed design, bench, coverage, mutants,
gate-level simulation, power, ir and record, because ``make signoff`` at
``5a247cd`` did not make the bench vectors that those checks read::

    FAIL  design       13 of 14 items passed, 92 s
            fail files: 1 named files do not exist: build/vectors
    SIGNOFF FAIL tlsrx_slice (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record

Two hours into the run, once the slice's run had ended and before the
engine's began, the vectors were made in the same checkout with
``make vectors`` (the same 52 files as in the working build), and the slice's
run was repeated with ``--release`` on the unchanged databases. Commit
``05c5a71`` makes the sign-off runs depend on the vectors. The own-check
target at the end of ``make signoff`` still reports the first run's failure
mark.

Known limits
~~~~~~~~~~~~

The project's own checks ran at the end of the release run. These targets
stay open:

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - limit
     - cause
   * - static IR drop, sign-off tool (engine)
     - 4.99% / 5.17%
     - 1.5%
     - the tool puts each slice's current on its centre line; the own check
       passes (see Sign-off)
   * - top registers against the slices' mean, flat at SS
     - 45.8 ps ahead
     - 35 ps
     - the input registers' tree is built 30 ps ahead and comes out 7 to
       16 ps further ahead once routed; the tap balance after the release
       meets it (below)
   * - slice utilization
     - 57.48%
     - 56%
     - the repair margins at global routing added about 400 um2 of cells
   * - clock nets below M5 (rule report)
     - slice 17,220, engine 1,892
     - none
     - the tree builder's nets that mix buffers and registers, and pin
       access on M2 to M4 outside the cells

Every other own check passed: scan shift through all 157 chains of both
routed netlists, the four-state reset simulation, hold cells (slice 7.18%,
engine 6.02% of the cell area), SLVT share (0.00% and 0.04%), the padding and
reserved-track reports (no exception), flat timing at FF and its skew (79.1
ps at SS, 48.7 ps at FF, hold +1.8 ps), and the abstracts against the routed
layouts. The views agree with the routed levels at their ports within 49.5
ps at every corner (``make view-timing``, run after the release run on its
build).

Timing on the SRAM macros rests on their typical-only Liberty with a 10%
derate on their own delays, and is an estimate at SS and FF. The kit has no
metal fill, no density rule and one set of RC rules for every corner.

Rebuilding
~~~~~~~~~~

A checkout of the commit rebuilds the release on a machine with the tools
that the README lists, about 40 GB of free disk and 40 GB of memory::

    git checkout 5a247cd
    make vectors
    make -j2 signoff SIGNOFF_FLAGS=--release

``make vectors`` first is needed at this commit only. The run took
5 hours 36 minutes: the slice's build 97 minutes, the engine's 103 minutes
after it, and the engine's sign-off run 104 minutes, with the slice's sign-off
run beside the engine's build. The flow is repeatable at its fixed thread
count (eight), so the databases come out the same on every run.

After release 1.0
~~~~~~~~~~~~~~~~~

Later commits change the engine's repair stage: it matches the three columns'
slice taps by threshold swaps of their buffers and inserts delay cells on the
hold misses that swaps leave, with the input registers built 15 ps ahead
instead of 30 ps. On the fifth routing that passed all four flat-timing runs
and every sign-off check but ir and the record (runs: Trunk tap balance on
the engine's fifth routing). It is not part of release 1.0.

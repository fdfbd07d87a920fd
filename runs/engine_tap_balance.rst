Trunk tap balance on the engine's fifth routing
===============================================

The fifth routing (runs: Fourth and fifth routing of the engine) brought the
top's registers within their 35 ps of the slices' mean, but its trunk drove
the three columns' slice pins 16.6 ps apart, which put the early column's
slice registers 32.8 ps ahead of the mean against 25 ps. It also left two
scan hold misses of -2.9 ps between columns. This run repeats the repair
stage on the fifth routing's routed database with two new steps and takes the
result to fill, GDS and sign-off.

Changes
-------

* The repair stage balances the slice taps first (``flow/trunk_balance.tcl``).
  Each tap's three buffers are timed in every combination of the L, R and SL
  flavours (27 a tap) on the extracted wires. One common arrival is chosen,
  and each tap takes the combination nearest it. Twins share their layout,
  so no wire changes and the parasitics stay valid.
* Hold endpoints that the threshold swaps leave under 3 ps get the insertion
  round (runs: Cell insertion on the routed slice), whose routed database is
  now the stage's result.
* The engine's settings go back to the fifth routing's (input registers
  15 ps ahead of the target, registers more than 12 ps early moved behind a
  buffer of their own), so the committed flow gives the fifth routing's
  routed database and then this stage's result.

The stage ran on eight threads. The balance itself took 7 seconds::

    trunk balance: taps before slices_0 408.0, slices_1 402.4, slices_2 390.6
    trunk balance: common arrival 405.5 ps (SS), every tap within 0.3 ps of it
    trunk balance: taps after: slices_0 405.4, slices_1 405.3, slices_2 405.5
    trunk balance: 7 tap buffers swapped

Three tap buffers became SL and four became R. The insertion round then
added two ``HB`` delay cells in front of the scan inputs of column 1's steer
registers. As in its first trial, the router's first attempt stopped on
DRT-1231 at a scan enable pin of ``u_merge`` that the changed nets do not
touch, and the second attempt routed the five nets clean in 1,244 s::

    eco_insert: 2 delay cells inserted, 0 endpoints left
    eco_insert: routing attempt 1, 1244 s
    eco_insert: 5 rerouted nets, none open
    worst slack max 20.6
    worst slack min 4.7

The whole repair stage took 31 minutes and 6.2 GB.

A first version of the balance swapped one buffer at a time towards the
latest tap and stopped when no single swap brought a tap nearer. It left the
columns at 408.0, 408.7 and 405.5 ps, and flat timing at SS then put the
slice registers 25.1 ps ahead of their mean, 0.1 ps over the window. The
search over all combinations replaced it.

Results
-------

Flat timing (``scripts/flat_timing.tcl``) with the sign-off parasitics of
both levels, on the third routing, the fifth routing and this run:

.. list-table::
   :header-rows: 1

   * - figure
     - third routing
     - fifth routing
     - fifth routing, taps balanced
   * - setup at SS
     - +17.3 ps
     - +8.3 ps
     - +3.8 ps
   * - hold at FF
     - +1.8 ps
     - -2.9 ps (2 endpoints)
     - +1.8 ps
   * - skew across the levels, SS / FF
     - 79.1 / 48.7 ps
     - 72.0 / 48.6 ps
     - 59.0 / 46.4 ps
   * - slice registers ahead of / behind the slices' mean, SS (25 / 45 ps)
     - 24.1 / 33.3 ps
     - 32.8 / 39.2 ps
     - 23.5 / 32.8 ps
   * - top registers ahead of / behind the slices' mean, SS (35 / 20 ps)
     - 45.8 / 9.2 ps
     - 21.4 / 22.4 ps
     - 26.2 / 17.6 ps
   * - slice / top registers against the mean, FF
     - pass
     - 23.8 / 24.8, 21.8 / 13.0 ps
     - 21.0 / 22.6, 23.8 / 11.1 ps

All four flat runs (func and shift, SS and FF) pass, so the top's window
(review finding K3) is met together with the slices'. The shift mode gives
the same clock figures as func.

The worst flat setup path is ``m_axis_tready`` into the enable of the output
queue's clock gate, as in every routing. The gate sits at the root of its
own shallow tree and is clocked 474.6 ps after the pin, while the budget
counts from the slices' mean of 672.8 ps, so the path has about 200 ps less
than a cycle. It passes with 3.8 ps flat and 12.6 ps in the level's sign-off
timing (45.7 ps in the third routing, whose gate was clocked later).

The sign-off tool's timing checks on this database (parasitics, slack,
clocks, electrical) pass, with setup at +12.6 ps and hold at +4.7 ps::

    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   13 of 13 items passed, 177 s
    PASS  slack        30 of 30 items passed, 178 s
    PASS  clocks       10 of 10 items passed, 736 s
    figures: period_ns=0.943 setup_slack_ns=0.012621 hold_slack_ns=0.004678

The full sign-off run on this database then passed 26 checks, DRC (115
minutes) and LVS included, with ir open as the tool's fault (4.99% and
5.17%, the same figures as on the third routing)::

    PASS  drc          3 of 3 items passed, 6916 s
    PASS  lvs          7 of 7 items passed, 2175 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.012621, recorded as 0.045657 (within 0.0189)
    SIGNOFF FAIL tlsrx_engine (not signed off): 26 passed; failed: design, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The design check failed only because the run's folder had no bench vectors
when it started. The vectors were linked in before the benches ran, and a
second run of the design and lock checks passed both. The record check
compares with the third routing's figures in runs/signoff.csv, which this
database does not replace, so its 12.6 ps of setup slack fails against
45.7 ps. The run's folder lay outside the project's usual place, so the first
run judged the lock N/A.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - third routing
     - fifth routing, taps balanced
   * - scan shift through both netlists
     - 157 of 157 chains
     - 157 of 157 chains (442 to 447 flops)
   * - hold cells, share of cell area
     - 6.02%
     - 6.22% (5,860 cells)
   * - SLVT share of cells
     - 0.04%
     - 0.01%
   * - clock-net rule exceptions
     - 1,892
     - 1,857
   * - padding and reserved tracks
     - 0 and 0
     - 0 and 0
   * - IR drop at the top, VDD / VSS (own check)
     - 1.41% / 0.90%
     - 1.41% / 0.90%
   * - both levels at the worst slice, VDD / VSS
     - 1.79% / 1.28%
     - 1.79% / 1.28%

Rebuild with the committed flow
-------------------------------

A clean clone of commit ``0ad0f2b`` ran ``make route-engine`` from the
release run's placed engine database and slice (the placement stages and the
slice are the same at both commits), on eight threads at low priority beside
the release's sign-off run. It gave the fifth routing's clock tree, global
routes and routed database byte for byte, the same balance and insertion
(two delay cells, the same DRT-1231 retry, 1,188 s of routing), and the same
final DEF and netlist as this run. The repair stage took 32 minutes.

What was not done
-----------------

The rebuild started from a placed database, not from a clean checkout, and
no ``make signoff`` has run on the committed flow since these changes.
Release 1.0 was built from the commit before them, on the third routing's
settings, and runs/signoff.csv still holds the third routing's figures.

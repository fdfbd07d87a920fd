Scan enable, top chains and the slices' clock nets
==================================================

Four targets were weaker than the specification asked, and one layout of
both levels takes all four fixes. This record covers the development run
of commit ``2fda3f7`` from a clean clone, built by ``make`` (slice at eight
threads, then the engine at eight), and signed off with the configuration
of commit ``e6ca9e9``, which differs from ``2fda3f7`` in the sign-off
configuration, the pending list and ``runs/signoff.csv`` only. The slice's
stages up to global placement started from ``8e894d2``; the files that
changed since then (the stitch's limit test and the stacks' block-pin test)
leave the slice's stages as they were, so the slice is that of ``2fda3f7``.

Scan enable
-----------

Both levels' SDCs of mode ``shift`` held ``scan_en`` at 1 and those of mode
``func`` at 0, and the flow's stages lifted the case analysis only to put a
false path on the port. So no check bounded the net from the pin to the
scan flops' SE pins and the clock gates' test enables, at any corner.
Mode ``shift`` now leaves ``scan_en`` free, so it is data there, timed
against the 10 ns shift clock for setup and for hold, with the same 425 ps
budget at the engine. The flow's stages (global and detailed placement, the
clock tree, global routing and the repair stage) time it with a setup bound
of ten functional periods (9,430 ps, inside one shift period) and hold at
the launch edge, so the repair sees its hold. The slice's views keep their
arcs on ``scan_en`` (1,955 ps setup and 170 ps hold at SS with an ideal
clock edge), so the engine times its tree into the slices as well.

``scripts/probes/scan_enable/timed.tcl`` counts the endpoints that paths
from ``scan_en`` reach, on the routed level with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - level, constraints
     - endpoints
     - setup at SS (ps)
     - hold at FF (ps)
   * - slice, mode shift of ``402847e``
     - 0
     - none
     - none
   * - slice, mode shift now
     - 10,235 (10,183 scan flops, 52 clock gates)
     - +7,302.5
     - +24.9
   * - engine, mode shift of ``402847e``
     - 0
     - none
     - none
   * - engine, mode shift now
     - 8,855 (8,836 scan flops, 13 clock gates, 6 slice pins)
     - +6,360.3
     - +9.5

The sign-off runs agree: the slice's timed endpoints went from 44,348
(release 1.3) to 54,583, and its exceptions from 2 to 1. The slice's
``scan_en`` reaches its flops through a chain of 40 buffers (2.2 ns at SS),
which repair built for slew and which meets the shift clock with 7.3 ns to
spare. Freeing ``scan_en`` in mode ``shift`` also lets the reset reach the
synchronizer's first stage through its D input there. The crossing search
on the engine's placement found ``rst_n`` to ``u_reset_sync.first_stage``
unlisted in mode ``shift``, so the synchronizer entry now holds in both
modes. ``scripts/flat_timing.tcl`` read a copy of the flop views without the
clock gates' ``(ENA) + (!ENA * SE)`` condition, which OpenSTA would have
turned off once ``scan_en`` was tied high. No mode ties it high now, so the
script reads the kit's views as they are.

Top chains
----------

The top's 8,836 flops stood in 19 chains of 465 and 466 flops, above the
specification's 450. ``TOP_CHAINS`` is now 20 (158 scan ports), the stitch
stops with an error when the flops would need longer chains, the floorplan
check holds the engine's planned chains to the limit from its synthesized
netlist (``scripts/scan_chain_plan.py``, in CI), and the shift simulation
holds each level's longest chain to it. On the netlist of the old RTL the
plan check fails (``FAIL scan_chain_plan: tlsrx_engine: 8,836 flops in 19
chains, longest 466 flops planned from synthesis, at most 450``), and on the
new one it passes at 442. The stitch and the shift simulation were seen to
fail on hand-written inputs (``tests/cases/scan_chains``, in CI). The run
stitched the top's 20 chains at 441 and 442 flops, and the restitch by leaf
after the clock tree kept those lengths.

Clock nets into the slices
--------------------------

The rule report and the stack script took a net into a block's pin as a
leaf, so the three nets from the trunk's slice taps to the six slices' clock
pins were neither judged nor stacked. Both now take only SRAM macro clock
pins as leaves, do not walk into a block, and count a block's pin, not its
outline, as the footprint in which lower metal is pin access. On the new
engine the report judges 226 nets (223 with the old script) and finds no
piece on the three tap nets (``clktap_slices_0_end_out`` to
``clktap_slices_2_end_out``), whose drivers now have stacks. To see the
report fail on these nets as they were routed before, the engine's global
route of this run was routed again with the old stack script (driver pins
of the tap nets unstacked) and judged with the new report: see the table at
the end.

Crossing waiver
---------------

The static crossing for the slice's constant ``egr_keep[0]`` named the
whole bus, and the sign-off tool reads a bus as every bit. It now names
``egr_keep[0]`` and ``merge_keep_out[0]``, the one bit that it reaches in
each column. On the engine's placement and a copy of the slice's views with
the clock arc of ``egr_keep[1]`` removed
(``scripts/probes/crossing_waiver/strip_arc.py``), the old entry passed the
crossings check in mode ``func``, while the new one fails it::

    fail unlisted/func: 6 crossings with no [[crossing]] entry: gen_slice[5].u_slice.egr_keep[1] (asynchronous) to gen_column[2].u_column.merge_keep_out[1] (clk)

With the views as written, the check passes (7 of 7).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - detailed routing
     - 24 min, 0 violations
     - 30 min, 0 violations
   * - repair stage (flow report)
     - setup +6.0 ps, hold +7.5 ps
     - setup +23.1 ps, hold +3.3 ps
   * - sign-off
     - SIGNOFF PASS (after the pending rows and the record below)
     - SIGNOFF OPEN, ir alone open (the tool's fault, 4.97% and 5.14%)
   * - clock-net rule
     - 530 pieces (VIA45 325, M4 179, VIA34 17, M3 9), 318 nets judged
     - 173 pieces (VIA45 97, M4 60, VIA34 10, M3 6), 226 nets judged
   * - hold buffers, SLVT
     - 2.37%, 0.00%
     - 2.78%, 0.05%
   * - utilization
     - 55.55%
     -

The slice's first sign-off run failed only its routing item, on the pending
row that the first release 1.4 run had left, since nothing failed under it,
and left the record item open on the figures above. With the row gone and
``runs/signoff.csv`` taken from this run, the second run gave SIGNOFF PASS
with 28 checks passed (lock is not applicable in a clone without the locked
limits beside it; ``signoff run --only lock`` in the checkout passes).
The engine's first run failed levels, since it read the slice's first run,
and record, on the figures recorded from release 1.3 (exceptions 8 to 7 and
timed endpoints 41,919 to 50,775, the 8,855 endpoints of ``scan_en``).
With the slice's sign-off run again in its place and the engine's figures
in ``runs/signoff.csv``, the second run read::

    OPEN  ir           0 of 2 items passed, 806 s
            fail drop/VDD: 4.9673 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384) [open: tool: ...]
            fail drop/VSS: 5.1403 % (at most 1.5), 36 mV at gen_slice[2].u_slice (331.632, 260.512) [open: tool: ...]
    SIGNOFF OPEN tlsrx_engine (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The engine's global route of this run, routed again in detail with the
stack script of ``402847e`` (same global routes, tap drivers unstacked), and
judged by the rule report of ``402847e`` and by the present one:

.. list-table::
   :header-rows: 1

   * - layout, report
     - nets judged
     - pieces
     - on the three tap nets
   * - old stacks, old report
     - 223
     - 173
     - not judged
   * - old stacks, present report
     - 226
     - 199 (VIA45 111, M4 69, VIA34 11, M3 8)
     - 26 (6, 12 and 8), M4 and VIA45 at the tap buffers
   * - present stacks, present report
     - 226
     - 173 (VIA45 97, M4 60, VIA34 10, M3 6)
     - 0

Own checks
----------

``make own-checks`` on the run's databases and sign-off outputs, every
check to its end::

    FAIL rule_reports: tlsrx_slice: clock nets 530, padding 0, reserved tracks 0 exceptions
    PASS hold_buffer_area: 2.37% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.00% of cells (limit 25%)
    FAIL rule_reports: tlsrx_engine: clock nets 173, padding 0, reserved tracks 0 exceptions
    PASS hold_buffer_area: 2.78% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.05% of cells (limit 25%)
    PASS utilization: 55.55% (specification 56%)
    PASS scan_shift_sim: 158 of 158 chains shift intact, each over at least 65 bits
    PASS four_state_sim: 0 unknown control outputs in 200 cycles after a 16-cycle reset, 6 input beats taken, 6 output beats checked (RTL)
    PASS setup: worst slack 9.1 ps, TNS 0.0 ps, 0 violating endpoints
    PASS hold: worst slack 3.3 ps, TNS 0.0 ps, 0 violating endpoints
    PASS setup: worst slack 6310.2 ps, TNS 0.0 ps, 0 violating endpoints
    PASS hold: worst slack 3.3 ps, TNS 0.0 ps, 0 violating endpoints
    IR VDD 1.40 % (at most 1.5)
    IR VSS 0.89 % (at most 1.5)
    IR VDD both levels 1.82 % at the worst slice (at most 2.0)
    IR VSS both levels 1.31 % at the worst slice (at most 2.0)
    PASS view_timing: tlsrx_engine SS: the view reads at most 5.0 ps more and 20.0 ps less slack than the routed level at every port

The flat timing lines stand in the order mode func at SS and FF, then mode
shift at SS and FF; every skew window passed in each (60.4 ps across the
levels at SS, 40.5 ps at FF). The shift simulation gave the longest chain
of each level: 442 flops at the top and 443 in the slice. The views read
from 13.8 ps less to 4.9 ps more slack than the routed levels over all six
comparisons, which all passed.

Not done, or weak
-----------------

- The views' comparison (``make view-timing``) times mode func, where
  ``scan_en`` is held low, so the new ``scan_en`` arcs of the views are not
  compared with the level. Flat timing in mode shift, which reads the
  slices as netlists, times the same paths and passed.
- The slice's ``scan_en`` tree is a chain of 40 buffers built for slew. It
  meets the shift clock with 7.3 ns to spare, but its delay (2.2 ns at SS)
  would not allow a capture at the functional clock.
- The engine's hold slack fell from +6.6 ps (release 1.3) to +3.3 ps, at
  the flow's report as at sign-off; the cause was not looked into.
- A clean ``make -j2 signoff`` of ``e6ca9e9`` was started after the engine's
  build and stopped by hand at the slice's detailed routing, since it could
  not end in this session. The figures here are the development run's.
- The integration notes were not generated from this run, since their
  template states a release; doc/integration.rst still holds release 1.3's.

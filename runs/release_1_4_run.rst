First release 1.4 run (not released)
====================================

One ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``2a21e05``, the first code with the clock stacks at both levels and the
derated timing views, on eight threads a level. It began at 02:15 and
stopped at 06:39 in the engine's repair stage, so it made no release.
Release 1.3 stays the current release.

Slice
-----

The slice's build took 84 minutes, detailed routing 54 of them. Its
database after detailed routing has the same checksum as a clean build of
the same commit made earlier, and its clock-net report reads 842 pieces
(VIA45 498, M4 282, VIA34 34, M3 23, VIA23 3, M2 2), as on release 1.3's
databases with the same flow. The flow's report after the repair stage
reads setup +9.0 ps and hold +8.0 ps. The sign-off run failed two checks::

    PASS  slack        36 of 36 items passed, 607 s
    PASS  lvs          7 of 7 items passed, 715 s
    PASS  drc          3 of 3 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 1965 s
    PASS  clocks       10 of 10 items passed, 1968 s
    FAIL  routing      5 of 8 items passed, 2101 s
            fail rules/Corner_Spacing/M4: 4 in .../routing/violations.txt: VSS and clknet_0_u_ingress.gen_queue[12].desc_clk at 65.029 36.750 um, ...
            fail rules/Lef58EolKeepOut/M2: 156 in .../routing/violations.txt: clknet_0_u_ingress.gen_queue[0].desc_clk and u_ingress.gen_queue[3].desc_clk at 63.342 37.566 um, ...
            fail rules/Lef58EolKeepOut/M3: 1 in .../routing/violations.txt: VSS and clknet_3_1_0_u_ingress.gen_queue[6].tail_clk at 59.743 12.990 um
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 5.3557e+05, recorded as 5.5034e+05 (within 1.1e+04)
    figures: ... setup_slack_ns=0.009041 hold_slack_ns=0.005327
    SIGNOFF FAIL tlsrx_slice (not signed off): 27 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt, levels, faults

All 161 routing markers lie on the clock stacks: 156 between the M2 pads of
two stacks in abutting cells, the rest between a stack's M3 or M4 pad and
the supply's stacks under the M5 straps. The stack script kept only the
plain spacing (18 nm on M2, 24 nm on M4), while the end-of-line keep-out
asks 31 nm ahead of an M2 or M3 line end and 48 nm on M4, and the convex
corner spacing 40 nm on M4. The detailed router saw the pads as
obstructions and checked none of this, and the KLayout deck that the
sign-off DRC runs has no end-of-line keep-out, so DRC passed here and on the
earlier slice with the stacks (runs: Clock pins stacked to M5). Only the
router's own checker, which the routing item runs, finds them. record
failed because the recorded wire length is release 1.3's; the stacks and
the M6 capacity shorten the slice's wiring by 2.7%.

Engine
------

The engine's detailed routing with the stacks (928 pins of 233 upper clock
nets, 11 without a stack) ended with 0 violations in 59 minutes, and every
stack was reached. The repair stage then inserted its hold cells and
stopped in their incremental routing, after 34 minutes::

    eco_insert: routing attempt 2, 598 s
    Error: clknet_1_1__leaf_clkgate_u_output_queue_gen_entry_2_u_gate_u_cell 1 pin not visited #guides = 162
    Error: checkConnectivity break, net clknet_1_1__leaf_clkgate_u_output_queue_gen_entry_2_u_gate_u_cell
    [ERROR DRT-0206] checkConnectivity error.

The net's stack ends its M5 centre line at the VIA45 (y 168.348 um), and the
router's M5 wire begins 4 nm further on (y 168.352 um), where it met the
block pin that stood for the stack during routing. The metal overlaps, but
the router's connectivity check follows centre lines, so the buffer's pin
and the stack count as cut off once the router reads the joined wiring
again. The routed slice of this run has 261 such joints
(``scripts/probes/clock_stacks/stack_joints.tcl``). The flow's report before
the stop read setup +15.7 ps and hold +4.9 ps after the inserted cells.

Not run: the engine's finish stage, views and sign-off, the own checks (so
neither the views' agreement nor the sign-off ir item was tried again on
this code), the hand-off and the integration notes.

What changed after it
---------------------

The stacks now keep the end-of-line and corner clearances from each other
and from the supply, and the join draws each stack's M5 centre line over
the whole block pin box (runs: Clock stacks under the router's rules). The
next release run starts from that code.

Sixth routing of the engine
===========================

This run took the engine from the placed database of release 1.0 (the same
placement as the third and fifth routings) through the committed flow's
later stages, on the slice's fourth routing (runs: Fourth routing of the
slice), whose abstract is identical to the third routing's. New in the flow
since the fifth routing: the scan chains of the top are stitched again by
clock leaf once the tree is built, and the repair stage reads the slew at
every register's clock pin at TT. The stages ran on eight threads.

Scan chains by leaf
-------------------

The tree stage stitched the top's 19 chains again::

    scan chains by leaf: 19, lengths 446 446 446 447 ... 447, 443 changes of leaf, 52 buffers removed

The 52 buffers had driven scan inputs alone, on shift paths that placement
had buffered. Hold repair at the tree stage then found 752 endpoints under
its margin and inserted 1,442 hold buffers, against 3,620 and 5,451 in the
release's tree stage. Global routing's repair added 37 more (220 before).

A first attempt also held the upper clock nets' pin access inside their
cells by keep-outs (runs: Fourth routing of the slice). Its global routing
repair stopped at -25.4 ps on ``u_merge.credit[5]``, the path from
``m_axis_tready`` into the credit registers 270 um away (review K1), against
-2.0 ps in the release, and its detailed routing began with 20,835
violations against 12,599. It was stopped there once the slice's trial of
the same keep-outs had stalled, and the keep-outs left the flow.

Repair after routing
--------------------

The taps came out of routing within 2.3 ps, and two swaps matched them::

    trunk balance: taps before slices_0 401.2, slices_1 398.9, slices_2 401.2
    trunk balance: taps after: slices_0 401.2, slices_1 401.0, slices_2 401.2

No hold endpoint was left for the insertion round. The sign-off run (every
check but DRC) then failed the clock check::

    fail slew/func/TT: 60.026 ps (at most 60), gen_column[0].u_column.steer_data_out[240]$_DFF_P_/CLK; 3 of 8480 pins over

The repair stage reads only SS and FF, and the sign-off tool holds register
clock pins to 60 ps at TT. The stage now also loads TT and swaps a leaf
buffer to its SL twin where any of its register pins is within 2 ps of the
limit. Its first version read every pin's slew through the timer's report
inside a capture whose body runs in a scope of its own, so the pin's name
did not resolve, the capture came back empty, and the stage stopped on it
(``no TT slew read``) as written. The pin now goes into the body by value.
The repair stage, repeated on the same routed database, swapped one leaf
buffer::

    eco: worst clock pin slew at TT 60.03 ps, 1 leaf buffers swapped to SL
    worst slack max 25.2
    worst slack min 8.0

and the sign-off run (every check but DRC, 1,693 s to its last check) then
passed 26 checks, the clock check with 57.7 ps at the worst clock pin::

    OPEN  ir           0 of 2 items passed, 1693 s
            fail drop/VDD: 4.978 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384)
            fail drop/VSS: 5.1519 % (at most 1.5), 36.1 mV at gen_slice[2].u_slice (331.632, 260.512)
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail setup_slack_ns: 0.018706, recorded as 0.045657 (within 0.0189)
    SIGNOFF FAIL tlsrx_engine (not signed off): 26 passed; failed: levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Record and levels compare with release 1.0 (its figures in
``runs/signoff.csv``, and the slice's run on its fourth routing, which fails
record for the same reason). ``runs/signoff.csv`` now holds the figures of
these two runs. DRC was not run on this database, and neither were the
views (``make handoff``) or their check.

Own checks on this database, with the slice's fourth routing: scan shift
through all 157 chains, the four-state check, hold buffers (2.80%), Vt mix
(SLVT 0.01%), and flat timing in both modes at SS and FF (below) pass; the
clock-net rule reports 1,876 exceptions, all pin access of upper nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (third routing)
     - fifth routing, taps balanced
     - this run
   * - hold buffers at the tree stage / global routing
     - 5,451 / 220
     - 
     - 1,442 / 37
   * - hold buffers in the routed engine (limit 10% of cell area)
     - 5,671, 6.02%
     - 6.22%
     - 2,549, 2.80%
   * - setup / hold, repair stage's last timing
     - +36.2 / +3.6 ps
     - +20.6 / +4.7 ps
     - +25.2 / +8.0 ps
   * - setup / hold, sign-off
     - +45.7 / +3.6 ps
     - +12.6 / +4.7 ps
     - +18.7 / +8.0 ps
   * - flat setup at SS / hold at FF
     - +17.3 / +1.8 ps
     - +3.8 / +1.8 ps
     - +14.8 / +8.0 ps (+18.7 / +8.0 before the TT step)
   * - flat skew, SS / FF
     - 79.1 / 48.7 ps
     - 59.0 / 46.4 ps
     - 60.5 / 39.5 ps
   * - slice registers ahead of / behind the mean, SS (25 / 45 ps)
     - 24.1 / 33.3 ps
     - 23.5 / 32.8 ps
     - 23.9 / 34.6 ps
   * - top registers ahead of / behind the mean, SS (35 / 20 ps)
     - 45.8 / 9.2 ps
     - 26.2 / 17.6 ps
     - 26.0 / 10.2 ps
   * - clock-net rule exceptions
     - 1,892
     - 1,857
     - 1,876
   * - clock pin slew at TT (60 ps)
     - 54.5 ps
     - 
     - 60.026 ps, then 57.7 ps with the TT step

First placement of the engine top
=================================

The top was synthesized with ORFS, the slice a black box, and placed with six
slices from the placed slice's abstract and its timing views (written one
corner a session, without the driving cell). Paths into and out of the slices
rest on those views, so every figure here is an estimate.

The RTL's six slices make three columns of 208.224 um at a pitch of 216.144
um; the die is 660.672 x 329.728 um (2.00:1) with the 48 um spine. The top
holds 27,416 cells and 8,480 flops after synthesis, and 30,400 cells (5,298
um2, 4,546 buffers, no SLVT) once placed, with 24 chains of 353 and 354.

Two runs
--------

The first stitching cut the top's flops into strips by x, as in the slice.
Chains then ended across the die from their scan_out pins on the east edge::

       0* |  ... | -773.827 |    -8541.6 |    -8675.2 |     74 | scan_out[1]

The top's chains now run in bands from the west edge to the east edge. That
left the wires from the west scan_in pins to the scan inputs of the slices
in the far columns (``gen_slice[5].u_slice/scan_in[1]``, -90.4 ps). In mode
func those inputs are inert, and the slices' views keep their setup arcs, so
the functional constraints now exclude exactly those paths with a written
reason; mode shift times them. The flow's own check also flagged the reset
synchronizer's first stage as an unconstrained endpoint; ``rst_n`` now has a
zero input delay beside its maximum delay.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - chains by x strips
     - -773.8 (repaired)
     - -5,209.7
     - -9.8
   * - chains west to east
     - -90.4
     - -328.4
     - -9.8
   * - slice scan inputs out of mode func
     - +7.1
     - 0.0
     - -9.8

The closest endpoints are ``scan_out[25]`` (+7.1 ps) and ``u_merge.credit``
(+7.1 ps). Global placement reported 8.8% of its tiles over capacity in its
last routability pass (total overflow 1,229.9), which global routing has
still to confirm.

Stage times on 8 threads: floorplan 29 s, power grid 213 s, scan swap 20 s,
global placement 985 s, stitching 15 s, repair and legalization 282 s.

Final RTL
---------

The last run placed the top at the RTL that this placement's figures in the
README come from: 19 top chains in place of 24 (8,480 flops, chains of 446
and 447) and the top's timing changes. Synthesis gave 27,411 cells. Placed
timing reads::

    scan_out[20] (output)                 445.00  444.01    0.99 (MET)
    u_merge.credit[4]$_SDFFE_PN1P_/D      878.20  866.58   11.62 (MET)

with no failing endpoint and -9.8 ps of hold before the clock tree. The
placer's last routability pass reported 5.36% of its tiles over capacity
(total overflow 1,052.3), which global routing has still to confirm. The
floorplan and scan check passes on this database.

Not run: clock tree, routing, sign-off timing, flat timing across the levels.

Pin access of the slice's clock tree alone
==========================================

A probe of the clock-net rule (no piece of an upper clock net below M5
outside the cells that it connects), after the three missed attempts of the
third and fourth routings of the slice. It asks whether the pieces come from
competition with the signal nets or from the routers themselves. Each run
took the slice's globally routed database of release 1.3 (which is byte for
byte that of releases 1.1 and 1.2), removed every signal net but the 1,176
nets of the clock tree, and detailed-routed the clock tree alone on three
threads. Nothing of this is in the flow; the scripts are in
``scripts/probes/clock_access`` (``run.sh`` runs all three and the rule
report on each).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - guides
     - detailed routing
     - clock-net rule
   * - release routing (all nets)
     - the global router's
     - 0 violations
     - 4,124 pieces
   * - A, clock tree alone
     - the global router's, from the routing with all nets
     - 0 violations, 13 minutes
     - 4,079 pieces
   * - B1, clock tree alone
     - a global route of the clock tree alone, every net held to M5 and M6
     - 0 violations, 16 minutes
     - 3,787 pieces
   * - B2, clock tree alone
     - B1's on a gcell grid one row high, each pin's guides on M1 to M5 cut to its cell's row
     - 0 violations, 20 minutes
     - 2,930 pieces

Findings
--------

With no signal net in its way the detailed router still leaves the cells:
run A gives 4,079 pieces against 4,124 with every net routed. The pieces are
not a matter of congestion.

The global router does not hold every clock net to the clock layers.
With the flow's ``set_routing_layers -clock M5-M6``, 50 of the 318 upper
clock nets get guides that run across several gcells on M2 to M4 (259
boxes, up to 37 gcells or 21 um long) in the first global route, and 48 when
the clock tree is routed alone with its timing loaded (copies of the
flow's global-routing stage on release 1.3's tree database, stopped after
the first global route, the second with the signal nets removed; these
copies are not committed), so neither
congestion nor the repair stage's incremental routes cause it. On the
release routing the 53 such nets carry 1,482 of the 4,124 pieces. Holding
every net to M5 and M6 (B1) removes those guides, but only 292 pieces.

The detailed router reads guides at gcell size, and a gcell of the global
router (570 DBU, 0.57 um) holds two rows. Guides cut to the cells' outlines
without a matching gcell grid stop it (DRT-0218, ``Guide is not connected
to design``, as in the third routing, and DRT-0229 on M5). With a grid one
row high (B2), set after ``read_guides``, which sets a grid of its own, the
router accepted guides cut to the cells' rows and routed clean, and the far
pieces fell from 1,672 to 801 (more than 0.3 um outside a cell). But the
router still reaches outside its guides: 1,491 of B2's 2,930 pieces stand
30 nm or less outside a cell, mostly VIA45 (1,163) on an M4 track at the
row's edge, whose enclosure crosses it.

.. list-table::
   :header-rows: 1

   * - distance outside the nearest connected cell
     - release routing
     - B2
   * - up to 10 nm
     - 278
     - 621
   * - 11 to 30 nm
     - 483
     - 870
   * - 31 to 100 nm
     - 636
     - 263
   * - 101 to 300 nm
     - 1,055
     - 375
   * - more than 300 nm
     - 1,672
     - 801

Neither guides nor the gcell grid can keep the access inside the cells at
the precision that the rule needs. The probe counts as a fourth missed
attempt: the best figure on the clock tree alone is 2,930 pieces, and no
full routing was run with the B2 guides, so its effect on the signal nets
and on timing is not known.

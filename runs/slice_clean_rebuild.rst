Clean rebuild of the slice
==========================

The slice of the third routing was built stage by stage in several working
folders while the flow changed. To see whether the committed flow gives the
same database from nothing, a clean clone of commit ``255984c`` with an
empty build folder ran ``make route-slice abstract-slice`` (eight threads,
the Makefile's default).

The run took 92 minutes from synthesis to the timing views:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 3.2 min
   * - floorplan, power grid, scan
     - 2.7 min
   * - global placement, stitching, detailed placement
     - 13.6 min
   * - clock tree
     - 5.0 min
   * - global routing with repair
     - 17.1 min
   * - detailed routing
     - 41.7 min
   * - repair on the extracted wires, fill
     - 4.6 min
   * - GDS and views
     - 4 min

Its final DEF, final netlist, abstract and SS latency file are byte for byte
those of the signed-off slice (build/tlsrx_slice of the third routing), and
its repair stage ends on the same slack::

    worst slack max 6.6
    worst slack min 1.8

So the slice half of ``make signoff`` rebuilds the signed-off slice. The
sign-off run was not repeated on the clean build, since its inputs are the
same files.

The same clone then ran ``make place-engine`` on that slice. The engine's
detailed placement ends on the same legalized wire length as the placement
that the engine's third to fifth routings started from::

    legalized HPWL         727272.2 u

so a clean checkout places the engine as those runs did, given the same
eight threads. Its later stages were not repeated in the clone. From that
placement, the committed flow's clock tree stage and global routing give the
third routing's tree and guides byte for byte (runs: Fourth and fifth
routing of the engine).

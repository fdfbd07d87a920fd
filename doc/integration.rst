Integration notes
=================

These notes are for the team that places Mangaba-TLSRX in the NIC. The NIC has
two engines, one per port; each is one ``tlsrx_engine`` macro with its eight
``tlsrx_slice`` macros already placed inside.

Placement and pins
------------------

The engine is a 2:1 landscape block. Its receive pins (``s_axis_*``) are spread
over the spine's height on the west edge, on M4 and M6, so that the packet
parser abuts that edge. The output pins (``m_axis_*``) are on the east edge,
toward the DMA engine across the die. ``clk`` enters on the west edge at the
spine. The scan ports sit on the west and east edges above and below the data
pins. The engine routes on M1 to M7 and keeps every fourth M7 track free for the
NIC's own buses crossing it; M8 and M9 carry the engine's power grid, with
supply entry points on a 50 um grid for each rail.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - port group
     - budget in mode ``func``
     - note
   * - ``s_axis_*`` inputs
     - arrive at most 425 ps after the clock edge at ``clk``
     - every input goes straight into a register at the pins
   * - ``s_axis_tready``
     - leaves the engine at most 943 - 425 ps after the edge
     - comes straight from a register
   * - ``m_axis_*`` outputs
     - leave at most 943 - 470 ps after the edge
     - come straight from the output register at the east pins
   * - ``m_axis_tready``
     - arrives at most 470 ps after the edge
     - drives the output register's load enable and the queue pop directly

Minimum input and output delays are 0 ps. Inputs are characterized with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load. Budgets count from
the clock at ``clk``, so the engine's own clock insertion delay is inside them.

Reset and modes
---------------

``rst_n`` is asynchronous and active low; the engine synchronizes it. The
minimum pulse is 16 cycles of ``clk`` (Interface, Reset). Mode ``shift`` runs
``clk`` at 10 ns with ``scan_en`` high; in mode ``func`` ``scan_en`` must be low.
Each level stitches its own chains; the engine's ``scan_in`` and ``scan_out``
carry the top's own chains first, then each slice's chains in slice order.

Configuration
-------------

Flows are installed, evicted and resynchronized in-band by configuration
packets (Interface, Configuration packets), which the driver sends on the
receive stream with ``cfg`` set in the sideband. Each returns a completion
record in its place in the output stream. The driver must not answer a flow
after it has evicted or replaced that flow.

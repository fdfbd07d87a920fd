Integration notes
=================

These notes are for the team that places Mangaba-TLSRX in the NIC. The NIC has
two engines, one per port; each is one ``tlsrx_engine`` macro with its six
``tlsrx_slice`` macros already placed inside.

Placement and pins
------------------

The engine is a 2:1 landscape block of 664.560 x 331.776 um. Its receive
pins (``s_axis_*``) are spread on the west edge, on M4 and M6, over the spine's
height and the end strips beside it (0.24 um apart, about 86 um in all), so
that the packet parser abuts that edge. The output pins (``m_axis_*``) are on
the east edge, toward the DMA engine across the die. ``clk`` enters on the west
edge in the middle of the spine. The scan ports sit on the west and east edges
beyond the data pins. The engine routes on M1 to M7 and keeps every fourth M7 track free for the
NIC's own buses crossing it; M8 and M9 carry the engine's power grid. The
supply is meant to enter at bumps on a 50 um grid for each rail, each over a
pair of M9 straps 5.6 um apart (the VDD pairs centred at x = 30.88 um plus
multiples of 50 um, y = 37.5 um plus multiples of 50 um, the VSS grid 25 um
off in both directions). The M8 straps reach the die's edges, so the abstract
also shows VDD and VSS pins on M8 there; they are strap ends, not supply
entries.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - port group
     - budget in mode ``func``
     - note
   * - ``s_axis_*`` inputs
     - arrive at most 425 ps after the clock edge at ``clk``
     - every input goes through a buffer at its pin into a register
   * - ``s_axis_tready``
     - leaves the engine at most 943 - 425 ps after the edge
     - comes from a register through a buffer at its pin
   * - ``m_axis_*`` outputs
     - leave at most 943 - 470 ps after the edge
     - come from the output register at the east pins through a buffer at each pin
   * - ``m_axis_tready``
     - arrives at most 470 ps after the edge
     - through its pin's buffer, drives the output register's clock gate enable and the queue pop

Minimum input and output delays are 0 ps. Inputs are characterized with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load. Budgets count from
the mean clock arrival at the engine's registers, as the sign-off tool counts
them, so the NIC's clock tree must deliver ``clk`` to the parser and the DMA
engine that much later than to the engine's pin. The engine's registers see
the clock 679.0 ps after its pin on average at SS (mean register latency of the
routed engine's timing view); the engine's Liberty views give the figure for
each corner.

Views
-----

``make`` gathers the hand-off views of both levels in ``build/handoff``: the
GDS, the abstract LEF, Liberty at SS, TT and FF (each written in a session with
that corner alone, from the functional SDC without its driving cell), the
netlist without fill, the extracted SPEF and the SDC of both modes. The
engine's GDS holds the six slice instances. The SRAM macros have no layout in
the kit, so their cells are empty in both GDS files.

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

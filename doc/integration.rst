Integration notes
=================

These notes are for the team that places Mangaba-TLSRX in the NIC. The NIC has
two engines, one per port. Each is one ``tlsrx_engine`` macro of 663.264 x
331.264 um (third routing; 664.560 x 331.776 um in the second) with its six ``tlsrx_slice`` macros already placed inside, so the
NIC sees the engine alone and never the slice.

Every figure below names the run and the database that it comes from. The
figures marked *third routing* come from the routed databases of the third
routing of each level (the run records "Third routing of the slice" and
"Third routing of the engine"). Release 1.0 rebuilt those databases and
their views byte for byte (Release 1.0), so the figures are the release's.

Placement and instances
-----------------------

The engine's receive pins are on its west edge and its output pins on its east
edge, so each instance is placed with its west edge toward its port's packet
parser and its east edge toward the DMA engine. An instance whose parser lies
to its east is mirrored about the y axis (MY), which swaps the two edges.
Mirroring about the x axis keeps them.

Both instances must put their supply pins on the chip's bump grid. The pins
repeat every 50 um from the engine's origin (see Supply), so each instance's
origin is fixed modulo 50 um in x and in y. A mirrored instance has its own
offset, since its pins mirror about its centre. The engine routes on M1 to M7
and uses M8 and M9 only for its supply grid. Nothing of the NIC may be placed
over it, and the NIC may route over it only on the reserved tracks (see
Reserved tracks) and on M9 between the engine's straps.

Pins
----

Signal pins are 0.2 um long on M4 and M6, alternating, at the die's edge. The
positions below are from the engine's abstract (third routing).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span in y (um)
     - pitch
   * - west
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[66:0]``,
       ``s_axis_tkeep[31:0]``, ``s_axis_tdata[255:0]``, ``rst_n``, in that order from south to north
     - 122.412 to 208.332
     - 0.24 um
   * - west
     - ``clk`` (M6), between the two receive pins nearest the middle
     - 165.536
     -
   * - west
     - ``scan_en`` and ``scan_in[156:0]``, half below and half above the receive pins
     - 101.484 to 229.548
     - 0.24 um
   * - east
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser[63:0]``,
       ``m_axis_tkeep[31:0]``, ``m_axis_tdata[255:0]``, from south to north
     - 144.252 to 186.732
     - 0.12 um
   * - east
     - ``scan_out[156:0]``, half below and half above the output pins
     - 132.924 to 198.348
     - 0.12 um

Every input goes through a buffer at its pin before it reaches any logic, and
every output leaves through a buffer at its pin. The meaning of each port is
given in the interface document (Interface, Engine ports).

Clock and port budgets
----------------------

``clk`` is the only clock, with a period of 943 ps in mode ``func`` and 10 ns
in mode ``shift``.
The engine builds its own tree from the pin, and its registers see the clock
later than the pin by the mean register latency below. The NIC's tree must
deliver ``clk`` to the engine's pin that much earlier than to the parser and
DMA registers that talk to it, because every port budget counts from the
mean clock arrival at the engine's registers.

.. list-table::
   :header-rows: 1

   * - corner
     - mean register latency behind ``clk``, third routing
     - release
   * - SS
     - 609.8 ps
     - 609.8 ps
   * - TT
     - 475.9 ps
     - 475.9 ps
   * - FF
     - 398.6 ps
     - 398.6 ps

These are the means over the top's own registers, measured on the routed
engine with its extracted parasitics when its timing views were written, one
session a corner, for an ideal edge at the pin. A slower edge adds to them
(about 0.2 ps for each ps of transition, as the slice measures in Clocking,
Slice), and the latency tables in the hand-off give the mean for pin slews of
0 to 80 ps. The slices' registers hang on the same trunk and see about the same
latency (flat timing of the third routing: the slices' mean stands 5.7 ps
after the top's at SS). The Liberty views carry the latency in their
arcs, so a NIC that times the views gets it without further setting.

.. list-table::
   :header-rows: 1

   * - port group
     - budget in modes ``func`` and ``shift``
     - note
   * - ``s_axis_*`` inputs
     - arrive at most 425 ps after the clock edge at the engine's registers
     - minimum input delay 0 ps, so the parser's registers must not be clocked
       earlier than the engine's
   * - ``s_axis_tready``
     - leaves the engine at most 943 - 425 ps after the edge
     - from a register through the pin's buffer
   * - ``m_axis_*`` outputs
     - leave at most 943 - 470 ps after the edge
     - from the output register through the pin's buffer
   * - ``m_axis_tready``
     - arrives at most 470 ps after the edge
     - drives the output register's clock gate enable and the queue pop
   * - ``scan_en``, ``scan_in*``
     - arrive at most 425 ps after the edge
     - west edge
   * - ``scan_out*``
     - leave at most 943 - 470 ps after the edge
     - east edge, with no setup check in mode ``func``

Minimum input and output delays are 0 ps. Inputs are characterized with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load. Setup uses 28 ps of
clock uncertainty and hold 8 ps, with 5% on-chip variation (early 0.95, late
1.05) on every cell and wire.

Scan
----

Mode ``shift`` runs ``clk`` at 10 ns with ``scan_en`` high. In mode ``func``
``scan_en`` must be held low. Each level stitches its own chains, and
``scan_in[i]`` feeds the chain that ends at ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - flops a chain
   * - ``scan_in[18:0]``
     - the top's own 19 chains
     - 446 (13 chains) or 447 (6 chains)
   * - ``scan_in[19 + 23 s + c]``
     - chain ``c`` (0 to 22) of slice ``s`` (0 to 5)
     - 442 (36 chains) or 443 (102 chains)

The scan flops have only an inverted output, so 108 of the 157 chains (those
of 447 and 443 flops) invert their data. All 157 chains shift intact through the
routed netlists of both levels (scan shift simulation, third routing). The
two engines have 314 chains together.

Reset
-----

``rst_n`` is asynchronous and active low, and it is synchronized inside the
engine, so the NIC needs no timing relation between ``rst_n`` and ``clk``. The
engine bounds its own wire from the pin to the synchronizer to one period. The
views turn that bound into a setup arc from ``clk`` (-548.7 ps at SS), which is
not a requirement on the NIC, so ``rst_n`` can stay untimed at the top. The
minimum pulse is 16 cycles of ``clk`` (Interface, Reset).

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - port
     - edges of ``clk`` after ``rst_n`` changes
   * - falls
     - ``s_axis_tready`` low
     - 4
   * - falls
     - ``m_axis_tvalid`` low
     - 7 (six slices)
   * - rises
     - ``s_axis_tready`` high, at the earliest
     - 17

Both ports stay low while ``rst_n`` is low and for 16 cycles after it rises.
A reset drops every flow and every packet in flight, and the parser must start
a new packet after it.

Supply
------

The engine's supply enters only at bumps over its M9 straps, and its abstract
has no other supply pin. Each bump sits over a pair of M9 straps 1.6 um wide
and 5.6 um apart, and its pad covers 16 um of both. The abstract gives each
bump as one pin of two rectangles, the pad's 16 um of each strap.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - centres (um)
   * - ``VDD``
     - 78 (13 columns of 6)
     - x = 30.88 + 50 i, y = 37.5 + 50 j
   * - ``VSS``
     - 98 (14 columns of 7)
     - x = 5.88 + 50 i, y = 12.5 + 50 j

The check of the abstract (see Views) holds every bump pin to the bump sources
of the engine's sign-off configuration, so that the pins, the static IR drop
analysis and the grid that the engine's power stage builds agree.

The engine draws 452.5 mW at TT, 433.9 mW of it in the slices (engine sign-off
run, power, third routing). Its static IR drop is counted from the bumps.

.. list-table::
   :header-rows: 1

   * - drop from the bumps
     - ``VDD``
     - ``VSS``
     - source
   * - top grid, each slice's current spread over 8 x 8 tiles
     - 1.41%
     - 0.90%
     - static IR check of the hierarchy, third routing
   * - inside a slice
     - 0.377%
     - 0.377%
     - slice sign-off run, ir, third routing
   * - engine in all, at the worst slice
     - 1.79%
     - 1.28%
     - static IR check of the hierarchy, the top's worst node on a slice plus
       the slice's worst drop
   * - release 1.0, engine in all, at the worst slice
     - 1.79%
     - 1.28%
     - static IR check of the hierarchy in the release run (top 1.41% and
       0.90%)

The specification splits 2% per rail as 0.5% in the slice and 1.5% at the top,
and both levels keep to their shares. The NIC's budget must allow for the
figure in the release row on top of its package and bump drop.

Reserved tracks
---------------

The NIC's buses cross the engine on M7. Every fourth M7 track is free of the
engine's metal over the whole die, counted from the first track of the
engine's M7 grid, at x = 0.016 + 0.256 k um for k = 0 to 2,590, each track
0.032 um wide. The abstract leaves a slot 0.096 um wide centred on each of them, so a
minimum-width M7 wire on the track keeps its spacing to the engine's metal.
A bus can run straight across the engine from south to north on any of them.

Inside each slice every fourth M6 track of the slice's grid is free as well.
In the engine's coordinates these are y = 189.664 + 0.256 k um in the north
row and y = 141.600 - 0.256 k um in the south row (k = 0 to 553), across each
slice's width only. The engine routes M6 in the spine, the channels and the end
strips, so these openings end at each slice's edge and no M6 bus can cross the
whole engine. Every other layer up to M8 is blocked over the whole die, and M9
is blocked only on the straps. The check of the abstract (see Views) found no
wire or via of the engine in any of these openings (third routing).

The rule reports of both levels find no metal on any reserved track and no
padding exception (third routing). Their clock-net rule fails on the router's
pin access stubs on M2 to M4 and, in the slice, on nets that feed both tree
buffers and registers (17,220 shapes in the slice and 1,892 at the top), none
of which touch the reserved tracks. Excerpts of the reports are kept with
the run records.

Views
-----

``make`` builds both levels and gathers the hand-off views in
``build/handoff``. Only the engine's views are needed at the NIC. The slice's
come along because the engine's GDS holds the slice's cells.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tlsrx_engine.gds``
     - layout with the six slices' layout in place, filler and decap cells in
       every free site
   * - ``tlsrx_engine.lef``
     - abstract: signal pins, the bump pins, and obstructions with the
       reserved tracks open
   * - ``tlsrx_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Liberty at SS, TT and FF
   * - ``tlsrx_engine_latency_slow.txt`` and the others
     - the mean register latency at each corner, in ps, for an ideal edge
   * - ``tlsrx_engine_latency_slow.table`` and the others
     - the same by the slew at the pin: one line per slew, slew and latency
       in ps
   * - ``tlsrx_engine.v``
     - netlist without fill and taps
   * - ``tlsrx_engine.spef``
     - extracted parasitics
   * - ``tlsrx_engine_func.sdc``, ``tlsrx_engine_shift.sdc``
     - the engine's constraints of both modes

The kit offers no metal fill and its design rules have no density rule, so
the GDS has no fill shapes beyond the filler and decap cells. The kit has a
single extraction rule file, so one SPEF serves every corner, and the corners
differ only in their cell libraries. The sign-off run extracts the same
parasitics again. The SRAM macros have no layout in the kit, so their cells
are empty in the GDS, and their Liberty is typical only. Their timing at SS
and FF is an estimate with a 10% derate on their own delays, and so is every
figure that passes through them.

``make handoff`` gathers the views only once a check has compared each
abstract with its routed layout. Every reserved track of the level, and of the
slices where the engine places them, must be open in the abstract, everything
else on the layer must be blocked, and no wire or via of the level may reach
into an opening. Every bump source of the engine's sign-off configuration must
lie on a bump pin, and every bump pin must hold one.

The Liberty views are written one corner a session from the routed level with
its parasitics. ``clk`` has no driving cell there, so the clock's own driver is
not counted into the arcs, while the data inputs keep the ``BUFx4_ASAP7_75t_R``
driver of the constraints. The arcs contain the clock latency behind the pin.
The tool that writes them leaves out the 5% on-chip variation, so the NIC must
time them under its own derates (``set_timing_derate`` on all cells reaches
their delay arcs), and even then their setup and hold checks miss the variation
of the paths behind the pins. We compare each view with the routed level at its
ports (``make view-timing``), both timed under the level's own constraints and
derates with the budgets counted from the pin.

.. list-table::
   :header-rows: 1

   * - engine, corner
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
   * - SS
     - +32.4 ps
     - +8.2 ps
     - +49.5 ps
     - +27.8 ps
   * - TT
     - +27.2 ps
     - +5.6 ps
     - +36.7 ps
     - +19.7 ps
   * - FF
     - +24.5 ps
     - +4.4 ps
     - +29.7 ps
     - +14.8 ps
   * - release 1.0, SS / TT / FF
     - +32.4 / +27.2 / +24.5 ps
     - +8.2 / +5.6 / +4.4 ps
     - +49.5 / +36.7 / +29.7 ps
     - +27.8 / +19.7 / +14.8 ps

A positive figure means that the view reads that much more slack than the
routed level, the largest over the ports of the group, and a negative one that
it reads less (third routing, views written from its databases, level timed
with the sign-off run's parasitics). ``rst_n`` is left out, since its bound
ignores the clock latency. The views agree with the routed engine within 60 ps
at every port and corner, which the comparison checks. For setup at SS and
hold at FF, the checks that sign off the ports, the NIC must therefore allow
33 ps of extra setup margin and 30 ps of extra hold margin at the engine's
inputs, and 9 ps of extra setup margin and 15 ps of extra hold margin at its
outputs. Flat timing with the netlist and SPEF needs no such margin.

The SDC files are the levels' sign-off constraints. They count the port budgets
from a reference register inside the level through the sign-off tool's helper
(``at_mean_arrival``), so they serve for timing the level on its own, not for
the NIC's top.

Refreshing the figures
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - make target
     - where it is written
   * - mean register latency
     - ``make handoff``
     - ``build/handoff/tlsrx_engine_latency_*.txt``
   * - pin positions
     - ``make handoff``
     - ``build/handoff/tlsrx_engine.lef``
   * - bump pins and reserved tracks against the layout
     - ``make handoff``
     - ``build/reports/tlsrx_engine.abstract_tracks.rpt``
   * - views against the routed level
     - ``make view-timing``
     - ``build/reports/tlsrx_engine.view_timing_*.rpt``
   * - static IR drop at the top
     - ``make ir-hierarchy``
     - ``build/reports/ir_hierarchy.rpt``
   * - rule reports
     - ``make rules-tlsrx_slice rules-tlsrx_engine``
     - ``build/reports``
   * - scan chains
     - ``make scan-shift``
     - ``build/reports/scan_shift.rpt``
   * - power and the slice's IR drop
     - ``make signoff``
     - the sign-off runs' reports

Configuration
-------------

Flows are installed, evicted and resynchronized in-band by configuration
packets (Interface, Configuration packets), which the driver sends on the
receive stream with ``cfg`` set in the sideband. Each returns a completion
record in its place in the output stream. The driver must not answer a flow
after it has evicted or replaced that flow.

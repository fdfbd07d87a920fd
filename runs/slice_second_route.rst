Second routing of the slice
===========================

This run rebuilt the slice from the floorplan on the RTL frozen at
``cf3c05d``, with the fixes for the misses of the first full sign-off run
(the slice's first routing): pins on the supply straps, IR drop at the segment
buffers, an overloaded tie cell, unbuffered scan outputs and the setup and hold
misses after routing. Every stage ran on eight threads.

Pins on the supply straps
-------------------------

The first run's routing check found 13 shorts such as::

    VDD to ing_desc[35] on M5 at 16.704 0.096 um

The M5 straps reach the spine edge, and the pins had been placed every
0.144 um along it without regard to them. The floorplan now keeps each pin
0.1 um clear of every strap pair, computed from the power grid's settings.
The pins still fit (ingress 11.5 to 104.3 um, egress 128.3 to 198.4 um, clock
at 116.3 um).

IR drop at the segment buffers
------------------------------

The first run's drop was 6.2 mV (0.886%) at the egress buffer macro and the
cells beside it. A segment buffer macro is 8.36 um wide, so only one or two of
the 5.4 um core straps of each net crossed its M4 supply pins, and its 1.5 mW
came up through them. Each segment buffer now gets its own M5 straps every
1.08 um (eight per net), and the single-cut vias to the M6 supply wires are
dropped only where an M5 strap lies under the wire. The SRAMs read 1.4 to
1.8 mV in the first run and keep the core straps.

Tie cell and ports
------------------

One ``TIEHIx1`` drove 258 pins across the slice at 1.46 ns of slew. Placement
now gives each constant load a tie cell of its own (``repair_tie_fanout``, 257
new cells). The 23 ``scan_out`` ports came straight from their chains' last
flops; every port that meets logic directly now gets a buffer at its pin (800
in this run). The run placed 34 of them on unread inputs (``ing_keep`` and two
``ing_tail`` bits) and gave the ports the new nets, which made the written
netlist join both sides of each buffer through the port (the sign-off
structure and equivalence checks failed on 253 loops). The repair stage now
removes port buffers that drive nothing and gives each port back its net's
name, and placement skips unread inputs and keeps the port on its net, so a
rebuild makes neither mistake.

Post-route repair
-----------------

Routing left the same kind of misses as the first run, read on the extracted
wires in the flow::

    timing extracted
    worst slack max -25.2
    worst slack min -2.0

The first attempts at an incremental repair stage inserted buffers and
rerouted the changed nets. The incremental global router needs the session's
own global routes (GRT-0703), and the detailed router rerouted every net that
still had guides (770,000 violations in its first pass). With the other nets'
guides cleared it routed only the changed ones, but its first pass still swept
the whole die (about 30 minutes) and stopped once on a pin without access
(DRT-1231) next to a rerouted net. So the repair stage now only swaps cells
for their twin of the other threshold flavour, which shares its layout but for
the implant, and leaves every wire valid: each R cell on a path that misses
setup becomes L (180 cells), then on each path that misses hold by less than
8 ps the first L cell with 30 ps of setup slack becomes R (1,009 cells). The
stage checks that every swapped cell kept its outline and pin shapes. The
resizer's own swap move crashed in the global router's callback (signal 11),
so the swaps are the script's own.

::

    timing final
    worst slack max 3.5
    worst slack min 4.6

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first routing
     - this run
   * - detailed routing
     - 0 violations, 53 minutes
     - 0 violations, 54 minutes
   * - global routing overflow
     - 0
     - 0 (M2 50%, M3 39%, M4 52%, M5 17%, M6 29%)
   * - setup at SS, extracted in the flow
     - -25.8 ps
     - -25.2 ps before repair, +3.5 ps after
   * - hold at FF, extracted in the flow
     - -6.6 ps
     - -2.0 ps before repair, +4.6 ps after
   * - setup at SS, sign-off
     - -25.8 ps (19 endpoints)
     - +3.5 ps
   * - hold at FF, sign-off
     - -6.6 ps (22 endpoints)
     - +4.6 ps
   * - pin shorts (routing, LVS, DRC M5.AUX.3)
     - 13, 2 and 2
     - 0
   * - static IR drop (limit 0.5%)
     - 0.886% on each rail
     - 0.897% VDD, 0.821% VSS
   * - slew pins over at SS
     - 15, worst 1.46 ns
     - 7, worst 0.3335 ns
   * - utilization
     - 55.87%
     - 55.89%
   * - hold buffers (limit 10% of cell area)
     - 6.01%
     - 5.57% (7,016 cells)

The sign-off tool's full run (``signoff run signoff/tlsrx_slice.toml``, 31
minutes) passes every check but four: rtl, ir, electrical and record. The
routing, LVS, DRC and slack checks failed only on their own pending rows,
which are now removed.

The IR drop moved rather than fell. The segment buffer macros now read 1.4 mV,
and the worst node is the egress macro's clock buffer at (178.0, 32.1) um::

    clkbuf_macro_u_egress_u_buffer_low_u_macro,VDD,M1,177.9840,32.1300,0.693723

The rows there end at the macro's halo, 5 um from the nearest VDD strap (the
next one, at x = 178.6 um, lies over the halo, beyond the rows' ends), so the
cells at the row ends draw through 5 um of M1 and M2 rail. Straps at half the
pitch, or a strap pair at the row ends beside each segment buffer, are the
next fix; both need the slice rebuilt from its floorplan.

The seven slew misses are long wires from placement buffers (``place7446``, a
BUFx5 at x = 49.7 um, reaches loads at x = 153 um). The repair stage made the
drivers L cells, which took the worst from 0.349 to 0.3335 ns, but it cannot
resize or buffer them without routing again.

The rtl check still finds 247 RTL registers with no partner by name. Among
them are ``egr_data[255:128]``, which load the same word as ``low_half`` every
cycle and which synthesis merged with it, and state registers that synthesis
recoded. The registers fed by them stay unproved. The equivalence check against
the synthesized netlist and gate simulation of the final netlist both pass.

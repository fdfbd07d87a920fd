Third routing of the slice
==========================

This run rebuilt the slice from synthesis with the fixes for the misses of
the second routing: the rtl check's registers without a partner, the IR drop
at the row ends beside the egress macros, the slew misses on long placement
wires and the drift between global-route and extracted timing. It also tried
a designed clock tree and a way to keep the upper clock nets' pin access
inside their cells; neither reached the final database, and both are
described below. Floorplan, placement, routing and the later stages ran on
eight threads, the clock tree and global routing on four.

The floorplan sizes the outline from the synthesized cell area, so the new
netlist (27 um2 smaller) gave a slice of 209.088 x 141.632 um in place of the
209.520 x 141.888 um of the second routing. The engine placed on the second
routing's views therefore no longer matched the slice's pins, and the engine
was rebuilt from its floorplan on this slice (663.264 x 331.264 um).

Register names through synthesis
--------------------------------

The second run's rtl check left 247 RTL registers without a partner by name.
Yosys's FSM pass re-encoded the state registers of the tracker and the
scheduler under their old names but other widths (``u_scheduler.phase`` went
from 3 to 5 flops), the memory pass folded the AES round counter into the
round-constant table (``u_aes.round_constant`` appeared only in the netlist),
an ``opt`` pass rebuilt flops such as ``slot_valid`` under private names when
it folded their enables, and synthesis merged four registers that the RTL
duplicates. Synthesis now runs with ``-nofsm -nordff`` and renames every flop
after its register just before mapping (``flow/slice_synth.tcl``), and the
RTL drops the four duplicates (``egr_data``'s upper half and ``low_half``,
``write_back`` and ``track``, the low bits of ``ct_end_offset`` and
``op_end_offset``). The netlist grew by 284 cells with the two passes held back
and came out 27 um2 smaller than before with the RTL change (51,509 cells,
14,370 um2).

::

    outputs pass 358 of 358 outputs proved equal to the RTL
    registers pass 10170 of 10175 registers' next states proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles

IR drop at the row ends
-----------------------

The second run's drop peaked at the egress macro's clock buffer, where the
rows end at the macro's placement halo and the nearest M5 strap with vias to
the rails stood 5 um away (the next core strap lay over the halo, beyond the
rails' ends). A wider power-grid halo around the macro only removed that core
strap, because pdngen draws a macro grid's straps over the macro alone. The
power stage now draws a strap pair just inside each of the six row ends
beside a segment buffer macro, with pdngen's own via stack at every rail::

    row end strap pairs beside the segment buffer macros: 6

::

    drop/VDD pass 0.377 % (at most 0.5), 2.64 mV at clkbuf_leaf_232_clk_regs (57.132, 1.89)
    drop/VSS pass 0.37729 % (at most 0.5), 2.64 mV at clkbuf_leaf_232_clk_regs (57.132, 1.62)

Slew and repair margins
-----------------------

Design repair now limits wires to 80 um and keeps a 20% slew margin, so no
placement buffer drives loads across the block (641 long wires got 695
buffers in placement). The repair at global routing took a setup margin of
25 ps and a hold margin of 10 ps, from the second run's drift (setup
+5.1 to -25.2 ps, hold +4.8 to -2.0 ps). It did not reach them: the global
routes read -5.5 ps of setup on one SRAM write-data pin and -3.6 ps of hold
after 766 more hold buffers. This time the extracted wires read better than
the global routes (+0.3 ps setup, -5.7 ps hold), so the drift is not a fixed
figure. The margins cost area: the slice's hold buffers rose from 7,016 to
9,452 and the utilization from 55.89% to 57.48%.

The repair stage after routing may now also swap L cells for their SL twins
where setup still misses (at most 2% of the cells); it needed none::

    eco: 12 cells swapped for setup
    eco: 0 cells swapped to SL for setup
    eco: 173 cells swapped for hold
    timing final
    worst slack max 6.6
    worst slack min 1.8

A designed clock tree
---------------------

A hand-built tree was tried on this run's placement: an H-tree from the pin to
sixteen taps over the ungated registers, each clock gate at the root of its own
registers' leaves through a driver of its own, the macros on leaves beside
their registers, and no net above the leaves carrying a register pin (171
upper nets, against 390 of 711 in the tree builder's tree that mix register
pins with buffers and gates). At the tree stage it clocked the registers
266 ps after the pin at SS against 302 ps, with a spread of 47.6 ps against
44.9 ps. Global routing did not converge on it: a trial run on the previous
placement ended with 921 of overflow (392 on M6), along the ingress pin edge
where the 32 interleaved ingress queue gates put many short leaf nets on M5
and M6 beside the port nets, and on this placement it was still removing
overflow after 24 extra iterations when it was stopped. The tree builder's
tree was kept for this run (clock insertion 239.6 ps at SS and 148.6 ps at
FF behind the pin, from the views).

Pin access of the upper clock nets
----------------------------------

The clock-net rule counts every piece of an upper clock net below M5 outside
the cells that it connects. The global router leaves each pin a whole gcell
on M1 to M4, and the detailed router jogs out of the cell there. Cutting those
guides down to the cells' outlines (19,535 guides on 686 nets) stopped the
detailed router at once::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_1_0__leaf_clk

on 237 nets, where a pin's guide no longer reached the next layer's. The run
routed with the global router's guides, and the rule report still counts
17,220 pieces.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second routing
     - this run
   * - detailed routing
     - 0 violations, 54 minutes
     - 0 violations, 43 minutes
   * - setup at SS, sign-off
     - +3.5 ps
     - +6.6 ps
   * - hold at FF, sign-off
     - +4.6 ps
     - +1.8 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.3335 ns, 7 pins over
     - 0.3012 ns, none over
   * - static IR drop (limit 0.5%)
     - 0.897% VDD, 0.821% VSS
     - 0.377% VDD, 0.377% VSS
   * - rtl check
     - 247 registers without a partner
     - pass
   * - hold buffers (limit 10% of cell area)
     - 5.57% (7,016)
     - 7.18% (9,452)
   * - utilization (specification 56%)
     - 55.89%
     - 57.48%
   * - clock-net rule exceptions
     - 17,585
     - 17,220
   * - sign-off verdict
     - FAIL (rtl, ir, electrical, record)
     - FAIL only on the four pending rows that this run closed; PASS once
       they were removed

Not done in this run: the designed tree (global routing overflow), the
clock-net rule (pin access), and a utilization of 56% (the repair margins
added 400 um2 of cells).

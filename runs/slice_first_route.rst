First routing of the slice
==========================

These runs took the placed slice through the clock tree, global routing and
detailed routing for the first time (flow stages ``cts``, ``route_global``,
``route_detail`` and ``finish``, eight threads), on the RTL frozen at
``cf3c05d``. The first two stopped in routing, each on a floorplan fault. The
third reached GDS and the sign-off tool's full run, and is the one that the
README reports.

Run 1: pins under the segment buffers
-------------------------------------

The first clock tree hung each SRAM's clock pins on the nearest register leaf.
The two pins of an ingress macro doubled that leaf's load::

    24  127.2  218.2  106.5  368.0 ^ clkbuf_leaf_4_clk_regs/Y (BUFx8_ASAP7_75t_L)

so the registers on it (the ``in_desc`` port registers among them) were clocked
90 ps after the mean, and hold repair ran out of buffers (RSZ-0060 at 10% of
the instances). Each macro now gets a leaf buffer of its own, driven from the
branch of its nearest register leaf. The register latencies then spread over
256 to 299 ps at SS, and repair met setup (+4.1 ps) and hold (+1.3 ps) with
7,270 hold buffers, 5.8% of the cell area.

Global routing then stopped with congestion (GRT-0116, 226 overflowing edges
after 50 extra rounds). All 43 congested tiles lay within 3.5 um of the spine
edge, under the segment buffer macros, and held port nets (``ing_tail``,
``egr_data``). The pins had been placed along the whole edge from x = 1 um, so
those under the macros had only the strip below the core to run along. The
floorplan now keeps every pin clear of the macros by their halo and the pin
keep-out. The same run showed that the global router did not count the reserved
M6 tracks as blocked (M6 derated by 0%), so M6 now gets an adjustment of 0.25.

Run 2: SRAM pins off the track grid
-----------------------------------

With the pins moved, the outline grew to 209.520 x 141.888 um (cell growth
factor 1.28 in place of 1.25, for the utilization seen after the tree). Global
routing converged with no overflow, but took 35 minutes: four times it gave up
the wider rule of a gated clock's root net (GRT-0273) and ran another 50
rounds. Setup read -257.8 ps on the global routes and +2.9 ps short after
repair (-2.9 ps, TNS -2.9 ps), hold +1.8 ps.

Detailed routing stopped after 8.6 minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net key1_data\[78\] in worker of routeBox ( 31920 47880 ) ( 35910 51870 ).

All five failing pins belonged to key SRAM 1, placed at y = 48.06 um. Its M4
pin centres fell 12 nm off the M4 track grid (0.012 + n x 0.048 um), while key
SRAM 0 at y = 95.04 um sat on it. The SRAMs now stand on multiples of 2.16 um,
which are whole rows and whole M4 pitches, and the clock tree is built without
the wider rule, so that global routing does not stall on it.

Run 3: routed
-------------

With both fixes the slice routed to GDS. Global routing took 9 minutes, with
no overflow (M2 50%, M3 38%, M4 52%, M5 17%, M6 29% of the derated
capacity). Setup read -74.7 ps on the global routes and +3.2 ps after repair,
hold -7.4 ps. Detailed routing took 53 minutes in 27 rounds (18,244
violations after the first, 6 after the eighth) and ended with none, on
546,201 um of wire and 681,361 vias. The extracted run of the sign-off tool
then read::

    fail setup/func/SS: -0.025806 ns (at least 0), u_scheduler.step[1]$_SDFFE_PP0P_/QN to u_context.u_key0.u_macro/wd_in[88]; 19 of 21834 endpoints miss
    fail hold/func/FF: -0.006629 ns (at least 0), u_tracker.plan_target[1]$_DFFE_PP_/QN to u_operations.gen_word[4].word[24]$_DFF_P_/SI; 22 of 21834 endpoints miss
    fail shorts: 13 shorts: VDD to scan_in[4] on V5 at 108.492 0.096 um, VDD to ing_desc[35] on M5 at 16.704 0.096 um, ...
    fail drop/VDD: 0.88614 % (at most 0.5), 6.2 mV at clkbuf_macro_u_egress_u_buffer_low_u_macro (177.984, 31.05)

The worst setup path runs from the scheduler to key SRAM 0's write data on the
west side, with 169 ps in its last buffer's wire. The hold misses are scan
shift paths between registers on different leaves. The shorts come from the
floorplan: the M5 supply straps reach the die edge, and the M5 pins on the
spine edge that fall on a strap's x touch it (the DRC's two M5.AUX.3 markers
are at one of them). The pins must skip the straps, or the straps must stop
at the core. The drop is worst by the spine edge, where the supply comes only
from the M6 pin wires above. The clock-net rule report counts 16,030 pieces on
M3 and M4 just outside the cells of 696 clock nets above the leaves: the
router's pin access stubs, which the layer restriction of global routing does
not reach. Padding and the reserved M6 tracks have no exception.

Gate simulation of the routed netlist, equivalence with the synthesized
netlist, crossings, placement, the grid, power, parasitics, the corners, the
SDC checks and the clock checks pass. The scan shift simulation shifts all 23
chains intact through the routed netlist. Hold buffers are 6.0% of the cell
area, utilization 55.87%, and no cell is SLVT.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup (ps)
     - hold (ps)
     - overflow
     - stopped by
   * - 1
     - global route
     - +5.0 (tree, placement parasitics)
     - +0.5
     - 226 edges
     - pins under the segment buffer macros
   * - 2
     - detailed route, first pass
     - -2.9 (global routes)
     - +1.8
     - 0
     - key SRAM 1 pins off the M4 grid
   * - 3
     - GDS, full sign-off run
     - -25.8 (extracted, SS)
     - -6.6 (extracted, FF)
     - 0
     - 13 pin shorts, IR drop, timing misses open

Runs
====

One row for each run that decided something. Figures are from the project's
own flow reports at the stage reached. WNS and TNS are setup at the SS corner
with 5% derate and 28 ps uncertainty, hold is at the FF corner. Up to
placement the clocks are ideal and the parasitics come from placement; from
the clock tree on the clocks are propagated, and from global routing on the
parasitics come from the global routes. Timing on the SRAM macros
rests on their typical-only view with a 10% derate, so every figure here is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first slice placement
     - tlsrx_slice
     - detailed placement
     - -1581
     - -6057571
     - -9.8
     - not routed
     - not routed
     - 7454 (synthesis)
     - slice_first_placement.rst
   * - slice placement, scan enable left to shift mode
     - tlsrx_slice
     - detailed placement
     - -65.7
     - -218.6
     - -9.3
     - not routed
     - not routed
     - 7165 (synthesis)
     - slice_first_placement.rst
   * - slice placement with timing repair, outline for eight slices
     - tlsrx_slice
     - detailed placement
     - -1.2
     - -1.6
     - -9.3
     - not routed
     - not routed
     - 7220 (synthesis)
     - slice_first_placement.rst
   * - slice placement with timing repair, outline for six slices
     - tlsrx_slice
     - detailed placement
     - +2.4
     - 0.0
     - -11.4
     - not routed
     - not routed
     - 8206
     - slice_first_placement.rst
   * - first engine placement, six slices
     - tlsrx_engine
     - detailed placement
     - +7.1
     - 0.0
     - -9.8
     - 8.8% of tiles (placer's estimate)
     - not routed
     - 5298
     - engine_first_placement.rst
   * - engine placement at the final RTL, 19 top chains
     - tlsrx_engine
     - detailed placement
     - +1.0
     - 0.0
     - -9.8
     - 5.4% of tiles (placer's estimate)
     - not routed
     - 27,411 cells (synthesis)
     - engine_first_placement.rst
   * - slice placement in the CI run on a clean clone
     - tlsrx_slice
     - detailed placement
     - -0.6
     - -0.6
     - -11.7
     - not routed
     - not routed
     - 52,172 cells placed
     - slice_first_placement.rst
   * - slice routing, run 1 (pins along the whole spine edge)
     - tlsrx_slice
     - global route, stopped (GRT-0116)
     - +5.0 (tree)
     - 0.0
     - +0.5 (tree)
     - 226 edges, all under the segment buffer macros
     - not routed
     - 9,172 (63,885 cells and taps)
     - slice_first_route.rst
   * - slice routing, run 2 (pins clear of the macros)
     - tlsrx_slice
     - detailed route, stopped (DRT-0255)
     - -2.9 (global routes)
     - -2.9
     - +1.8
     - 0
     - not routed
     - not recorded
     - slice_first_route.rst
   * - slice routing, run 3 (SRAMs on the M4 grid)
     - tlsrx_slice
     - GDS and full sign-off run
     - -25.8 (extracted)
     - -0.149
     - -6.6 (extracted)
     - 0
     - 0 from the router; 2 M5.AUX.3 markers and 13 pin shorts in sign-off
     - 9,096 (61,266 logic cells)
     - slice_first_route.rst
   * - engine clock tree on early slice views, slices as macro sinks
     - tlsrx_engine
     - clock tree, stopped (RSZ-0060)
     - -284.3
     - not recorded
     - -154.7
     - not routed
     - not routed
     - not recorded
     - engine_first_route.rst
   * - engine on early slice views, slices tapped off the register tree
     - tlsrx_engine
     - global route, stopped (GRT-0116)
     - +4.8 (tree)
     - 0.0
     - +2.2 (tree)
     - 663 edges, 297 of 322 tiles at the west pins
     - not routed
     - 6,441 (hold cells 12.9%)
     - engine_first_route.rst
   * - engine on early slice views, receive pins over the end strips
     - tlsrx_engine
     - GDS, flat timing, full sign-off run started
     - -25.8 flat
     - -705.1 flat
     - -66.0 flat
     - 0
     - 0 from the router
     - 6,671 (45,642 logic cells, hold cells 16.05%)
     - engine_first_route.rst
   * - slice routing, second run (pins clear of straps, macro straps, port buffers, repair by flavour swaps)
     - tlsrx_slice
     - GDS and full sign-off run
     - +3.5 (sign-off)
     - 0.0
     - +4.6 (sign-off)
     - 0
     - 0 from the router; sign-off DRC and LVS clean
     - 9,102 (61,499 logic cells)
     - slice_second_route.rst
   * - engine on the final slice views, gates and far clock pins on near leaves, denser M8
     - tlsrx_engine
     - GDS and full sign-off run
     - +13.9 (sign-off); -8.6 flat
     - 0.0; -8.6 flat
     - -11.6 (sign-off); -16.3 flat
     - 0
     - 0 from the router
     - 6,370 (41,348 logic cells, hold cells 11.05%)
     - engine_second_route.rst
   * - slice designed tree (H-tree to 16 taps, gates at the root of their leaves), on the third run's placement
     - tlsrx_slice
     - global route, stopped (overflow not removed after 24 extra iterations)
     - +21.1 (tree stage)
     - 0.0 (tree stage)
     - +5.0 (tree stage)
     - not converged (921 on the previous placement)
     - not routed
     - not recorded
     - slice_third_route.rst
   * - slice pin access of the upper clock nets kept in their cells by cut guides
     - tlsrx_slice
     - detailed route, stopped (DRT-0218 on 237 nets)
     - -5.5 (global routes)
     - -5.5
     - -3.6 (global routes)
     - 0
     - not routed
     - not recorded
     - slice_third_route.rst
   * - slice routing, third run (names kept through synthesis, row-end straps, wire length limit, route drift margins)
     - tlsrx_slice
     - GDS and full sign-off run
     - +6.6 (sign-off)
     - 0.0
     - +1.8 (sign-off)
     - 0
     - 0 from the router; sign-off DRC and LVS clean
     - 9,506 (65,262 logic cells)
     - slice_third_route.rst
   * - engine third run, balanced clock trunk, trunk at double width
     - tlsrx_engine
     - detailed route, stopped (228 M5 RectOnly violations on the wide trunk)
     - -2.0 (global routes)
     - -3.5
     - +8.0 (global routes)
     - 0
     - 231 after 8 passes
     - 5,671 hold cells
     - engine_third_route.rst
   * - engine third run, balanced clock trunk at minimum width, on the slice's third run
     - tlsrx_engine
     - GDS and full sign-off run (SIGNOFF OPEN, ir a fault of the tool)
     - +45.7 (sign-off); +17.3 flat
     - 0.0
     - +3.6 (sign-off)
     - 0
     - 0 from the router; sign-off DRC and LVS clean
     - 6,666 (41,297 cells, hold cells 6.02%)
     - engine_third_route.rst
   * - slice rebuilt from a clean clone of 255984c
     - tlsrx_slice
     - GDS and views (92 minutes)
     - +6.6 (repair stage)
     - 0.0
     - +1.8 (repair stage)
     - 0
     - 0 from the router
     - byte for byte the third run's final DEF and netlist
     - slice_clean_rebuild.rst
   * - engine fourth run, input registers 15 ps ahead, early registers moved, trunk without rule
     - tlsrx_engine
     - GDS, sign-off run stopped after flat timing
     - +17.3 flat
     - 0.0
     - +1.8 flat
     - 0
     - 0 from the router
     - hold cells 6.23%; slice pins 8.8 ps apart
     - engine_fourth_route.rst
   * - engine fifth run, as the fourth with the trunk rule in global routing only
     - tlsrx_engine
     - GDS, sign-off run stopped after its first checks
     - +8.3 flat
     - 0.0
     - -2.9 (2 scan endpoints)
     - 0
     - 0 from the router
     - hold cells 6.22%; slice pins 16.6 ps apart
     - engine_fourth_route.rst
   * - engine fifth run with the slice taps balanced after routing and two delay cells inserted
     - tlsrx_engine
     - GDS and full sign-off run (26 checks pass, ir a fault of the tool)
     - +12.6 (sign-off); +3.8 flat
     - 0.0
     - +4.7 (sign-off); +1.8 flat
     - 0
     - 0 from the router
     - hold cells 6.22%; slice pins within 0.3 ps; all four flat runs pass
     - engine_tap_balance.rst
   * - release 1.0, make -j2 signoff SIGNOFF_FLAGS=--release from a clean clone of 5a247cd
     - both levels
     - GDS, views, sign-off with the release bars, own checks (5 h 36 min)
     - +6.6 slice, +45.7 engine (sign-off); +17.3 flat
     - 0.0
     - +1.8 slice, +3.6 engine (sign-off); +1.8 flat
     - 0
     - sign-off DRC and LVS clean at both levels
     - slice SIGNOFF PASS; engine SIGNOFF FAIL on ir alone (the tool's fault); both levels' third routings rebuilt byte for byte
     - release_1_0.rst
   * - slice fourth run, from the third run's placement: scan chains stitched again by clock leaf, no dummy loads
     - tlsrx_slice
     - GDS, views and full sign-off run (28 checks pass, record compares with the third run)
     - +10.5 (sign-off)
     - 0.0
     - +6.2 (sign-off)
     - 0
     - 0 from the router; sign-off DRC and LVS clean
     - 9,002 (hold buffers 3,046, 2.44%; utilization 55.77%)
     - slice_fourth_route.rst
   * - slice fourth run with keep-outs against the cells' edges on M2 to M4 around the upper clock cells
     - tlsrx_slice
     - detailed route, stopped after 15 passes
     - +6.1 (global routes)
     - 0.0
     - +9.6 (global routes)
     - 0
     - 47,145 after the first pass, 756 after the fifteenth
     - as the fourth run to global routing
     - slice_fourth_route.rst
   * - slice fourth run with keep-outs one minimum spacing off the cells' edges
     - tlsrx_slice
     - detailed route, stopped after 37 passes (2 h 46 min)
     - +6.1 (global routes)
     - 0.0
     - +9.6 (global routes)
     - 0
     - 45,708 after the first pass, 52 after the thirty-seventh
     - as the fourth run to global routing
     - slice_fourth_route.rst
   * - engine sixth run, first attempt, with the same keep-outs
     - tlsrx_engine
     - detailed route, stopped in its first pass
     - -25.4 (global routes, K1 path)
     - -139.1
     - +8.0 (global routes)
     - 0
     - 20,835 after the first pass
     - hold buffers 1,442 at the tree stage
     - engine_sixth_route.rst
   * - engine sixth run, from release 1.0's placement on the slice's fourth run: top scan chains stitched again by clock leaf
     - tlsrx_engine
     - GDS, sign-off run without DRC (clocks fail: 60.026 ps clock pin slew at TT)
     - +18.7 (sign-off); +18.7 flat
     - 0.0
     - +8.0 (sign-off); +8.0 flat
     - 0
     - 0 from the router
     - 6,438 (hold buffers 2,549, 2.80%); all four flat runs pass
     - engine_sixth_route.rst
   * - engine sixth run, repair stage repeated with the clock pin slew read at TT
     - tlsrx_engine
     - GDS, sign-off run without DRC (26 checks pass; record and levels compare with release 1.0)
     - +18.7 (sign-off); +14.8 flat
     - 0.0
     - +8.0 (sign-off); +8.0 flat
     - 0
     - 0 from the router
     - 6,438 (hold buffers 2,549, 2.80%); clock pin slew at TT 57.7 ps; all four flat runs pass
     - engine_sixth_route.rst
   * - release 1.1, slice: clean checkout of ``eb36446``
     - tlsrx_slice
     - GDS, sign-off run with the release bars (SIGNOFF PASS)
     - +10.5 (sign-off)
     - 0.0
     - +6.2 (sign-off)
     - 0
     - 0 from the router; DRC passes
     - 9,002 (hold buffers 3,046, 2.44%); byte for byte the fourth run
     - release_1_1.rst
   * - release 1.1, engine: placed anew on eight threads
     - tlsrx_engine
     - GDS, sign-off run with the release bars (28 checks pass; clocks and ir fail)
     - +12.7 (sign-off); +1.5 flat
     - 0.0
     - +8.0 (sign-off); +8.0 flat
     - 0
     - 0 from the router; DRC passes
     - 6,427 (hold buffers 2,403, 2.64%); clock pin slew at TT 91.4 ps; top registers 53.0 ps ahead of the slices' mean at SS
     - release_1_1.rst
   * - engine with the registered output credit, first run (four threads)
     - tlsrx_engine
     - GDS, sign-off run of the timing checks (clocks fail)
     - +24.6 (sign-off)
     - 0.0
     - +3.2 (sign-off)
     - 0
     - 0 from the router
     - hold buffers 1,479 at the tree stage; clock pin slew at TT 103.8 ps on one leaf of 17 registers over 145 um
     - engine_output_credit.rst
   * - engine with the registered output credit and clock leaves split at 60 um
     - tlsrx_engine
     - GDS, sign-off run of the timing checks (8 pass, clocks included)
     - +51.0 (sign-off); +19.8 flat
     - 0.0
     - +3.3 (sign-off); +2.5 flat
     - 0
     - 0 from the router
     - 6,724 (hold buffers 2,491, 2.70%); clock pin slew at TT 42.3 ps; top registers 51.3 ps ahead of the slices' mean at SS
     - engine_output_credit.rst
   * - engine: trunk balanced by column, slice tap and register tap (repair and finish on the split-leaf run's routing)
     - tlsrx_engine
     - final database, sign-off run of the timing checks (5 pass)
     - +14.9 (sign-off); +12.2 flat
     - 0.0
     - +3.8 (sign-off); +3.8 flat
     - 0
     - routing unchanged
     - hold buffers 2.70%; port registers within 22.1 ps of the mean; top registers 19.9 ps ahead and 17.4 ps behind the slices' mean at SS, skew 60.0 ps
     - engine_trunk_levels.rst
   * - engine: slew-aware tree stage and the trunk balance by level, from the split-leaf run's placement (four threads)
     - tlsrx_engine
     - final database, sign-off run of the timing checks (5 pass)
     - +24.3 (sign-off); +19.8 flat
     - 0.0
     - +5.4 (sign-off); +5.0 flat
     - 0
     - 0 from the router and after the repair's reroute
     - hold buffers 2.72% (2,505); top registers 23.5 ps behind the slices' mean at SS and 20.3 ps at FF (one output queue entry's tree): missed
     - engine_trunk_levels.rst
   * - engine: the second run's routing with single trees trimmed (repair and finish)
     - tlsrx_engine
     - final database, sign-off run of the timing checks (5 pass)
     - +27.3 (sign-off); +19.8 flat
     - 0.0
     - +5.4 (sign-off); +5.0 flat
     - 0
     - 0 after the repair's reroute
     - hold buffers 2.72%; every window met at SS (top 21.3 ps ahead, 16.9 ps behind); at FF the top 20.3 ps behind against 20: missed
     - engine_trunk_levels.rst
   * - engine: the second run's routing, register taps and trees judged at SS and FF (repair and finish)
     - tlsrx_engine
     - final database, sign-off run of the timing checks (5 pass)
     - +27.9 (sign-off); +19.8 flat
     - 0.0
     - +6.6 (sign-off); +6.6 flat
     - 0
     - routing unchanged
     - hold buffers 2.72%, SLVT 0.04%; every flat window met at SS and FF (top 16.9 and 16.6 ps behind)
     - engine_trunk_levels.rst
   * - release 1.2, slice
     - tlsrx_slice
     - GDS, sign-off run with the release bars: SIGNOFF PASS (29 checks)
     - +10.5 (sign-off)
     - 0.0
     - +6.1 (sign-off)
     - 0
     - 0 from the router; DRC passes
     - 9,002; byte for byte release 1.1's
     - release_1_2.rst
   * - release 1.2, engine: byte for byte the second run of the trunk balance by level
     - tlsrx_engine
     - GDS, sign-off run with the release bars (28 checks pass; ir and record fail)
     - +24.3 (sign-off); +19.8 flat
     - 0.0
     - +5.4 (sign-off); +5.0 flat
     - 0
     - 0 from the router; DRC passes
     - 6,525 (hold buffers 2.72%); clock pin slew 43.3 ps; top registers 23.5 ps behind the slices' mean at SS and 20.3 ps at FF: missed
     - release_1_2.rst
   * - clock tree of the slice alone, the global router's guides (probe A)
     - tlsrx_slice
     - detailed route of the 1,176 clock nets only
     - not timed
     - not timed
     - not timed
     - not run
     - 0 from the router
     - clock-net rule 4,079 pieces (4,124 with every net routed)
     - slice_clock_access.rst
   * - clock tree of the slice alone, global routes held to M5 and M6 (probe B1)
     - tlsrx_slice
     - detailed route of the clock nets only
     - not timed
     - not timed
     - not timed
     - 0
     - 0 from the router
     - clock-net rule 3,787 pieces
     - slice_clock_access.rst
   * - clock tree of the slice alone, one-row gcells and pin guides cut to the cell rows (probe B2)
     - tlsrx_slice
     - detailed route of the clock nets only
     - not timed
     - not timed
     - not timed
     - 0
     - 0 from the router
     - clock-net rule 2,930 pieces; 1,491 of them 30 nm or less outside a cell
     - slice_clock_access.rst
   * - release 1.3, slice: byte for byte releases 1.1 and 1.2
     - tlsrx_slice
     - GDS, SIGNOFF PASS with the release bars
     - +10.5 (sign-off)
     - 0.0
     - +6.2 (sign-off)
     - 0
     - 0 from the router; DRC passes
     - 9,002; byte for byte release 1.2's
     - release_1_3.rst
   * - release 1.3, engine: release 1.2's routing, repair stage with tree trim and two-corner balance
     - tlsrx_engine
     - GDS, sign-off run with the release bars (29 checks pass; ir fails, a tool row)
     - +27.9 (sign-off); +19.8 flat
     - 0.0
     - +6.6 (sign-off); +6.6 flat
     - 0
     - 0 from the router; DRC passes
     - 6,525 (hold buffers 2.72%); clock pin slew 43.3 ps; every flat window met (top 16.9 ps behind at SS, 16.6 at FF)
     - release_1_3.rst
   * - timing views with the level's derate, written from release 1.3's routed levels
     - both
     - views and their comparison with the routed levels (make view-timing)
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - views read -14.0 to +4.4 ps against the levels at every port, corner and check (release 1.3's views: -4.5 to +51.0)
     - view_derate.rst
   * - slice routed again from release 1.3's tree database with the M6 adjustment at 0
     - tlsrx_slice
     - final database (repair and finish stages)
     - +8.4 (flow report)
     - 0.0
     - +8.0 (flow report)
     - 0
     - 0 from the router
     - clock-net rule 3,575 pieces (release 1.3: 4,124)
     - slice_clock_stacks.rst
   * - as above, with via stacks on every upper clock pin
     - tlsrx_slice
     - final database (repair and finish stages)
     - +9.0 (flow report)
     - 0.0
     - +8.0 (flow report)
     - 0
     - 0 from the router; 0 antenna violations
     - clock-net rule 842 pieces; all 1,471 stacks reached; sign-off DRC, LVS and slack pass (setup +9.0, hold +5.3); the routing item, not run here, fails on the stacks (first release 1.4 run)
     - slice_clock_stacks.rst
   * - engine detailed-routed again from release 1.3's global routes with via stacks on every upper clock pin
     - tlsrx_engine
     - repair stage (on the derated slice views)
     - +31.7 (flow report)
     - 0.0
     - +6.3 (flow report)
     - 0
     - 0 from the router; 0 antenna violations
     - clock-net rule 348 pieces before and after the repair stage (release 1.3: 2,070); all 918 stacks reached
     - slice_clock_stacks.rst
   * - first release 1.4 run, slice (commit 2a21e05, clean clone)
     - tlsrx_slice
     - sign-off
     - +9.0 (sign-off)
     - 0.0
     - +5.3 (sign-off)
     - 0
     - 0 from the router; sign-off routing item 161 markers on the stacks
     - SIGNOFF FAIL (routing, record); clock-net rule 842 pieces
     - release_1_4_run.rst
   * - first release 1.4 run, engine
     - tlsrx_engine
     - repair stage, stopped by DRT-0206 in the inserted cells' routing
     - +15.7 (flow report)
     - 0.0
     - +4.9 (flow report)
     - 0
     - 0 from the router before the repair stage
     - no release; 928 stacks, 11 pins without one
     - release_1_4_run.rst
   * - slice detailed-routed from the release run's global routes with rule clearances, guides on both clock layers and cells moved for room
     - tlsrx_slice
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 from the router; 0 antenna violations
     - clock-net rule 486 pieces (842 before); 1,491 stacks, 1 pin without one
     - clock_stack_rules.rst
   * - engine detailed-routed from the first release 1.4 run's global routes with the same stack changes and the new join
     - tlsrx_engine
     - repair stage (on the release run's slice views)
     - +15.5 (flow report)
     - 0.0
     - +2.3 (flow report)
     - 0
     - 0 from the router
     - clock-net rule 207 pieces (release 1.3: 2,070); 939 stacks, none open at the joints
     - clock_stack_rules.rst
   * - development run of 2fda3f7: scan enable timed in mode shift, 20 top chains, stacks on the nets into the slices' clock pins
     - tlsrx_slice
     - sign-off (SIGNOFF PASS)
     - +6.0 (sign-off)
     - 0.0
     - +6.1 (sign-off)
     - 0
     - 0 from the router; DRC and LVS pass
     - 8937
     - scan_enable_and_block_clocks.rst
   * - development run of 2fda3f7, as above
     - tlsrx_engine
     - sign-off (ir open, a fault of the tool)
     - +28.4 (sign-off)
     - 0.0
     - +3.3 (sign-off)
     - 0
     - 0 from the router; DRC and LVS pass
     - 6523
     - scan_enable_and_block_clocks.rst
   * - the engine's global route of that run, routed again with the stack script of 402847e
     - tlsrx_engine
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 from the router
     - not read
     - scan_enable_and_block_clocks.rst

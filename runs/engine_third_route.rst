Third routing of the engine
===========================

This run rebuilt the engine from its floorplan on the slice of the third
slice routing (209.088 x 141.632 um, mean register latency 239.6 ps at SS and
148.6 ps at FF behind its pin), with the balanced clock distribution of the
Clocking document in place of the tree builder's clustering. Every stage ran
on eight threads with the flow of commit ``e0602cc``; the trunk rule and the
fill list changed during the run, as described below, and are committed so.

Clock distribution
------------------

The trunk runs along the spine's middle line from the west pin to a centre at
the middle column's slice pins and branches equally to a tap for each
column's slices, each column's registers and both ends. Every top register
tree is padded to the slices' pin arrival plus their insertion delay, each
clock gate stands at the root of its registers' tree, and no net above the
leaves carries a register pin. On this placement the tree stage put the six
slice pins within 2.2 ps of each other::

    slice pins at 413.2, 413.2, 412.7, 412.7, 414.9, 414.9 ps, slice insertion 239.6 ps, target 653.2 ps, 46 padding buffers after 5 rounds

and every register tree within a few ps of the target (the input registers'
tree 31 ps ahead of it by design). The design, its skew budget and the
measurements on the previous placement are in the Clocking document, which
also breaks the hold cells down by path: of the second routing's 9,917 hold
cells, the 653 at the slice boundary and most of the 2,506 functional ones
came from registers clocked early by the tree builder's leaves, and the
balanced tree needs none at the slice boundary.

Hold margin
-----------

The repair margins were first set from the second routing's drift, hold
20 ps. That took 9,038 hold cells at the tree stage, because the margin
applies to every path, the scan shift and input paths included, while the
paths that drifted (the slices' egress pins) now start 31 ps clear. With 8 ps
the tree stage took 5,451, and global routing 220 more.

Credit registers
----------------

The design review found the ``m_axis_tready`` path into the merge's credit
registers short (K1): the placer puts them 270 um from the pin. Two fixes
were tried and taken out. A placement region in global placement made the
placer diverge on its seven cells::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

and moving the registers beside the pin ahead of repair left the pop and grant
logic behind them 270 um west, so the path ran east, west and east again and
missed by 244 ps at the tree stage. With the registers left free the path
missed by 19 ps at the tree stage and met at global routing (+0.4 ps).

Trunk wires
-----------

The trunk's nets carried a non-default rule of double width and spacing on
M5 to M7, which the global routes of the Clocking document's runs had used.
The detailed router could not make the wide M5 pieces legal::

    [INFO DRT-0199]   Number of violations = 231.
    Viol/Layer          M5
    Metal Spacing        3
    Rect Only          228

after eight passes, falling by about ten a pass. The rule was taken off the
37 trunk nets in the global-route database and the detailed router started
again from the same guides, so this run's trunk is routed at minimum width
(0.42 to 0.44 ps/um on the earlier measurement, against 0.36 with the rule),
and the flow now sets no rule on the trunk.

Results
-------

Detailed routing on the minimum-width trunk ended with no violation (43
minutes). The repair stage swapped 18 cells to SL on the few paths under its
5 ps setup margin (the ``m_axis_tready`` paths) and 220 to R for hold::

    timing extracted
    worst slack max 3.1
    worst slack min 3.5
    eco: 18 cells swapped to SL for setup
    eco: 220 cells swapped for hold

The finish stage then stopped on the SL cells, since the fill list held only
L and R fillers::

    [ERROR DPL-0050] No fillers found for SLVTN.

and ran again with SL fillers and decaps in the list.

.. list-table::
   :header-rows: 1

   * - figure
     - second routing
     - this run
   * - setup at SS, sign-off
     - +13.9 ps
     - +45.7 ps
   * - hold at FF, sign-off
     - -11.6 ps (25 endpoints)
     - +3.6 ps
   * - port registers against the mean (limit 47 ps)
     - 7 credit registers at up to 81 ps
     - all within the limit
   * - slew (limit 0.32 ns)
     - 3 pins over
     - none over
   * - hold cells (limit 10% of cell area)
     - 11.05% (9,651)
     - 6.02% (5,671)
   * - flat setup at SS, both levels
     - -8.6 ps
     - +17.3 ps
   * - flat skew across the levels, SS
     - 185.9 ps
     - 79.1 ps
   * - clock-net rule exceptions
     - 6,103
     - 1,892
   * - IR in the sign-off tool's check (centre-line injection)
     - 5.24% VDD, 5.03% VSS
     - 4.99% VDD, 5.17% VSS

The sign-off run, with every check but drc, failed only on the pending rows
of slack, clocks, electrical, levels and record, which this run closed and
which are now removed, and on ir, which stays open as a fault of the tool.
DRC was left out of that run. A later full run on the same database, with
the constraints and sign-off settings unchanged, took 80 minutes in all. It
ran DRC on 456 of the die's 2,278 windows and passed it, with 168,835 markers
in the 17 rules that stock blocks break too, which the tool does not judge::

    PASS  drc          3 of 3 items passed, 4768 s
    PASS  lvs          7 of 7 items passed, 2100 s
    SIGNOFF OPEN tlsrx_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that it recorded equals the first run's.

In flat timing the top's registers stand up to 45.8 ps ahead of the slices'
mean at SS, against the 35 ps of the Clocking document's split (the input
registers' tree, built 30 ps early, and the balancing on placement
estimates, review finding K3).

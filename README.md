# Mangaba-TLSRX

Mangaba-TLSRX is the inline TLS 1.2 and TLS 1.3 receive record engine of a
2x100GbE NIC. It decrypts and authenticates AES-128-GCM and AES-256-GCM
records in the receive path, one engine per port, on ASAP7 at 1.06 GHz. The
engine (`tlsrx_engine`) holds six identical flow slices (`tlsrx_slice`, 64
resident flows each, hardened once) in two rows of three, with the shared
parser, header search, steer and merge on a spine between the rows.

![The routed engine: six slices (grey) in two rows, the top logic on the spine by unit](runs/tlsrx_engine_routed.png)

Release 1.0 is commit `5a247cd`, built and judged by one
`make -j2 signoff SIGNOFF_FLAGS=--release` from a clean checkout
(doc/release.rst). It gives the third routings of both levels again, the
slice byte for byte in its DEF, netlist and views, the engine in its routed
database, DEF and netlist. The slice is signed off: its release run gives
SIGNOFF PASS. The engine is not signed off: its release run passes 29
checks, DRC and LVS included, and fails ir, which stays open as a fault of
the sign-off tool. The project's own checks miss the top's window in flat
timing, the slice's utilization and the clock-net rule (listed below).

Since the release, the committed flow balances the engine's slice taps after
routing. On the fifth routing that brought every flat-timing window within
the skew split, and that database passes every sign-off check, DRC and LVS
included, but ir and the record check, which compares it with the release's
figures (runs/engine_tap_balance.rst). The committed flow rebuilds
that database byte for byte from the release's placement, but no
`make signoff` has run on it, so it is not part of release 1.0.

## Targets and results

The figures come from release 1.0 (commit `5a247cd`, doc/release.rst)
unless a row names another run. Its databases are the third routings
(runs/slice_third_route.rst, runs/engine_third_route.rst), and the release
run's sign-off and own checks measured them again. Timing on the SRAM macros
rests on their typical-only Liberty with a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS with 5% OCV, hold at FF | met: setup +6.6 ps, hold +1.8 ps | release run, slice sign-off, slack |
| core clock, engine | as above | met: setup +45.7 ps, hold +3.6 ps; flat over both levels at SS: setup +17.3 ps (after the release, with the taps balanced: +12.6 ps, +4.7 ps, flat +3.8 ps) | release run, engine sign-off, slack, and make flat-timing; runs/engine_tap_balance.rst |
| AES-128 throughput | 13.5 Gb/s per slice | 13.558 Gb/s per slice (81.3 Gb/s, 6 slices) | release run, engine bench, workload_aes128 |
| AES-256 throughput | 9.64 Gb/s per slice | 9.681 Gb/s per slice (58.1 Gb/s) | release run, engine bench, workload_aes256 |
| 64-byte frames at line rate | no loss, no backpressure | 149.3 Mpps, no backpressure | release run, engine bench, small_packets |
| cells | about 206,000 in all (estimate) | 65,262 logic cells per routed slice and 41,297 at the top, about 433,000 at six slices | scripts/vt_mix.py |
| SLVT share | at most 25% of cells | slice 0% (28.6% LVT), engine 0.04% (18 cells swapped after routing) | scripts/vt_mix.py |
| scan chains | at most 500 flops | slice 23 chains of 442 and 443 flops; 157 at the engine's ports, all shifting intact through both routed netlists | scripts/scan_shift_sim.py, check_floorplan |
| slice utilization | 56% | 57.48% routed (the repair margins added about 400 um2 of cells): missed | scripts/utilization.tcl |
| outline | 2:1 landscape, two rows, spine between | slice 209.088 x 141.632 um, engine 663.264 x 331.264 um (2.00:1), within the outline goals of 29,729 and 220,486 um2 | floorplan stage, sign-off goals |
| hold buffers | under 10% of cell area | slice 7.18% (9,452); engine 6.02% (5,671; 11.05% and 9,651 in the second routing) | scripts/hold_buffer_area.tcl |
| static IR drop | 0.5% in the slice, 1.5% at the top, 2% in all | slice 0.377% (VDD) and 0.377% (VSS); top 1.41% (VDD) and 0.90% (VSS) with each slice's current spread over 8 x 8 tiles of its supply wires; both levels at the worst slice 1.79% and 1.28%; the sign-off tool's check reads 4.99% and 5.17% because it puts each slice's current on its centre line | slice sign-off run, ir; make ir-hierarchy; engine sign-off run, ir |
| clock skew | 100 ps across the hierarchy | 79.1 ps at SS and 48.7 ps at FF, flat over both levels in both modes (185.9 ps and 112.0 ps in the second routing); hold flat at FF +1.8 ps; the top's registers stand up to 45.8 ps ahead of the slices' mean against the 35 ps that the skew split gives them: missed. After the release, the fifth routing with its taps balanced: 59.0 and 46.4 ps, top 26.2 ps ahead and slices 23.5 ps, every window met | release run, make flat-timing; doc/clocking.rst; runs/engine_tap_balance.rst |
| port registers | within 47 ps of the mean clock | slice met (7.8 ps at most); engine met (7 credit registers at 81 ps in the second routing) | sign-off runs, clocks |
| manufacturability rules | zero exceptions per level | clock nets: slice 17,220 exceptions (pin access and nets that mix buffers and registers), engine 1,892 (6,103 in the second routing); padding and reserved tracks: 0 at both levels | scripts/rule_reports.tcl |
| four-state reset check | no control output unknown after reset | 0 unknown in 200 cycles | scripts/four_state_sim.py |
| coverage | 90% of lines and branches | slice 99.1% and 99.1%, engine 99.4% and 99.3% | sign-off coverage check |

## What is closed and what is open

Closed: the specification, interface and design review, with a second review
of the clock distribution; Murphi models of the flow protocol and the context
pipeline; the Python reference model; the full RTL at six slices; both
self-checking benches (12 runs each, all passing, 99% line and branch
coverage); mutants at both levels (the four survivors at the slice change no
output that the interface fixes, see doc/verification.rst). The slice is
signed off: its release run passes every check with the release bars, on a
database that a clean checkout rebuilt byte for byte. Release 1.0 is made
and recorded (doc/release.rst).

The hand-off views are built by `make handoff`: abstracts that leave the
reserved M6 and M7 tracks open, with a check of the openings against the
routed layout, Liberty at SS, TT and FF written one corner a session, netlist,
SPEF and SDC. doc/integration.rst is written for chip integration, with the
figures of release 1.0. The views carry no derate: compared with the routed
engine at its ports, they read up to 49.5 ps more slack (hold at `m_axis_tready`, SS), which
the notes state as margins for the NIC. `make ir-hierarchy` adds each slice's
own worst drop to the top's worst node on it and judges the sum against the
specification's 2% per rail.

Open in release 1.0 at the engine: the IR check stays a fault of the
sign-off tool, which puts each slice's current on its centre line (4.99% and
5.17%, the same in the release run); the project's own check spreads it over
the slice and passes. In flat timing the top's registers stand 45.8 ps ahead
of the slices' mean at SS against the 35 ps of the skew split. The fourth and
fifth routings built the input registers 15 ps ahead instead of 30 ps and
moved registers off upper-level clock nets, which met the top's window, but
their routed trunks drove the three columns' slice pins 8.8 and 16.6 ps
apart (runs/engine_fourth_route.rst). The repair stage now matches the taps
by threshold swaps of their buffers and puts delay cells on the hold misses
that swaps cannot mend. On the fifth routing that brought the columns within
0.3 ps, closed its two scan hold misses, and passed all four flat-timing runs
(top 26.2 ps ahead and 17.6 ps behind the slices' mean, slices 23.5 and
32.8 ps, skew 59.0 ps at SS). Its full sign-off run passed every check but ir
and the record (runs/engine_tap_balance.rst). The committed flow carries these settings
after the release and rebuilds that database, but has not yet run
`make signoff` from a clean checkout. The credit
registers behind `m_axis_tready` still stand 270 um from the pin (review K1),
and the clock-net rule has 1,892 exceptions at the top (1,857 on the
balanced database).

Open at the slice, outside the sign-off tool: the utilization (57.48%
against 56%), and the clock-net rule (17,220 exceptions). A designed tree for
the slice (an H-tree with each clock gate at the root of its registers, which
would leave no net that mixes buffers and registers) clocked the registers
266 ps after the pin against 302 ps, but global routing did not converge on
it; keeping the pin access of the upper clock nets inside their cells by
cutting the router's guides stopped the detailed router (DRT-0218). Both are
described in runs/slice_third_route.rst.

## Using it

The project's test command, which `.ci/run` calls:

    make ci

It generates the bench vectors from the reference model, runs the sign-off
tool's lock, design, bench, mutants and coverage checks at both levels,
synthesizes and places the slice, runs the early sign-off checks at both
levels, and checks the floorplan and scan settings. `make model` runs the
Murphi models (outside CI). `make` builds both levels to GDS and gathers the
hand-off views in `build/handoff`; `make signoff` (with `-j2`, the slice's sign-off
runs beside the engine's build) then runs the full sign-off at both levels and the project's own checks on the routed databases (rule
reports, hold-buffer area, Vt mix, utilization, scan shift simulation,
four-state simulation, flat timing and skew across the hierarchy, and the
top's static IR drop with each slice's current spread over its area). Both
take hours.

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Yosys
with read_slang, Verilator, Icarus Verilog, rumur, KLayout with its Python
module, and Python 3 with the `cryptography` package (for the model's
self-test).

## Documents

- `doc/specification.rst`: the specification, with floorplan, power and budgets
- `doc/clocking.rst`: the clock distribution of both levels and its skew budget
- `doc/interface.rst`: ports, packet formats, status word and outcomes
- `doc/design_review.rst`: the review tables
- `doc/slice.rst`, `doc/engine.rst`, `doc/crypto.rst`: how the units are built
- `doc/protocol_models.rst`, `doc/verification.rst`, `doc/verification_bench.rst`: verification
- `doc/integration.rst`: notes for chip integration
- `doc/release.rst`: release 1.0, its contents, sign-off and known limits
- `runs/runs.rst`: the table of runs and their records

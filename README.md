# Mangaba-TLSRX

Mangaba-TLSRX is the inline TLS 1.2 and TLS 1.3 receive record engine of a
2x100GbE NIC. It decrypts and authenticates AES-128-GCM and AES-256-GCM
records in the receive path, one engine per port, on ASAP7 at 1.06 GHz. The
engine (`tlsrx_engine`) holds six identical flow slices (`tlsrx_slice`, 64
resident flows each, hardened once) in two rows of three, with the shared
parser, header search, steer and merge on a spine between the rows.

![The routed engine of release 1.2: six slices (grey) in two rows, the top logic on the spine by unit](runs/tlsrx_engine_routed.png)

Release 1.3 is commit `bc83908`, built and judged by one
`make -j2 signoff SIGNOFF_FLAGS=--release` from a clean checkout
(doc/release.rst, runs/release_1_3.rst). The slice is signed off: SIGNOFF
PASS with the release bars, byte for byte releases 1.1 and 1.2. The engine
passes 29 sign-off checks, DRC, LVS, slack, clocks and record among them,
and fails only ir, the sign-off tool's fault (below); with the release bars
that verdict reads FAIL. The project's own checks all pass but the
clock-net rule at both levels, a listed miss after four attempts. Every
flat-timing window that release 1.2 missed is met (the top's registers
16.9 ps behind the slices' mean at SS and 16.6 ps at FF, against 20).
Earlier releases are recorded in the same document. The layout picture is
release 1.2's engine, whose routing release 1.3 repeats byte for byte up to
the repair stage.

## Targets and results

The release column comes from release 1.2 (commit `b834ed9`, doc/release.rst); release 1.3 (commit `bc83908`) gave the last column's figures again for the engine and the release column's for the slice, with the own checks of doc/release.rst, Release 1.3.
The last column comes from the repair and finish stages of the flow of
commit `9d94619` run again on release 1.2's routed engine (runs/engine_trunk_levels.rst,
fourth run, on four threads), with the slice of releases 1.1 and 1.2,
measured by a sign-off run of the timing checks and the own checks named;
DRC, LVS, power, IR, the rule reports and the gate-level checks were not run
on it. Timing on the SRAM macros rests on their typical-only Liberty with a
10% derate and is an estimate.

| target | specification | release 1.2 | trees trimmed, balanced at SS and FF (engine) | measured by |
|---|---|---|---|---|
| core clock, slice | 943 ps at SS with 5% OCV, hold at FF | setup +10.5 ps, hold +6.1 ps | the slice of release 1.2 | sign-off, slack |
| core clock, engine | as above | setup +24.3 ps, hold +5.4 ps | setup +27.9 ps, hold +6.6 ps | sign-off, slack |
| flat timing across the levels | setup at SS, hold at FF | +19.8 ps, +5.0 ps (shift: +8631.0 ps, +5.0 ps) | +19.8 ps, +6.6 ps (func; shift not run) | make flat-timing |
| clock skew | 100 ps across the hierarchy | 58.9 ps SS, 52.0 ps FF; the top's registers 21.3 ps ahead of the slices' mean (35) and 23.5 ps behind (20) at SS, 20.3 ps behind at FF: missed; the slices' 24.2 ps ahead (25) | 58.9 ps SS, 52.0 ps FF; the top's registers 21.3 ps ahead and 16.9 ps behind at SS, 18.8 and 16.6 ps at FF; every window met | make flat-timing; doc/clocking.rst |
| AES-128 throughput | 13.5 Gb/s per slice | 13.558 Gb/s per slice (81.3 Gb/s, 6 slices) | the same RTL | engine bench, workload_aes128 |
| AES-256 throughput | 9.64 Gb/s per slice | 9.681 Gb/s per slice (58.1 Gb/s) | the same RTL | engine bench, workload_aes256 |
| 64-byte frames at line rate | no loss, no backpressure | 149.3 Mpps, no backpressure | the same RTL | engine bench, small_packets |
| cells | about 206,000 in all (estimate) | 58,485 logic cells per routed slice and 38,469 at the top, about 389,000 at six slices | not counted | scripts/vt_mix.py |
| SLVT share | at most 25% of cells | slice 0.00%, engine 0.03% | engine 0.04% | scripts/vt_mix.py |
| scan chains | at most 500 flops | slice 23 chains of 442 and 443 flops; 157 at the engine's ports, all shifting intact | not run | scripts/scan_shift_sim.py |
| slice utilization | 56% | 55.77% | the same slice | scripts/utilization.tcl |
| outline | 2:1 landscape, two rows, spine between | slice 209.088 x 141.632 um, engine 663.264 x 331.264 um (2.00:1), within the outline goals | the same | floorplan stage, sign-off goals |
| hold buffers | under 10% of cell area | slice 2.44% (3,046), engine 2.72% (2,505) | engine 2.72% | scripts/hold_buffer_area.tcl |
| static IR drop | 0.5% in the slice, 1.5% at the top, 2% in all | slice 0.384% and 0.381%; top 1.41% and 0.91% with each slice's current spread over 8 x 8 tiles; both levels at the worst slice 1.79% and 1.28%; the sign-off tool's check reads 4.98% and 5.15% (its fault, see below) | not run | sign-off ir; make ir-hierarchy |
| port registers | within 47 ps of the mean clock | met at both levels (engine 24.7 ps) | met (20.5 ps) | sign-off, clocks |
| clock pin slew | 60 ps at TT (the sign-off tool's bar on ASAP7) | slice 37.7 ps, engine 43.3 ps | 43.3 ps | sign-off, clocks |
| manufacturability rules | zero exceptions per level | clock nets: slice 4,124, engine 2,070; padding and reserved tracks: 0 | not run (no layout change) | scripts/rule_reports.tcl |
| four-state reset check | no control output unknown after reset | 0 unknown in 200 cycles | the same RTL | scripts/four_state_sim.py |
| coverage | 90% of lines and branches | slice 99.1% and 99.1%, engine 99.4% and 99.3% | the same RTL | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface and design review, with a second review
of the clock distribution; Murphi models of the flow protocol and the context
pipeline; the Python reference model; the full RTL at six slices; both
self-checking benches (12 runs each, all passing, 99% line and branch
coverage); mutants at both levels (the four survivors at the slice change no
output that the interface fixes, see doc/verification.rst). The slice is
signed off in releases 1.0, 1.1 and 1.2. Releases 1.0, 1.1 and 1.2 are made
and recorded (doc/release.rst). Review K1 (the credit registers behind
`m_axis_tready`) is fixed in the RTL since release 1.2: the pop reaches them
through a register at the east pins (runs/engine_output_credit.rst). The
engine's clock pin slew, missed in release 1.1 on a leaf clustered over 100
um, passes in release 1.2 (43.3 ps), since the tree stage splits such leaves.

The hand-off views are built by `make handoff`: abstracts that leave the
reserved M6 and M7 tracks open, with a check of the openings against the
routed layout, Liberty at SS, TT and FF written one corner a session, netlist,
SPEF and SDC, and each level's clock latency by pin slew. doc/integration.rst,
the notes for chip integration, is generated by `make integration-doc` from
its template (doc/integration.rst.in) and the figures of a release's build:
outline, pins, bumps, latency, scan chains, power, IR, rule counts and the
views' agreement with the routed engine; it now holds release 1.3's. The views carry no derate: compared with the routed
engine at its ports, they read up to 49.5 ps more slack in release 1.0,
50.2 ps in release 1.1 (hold at `m_axis_tready`, SS) and 51.0 ps in release
1.2 (hold at `s_axis_tuser[32]`, SS), which the notes state as margins for
the NIC.
`make ir-hierarchy` adds each slice's own worst drop to the top's worst node
on it and judges the sum against the specification's 2% per rail.

Open at the engine: the top's late window in flat timing, and the IR
check. Routing leaves the middle column's trunk branch 20 to 40 ps late, and
up to release 1.1 the repair matched only the slice taps to it (the top's
registers 53.0 ps ahead of the slices' mean at SS). Release 1.2 balances the
trunk's columns, slice taps and register taps against the slices' mean at
their pins' slew, which met the early side, but one output queue entry's
tree and, at FF, column 1's registers stayed late. The repair stage now also
trims single trees and judges SS and FF: on release 1.2's routed engine every
window is met at both corners (runs/engine_trunk_levels.rst, fourth run),
not yet in a clean `make signoff`. The IR check stays a fault of the sign-off
tool, which puts each slice's current on its centre line (4.99% and 5.17% in
release 1.0, 4.98% and 5.15% in releases 1.1 and 1.2, the same again when run
once more on the sixth routing); the project's own check spreads it over the
slice and passes.

Open at both levels: the clock-net rule. Removing the dummy loads from the
slice's tree took its exceptions from 17,220 to 4,124. What is left, there
and in the engine's 2,070 (release 1.2; 1,868 in release 1.1, before the
leaves were split), is pin access: the router leaves a tree buffer or
clock gate on M3 or M4 to reach a free M5 track. Three ways to
keep that access inside the cells have been tried on the slice: a designed
tree, the router's guides cut to the cells' outlines (DRT-0218), and routing
keep-outs around the cells, which stalled the detailed router at 756
violations against the cells' edges and still left 52 after 37 passes one
spacing off them (runs/slice_third_route.rst, runs/slice_fourth_route.rst).
These stand as three missed attempts.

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
- `doc/release.rst`: releases 1.2, 1.1 and 1.0, their contents, sign-off and known limits
- `runs/runs.rst`: the table of runs and their records

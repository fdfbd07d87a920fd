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
(doc/release.rst). It gives the third routings of both levels again, byte
for byte. The slice is signed off: its release run gives SIGNOFF PASS. The
engine is not signed off: its release run passes 29 checks, DRC and LVS
included, and fails ir, which stays open as a fault of the sign-off tool.
The project's own checks missed the top's window in flat timing, the slice's
utilization and the clock-net rule.

The committed flow has moved on since the release, and no `make signoff`
from a clean checkout has run on it yet. It balances the engine's slice taps
after routing, stitches the scan chains of both levels again by clock leaf
once the tree is built, builds the slice's tree without dummy loads, and
reads the clock pin slew at TT in the repair stage. Its runs so far are the
slice's fourth routing and the engine's sixth, each started from the placed
database of release 1.0 (runs/slice_fourth_route.rst,
runs/engine_sixth_route.rst). On them every own check passes but the
clock-net rule, and the sign-off runs (the engine's without DRC) fail only
what compares them with release 1.0 (record, and levels through it) and ir.
DRC at the engine, the hand-off views and their check were not run on them.
The picture above is release 1.0's engine.

## Targets and results

The release column comes from release 1.0 (commit `5a247cd`,
doc/release.rst), whose databases are the third routings. The last column
comes from the slice's fourth and the engine's sixth routing (flow of commit
`1212afa`), each measured by a sign-off run (the engine's without DRC) and the
own checks named. Timing on the SRAM macros rests on their typical-only
Liberty with a 10% derate and is an estimate.

| target | specification | release 1.0 | fourth slice and sixth engine routing | measured by |
|---|---|---|---|---|
| core clock, slice | 943 ps at SS with 5% OCV, hold at FF | setup +6.6 ps, hold +1.8 ps | setup +10.5 ps, hold +6.2 ps | sign-off, slack |
| core clock, engine | as above | setup +45.7 ps, hold +3.6 ps | setup +18.7 ps, hold +8.0 ps | sign-off, slack |
| flat timing across the levels | setup at SS, hold at FF | +17.3 ps, +1.8 ps | +14.8 ps, +8.0 ps | make flat-timing |
| clock skew | 100 ps across the hierarchy | 79.1 ps SS, 48.7 ps FF; the top's registers 45.8 ps ahead of the slices' mean against 35 ps: missed | 60.5 ps SS, 39.5 ps FF; slices 23.9 ps ahead (25), top 26.0 ps ahead (35): every window met | make flat-timing; doc/clocking.rst |
| AES-128 throughput | 13.5 Gb/s per slice | 13.558 Gb/s per slice (81.3 Gb/s, 6 slices) | the same | engine bench, workload_aes128 |
| AES-256 throughput | 9.64 Gb/s per slice | 9.681 Gb/s per slice (58.1 Gb/s) | the same | engine bench, workload_aes256 |
| 64-byte frames at line rate | no loss, no backpressure | 149.3 Mpps, no backpressure | the same | engine bench, small_packets |
| cells | about 206,000 in all (estimate) | 65,262 logic cells per routed slice and 41,297 at the top, about 433,000 at six slices | 58,485 per slice and 38,162 at the top, about 389,000 at six slices | scripts/vt_mix.py |
| SLVT share | at most 25% of cells | slice 0%, engine 0.04% | slice 0%, engine 0.01% | scripts/vt_mix.py |
| scan chains | at most 500 flops | slice 23 chains of 442 and 443 flops; 157 at the engine's ports, all shifting intact | the same lengths, stitched by clock leaf; 157 of 157 shift intact | scripts/scan_shift_sim.py |
| slice utilization | 56% | 57.48%: missed | 55.77% | scripts/utilization.tcl |
| outline | 2:1 landscape, two rows, spine between | slice 209.088 x 141.632 um, engine 663.264 x 331.264 um (2.00:1), within the outline goals | the same | floorplan stage, sign-off goals |
| hold buffers | under 10% of cell area | slice 7.18% (9,452), engine 6.02% (5,671) | slice 2.44% (3,046), engine 2.80% (2,549) | scripts/hold_buffer_area.tcl |
| static IR drop | 0.5% in the slice, 1.5% at the top, 2% in all | slice 0.377% and 0.377%; top 1.41% and 0.90% with each slice's current spread over 8 x 8 tiles; both levels at the worst slice 1.79% and 1.28%; the sign-off tool's check reads 4.99% and 5.17% (its fault, see below) | slice 0.384% and 0.381%; top 1.41% and 0.90%, both levels 1.79% and 1.28% (sixth routing with the slice's fourth); the tool 4.98% and 5.15% | sign-off ir; make ir-hierarchy |
| port registers | within 47 ps of the mean clock | met at both levels | met at both levels | sign-off, clocks |
| clock pin slew | 60 ps at TT (the sign-off tool's bar on ASAP7) | 54.5 ps | 57.7 ps (60.03 ps before the repair stage read TT) | sign-off, clocks |
| manufacturability rules | zero exceptions per level | clock nets: slice 17,220, engine 1,892; padding and reserved tracks: 0 | clock nets: slice 4,124, engine 1,876; padding and reserved tracks: 0 | scripts/rule_reports.tcl |
| four-state reset check | no control output unknown after reset | 0 unknown in 200 cycles | the same (RTL) | scripts/four_state_sim.py |
| coverage | 90% of lines and branches | slice 99.1% and 99.1%, engine 99.4% and 99.3% | the same | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface and design review, with a second review
of the clock distribution; Murphi models of the flow protocol and the context
pipeline; the Python reference model; the full RTL at six slices; both
self-checking benches (12 runs each, all passing, 99% line and branch
coverage); mutants at both levels (the four survivors at the slice change no
output that the interface fixes, see doc/verification.rst). The slice of
release 1.0 is signed off. Release 1.0 is made and recorded
(doc/release.rst).

The hand-off views are built by `make handoff`: abstracts that leave the
reserved M6 and M7 tracks open, with a check of the openings against the
routed layout, Liberty at SS, TT and FF written one corner a session, netlist,
SPEF and SDC. doc/integration.rst is written for chip integration, with the
figures of release 1.0. The views carry no derate: compared with the routed
engine at its ports, they read up to 49.5 ps more slack (hold at
`m_axis_tready`, SS), which the notes state as margins for the NIC.
`make ir-hierarchy` adds each slice's own worst drop to the top's worst node
on it and judges the sum against the specification's 2% per rail.

Open at the engine: the IR check stays a fault of the sign-off tool, which
puts each slice's current on its centre line (4.99% and 5.17% in release
1.0, 4.98% and 5.15% on the sixth routing); the project's own check spreads
it over the slice and passes. The top's window in flat timing, missed in
release 1.0, is met by the committed flow on the fifth and sixth routings.
The credit registers behind `m_axis_tready` still stand 270 um from the pin
(review K1); on the sixth routing's first attempt that path kept -25.4 ps
after the repair at global routing, and the attempt that went on met it
(+5.7 ps there).

Open at both levels: the clock-net rule. Removing the dummy loads from the
slice's tree took its exceptions from 17,220 to 4,124. What is left, there
and in the engine's 1,876, is pin access: the router leaves a tree buffer or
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
- `doc/release.rst`: release 1.0, its contents, sign-off and known limits
- `runs/runs.rst`: the table of runs and their records

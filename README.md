# Mangaba-TLSRX

Mangaba-TLSRX is the inline TLS 1.2 and TLS 1.3 receive record engine of a
2x100GbE NIC. It decrypts and authenticates AES-128-GCM and AES-256-GCM
records in the receive path, one engine per port, on ASAP7 at 1.06 GHz. The
engine (`tlsrx_engine`) holds six identical flow slices (`tlsrx_slice`, 64
resident flows each, hardened once) in two rows of three, with the shared
parser, header search, steer and merge on a spine between the rows.

![The routed engine of commit 2fda3f7: six slices (grey) in two rows, the top logic on the spine by unit](runs/tlsrx_engine_routed.png)

The figures below come from a development run of commit `2fda3f7`, built by
`make` from a clean clone and judged with the sign-off configuration of
commit `e6ca9e9`, which differs from `2fda3f7` only in that configuration,
the pending list and runs/signoff.csv (runs/scan_enable_and_block_clocks.rst).
In that run the slice is signed off (SIGNOFF PASS). The engine's verdict is
SIGNOFF OPEN: 28 checks passed, DRC, LVS, slack in both modes, crossings
and clocks among them, and only ir fails, a fault of the sign-off tool
listed in signoff/pending (below), so the engine is not signed off.
The project's own checks all pass but the clock-net rule at both levels, a
listed miss after five attempts. The layout picture is this run's routed
engine, drawn by scripts/layout_boxes.tcl and scripts/layout_picture.py.

The last release is 1.3, commit `bc83908`, made by one
`make -j2 signoff SIGNOFF_FLAGS=--release` from a clean checkout
(doc/release.rst). A first release run of later code (commit `2a21e05`,
runs/release_1_4_run.rst) made no release. Since release 1.3, mode shift
times `scan_en` as data at both levels, the top stitches 20 chains of at
most 442 flops (158 scan ports, 157 before), the clock-net rule judges the
nets into the slices' clock pins, the clock tree's pins carry via stacks to
M5, and the Liberty views carry each level's derate.

## Targets and results

Figures from the development run of `2fda3f7` (above). Timing on the SRAM
macros rests on their typical-only Liberty with a 10% derate and is an
estimate. Release 1.3's figures are in doc/release.rst.

| target | specification | commit 2fda3f7 | measured by |
|---|---|---|---|
| core clock, slice | 943 ps at SS with 5% OCV, hold at FF | setup +6.0 ps, hold +6.1 ps (mode shift: +7300.4 ps, +6.1 ps) | sign-off, slack |
| core clock, engine | as above | setup +28.4 ps, hold +3.3 ps (mode shift: +6339.5 ps, +3.3 ps) | sign-off, slack |
| flat timing across the levels | setup at SS, hold at FF | +9.1 ps, +3.3 ps (mode shift: +6310.2 ps, +3.3 ps) | make flat-timing |
| scan enable | 425 ps after the edge at the engine, in modes func and shift | timed in mode shift to 8,855 endpoints at the top (13 clock gates, 6 slice pins) and 10,235 in each slice: slice +7302.5 ps and +24.9 ps, engine +6360.3 ps and +9.5 ps | scripts/probes/scan_enable/timed.tcl; sign-off, slack |
| clock skew | 100 ps across the hierarchy | 60.4 ps at SS, 40.5 ps at FF; the top's registers 25.8 ps ahead of the slices' mean and 16.6 ps behind at SS (35 and 20 allowed), 13.1 and 16.8 ps at FF; the slices' registers 24.7 ps ahead (25) | make flat-timing; doc/clocking.rst |
| AES-128 throughput | 13.5 Gb/s per slice | 13.556 Gb/s per slice (81.3 Gb/s, 6 slices, with each slice's packets spaced out as in turn over the slices; about 34 Gb/s with two frames in a row to each slice) | engine bench, workload_aes128 |
| AES-256 throughput | 9.64 Gb/s per slice | 9.681 Gb/s per slice (58.1 Gb/s, packets in turn over the slices; 28 to 29 Gb/s on average with a random flow per frame) | engine bench, workload_aes256 |
| 64-byte frames at line rate | no loss, no backpressure | 149.3 Mpps, no backpressure | engine bench, small_packets |
| cells | about 206,000 in all (estimate) | 58,110 placed cells per slice and 38,511 at the top, about 387,000 at six slices | sign-off figures |
| SLVT share | at most 25% of cells | slice 0.00%, engine 0.05% | scripts/vt_mix.py |
| scan chains | at most 450 flops a chain at each level, under the 500-flop limit | slice 23 chains of 442 and 443 flops, top 20 chains of 441 and 442; all 158 chains at the engine's ports shift intact | scripts/scan_chain_plan.py; scripts/scan_shift_sim.py |
| slice utilization | 56% | 55.55% | scripts/utilization.tcl |
| outline | 2:1 landscape, two rows, spine between | slice 209.088 x 141.632 um, engine 663.264 x 331.264 um (2.00:1) | floorplan stage, sign-off goals |
| hold buffers | under 10% of cell area | slice 2.37%, engine 2.78% | scripts/hold_buffer_area.tcl |
| static IR drop | 0.5% in the slice, 1.5% at the top, 2% in all | slice 0.420%; top 1.40% and 0.89% with each slice's current spread over 8 x 8 tiles; both levels at the worst slice 1.82% and 1.31%; the sign-off tool's check reads 4.97% and 5.14% (its fault, see below) | sign-off ir; make ir-hierarchy |
| port registers | within 47 ps of the mean clock | slice 23.8 ps, engine 30.4 ps | sign-off, clocks |
| clock pin slew | 60 ps at TT (the sign-off tool's bar on ASAP7) | slice 38.4 ps, engine 48.7 ps | sign-off, clocks |
| manufacturability rules | zero exceptions per level | clock nets: slice 530, engine 173 (missed); padding and reserved tracks: 0 | scripts/rule_reports.tcl |
| four-state reset check | no control output unknown after reset | 0 unknown in 200 cycles | scripts/four_state_sim.py |
| coverage | 90% of lines and branches | slice 99.1% and 99.1%, engine 99.4% and 99.3% | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface and design review, with a second review
of the clock distribution; Murphi models of the flow protocol and the context
pipeline; the Python reference model; the full RTL at six slices; both
self-checking benches (12 runs each, all passing, 99% line and branch
coverage); mutants at both levels (the four survivors at the slice change no
output that the interface fixes, see doc/verification.rst). The slice is
signed off in releases 1.0 to 1.3 and in the development run of `2fda3f7`.
Every flat-timing window is met in that run. Releases 1.0 to 1.3 are
recorded in doc/release.rst.

The hand-off views are built by `make handoff`: abstracts that leave the
reserved M6 and M7 tracks open, with a check of the openings against the
routed layout, Liberty at SS, TT and FF written one corner a session, netlist,
SPEF and SDC, and each level's clock latency by pin slew. The Liberty views
carry each level's own derate in their arcs (runs/view_derate.rst) and keep
the setup and hold arcs of `scan_en`. In the development run of `2fda3f7`
they read from 13.8 ps less to 4.9 ps more slack than the routed levels at
every port, corner and check of mode func, and `make view-timing` holds them
to 5 ps more and 20 ps less. That comparison times mode func only, where
`scan_en` is held low, so the views' `scan_en` arcs are not compared with
the level. A top times the views with no late derate and the early derate
that each view states (the engine's SDCs do so for the slices).
doc/integration.rst, the notes for chip integration, is generated by
`make integration-doc` from its template (doc/integration.rst.in) and the
figures of a release's build. It holds release 1.3's, with 157 scan ports,
19 top chains of 465 and 466 flops, `scan_en` held high in mode shift and
underated views; the notes of the next release come from this code.

Open at the engine: the IR check, a fault of the sign-off tool, which puts
each slice's current on its centre line (4.99% and 5.17% in release 1.0,
4.98% and 5.15% in releases 1.1 to 1.3, 4.97% and 5.14% in the development
run of `2fda3f7`); the project's own check (`make ir-hierarchy`) spreads it
over the slice and passes. The engine's hold slack is thinner than in
release 1.3 (+3.3 ps against +6.6 ps); the cause was not looked into.

Open at both levels: the clock-net rule (slice 530 pieces, engine 173 in the
development run of `2fda3f7`; 4,124 and 2,070 in release 1.3), steps on M2
to M4 where the detailed router leaves M5 beside another clock net or stack
that holds the M5 track, and four pins without a stack. Four attempts
missed it: a designed tree, guides cut to the cells' outlines (DRT-0218),
routing keep-outs around the cells (runs/slice_third_route.rst,
runs/slice_fourth_route.rst), and guides cut to the cell rows on a one-row
gcell grid (runs/slice_clock_access.rst). The fifth is in the flow
(runs/slice_clock_stacks.rst, runs/clock_stack_rules.rst): every upper
clock pin, the drivers of the nets into the slices' clock pins included,
gets a via stack to M5 inside its cell, clear of the router's end-of-line
and corner rules; a cell without room moves along its row; M6 keeps the
capacity that the reserved tracks took twice at global routing; and the
clock nets' guides hold both M5 and M6.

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
four-state simulation, flat timing and skew across the hierarchy, the
top's static IR drop with each slice's current spread over its area, and the
timing views against the routed levels). Both take hours.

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
- `doc/release.rst`: releases 1.0 to 1.3, their contents, sign-off and known limits
- `runs/runs.rst`: the table of runs and their records

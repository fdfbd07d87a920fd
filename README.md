# Mangaba-TLSRX

Mangaba-TLSRX is the inline TLS 1.2 and TLS 1.3 receive record engine of a
2x100GbE NIC. It decrypts and authenticates AES-128-GCM and AES-256-GCM
records in the receive path, one engine per port, on ASAP7 at 1.06 GHz. The
engine (`tlsrx_engine`) holds six identical flow slices (`tlsrx_slice`, 64
resident flows each, hardened once) in two rows of three, with the shared
parser, header search, steer and merge on a spine between the rows.

![The routed engine: six slices (grey) in two rows, the top logic on the spine by unit](runs/tlsrx_engine_routed.png)

The design is not signed off. The RTL is frozen. Both levels are routed to
GDS with no violation left by the detailed router: the slice on its final
netlist, the engine top on early views of the slice (from the slice's clock
tree database) with the routed slice's GDS in its six places. The slice's full
sign-off run is open on the misses listed below; the engine's first full run
was still going at this commit.

## Targets and results

Figures come from commit `8078584` (RTL frozen at `cf3c05d`, flow and
vectors) unless a row says otherwise. The slice figures come from its routed
database and the sign-off tool's full run on it (`signoff run
signoff/tlsrx_slice.toml`); the engine's come from its routing on early slice
views (runs/engine_first_route.rst). Timing on the SRAM macros rests on their
typical-only Liberty with a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS with 5% OCV, hold at FF | setup -25.8 ps (19 of 21,834 endpoints), hold -6.6 ps (22 endpoints), routed and extracted | slice sign-off run, slack |
| core clock, engine | as above | setup -3.9 ps at SS (5 endpoints), hold -66.0 ps at FF (970 endpoints, inside the top, no post-route repair yet); flat over both levels the same hold, and setup -25.8 ps (the slice's own misses) | engine sign-off run, slack; scripts/flat_timing.tcl |
| AES-128 throughput | 13.5 Gb/s per slice | 13.556 Gb/s per slice (81.3 Gb/s, 6 slices) | engine bench, workload_aes128 |
| AES-256 throughput | 9.64 Gb/s per slice | 9.681 Gb/s per slice (58.1 Gb/s) | engine bench, workload_aes256 |
| 64-byte frames at line rate | no loss, no backpressure | 149.3 Mpps, no backpressure | engine bench, small_packets |
| cells | about 206,000 in all (estimate) | 61,266 logic cells per routed slice and 45,642 at the top, about 413,000 at six slices | scripts/vt_mix.py |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | scripts/vt_mix.py |
| scan chains | at most 500 flops | slice 23 chains of 443 and 444, top 19 of 446 and 447, 157 at the engine's ports; all 157 shift intact through the routed netlists of both levels | scripts/scan_shift_sim.py |
| slice utilization | 56% | 55.87% routed (standard cells, taps and macros over the core) | scripts/utilization.tcl |
| outline | 2:1 landscape, two rows, spine between | slice 209.520 x 141.888 um, engine 664.560 x 331.776 um (2.00:1) | runs/slice_first_route.rst |
| hold buffers | under 10% of cell area | slice 6.01% (7,569); engine 16.05% (14,684, mostly delay cells) | scripts/hold_buffer_area.tcl |
| static IR drop | 0.5% in the slice, 1.5% at the top | slice 0.886% on each rail; engine 11.3% (VDD) and 14.7% (VSS) | sign-off runs, ir |
| clock skew | 100 ps across the hierarchy | 161.5 ps at SS, 131.6 ps at FF (flat, both modes) | scripts/flat_timing.tcl |
| manufacturability rules | zero exceptions per level | clock nets: slice 16,030, engine 6,404 exceptions (pin access stubs on M3 and M4); padding and reserved tracks: 0 at both levels | scripts/rule_reports.tcl |
| four-state reset check | no control output unknown after reset | 0 unknown in 200 cycles | scripts/four_state_sim.py |
| coverage | 90% of lines and branches | slice 99.1% and 99.1%, engine 99.4% and 99.3% | sign-off coverage check |

## What is closed and what is open

Closed: the specification, interface and design review; Murphi models of the
flow protocol and the context pipeline; the Python reference model; the full
RTL at six slices, now frozen; both self-checking benches (12 runs each, all
passing, 99% line and branch coverage); mutants at both levels. The slice is
routed to GDS: its sign-off run passes lock, design, bench, coverage, gate
simulation, equivalence, crossings, placement, macros, grid, antenna (the kit
has no antenna rules), power, parasitics, corners, sdc, constrained,
exceptions and clocks, and structure in a run of that check alone once its
allowed unread and constant pins were listed. Its scan chains shift intact
through the routed netlist.

Open, each in `signoff/pending` with its figure: the slice's setup and hold
misses (no ECO stage yet), 13 shorts between M5 pins on its spine edge and the
supply straps under them (routing, DRC and LVS), 0.886% IR drop against 0.5%,
15 slew misses and unbuffered scan outputs, and the RTL check's unmatched
register names. At the engine: its full sign-off run, a rerun on the final
slice views, hold after routing (-66.0 ps flat, no post-route repair stage
yet), hold cells at 16.05% of the cell area, 144 unlisted crossings, and skew
across the levels (161.5 ps). At both levels the clock-net rule fails on the
router's pin access stubs, and the insertion-delay targets first planned
(150 ps at the east pins, 200 ps in the slice) are not met. So far the engine's run has passed lock, design, bench, coverage, size,
placement, structure, grid, equivalence, macros, routing (no short),
parasitics, corners, power, sdc, constrained, exceptions and rtl. It reads setup -3.9 ps at SS
(5 endpoints) and hold -66.0 ps at FF (970 endpoints, inside the top), 159
slew misses and 90 unbuffered ports, clock-pin slew up to 221 ps on one
column's leaf, the output registers up to 69 ps from the mean clock arrival,
and a static IR drop of 11.3% (VDD) and 14.7% (VSS) against 1.5%, worst
inside two slices; the joins from the top's grid down to the slices' M6
supply wires are the first suspect and have not been examined yet.

## Using it

The project's test command, which `.ci/run` calls:

    make ci

It generates the bench vectors from the reference model, runs the sign-off
tool's lock, design, bench, mutants and coverage checks at both levels,
synthesizes and places the slice, runs the early sign-off checks at both
levels, and checks the floorplan and scan settings. `make model` runs the
Murphi models (outside CI). `make` builds both levels to GDS and gathers the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in
`build/handoff`; `make signoff` then runs the full sign-off at both levels and
the project's own checks on the routed databases (rule reports, hold-buffer
area, Vt mix, utilization, scan shift simulation, four-state simulation and
flat timing across the hierarchy). Both take hours.

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Yosys
with read_slang, Verilator, Icarus Verilog, rumur, and Python 3 with the
`cryptography` package (for the model's self-test).

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, packet formats, status word and outcomes
- `doc/design_review.rst`: the review table
- `doc/slice.rst`, `doc/engine.rst`, `doc/crypto.rst`: how the units are built
- `doc/protocol_models.rst`, `doc/verification.rst`, `doc/verification_bench.rst`: verification
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of runs and their records

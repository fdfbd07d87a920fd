# Mangaba-TLSRX

Mangaba-TLSRX is the inline TLS 1.2 and TLS 1.3 receive record engine of a
2x100GbE NIC. It decrypts and authenticates AES-128-GCM and AES-256-GCM
records in the receive path, one engine per port, on ASAP7 at 1.06 GHz. The
engine (`tlsrx_engine`) holds six identical flow slices (`tlsrx_slice`, 64
resident flows each, hardened once) in two rows of three, with the shared
parser, header search, steer and merge on a spine between the rows.

![The routed engine: six slices (grey) in two rows, the top logic on the spine by unit](runs/tlsrx_engine_routed.png)

The design is not signed off. The RTL is frozen. Both levels are routed to
GDS with no violation left by the detailed router, the engine on the final
views of the slice with the routed slice's GDS in its six places, and both
have had a full sign-off run. The slice's run passes every check but rtl, ir,
electrical and record; the engine's open items are listed below.

## Targets and results

The figures come from the second routing of each level (runs/slice_second_route.rst
and runs/engine_second_route.rst), built with the flow of commit `69b7580` on
the RTL frozen at `cf3c05d` (the records say where the runs differ from it), and from the sign-off tool's full run on each
(`signoff run signoff/LEVEL.toml`) unless a row names another run. Timing on
the SRAM macros rests on their typical-only Liberty with a 10% derate and is
an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS with 5% OCV, hold at FF | met: setup +3.5 ps, hold +4.6 ps | slice sign-off run, slack |
| core clock, engine | as above | setup +13.9 ps at SS; hold -11.6 ps at FF (25 endpoints, slice egress pins into the column merge registers). Flat over both levels: setup -8.6 ps (1 endpoint), hold -16.3 ps (42 endpoints) | engine sign-off run, slack; scripts/flat_timing.tcl |
| AES-128 throughput | 13.5 Gb/s per slice | 13.556 Gb/s per slice (81.3 Gb/s, 6 slices) | engine bench, workload_aes128 |
| AES-256 throughput | 9.64 Gb/s per slice | 9.681 Gb/s per slice (58.1 Gb/s) | engine bench, workload_aes256 |
| 64-byte frames at line rate | no loss, no backpressure | 149.3 Mpps, no backpressure | engine bench, small_packets |
| cells | about 206,000 in all (estimate) | 61,499 logic cells per routed slice and 41,348 at the top, about 410,000 at six slices | scripts/vt_mix.py |
| SLVT share | at most 25% of cells | 0% at both levels (slice 28.7% LVT, top 27.4% LVT, the rest RVT) | scripts/vt_mix.py |
| scan chains | at most 500 flops | slice 23 chains of 443 and 444, top 19 of 446 and 447, 157 at the engine's ports; all 157 shift intact through the routed netlists of both levels | scripts/scan_shift_sim.py |
| slice utilization | 56% | 55.89% routed (standard cells, taps and macros over the core) | scripts/utilization.tcl |
| outline | 2:1 landscape, two rows, spine between | slice 209.520 x 141.888 um, engine 664.560 x 331.776 um (2.00:1) | runs/slice_first_route.rst |
| hold buffers | under 10% of cell area | slice 5.57% (7,016); engine 11.05% (9,651) | scripts/hold_buffer_area.tcl |
| static IR drop | 0.5% in the slice, 1.5% at the top | slice 0.897% (VDD) and 0.821% (VSS); top 1.42% (VDD) and 0.90% (VSS) with each slice's current spread over 8 x 8 tiles, 5.24% and 5.03% in the sign-off tool's check, which puts each slice's current on its centre line | slice sign-off run, ir; scripts/ir_hierarchy.tcl; engine run with `--only ir` |
| clock skew | 100 ps across the hierarchy | 185.9 ps at SS, 112.0 ps at FF (flat, mode func) | scripts/flat_timing.tcl |
| port registers | within the port budgets' mean clock | slice met; engine 7 of 730 up to 81 ps from the mean (the ``m_axis_tready`` credit registers) against 47 ps | sign-off runs, clocks |
| manufacturability rules | zero exceptions per level | clock nets: slice 17,585, engine 6,103 exceptions (pin access stubs on M3 and M4); padding and reserved tracks: 0 at both levels | scripts/rule_reports.tcl |
| four-state reset check | no control output unknown after reset | 0 unknown in 200 cycles | scripts/four_state_sim.py |
| coverage | 90% of lines and branches | slice 99.1% and 99.1%, engine 99.4% and 99.3% | sign-off coverage check |

## What is closed and what is open

Closed: the specification, interface and design review; Murphi models of the
flow protocol and the context pipeline; the Python reference model; the full
RTL at six slices, frozen; both self-checking benches (12 runs each, all
passing, 99% line and branch coverage); mutants at both levels. The slice's
sign-off run passes lock, size, design, bench, coverage, mutants, gate
simulation, equivalence, structure, crossings, placement, macros, grid,
power, parasitics, corners, clocks, sdc, constrained and exceptions, and its
routing, DRC, LVS and slack checks failed only on their own pending rows,
which are now removed. The scan chains of both levels shift intact through
the routed netlists.

Open at the slice, each in `signoff/pending` with its figure: the static IR
drop (0.897% against 0.5%, at the ends of the rows cut by the egress macro's
halo, 5 um from the nearest strap), seven slew misses on long wires from
placement buffers (worst 0.3335 ns against 0.32 ns), the RTL check's
registers without a partner by name (synthesis merged two registers that load
the same word and recoded state machines; equivalence with the synthesized
netlist and gate simulation pass), and the record.

The engine's sign-off run (136 minutes) passes lock, size, design, bench,
coverage, mutants, gate simulation, equivalence, rtl, structure, placement,
macros, grid, routing, power, parasitics, corners, sdc, constrained and
exceptions; crossings, LVS, DRC (456 of the die's 2,278 windows) and goals
(13.556 and 9.681 Gb/s per slice) failed only on their own pending rows, now
removed. Setup is met with +13.9 ps.

Open at the engine: hold after routing (-11.6 ps at FF on 25 endpoints from
the slices' egress pins into the column merge registers, -16.3 ps flat), the
merge's seven credit registers up to 81 ps from the mean clock arrival, three
slew misses, hold cells at 11.05% of the cell area, skew across the levels
(185.9 ps at SS flat), and the levels and record checks, which wait for the
slice's run to pass. The static IR drop at the top is a fault of
the sign-off tool's check: it gives a slice's 72 mW to the solver as one
instance, which puts it on the slice's centre line and reads 5.24%. The
project's own check (`make ir-hierarchy`) spreads each slice's current over
tiles of its supply wires and reads 1.42%, within the top's 1.5%; it stands
in for the tool's check at this level, which stays open with a row that says
so. With the slice's own 0.897% the two levels still exceed 2% together.

At both levels the clock-net rule fails on the router's pin access stubs, and
the insertion-delay targets first planned (150 ps at the east pins, 200 ps in
the slice) are not met. Post-route repair swaps cells only between their L and
R twins, which share a layout, because incremental rerouting on a routed
database swept the whole die and stalled (runs/slice_second_route.rst); hold
misses that need a delay buffer and slew misses that need a larger driver stay
open.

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
area, Vt mix, utilization, scan shift simulation, four-state simulation,
flat timing across the hierarchy, and the top's static IR drop with each
slice's current spread over its area). Both take hours.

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

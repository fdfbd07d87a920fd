# Mangaba-TLSRX

Mangaba-TLSRX is the inline TLS 1.2 and TLS 1.3 receive record engine of a
2x100GbE NIC. It decrypts and authenticates AES-128-GCM and AES-256-GCM
records in the receive path, one engine per port, on ASAP7 at 1.06 GHz. The
engine (`tlsrx_engine`) holds six identical flow slices (`tlsrx_slice`, 64
resident flows each, hardened once) in two rows of three, with the shared
parser, header search, steer and merge on a spine between the rows.

![Engine after placement: six slices (grey) in two rows, the top logic on the spine](runs/tlsrx_engine_placed.png)

The design is not signed off. Both levels are synthesized and placed at the
specification's clock; clock trees, routing, GDS and the full sign-off run are
the next work.

## Targets and results

Figures come from commit `95e2d30` (RTL, flow and vectors) unless a row says otherwise. Timing is placed
timing at SS with ideal clocks, 5% OCV and 28 ps setup uncertainty; it rests
on the SRAMs' typical-only Liberty with a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps; placed worst setup slack no worse than -47 ps | -0.6 ps, TNS -0.6 ps (clean-clone CI run of 95e2d30; +2.4 ps in the flow's own run of the same RTL) | runs/slice_first_placement.rst |
| core clock, engine | as above | +1.0 ps, TNS 0, with the views of the slice run at +2.4 ps | runs/engine_first_placement.rst |
| AES-128 throughput | 13.5 Gb/s per slice | 13.556 Gb/s per slice (81.3 Gb/s, 6 slices) | engine bench, workload_aes128 |
| AES-256 throughput | 9.64 Gb/s per slice | 9.681 Gb/s per slice (58.1 Gb/s) | engine bench, workload_aes256 |
| 64-byte frames at line rate | no loss, no backpressure | 149.3 Mpps, no backpressure | engine bench, small_packets |
| cells | about 206,000 in all (estimate) | 51,771 per slice and 27,411 top after synthesis: about 338,000 at six slices | runs/slice_first_placement.rst |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | synthesis |
| scan chains | at most 500 flops | slice 23 chains of 443 and 444, top 19 chains of 446 and 447 | scripts/check_floorplan.tcl |
| slice utilization | 56% | 53.6% placed, before clock tree and hold repair (outline sized for 56% after them) | runs/slice_first_placement.rst |
| outline | 2:1 landscape, two rows, spine between | 660.672 x 329.728 um (2.00:1), slices 208.224 x 140.864 um | runs/engine_first_placement.rst |
| four-state reset check | no control output unknown after reset | 0 unknown in 200 cycles | scripts/four_state_sim.py |
| hold buffers, IR drop, skew, clock slew | see the specification | open: not built yet (no clock tree) | |
| manufacturability rules | zero exceptions per level | open: needs the routed database | scripts/rule_reports.tcl |

## What is closed and what is open

Closed: the specification, interface and design review; Murphi models of the
flow protocol and the context pipeline; the Python reference model; the full
RTL at six slices; both self-checking benches (12 runs each, all passing);
mutants at both levels; both levels synthesized and placed at 943 ps on the
planned floorplan.

Open (each check of the sign-off tool that cannot pass yet stands in
`signoff/pending` with its reason): clock tree synthesis, routing, GDS and
the hand-off views, the full sign-off run at both levels, coverage and RTL
freeze, the port clock latency of the design review's fourth case, and the
project's own checks that need a routed database (flat timing, skew,
hold-buffer area, IR drop, rule reports, scan shift simulation through every
chain). Of the surviving mutants, eleven were shown by hand to change no
output or only timing; the list is in the verification document.

## Using it

The project's test command, which `.ci/run` calls:

    make ci

It generates the bench vectors from the reference model, runs the sign-off
tool's lock, design, bench and mutants checks at both levels, synthesizes and
places the slice, runs the early sign-off checks at both levels, and checks the
floorplan and scan settings. `make model` runs the Murphi models (outside CI).
`make signoff` runs the full sign-off at both levels.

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

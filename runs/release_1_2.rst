Release 1.2 run
===============

One ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``b834ed9``, from 23:39 to 05:05 (5 h 26 min) on eight threads a level
(doc/release.rst, Release 1.2). Lines from the sign-off runs and the
project's own checks::

    figures: bench_slice_aes128_gbps=13.558 bench_slice_aes256_gbps=9.681 synth_cells=51501 die_area_um2=29614 core_area_um2=29469 cell_area_um2=9001.6 ...
    SIGNOFF PASS tlsrx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 221 s
    PASS  clocks       10 of 10 items passed, 1073 s
    FAIL  ir           0 of 2 items passed, 1256 s
            fail drop/VDD: 4.9781 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384) [open: tool: ...]
            fail drop/VSS: 5.1507 % (at most 1.5), 36.1 mV at gen_slice[2].u_slice (331.632, 260.512) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 4576 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    FAIL  record       20 of 21 items passed, 0 s
            fail timed_endpoints: 41919, recorded as 40493 (within 810)
    SIGNOFF FAIL tlsrx_engine (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults
    PASS hold_buffer_area: 2.44% of cell area (limit 10%)
    PASS hold_buffer_area: 2.72% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.00% of cells (limit 25%)
    PASS vt_mix: SLVT 0.03% of cells (limit 25%)
    PASS utilization: 55.77% (specification 56%)
    FAIL rule_reports: tlsrx_slice: clock nets 4124, padding 0, reserved tracks 0 exceptions
    FAIL rule_reports: tlsrx_engine: clock nets 2070, padding 0, reserved tracks 0 exceptions
    PASS scan_shift_sim: 157 of 157 chains shift intact, each over at least 65 bits
    PASS four_state_sim: 0 unknown control outputs in 200 cycles after a 16-cycle reset, 6 input beats taken, 6 output beats checked (RTL)
    flat func SS:
    PASS setup: worst slack 19.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 58.9 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 639.2 ps: 24.2 ps ahead (at most 25), 34.7 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 639.2 ps: 21.3 ps ahead (at most 35), 23.5 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 5.0 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 52.0 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 418.6 ps: 21.7 ps ahead (at most 25), 30.3 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 418.6 ps: 18.8 ps ahead (at most 35), 20.3 ps behind (at most 20)
    (shift SS and shift FF: the same windows; shift setup +8631.0 ps, hold +5.0 ps)
    IR VDD 1.41 % (at most 1.5)
    IR VSS 0.91 % (at most 1.5)
    IR VDD both levels 1.79 % at the worst slice (at most 2.0)
    IR VSS both levels 1.28 % at the worst slice (at most 2.0)
    PASS abstract_tracks: build/tlsrx_slice/tlsrx_slice.lef opens exactly the reserved tracks of build/tlsrx_slice/final.def
    PASS abstract_tracks: build/tlsrx_engine/tlsrx_engine.lef opens exactly the reserved tracks of build/tlsrx_engine/final.def
    (make view-timing, run on the same build after the release run: all six views pass)
    view_timing: tlsrx_slice SS: largest difference +31.55 ps (ing_data[32] hold) over 1730 port checks, limit 60.0 ps
    view_timing: tlsrx_engine SS: largest difference +51.04 ps (s_axis_tuser[32] hold) over 1621 port checks, limit 60.0 ps
    view_timing: tlsrx_engine TT: largest difference +37.69 ps (s_axis_tuser[32] hold) over 1621 port checks, limit 60.0 ps
    view_timing: tlsrx_engine FF: largest difference +29.67 ps (s_axis_tuser[32] hold) over 1621 port checks, limit 60.0 ps

The slice's DEF, netlist, abstract and Liberty views are byte for byte those
of release 1.1, and so of its fourth routing. The engine's placement, DEF
and netlist are byte for byte those of the split-leaf run's placement and of
the second run of the trunk balance by level (runs: Trunk balance by level,
register taps set against the slices), which ran the same flow on four
threads. Its repair stage::

    trunk balance: column level, taps before slices_0 394.5, slices_1 433.7, slices_2 392.5
    trunk balance: column level, taps after: slices_0 417.6, slices_1 417.2, slices_2 417.4
    trunk balance: east_end      3387 registers, mean  +13.1 ps,   -0.2 to  +30.1 ps before;   +3.5 ps,   -9.9 to  +20.4 ps after
    eco_insert: 1 delay cells inserted, 0 endpoints left
    worst slack max 23.7
    worst slack min 5.4

The record check failed because ``runs/signoff.csv`` still held release
1.1's figures: the registered credit's extra output queue entry brought the
timed endpoints from 40,493 to 41,919. The CSV now holds this release's
figures from both sign-off runs. The windows that flat timing misses come
from one output queue entry's tree at SS and from column 1's registers at
FF; the repair stage's single-tree trim and its balance at both corners,
committed after this release, met every window on the same routed database
(that record, third and fourth runs).

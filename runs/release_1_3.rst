Release 1.3 run
===============

One ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``bc83908``, from 06:11 to 11:10 (4 h 59 min) on eight threads a level
(doc/release.rst, Release 1.3). Lines from the sign-off runs and the
project's own checks::

    PASS  slack        36 of 36 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  drc          3 of 3 items passed, 1184 s
            note: the deck ran on 63 of the die's 315 windows; --seed draws others
    PASS  clocks       10 of 10 items passed, 1223 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tlsrx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 186 s
    PASS  clocks       10 of 10 items passed, 993 s
    FAIL  ir           0 of 2 items passed, 1180 s
            fail drop/VDD: 4.9781 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384) [open: tool: ...]
            fail drop/VSS: 5.1507 % (at most 1.5), 36.1 mV at gen_slice[2].u_slice (331.632, 260.512) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1866 s
    PASS  drc          3 of 3 items passed, 4621 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL tlsrx_engine (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    PASS hold_buffer_area: 2.44% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.00% of cells (limit 25%)
    FAIL rule_reports: tlsrx_slice: clock nets 4124, padding 0, reserved tracks 0 exceptions
    PASS hold_buffer_area: 2.72% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.04% of cells (limit 25%)
    PASS utilization: 55.77% (specification 56%)
    FAIL rule_reports: tlsrx_engine: clock nets 2070, padding 0, reserved tracks 0 exceptions
    PASS four_state_sim: 0 unknown control outputs in 200 cycles after a 16-cycle reset, 6 input beats taken, 6 output beats checked (RTL)
    PASS setup: worst slack 19.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS tlsrx_slice registers against the slices' mean of 639.2 ps: 24.2 ps ahead (at most 25), 34.7 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 639.2 ps: 21.3 ps ahead (at most 35), 16.9 ps behind (at most 20)
    PASS hold: worst slack 6.6 ps, TNS 0.0 ps, 0 violating endpoints
    PASS tlsrx_slice registers against the slices' mean of 418.6 ps: 21.7 ps ahead (at most 25), 30.3 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 418.6 ps: 18.8 ps ahead (at most 35), 16.6 ps behind (at most 20)
    PASS scan_shift_sim: 157 of 157 chains shift intact, each over at least 65 bits
    PASS setup: worst slack 8626.2 ps, TNS 0.0 ps, 0 violating endpoints
    PASS tlsrx_slice registers against the slices' mean of 639.2 ps: 24.2 ps ahead (at most 25), 34.7 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 639.2 ps: 21.3 ps ahead (at most 35), 16.9 ps behind (at most 20)
    PASS hold: worst slack 6.6 ps, TNS 0.0 ps, 0 violating endpoints
    PASS tlsrx_slice registers against the slices' mean of 418.6 ps: 21.7 ps ahead (at most 25), 30.3 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 418.6 ps: 18.8 ps ahead (at most 35), 16.6 ps behind (at most 20)
    IR VDD 1.41 % (at most 1.5)
    IR VSS 0.93 % (at most 1.5)
    IR VDD both levels 1.79 % at the worst slice (at most 2.0)
    IR VSS both levels 1.28 % at the worst slice (at most 2.0)

The flat timing lines stand in the order mode func at SS and FF, then mode
shift at SS and FF. The engine's routed database before the repair stage
(``5_2_route.odb``) has the same checksum as release 1.2's, and its final
DEF and netlist the same as the fourth run of runs: Trunk balance by level.

Release 1.0 run
===============

One ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``5a247cd``, from 02:33 to 08:10 (5 h 36 min), with the slice's sign-off run
repeated after the vectors were made (doc/release.rst, Sign-off). Lines from
the sign-off runs, the project's own checks and ``make view-timing`` on the
same build::

    figures: bench_slice_aes128_gbps=13.558 bench_slice_aes256_gbps=9.681 synth_cells=51501 die_area_um2=29614 core_area_um2=29469 cell_area_um2=9506 
    SIGNOFF PASS tlsrx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  ir           0 of 2 items passed, 1280 s
            fail drop/VDD: 4.994 % (at most 1.5), 35 mV at gen_slice[4].u_slice (548.64, 260.384) [open: tool: the
            fail drop/VSS: 5.1683 % (at most 1.5), 36.2 mV at gen_slice[2].u_slice (331.632, 260.512) [open: tool:
    PASS  lvs          7 of 7 items passed, 2302 s
    PASS  drc          3 of 3 items passed, 6382 s
    SIGNOFF FAIL tlsrx_engine (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, f
    PASS hold_buffer_area: 6.02% of cell area (limit 10%)
    PASS hold_buffer_area: 7.18% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.04% of cells (limit 25%)
    PASS vt_mix: SLVT 0.00% of cells (limit 25%)
    FAIL utilization: 57.48% (specification 56%)
    FAIL rule_reports: tlsrx_slice: clock nets 17220, padding 0, reserved tracks 0 exceptions
    FAIL rule_reports: tlsrx_engine: clock nets 1892, padding 0, reserved tracks 0 exceptions
    PASS scan_shift_sim: 157 of 157 chains shift intact, each over at least 65 bits
    PASS four_state_sim: 0 unknown control outputs in 200 cycles after a 16-cycle reset, 6 input beats taken, 6 output beats checked (RTL)
    PASS setup: worst slack 17.3 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 79.1 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 625.0 ps: 24.1 ps ahead (at most 25), 33.3 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 625.0 ps: 45.8 ps ahead (at most 35), 9.2 ps behind (at most 20)
    PASS hold: worst slack 1.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 48.7 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 410.5 ps: 17.0 ps ahead (at most 25), 20.3 ps behind (at most 45)
    PASS tlsrx_engine registers against the slices' mean of 410.5 ps: 28.4 ps ahead (at most 35), 9.0 ps behind (at most 20)
    IR VDD 1.41 % (at most 1.5)
    IR VSS 0.90 % (at most 1.5)
    IR VDD both levels 1.79 % at the worst slice (at most 2.0)
    IR VSS both levels 1.28 % at the worst slice (at most 2.0)
    PASS abstract_tracks: build/tlsrx_engine/tlsrx_engine.lef opens exactly the reserved tracks of build/tlsrx_engine/final.
    PASS abstract_tracks: build/tlsrx_slice/tlsrx_slice.lef opens exactly the reserved tracks of build/tlsrx_slice/final.def
    PASS view_timing: tlsrx_engine FF: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_engine SS: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_engine TT: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_slice FF: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_slice SS: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_slice TT: the view agrees with the routed level within 60.0 ps

The slice's DEF, netlist, abstract and Liberty views, and the engine's routed
database, DEF, netlist, abstract and Liberty views, are byte for byte those of
the third routings.

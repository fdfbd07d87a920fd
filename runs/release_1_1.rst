Release 1.1 run
===============

One ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``eb36446``, from 15:23 to 20:37 (5 h 13 min) on eight threads a level
(doc/release.rst, Release 1.1). Lines from the sign-off runs and the
project's own checks::

    figures: bench_slice_aes128_gbps=13.558 bench_slice_aes256_gbps=9.681 synth_cells=51501 die_area_um2=29614 core_area_um2=29469 cell_area_um2
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tlsrx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  clocks       8 of 10 items passed, 1253 s
            fail slew/func/TT: 91.443 ps (at most 60), gen_column[1].u_column.merge_data_out[246]$_DFF_P_/CLK; 1 of 8480 pins over
            fail slew/shift/TT: 91.443 ps (at most 60), gen_column[1].u_column.merge_data_out[246]$_DFF_P_/CLK; 1 of 8480 pins over
    FAIL  ir           0 of 2 items passed, 1434 s
            fail drop/VDD: 4.9781 % (at most 1.5), 34.8 mV at gen_slice[4].u_slice (548.64, 260.384) [open: tool: ...]
            fail drop/VSS: 5.1516 % (at most 1.5), 36.1 mV at gen_slice[2].u_slice (331.632, 260.512) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 2092 s
    PASS  drc          3 of 3 items passed, 5078 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL tlsrx_engine (not signed off): 28 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults
    PASS abstract_tracks: build/tlsrx_slice/tlsrx_slice.lef opens exactly the reserved tracks of build/tlsrx_slice/final.def
    PASS abstract_tracks: build/tlsrx_engine/tlsrx_engine.lef opens exactly the reserved tracks of build/tlsrx_engine/final.def
    PASS hold_buffer_area: 2.44% of cell area (limit 10%)
    PASS hold_buffer_area: 2.64% of cell area (limit 10%)
    PASS vt_mix: SLVT 0.00% of cells (limit 25%)
    PASS vt_mix: SLVT 0.01% of cells (limit 25%)
    PASS utilization: 55.77% (specification 56%)
    FAIL rule_reports: tlsrx_slice: clock nets 4124, padding 0, reserved tracks 0 exceptions
    FAIL rule_reports: tlsrx_engine: clock nets 1868, padding 0, reserved tracks 0 exceptions
    PASS scan_shift_sim: 157 of 157 chains shift intact, each over at least 65 bits
    PASS four_state_sim: 0 unknown control outputs in 200 cycles after a 16-cycle reset, 6 input beats taken, 6 output beats checked (RTL)
    flat func SS:
    PASS setup: worst slack 1.5 ps, TNS 0.0 ps, 0 violating endpoints
      earliest   582.0 ps at u_receive.beat_data[135]$_DFF_P_/CLK
      latest     671.6 ps at gen_slice[3].u_slice/u_egress.u_buffer_high.u_macro/rclk
    PASS clock skew across the levels: 89.5 ps, limit 100 ps
    FAIL tlsrx_slice registers against the slices' mean of 635.1 ps: 26.7 ps ahead (at most 25), 36.5 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 635.1 ps: 53.0 ps ahead (at most 35), 26.5 ps behind (at most 20)
    flat func FF:
    PASS hold: worst slack 8.0 ps, TNS 0.0 ps, 0 violating endpoints
    PASS clock skew across the levels: 64.7 ps, limit 100 ps
    PASS tlsrx_slice registers against the slices' mean of 414.0 ps: 24.0 ps ahead (at most 25), 32.8 ps behind (at most 45)
    FAIL tlsrx_engine registers against the slices' mean of 414.0 ps: 31.9 ps ahead (at most 35), 21.1 ps behind (at most 20)
    (shift SS and shift FF: the same windows; shift setup +8615.1 ps, hold +8.0 ps)
    IR VDD 1.41 % (at most 1.5)
    IR VSS 0.90 % (at most 1.5)
    IR VDD both levels 1.79 % at the worst slice (at most 2.0)
    IR VSS both levels 1.28 % at the worst slice (at most 2.0)
    (make view-timing, run on the same build after the release run:)
    PASS view_timing: tlsrx_slice SS: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_slice TT: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_slice FF: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_engine SS: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_engine TT: the view agrees with the routed level within 60.0 ps
    PASS view_timing: tlsrx_engine FF: the view agrees with the routed level within 60.0 ps
    view_timing: tlsrx_engine SS: largest difference +50.22 ps (m_axis_tready hold) over 1621 port checks, limit 60.0 ps

The slice's DEF, netlist, abstract and Liberty views are byte for byte those
of its fourth routing; its GDS holds the same layout (KLayout's layout
compare) and its SPEF differs only in its date line. The engine was placed
anew (release 1.0's engine placement came from an earlier flow). Its repair
stage after routing::

    trunk balance: taps before slices_0 388.6, slices_1 428.5, slices_2 391.5
    trunk balance: taps after: slices_0 409.7, slices_1 414.4, slices_2 413.6
    eco: worst clock pin slew at TT 92.39 ps, 2 leaf buffers swapped to SL
    eco: 5 hold endpoints under 3 ps and 0 slew violators left for the insertion round
    worst slack max 14.3
    worst slack min 4.4

The leaf behind the slew miss, ``clkbuf_4_13__f_clkfeed_registers_2_out``,
drives nine registers: eight at x = 576 to 594 um beside its buffer and
``gen_column[1].u_column.merge_data_out[246]`` at x = 480 um. ``runs/signoff.csv`` now holds the figures of this release's two sign-off
runs.

name,figure,value
tlsrx_engine,aes128_gbps_per_slice,13.556
tlsrx_engine,aes256_gbps_per_slice,9.68067
tlsrx_engine,bench_aes128_gbps,81.336
tlsrx_engine,bench_aes256_gbps,58.084
tlsrx_engine,bench_slices,6
tlsrx_engine,bench_small_packet_mpps,149.29
tlsrx_engine,cell_area_um2,6522.6
tlsrx_engine,core_area_um2,217399
tlsrx_engine,die_area_um2,219715
tlsrx_engine,excepted_endpoints,300
tlsrx_engine,exceptions,7
tlsrx_engine,hold_slack_ns,0.003266
tlsrx_engine,max_delays_ns,10.943
tlsrx_engine,period_ns,0.943
tlsrx_engine,power_mw,450.496
tlsrx_engine,setup_slack_ns,0.028412
tlsrx_engine,synth_cells,27913
tlsrx_engine,timed_endpoints,50775
tlsrx_engine,wire_length_um,821695
tlsrx_slice,bench_slice_aes128_gbps,13.558
tlsrx_slice,bench_slice_aes256_gbps,9.681
tlsrx_slice,cell_area_um2,8936.8
tlsrx_slice,core_area_um2,29468.9
tlsrx_slice,die_area_um2,29613.6
tlsrx_slice,excepted_endpoints,0
tlsrx_slice,exceptions,1
tlsrx_slice,hold_slack_ns,0.006084
tlsrx_slice,period_ns,0.943
tlsrx_slice,power_mw,71.933
tlsrx_slice,setup_slack_ns,0.006027
tlsrx_slice,synth_cells,51501
tlsrx_slice,timed_endpoints,54583
tlsrx_slice,wire_length_um,535618

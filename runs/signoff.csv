name,figure,value
tlsrx_slice,bench_slice_aes128_gbps,13.558
tlsrx_slice,bench_slice_aes256_gbps,9.681
tlsrx_slice,cell_area_um2,9505.99
tlsrx_slice,core_area_um2,29468.9
tlsrx_slice,die_area_um2,29613.6
tlsrx_slice,excepted_endpoints,0
tlsrx_slice,exceptions,2
tlsrx_slice,hold_slack_ns,0.001782
tlsrx_slice,period_ns,0.943
tlsrx_slice,power_mw,72.3207
tlsrx_slice,setup_slack_ns,0.006569
tlsrx_slice,synth_cells,51501
tlsrx_slice,timed_endpoints,44348
tlsrx_slice,wire_length_um,550644

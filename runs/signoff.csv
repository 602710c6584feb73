name,figure,value
brg_vcore,bench_dsi_bytes_per_clk_x100,800
brg_vcore,bench_link_symbols_per_clk_x100,1600
brg_vcore,bench_mbist_cycles,5657
brg_vcore,bench_mbist_done_ns,44065
brg_vcore,bench_mbist_start_ns,2160
brg_vcore,bench_underflows,0
brg_vcore,bench_wuxga2_underflows,0
brg_vcore,cell_area_um2,690388
brg_vcore,core_area_um2,2.39379e+06
brg_vcore,die_area_um2,2.46327e+06
brg_vcore,excepted_endpoints,3084
brg_vcore,exceptions,32
brg_vcore,hold_slack_ns,0.106344
brg_vcore,max_delays_ns,7.4
brg_vcore,period_ns,7.407
brg_vcore,power_mw,28.1112
brg_vcore,setup_slack_ns,0.587208
brg_vcore,synth_cells,27047
brg_vcore,timed_endpoints,35115
brg_vcore,wire_length_um,2.93797e+06

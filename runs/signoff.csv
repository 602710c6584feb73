name,figure,value
brg_vcore,bench_dsi_bytes_per_clk_x100,800
brg_vcore,bench_link_symbols_per_clk_x100,1600
brg_vcore,bench_underflows,0
brg_vcore,bench_wuxga2_underflows,0
brg_vcore,cell_area_um2,652489
brg_vcore,core_area_um2,2.39379e+06
brg_vcore,die_area_um2,2.46327e+06
brg_vcore,excepted_endpoints,2742
brg_vcore,exceptions,28
brg_vcore,hold_slack_ns,0.054232
brg_vcore,max_delays_ns,7.4
brg_vcore,period_ns,7.407
brg_vcore,power_mw,28.3798
brg_vcore,setup_slack_ns,0.586788
brg_vcore,synth_cells,25698
brg_vcore,timed_endpoints,32869
brg_vcore,wire_length_um,2.689e+06

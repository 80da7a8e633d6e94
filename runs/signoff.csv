name,figure,value
lerma_fec,bench_block_cycles,13819
lerma_fec,bench_cycles,70248
lerma_fec,bench_load_latency_cycles,9
lerma_fec,cell_area_um2,772584
lerma_fec,core_area_um2,1.13437e+07
lerma_fec,die_area_um2,1.14862e+07
lerma_fec,excepted_endpoints,10446
lerma_fec,exceptions,6
lerma_fec,hold_slack_ns,-0.168369
lerma_fec,max_delays_ns,69.124
lerma_fec,period_ns,9.708
lerma_fec,power_mw,150.84
lerma_fec,setup_slack_ns,-1.62344
lerma_fec,synth_cells,27455
lerma_fec,timed_endpoints,37052
lerma_fec,wire_length_um,3.71733e+06
lerma_fec-base,bench_block_cycles,13819
lerma_fec-base,bench_cycles,70248
lerma_fec-base,bench_load_latency_cycles,9
lerma_fec-base,cell_area_um2,699547
lerma_fec-base,core_area_um2,1.13437e+07
lerma_fec-base,die_area_um2,1.14862e+07
lerma_fec-base,excepted_endpoints,11660
lerma_fec-base,exceptions,6
lerma_fec-base,hold_slack_ns,0.086121
lerma_fec-base,max_delays_ns,69.124
lerma_fec-base,period_ns,9.708
lerma_fec-base,power_mw,139.634
lerma_fec-base,setup_slack_ns,0.173274
lerma_fec-base,synth_cells,27458
lerma_fec-base,timed_endpoints,44863
lerma_fec-base,wire_length_um,3.60198e+06
lerma_fec-eco,bench_block_cycles,13819
lerma_fec-eco,bench_cycles,70248
lerma_fec-eco,bench_load_latency_cycles,9
lerma_fec-eco,cell_area_um2,699547
lerma_fec-eco,core_area_um2,1.13437e+07
lerma_fec-eco,die_area_um2,1.14862e+07
lerma_fec-eco,excepted_endpoints,11660
lerma_fec-eco,exceptions,6
lerma_fec-eco,hold_slack_ns,0.086121
lerma_fec-eco,max_delays_ns,69.124
lerma_fec-eco,period_ns,9.708
lerma_fec-eco,power_mw,139.041
lerma_fec-eco,setup_slack_ns,0.173274
lerma_fec-eco,synth_cells,27458
lerma_fec-eco,timed_endpoints,44863
lerma_fec-eco,wire_length_um,3.60198e+06
lerma_fec-lowpower,bench_block_cycles,13819
lerma_fec-lowpower,bench_cycles,70248
lerma_fec-lowpower,bench_load_latency_cycles,9
lerma_fec-lowpower,cell_area_um2,698794
lerma_fec-lowpower,core_area_um2,1.13437e+07
lerma_fec-lowpower,die_area_um2,1.14862e+07
lerma_fec-lowpower,excepted_endpoints,11632
lerma_fec-lowpower,exceptions,6
lerma_fec-lowpower,hold_slack_ns,0.061348
lerma_fec-lowpower,max_delays_ns,69.124
lerma_fec-lowpower,period_ns,9.708
lerma_fec-lowpower,power_mw,100.661
lerma_fec-lowpower,setup_slack_ns,0.344775
lerma_fec-lowpower,synth_cells,27458
lerma_fec-lowpower,timed_endpoints,44849
lerma_fec-lowpower,wire_length_um,3.5731e+06
turbo_engine,bench_block_cycles,13819
turbo_engine,bench_cycles,70248
turbo_engine,bench_load_latency_cycles,9
turbo_engine,cell_area_um2,601025
turbo_engine,core_area_um2,1.841e+06
turbo_engine,die_area_um2,1.86337e+06
turbo_engine,excepted_endpoints,470
turbo_engine,exceptions,4
turbo_engine,hold_slack_ns,0.050443
turbo_engine,max_delays_ns,49.708
turbo_engine,period_ns,9.708
turbo_engine,power_mw,30.9761
turbo_engine,setup_slack_ns,0.722273
turbo_engine,synth_cells,22797
turbo_engine,timed_endpoints,21375
turbo_engine,wire_length_um,1.347e+06
turbo_engine-base,bench_block_cycles,13819
turbo_engine-base,bench_cycles,70248
turbo_engine-base,bench_load_latency_cycles,9
turbo_engine-base,cell_area_um2,601722
turbo_engine-base,core_area_um2,1.841e+06
turbo_engine-base,die_area_um2,1.86337e+06
turbo_engine-base,excepted_endpoints,470
turbo_engine-base,exceptions,4
turbo_engine-base,hold_slack_ns,0.038722
turbo_engine-base,max_delays_ns,49.708
turbo_engine-base,period_ns,9.708
turbo_engine-base,power_mw,31.0562
turbo_engine-base,setup_slack_ns,0.681887
turbo_engine-base,synth_cells,22797
turbo_engine-base,timed_endpoints,26524
turbo_engine-base,wire_length_um,1.34053e+06
turbo_engine-eco,bench_block_cycles,13819
turbo_engine-eco,bench_cycles,70248
turbo_engine-eco,bench_load_latency_cycles,9
turbo_engine-eco,cell_area_um2,602729
turbo_engine-eco,core_area_um2,1.841e+06
turbo_engine-eco,die_area_um2,1.86337e+06
turbo_engine-eco,excepted_endpoints,470
turbo_engine-eco,exceptions,4
turbo_engine-eco,hold_slack_ns,0.041008
turbo_engine-eco,max_delays_ns,49.708
turbo_engine-eco,period_ns,9.708
turbo_engine-eco,power_mw,30.9072
turbo_engine-eco,setup_slack_ns,0.677
turbo_engine-eco,synth_cells,22954
turbo_engine-eco,timed_endpoints,26524
turbo_engine-eco,wire_length_um,1.35114e+06
turbo_engine-lowpower,bench_block_cycles,13819
turbo_engine-lowpower,bench_cycles,70248
turbo_engine-lowpower,bench_load_latency_cycles,9
turbo_engine-lowpower,cell_area_um2,549515
turbo_engine-lowpower,core_area_um2,1.841e+06
turbo_engine-lowpower,die_area_um2,1.86337e+06
turbo_engine-lowpower,excepted_endpoints,510
turbo_engine-lowpower,exceptions,4
turbo_engine-lowpower,hold_slack_ns,0.048402
turbo_engine-lowpower,max_delays_ns,49.708
turbo_engine-lowpower,period_ns,9.708
turbo_engine-lowpower,power_mw,21.3124
turbo_engine-lowpower,setup_slack_ns,0.649353
turbo_engine-lowpower,synth_cells,19583
turbo_engine-lowpower,timed_endpoints,26584
turbo_engine-lowpower,wire_length_um,1.27503e+06

name,figure,value
parnaiba_erc,bench_samples_per_cycle,0.8525
parnaiba_erc,cell_area_um2,11242
parnaiba_erc,core_area_um2,40207.3
parnaiba_erc,die_area_um2,42037.1
parnaiba_erc,excepted_endpoints,3854
parnaiba_erc,exceptions,18
parnaiba_erc,hold_slack_ns,0.013441
parnaiba_erc,max_delays_ns,10.889
parnaiba_erc,period_ns,0.889
parnaiba_erc,power_mw,122.744
parnaiba_erc,setup_slack_ns,0.020441
parnaiba_erc,synth_cells,54328
parnaiba_erc,timed_endpoints,68660
parnaiba_erc,wire_length_um,624445
parnaiba_erc_1250,bench_samples_per_cycle,0.8525
parnaiba_erc_1250,cell_area_um2,11331.7
parnaiba_erc_1250,core_area_um2,40207.3
parnaiba_erc_1250,die_area_um2,42037.1
parnaiba_erc_1250,excepted_endpoints,3916
parnaiba_erc_1250,exceptions,18
parnaiba_erc_1250,hold_slack_ns,0.012619
parnaiba_erc_1250,max_delays_ns,10.8
parnaiba_erc_1250,period_ns,0.8
parnaiba_erc_1250,power_mw,137.632
parnaiba_erc_1250,setup_slack_ns,0.019721
parnaiba_erc_1250,synth_cells,56110
parnaiba_erc_1250,timed_endpoints,68784
parnaiba_erc_1250,wire_length_um,628242
parnaiba_erc_1250_compact,bench_samples_per_cycle,0.8525
parnaiba_erc_1250_compact,cell_area_um2,11518.8
parnaiba_erc_1250_compact,core_area_um2,34039.7
parnaiba_erc_1250_compact,die_area_um2,35724.9
parnaiba_erc_1250_compact,energy_per_sample_pj,84.042
parnaiba_erc_1250_compact,excepted_endpoints,3988
parnaiba_erc_1250_compact,exceptions,18
parnaiba_erc_1250_compact,hold_slack_ns,0.013597
parnaiba_erc_1250_compact,max_delays_ns,10.8
parnaiba_erc_1250_compact,period_ns,0.8
parnaiba_erc_1250_compact,power_mw,89.5572
parnaiba_erc_1250_compact,setup_slack_ns,0.019775
parnaiba_erc_1250_compact,synth_cells,58567
parnaiba_erc_1250_compact,timed_endpoints,72956
parnaiba_erc_1250_compact,wire_length_um,593148
parnaiba_erc_1250_eco,bench_samples_per_cycle,0.8525
parnaiba_erc_1250_eco,cell_area_um2,11331.7
parnaiba_erc_1250_eco,core_area_um2,40207.3
parnaiba_erc_1250_eco,die_area_um2,42037.1
parnaiba_erc_1250_eco,excepted_endpoints,3924
parnaiba_erc_1250_eco,exceptions,18
parnaiba_erc_1250_eco,hold_slack_ns,0.013342
parnaiba_erc_1250_eco,max_delays_ns,10.8
parnaiba_erc_1250_eco,period_ns,0.8
parnaiba_erc_1250_eco,power_mw,137.633
parnaiba_erc_1250_eco,setup_slack_ns,0.019935
parnaiba_erc_1250_eco,synth_cells,55876
parnaiba_erc_1250_eco,timed_endpoints,68796
parnaiba_erc_1250_eco,wire_length_um,629250
parnaiba_erc_1250_lp,bench_samples_per_cycle,0.8525
parnaiba_erc_1250_lp,cell_area_um2,12317.7
parnaiba_erc_1250_lp,core_area_um2,40207.3
parnaiba_erc_1250_lp,die_area_um2,42037.1
parnaiba_erc_1250_lp,energy_per_sample_pj,86.3001
parnaiba_erc_1250_lp,excepted_endpoints,3988
parnaiba_erc_1250_lp,exceptions,18
parnaiba_erc_1250_lp,hold_slack_ns,0.013046
parnaiba_erc_1250_lp,max_delays_ns,10.8
parnaiba_erc_1250_lp,period_ns,0.8
parnaiba_erc_1250_lp,power_mw,91.9635
parnaiba_erc_1250_lp,setup_slack_ns,0.016251
parnaiba_erc_1250_lp,synth_cells,58567
parnaiba_erc_1250_lp,timed_endpoints,72956
parnaiba_erc_1250_lp,wire_length_um,672626
parnaiba_erc_1250_w128,bench_samples_per_cycle,0.8764
parnaiba_erc_1250_w128,cell_area_um2,11442.3
parnaiba_erc_1250_w128,core_area_um2,34039.7
parnaiba_erc_1250_w128,die_area_um2,35724.9
parnaiba_erc_1250_w128,energy_per_sample_pj,78.8617
parnaiba_erc_1250_w128,excepted_endpoints,3896
parnaiba_erc_1250_w128,exceptions,18
parnaiba_erc_1250_w128,hold_slack_ns,0.013815
parnaiba_erc_1250_w128,max_delays_ns,10.8
parnaiba_erc_1250_w128,period_ns,0.8
parnaiba_erc_1250_w128,power_mw,86.393
parnaiba_erc_1250_w128,setup_slack_ns,0.005954
parnaiba_erc_1250_w128,synth_cells,58757
parnaiba_erc_1250_w128,timed_endpoints,72248
parnaiba_erc_1250_w128,wire_length_um,547010
parnaiba_erc_1333_w128,bench_samples_per_cycle,0.8746
parnaiba_erc_1333_w128,cell_area_um2,11588.4
parnaiba_erc_1333_w128,core_area_um2,34039.7
parnaiba_erc_1333_w128,die_area_um2,35724.9
parnaiba_erc_1333_w128,energy_per_sample_pj,79.9348
parnaiba_erc_1333_w128,excepted_endpoints,3904
parnaiba_erc_1333_w128,exceptions,18
parnaiba_erc_1333_w128,hold_slack_ns,0.013582
parnaiba_erc_1333_w128,max_delays_ns,10.75
parnaiba_erc_1333_w128,period_ns,0.75
parnaiba_erc_1333_w128,power_mw,93.2147
parnaiba_erc_1333_w128,setup_slack_ns,0.014172
parnaiba_erc_1333_w128,synth_cells,59569
parnaiba_erc_1333_w128,timed_endpoints,72830
parnaiba_erc_1333_w128,wire_length_um,566255
parnaiba_erc_eco,bench_samples_per_cycle,0.8525
parnaiba_erc_eco,cell_area_um2,11241.4
parnaiba_erc_eco,core_area_um2,40207.3
parnaiba_erc_eco,die_area_um2,42037.1
parnaiba_erc_eco,excepted_endpoints,3916
parnaiba_erc_eco,exceptions,18
parnaiba_erc_eco,hold_slack_ns,0.01341
parnaiba_erc_eco,max_delays_ns,10.889
parnaiba_erc_eco,period_ns,0.889
parnaiba_erc_eco,power_mw,122.794
parnaiba_erc_eco,setup_slack_ns,0.020295
parnaiba_erc_eco,synth_cells,55774
parnaiba_erc_eco,timed_endpoints,68784
parnaiba_erc_eco,wire_length_um,627391

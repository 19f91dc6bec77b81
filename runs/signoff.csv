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

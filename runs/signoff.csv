name,figure,value
callanderine_ltm,bench_cycles_per_kpixel,2000
callanderine_ltm,bench_latency_cycles,29731
callanderine_ltm,cell_area_um2,7314.8
callanderine_ltm,core_area_um2,41052.7
callanderine_ltm,die_area_um2,42037.1
callanderine_ltm,excepted_endpoints,0
callanderine_ltm,exceptions,2
callanderine_ltm,hold_slack_ns,0.004394
callanderine_ltm,period_ns,0.941
callanderine_ltm,power_mw,64.8845
callanderine_ltm,setup_slack_ns,0.031083
callanderine_ltm,synth_cells,39732
callanderine_ltm,timed_endpoints,38630
callanderine_ltm,wire_length_um,362393
callanderine_ltm_1188,bench_cycles_per_kpixel,2000
callanderine_ltm_1188,bench_latency_cycles,29731
callanderine_ltm_1188,cell_area_um2,7947.4
callanderine_ltm_1188,core_area_um2,41052.7
callanderine_ltm_1188,die_area_um2,42037.1
callanderine_ltm_1188,excepted_endpoints,0
callanderine_ltm_1188,exceptions,2
callanderine_ltm_1188,hold_slack_ns,0.007453
callanderine_ltm_1188,period_ns,0.842
callanderine_ltm_1188,power_mw,74.3048
callanderine_ltm_1188,setup_slack_ns,0.033972
callanderine_ltm_1188,synth_cells,44923
callanderine_ltm_1188,timed_endpoints,41154
callanderine_ltm_1188,wire_length_um,378490
callanderine_ltm_1188_eco1,bench_cycles_per_kpixel,2000
callanderine_ltm_1188_eco1,bench_latency_cycles,29731
callanderine_ltm_1188_eco1,cell_area_um2,7970.52
callanderine_ltm_1188_eco1,core_area_um2,41052.7
callanderine_ltm_1188_eco1,die_area_um2,42037.1
callanderine_ltm_1188_eco1,excepted_endpoints,0
callanderine_ltm_1188_eco1,exceptions,2
callanderine_ltm_1188_eco1,hold_slack_ns,0.007453
callanderine_ltm_1188_eco1,period_ns,0.842
callanderine_ltm_1188_eco1,power_mw,74.3583
callanderine_ltm_1188_eco1,setup_slack_ns,0.033972
callanderine_ltm_1188_eco1,synth_cells,44616
callanderine_ltm_1188_eco1,timed_endpoints,41242
callanderine_ltm_1188_eco1,wire_length_um,381495
callanderine_ltm_compact,bench_cycles_per_kpixel,2000
callanderine_ltm_compact,bench_latency_cycles,29731
callanderine_ltm_compact,cell_area_um2,7472.86
callanderine_ltm_compact,cell_power_mw,15.4268
callanderine_ltm_compact,core_area_um2,33068
callanderine_ltm_compact,die_area_um2,33952.1
callanderine_ltm_compact,excepted_endpoints,0
callanderine_ltm_compact,exceptions,2
callanderine_ltm_compact,hold_slack_ns,0.006267
callanderine_ltm_compact,period_ns,0.941
callanderine_ltm_compact,power_mw,56.4309
callanderine_ltm_compact,setup_slack_ns,0.028059
callanderine_ltm_compact,synth_cells,36650
callanderine_ltm_compact,timed_endpoints,41220
callanderine_ltm_compact,wire_length_um,362796
callanderine_ltm_compact_spares,bench_cycles_per_kpixel,2000
callanderine_ltm_compact_spares,bench_latency_cycles,29731
callanderine_ltm_compact_spares,cell_area_um2,7752.67
callanderine_ltm_compact_spares,cell_power_mw,15.5148
callanderine_ltm_compact_spares,core_area_um2,33068
callanderine_ltm_compact_spares,die_area_um2,33952.1
callanderine_ltm_compact_spares,excepted_endpoints,0
callanderine_ltm_compact_spares,exceptions,2
callanderine_ltm_compact_spares,hold_slack_ns,0.004774
callanderine_ltm_compact_spares,period_ns,0.941
callanderine_ltm_compact_spares,power_mw,56.5357
callanderine_ltm_compact_spares,setup_slack_ns,0.051794
callanderine_ltm_compact_spares,synth_cells,36592
callanderine_ltm_compact_spares,timed_endpoints,41456
callanderine_ltm_compact_spares,wire_length_um,373580
callanderine_ltm_eco1,bench_cycles_per_kpixel,2000
callanderine_ltm_eco1,bench_latency_cycles,29731
callanderine_ltm_eco1,cell_area_um2,7338.96
callanderine_ltm_eco1,core_area_um2,41052.7
callanderine_ltm_eco1,die_area_um2,42037.1
callanderine_ltm_eco1,excepted_endpoints,0
callanderine_ltm_eco1,exceptions,2
callanderine_ltm_eco1,hold_slack_ns,0.004714
callanderine_ltm_eco1,period_ns,0.941
callanderine_ltm_eco1,power_mw,64.9286
callanderine_ltm_eco1,setup_slack_ns,0.031082
callanderine_ltm_eco1,synth_cells,40313
callanderine_ltm_eco1,timed_endpoints,38718
callanderine_ltm_eco1,wire_length_um,365081
callanderine_ltm_low_power,bench_cycles_per_kpixel,2000
callanderine_ltm_low_power,bench_latency_cycles,29731
callanderine_ltm_low_power,cell_area_um2,7475.97
callanderine_ltm_low_power,cell_power_mw,14.4514
callanderine_ltm_low_power,core_area_um2,41052.7
callanderine_ltm_low_power,die_area_um2,42037.1
callanderine_ltm_low_power,excepted_endpoints,0
callanderine_ltm_low_power,exceptions,2
callanderine_ltm_low_power,hold_slack_ns,0.005714
callanderine_ltm_low_power,period_ns,0.941
callanderine_ltm_low_power,power_mw,55.4932
callanderine_ltm_low_power,setup_slack_ns,0.0414
callanderine_ltm_low_power,synth_cells,36650
callanderine_ltm_low_power,timed_endpoints,41220
callanderine_ltm_low_power,wire_length_um,365682

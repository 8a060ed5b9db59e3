name,figure,value
etretat_hdr,bench_cycles,128216
etretat_hdr,bench_latency_cycles,24
etretat_hdr,bench_pixels_per_clock_pct,100
etretat_hdr,cell_area_um2,1.01957e+06
etretat_hdr,core_area_um2,3.52719e+06
etretat_hdr,die_area_um2,3.72704e+06
etretat_hdr,excepted_endpoints,8
etretat_hdr,exceptions,7
etretat_hdr,hold_slack_ns,0.069145
etretat_hdr,period_ns,8.695
etretat_hdr,power_mw,35.9544
etretat_hdr,setup_slack_ns,1.84218
etretat_hdr,synth_cells,37877
etretat_hdr,timed_endpoints,48359
etretat_hdr,wire_length_um,3.04023e+06
etretat_hdr_140,bench_cycles,128216
etretat_hdr_140,bench_latency_cycles,24
etretat_hdr_140,bench_pixels_per_clock_pct,100
etretat_hdr_140,cell_area_um2,1.01957e+06
etretat_hdr_140,core_area_um2,3.52719e+06
etretat_hdr_140,die_area_um2,3.72704e+06
etretat_hdr_140,excepted_endpoints,8
etretat_hdr_140,exceptions,7
etretat_hdr_140,hold_slack_ns,0.069145
etretat_hdr_140,period_ns,7.142
etretat_hdr_140,power_mw,43.7622
etretat_hdr_140,setup_slack_ns,0.289177
etretat_hdr_140,synth_cells,37877
etretat_hdr_140,timed_endpoints,48359
etretat_hdr_140,wire_length_um,3.04023e+06
etretat_hdr_140_eco,bench_cycles,128216
etretat_hdr_140_eco,bench_latency_cycles,24
etretat_hdr_140_eco,bench_pixels_per_clock_pct,100
etretat_hdr_140_eco,cell_area_um2,1.01053e+06
etretat_hdr_140_eco,core_area_um2,3.52719e+06
etretat_hdr_140_eco,die_area_um2,3.72704e+06
etretat_hdr_140_eco,excepted_endpoints,8
etretat_hdr_140_eco,exceptions,5
etretat_hdr_140_eco,hold_slack_ns,0.08457
etretat_hdr_140_eco,period_ns,7.142
etretat_hdr_140_eco,power_mw,68.2795
etretat_hdr_140_eco,setup_slack_ns,0.369428
etretat_hdr_140_eco,synth_cells,38155
etretat_hdr_140_eco,timed_endpoints,48112
etretat_hdr_140_eco,wire_length_um,2.97183e+06
etretat_hdr_eco,bench_cycles,128216
etretat_hdr_eco,bench_latency_cycles,24
etretat_hdr_eco,bench_pixels_per_clock_pct,100
etretat_hdr_eco,cell_area_um2,1.01053e+06
etretat_hdr_eco,core_area_um2,3.52719e+06
etretat_hdr_eco,die_area_um2,3.72704e+06
etretat_hdr_eco,excepted_endpoints,8
etretat_hdr_eco,exceptions,5
etretat_hdr_eco,hold_slack_ns,0.08457
etretat_hdr_eco,period_ns,8.695
etretat_hdr_eco,power_mw,56.0903
etretat_hdr_eco,setup_slack_ns,1.92243
etretat_hdr_eco,synth_cells,38155
etretat_hdr_eco,timed_endpoints,48112
etretat_hdr_eco,wire_length_um,2.97183e+06
etretat_hdr_xga,bench_cycles,128216
etretat_hdr_xga,bench_latency_cycles,24
etretat_hdr_xga,bench_pixels_per_clock_pct,100
etretat_hdr_xga,cell_area_um2,1.00103e+06
etretat_hdr_xga,core_area_um2,2.97656e+06
etretat_hdr_xga,die_area_um2,3.16037e+06
etretat_hdr_xga,excepted_endpoints,8
etretat_hdr_xga,exceptions,7
etretat_hdr_xga,hold_slack_ns,0.07248
etretat_hdr_xga,period_ns,8.695
etretat_hdr_xga,power_mw,35.2171
etretat_hdr_xga,setup_slack_ns,1.0055
etretat_hdr_xga,synth_cells,37549
etretat_hdr_xga,timed_endpoints,48228
etretat_hdr_xga,wire_length_um,2.96579e+06

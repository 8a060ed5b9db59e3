name,figure,value
etretat_hdr,bench_cycles,128216
etretat_hdr,bench_latency_cycles,24
etretat_hdr,bench_pixels_per_clock_pct,100
etretat_hdr,cell_area_um2,971949
etretat_hdr,core_area_um2,3.52719e+06
etretat_hdr,die_area_um2,3.72704e+06
etretat_hdr,excepted_endpoints,16
etretat_hdr,exceptions,6
etretat_hdr,hold_slack_ns,0.028945
etretat_hdr,period_ns,8.695
etretat_hdr,power_mw,54.7736
etretat_hdr,setup_slack_ns,1.26935
etretat_hdr,synth_cells,37655
etretat_hdr,timed_endpoints,47572
etretat_hdr,wire_length_um,2.96827e+06

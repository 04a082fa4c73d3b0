name,figure,value
gms,bench_crossing_cycles,25
gms,bench_latency_cycles,44
gms,bench_traffic_end_ns,21903
gms,bench_traffic_start_ns,17880
gms,cell_area_um2,8877.22
gms,core_area_um2,18397.4
gms,die_area_um2,18695.8
gms,die_aspect,1.4
gms,excepted_endpoints,240
gms,exceptions,12
gms,hold_slack_ns,0.00178
gms,max_delays_ns,0.998
gms,period_ns,0.998
gms,power_mw,29.2759
gms,setup_slack_ns,0.038013
gms,synth_cells,65461
gms,timed_endpoints,45673
gms,wire_length_um,380165
gms_mask,bench_crossing_cycles,25
gms_mask,bench_latency_cycles,44
gms_mask,bench_traffic_end_ns,21903
gms_mask,bench_traffic_start_ns,17880
gms_mask,cell_area_um2,8864.48
gms_mask,core_area_um2,18397.4
gms_mask,die_area_um2,18695.8
gms_mask,die_aspect,1.4
gms_mask,excepted_endpoints,240
gms_mask,exceptions,12
gms_mask,hold_slack_ns,0.002579
gms_mask,max_delays_ns,0.998
gms_mask,period_ns,0.998
gms_mask,power_mw,29.3899
gms_mask,setup_slack_ns,0.005518
gms_mask,synth_cells,66004
gms_mask,timed_endpoints,45641
gms_mask,wire_length_um,403125

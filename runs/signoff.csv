name,figure,value
ibq,bench_chunk_latency,8
ibq,bench_ipc,7.79
ibq,bench_through_cycles,2
ibq,cell_area_um2,8277.56
ibq,core_area_um2,18438.5
ibq,die_area_um2,19752.3
ibq,excepted_endpoints,144
ibq,exceptions,16
ibq,hold_slack_ns,0.002677
ibq,max_delays_ns,1.25
ibq,period_ns,1.25
ibq,power_mw,135.444
ibq,setup_slack_ns,-0.002873
ibq,synth_cells,46713
ibq,timed_endpoints,31502
ibq,wire_length_um,743742

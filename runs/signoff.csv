name,figure,value
bojnurd,bench_end_ns,18867
bojnurd,bench_fetch_requests,6144
bojnurd,bench_fetch_resets,16
bojnurd,bench_pass_cycles,25.15
bojnurd,bench_register_resets,32
bojnurd,bench_stall_pass_cycles,31.91
bojnurd,bench_workload_cycles,14488
bojnurd,cell_area_um2,13637
bojnurd,core_area_um2,35319.3
bojnurd,die_area_um2,36144.4
bojnurd,excepted_endpoints,197
bojnurd,exceptions,13
bojnurd,hold_slack_ns,0.002451
bojnurd,max_delays_ns,10.909
bojnurd,period_ns,0.909
bojnurd,power_mw,64.2411
bojnurd,setup_slack_ns,0.005084
bojnurd,synth_cells,118151
bojnurd,timed_endpoints,63070
bojnurd,wire_length_um,540538

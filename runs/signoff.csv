name,figure,value
bojnurd,bench_end_ns,18867
bojnurd,bench_fetch_requests,6144
bojnurd,bench_fetch_resets,16
bojnurd,bench_pass_cycles,25.15
bojnurd,bench_register_resets,32
bojnurd,bench_stall_pass_cycles,31.91
bojnurd,bench_workload_cycles,14488
bojnurd,cell_area_um2,13589.9
bojnurd,core_area_um2,35319.3
bojnurd,die_area_um2,36144.4
bojnurd,excepted_endpoints,197
bojnurd,exceptions,13
bojnurd,hold_slack_ns,0.007001
bojnurd,max_delays_ns,10.909
bojnurd,period_ns,0.909
bojnurd,power_mw,76.7627
bojnurd,setup_slack_ns,0.012001
bojnurd,synth_cells,117835
bojnurd,timed_endpoints,63054
bojnurd,wire_length_um,536923

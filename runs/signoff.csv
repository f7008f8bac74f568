name,figure,value
bojnurd,bench_end_ns,18867
bojnurd,bench_fetch_requests,6144
bojnurd,bench_fetch_resets,16
bojnurd,bench_flood_answer_cycles_1,1419
bojnurd,bench_flood_answer_cycles_3,1508
bojnurd,bench_flood_paused_reads,152
bojnurd,bench_pass_cycles,25.15
bojnurd,bench_register_resets,32
bojnurd,bench_stall_pass_cycles,31.91
bojnurd,bench_workload_cycles,14488
bojnurd,cell_area_um2,13734.7
bojnurd,core_area_um2,35319.3
bojnurd,die_area_um2,36144.4
bojnurd,excepted_endpoints,197
bojnurd,exceptions,13
bojnurd,hold_slack_ns,0.000763
bojnurd,max_delays_ns,10.909
bojnurd,period_ns,0.909
bojnurd,power_mw,63.5601
bojnurd,setup_slack_ns,0.012173
bojnurd,synth_cells,117893
bojnurd,timed_endpoints,63082
bojnurd,wire_length_um,538121
bojnurd-spare-eco,bench_end_ns,18867
bojnurd-spare-eco,bench_fetch_requests,6144
bojnurd-spare-eco,bench_fetch_resets,16
bojnurd-spare-eco,bench_pass_cycles,25.15
bojnurd-spare-eco,bench_register_resets,32
bojnurd-spare-eco,bench_stall_pass_cycles,31.91
bojnurd-spare-eco,bench_workload_cycles,14488
bojnurd-spare-eco,cell_area_um2,13788.7
bojnurd-spare-eco,core_area_um2,35319.3
bojnurd-spare-eco,die_area_um2,36144.4
bojnurd-spare-eco,excepted_endpoints,197
bojnurd-spare-eco,exceptions,13
bojnurd-spare-eco,hold_slack_ns,0.005986
bojnurd-spare-eco,max_delays_ns,10.909
bojnurd-spare-eco,period_ns,0.909
bojnurd-spare-eco,power_mw,64.2897
bojnurd-spare-eco,setup_slack_ns,0.00569
bojnurd-spare-eco,synth_cells,118151
bojnurd-spare-eco,timed_endpoints,63070
bojnurd-spare-eco,wire_length_um,543036

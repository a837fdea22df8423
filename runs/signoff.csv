name,figure,value
haarlem_ce,bench_latency_cycles,136
haarlem_ce,bench_symbol_cycles,27977
haarlem_ce,cell_area_um2,11521.9
haarlem_ce,core_area_um2,70861.4
haarlem_ce,die_area_um2,72020.9
haarlem_ce,excepted_endpoints,1236
haarlem_ce,exceptions,20
haarlem_ce,hold_slack_ns,0.009524
haarlem_ce,max_delays_ns,6.5
haarlem_ce,period_ns,1
haarlem_ce,power_mw,92.1079
haarlem_ce,setup_slack_ns,0.0578
haarlem_ce,synth_cells,51878
haarlem_ce,timed_endpoints,72920
haarlem_ce,wire_length_um,552970
haarlem_ce_column,bench_latency_cycles,136
haarlem_ce_column,bench_symbol_cycles,27977
haarlem_ce_column,bench_upper_latency_cycles,136
haarlem_ce_column,bench_upper_symbol_cycles,27977
haarlem_ce_column,cell_area_um2,23176.1
haarlem_ce_column,core_area_um2,142247
haarlem_ce_column,die_area_um2,144042
haarlem_ce_column,excepted_endpoints,2632
haarlem_ce_column,exceptions,20
haarlem_ce_column,hold_slack_ns,0.009564
haarlem_ce_column,max_delays_ns,6.5
haarlem_ce_column,period_ns,1
haarlem_ce_column,power_mw,160.789
haarlem_ce_column,setup_slack_ns,0.057079
haarlem_ce_column,synth_cells,105264
haarlem_ce_column,timed_endpoints,145800
haarlem_ce_column,wire_length_um,1.11637e+06
haarlem_ce_eco,bench_latency_cycles,136
haarlem_ce_eco,bench_symbol_cycles,27977
haarlem_ce_eco,cell_area_um2,11588.1
haarlem_ce_eco,core_area_um2,70861.4
haarlem_ce_eco,die_area_um2,72020.9
haarlem_ce_eco,excepted_endpoints,1236
haarlem_ce_eco,exceptions,20
haarlem_ce_eco,hold_slack_ns,0.009569
haarlem_ce_eco,max_delays_ns,6.5
haarlem_ce_eco,period_ns,1
haarlem_ce_eco,power_mw,92.5819
haarlem_ce_eco,setup_slack_ns,0.056988
haarlem_ce_eco,synth_cells,52402
haarlem_ce_eco,timed_endpoints,72964
haarlem_ce_eco,wire_length_um,557449
haarlem_ce_eco12,bench_latency_cycles,136
haarlem_ce_eco12,bench_symbol_cycles,27977
haarlem_ce_eco12,cell_area_um2,11588.1
haarlem_ce_eco12,core_area_um2,70861.4
haarlem_ce_eco12,die_area_um2,72020.9
haarlem_ce_eco12,excepted_endpoints,1316
haarlem_ce_eco12,exceptions,20
haarlem_ce_eco12,hold_slack_ns,0.009569
haarlem_ce_eco12,max_delays_ns,6.5
haarlem_ce_eco12,period_ns,1
haarlem_ce_eco12,power_mw,92.5834
haarlem_ce_eco12,setup_slack_ns,0.057515
haarlem_ce_eco12,synth_cells,52632
haarlem_ce_eco12,timed_endpoints,72964
haarlem_ce_eco12,wire_length_um,558191
haarlem_ce_eco14,bench_latency_cycles,136
haarlem_ce_eco14,bench_symbol_cycles,27977
haarlem_ce_eco14,cell_area_um2,11588.1
haarlem_ce_eco14,core_area_um2,70861.4
haarlem_ce_eco14,die_area_um2,72020.9
haarlem_ce_eco14,excepted_endpoints,1316
haarlem_ce_eco14,exceptions,20
haarlem_ce_eco14,hold_slack_ns,0.009567
haarlem_ce_eco14,max_delays_ns,6.5
haarlem_ce_eco14,period_ns,1
haarlem_ce_eco14,power_mw,92.5835
haarlem_ce_eco14,setup_slack_ns,0.057308
haarlem_ce_eco14,synth_cells,52632
haarlem_ce_eco14,timed_endpoints,72964
haarlem_ce_eco14,wire_length_um,558183
haarlem_ce_eco15,bench_latency_cycles,136
haarlem_ce_eco15,bench_symbol_cycles,27977
haarlem_ce_eco15,cell_area_um2,11599.4
haarlem_ce_eco15,core_area_um2,70861.4
haarlem_ce_eco15,die_area_um2,72020.9
haarlem_ce_eco15,excepted_endpoints,1316
haarlem_ce_eco15,exceptions,20
haarlem_ce_eco15,hold_slack_ns,0.009538
haarlem_ce_eco15,max_delays_ns,6.5
haarlem_ce_eco15,period_ns,1
haarlem_ce_eco15,power_mw,92.6064
haarlem_ce_eco15,setup_slack_ns,0.057515
haarlem_ce_eco15,synth_cells,52748
haarlem_ce_eco15,timed_endpoints,73012
haarlem_ce_eco15,wire_length_um,559266

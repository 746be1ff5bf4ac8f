name,figure,value
ceroxylon,bench_block_cycles,16
ceroxylon,bench_busy_cycles,16
ceroxylon,bench_err_mag_end,78.2
ceroxylon,bench_err_mag_start,293
ceroxylon,bench_replica_latency,52
ceroxylon,bench_sustained_blocks,1108
ceroxylon,bench_sustained_end_ns,144471
ceroxylon,bench_sustained_start_ns,2073
ceroxylon,bench_writeback_deferred,0
ceroxylon,bench_writeback_dropped,0
ceroxylon,bench_writeback_rows,70976
ceroxylon,bench_writeback_rows_due,70976
ceroxylon,cell_area_um2,338856
ceroxylon,core_area_um2,5.95861e+06
ceroxylon,die_area_um2,6.00722e+06
ceroxylon,excepted_endpoints,2994
ceroxylon,exceptions,18
ceroxylon,hold_slack_ns,0.044605
ceroxylon,max_delays_ns,55.272
ceroxylon,period_ns,7.272
ceroxylon,power_mw,408.396
ceroxylon,setup_slack_ns,0.132978
ceroxylon,synth_cells,10055
ceroxylon,timed_endpoints,13773
ceroxylon,wire_length_um,1.573e+06
ceroxylon,writeback_rows_missing,0
cx_pair,bench_block_cycles,16
cx_pair,bench_busy_cycles,16
cx_pair,bench_err_mag_end,78.2
cx_pair,bench_err_mag_start,293
cx_pair,bench_replica_latency,52
cx_pair,bench_sustained_blocks,1108
cx_pair,bench_sustained_end_ns,144471
cx_pair,bench_sustained_start_ns,2073
cx_pair,bench_writeback_deferred,0
cx_pair,bench_writeback_dropped,0
cx_pair,bench_writeback_rows,70976
cx_pair,bench_writeback_rows_due,70976
cx_pair,cell_area_um2,677900
cx_pair,core_area_um2,1.25318e+06
cx_pair,die_area_um2,1.26616e+06
cx_pair,excepted_endpoints,0
cx_pair,exceptions,2
cx_pair,hold_slack_ns,0.017155
cx_pair,period_ns,7.272
cx_pair,power_mw,96.6639
cx_pair,setup_slack_ns,0.06445
cx_pair,synth_cells,36004
cx_pair,timed_endpoints,22266
cx_pair,wire_length_um,2.50383e+06

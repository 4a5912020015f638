name,figure,value
ispm_partition,bench_bank_bundles_per_cycle,8
ispm_partition,bench_loop_bundles_per_cycle,1
ispm_partition,bench_redirect_bank_cycles,8
ispm_partition,bench_redirect_loop_cycles,2
ispm_partition,bench_worst_core_wait_cycles,43
ispm_partition,cell_area_um2,2418.54
ispm_partition,core_area_um2,5490.01
ispm_partition,die_area_um2,9249.09
ispm_partition,excepted_endpoints,0
ispm_partition,exceptions,2
ispm_partition,hold_slack_ns,0.003602
ispm_partition,period_ns,1.176
ispm_partition,power_mw,13.2817
ispm_partition,setup_slack_ns,0.061475
ispm_partition,synth_cells,8411
ispm_partition,timed_endpoints,17808
ispm_partition,wire_length_um,110832
ispm_partition_eco,bench_bank_bundles_per_cycle,8
ispm_partition_eco,bench_loop_bundles_per_cycle,1
ispm_partition_eco,bench_redirect_bank_cycles,8
ispm_partition_eco,bench_redirect_loop_cycles,2
ispm_partition_eco,bench_worst_core_wait_cycles,43
ispm_partition_eco,bench_worst_fill_wait_cycles,16
ispm_partition_eco,cell_area_um2,2427.16
ispm_partition_eco,core_area_um2,5490.01
ispm_partition_eco,die_area_um2,9249.09
ispm_partition_eco,excepted_endpoints,0
ispm_partition_eco,exceptions,2
ispm_partition_eco,hold_slack_ns,0.003965
ispm_partition_eco,period_ns,1.176
ispm_partition_eco,power_mw,13.3022
ispm_partition_eco,setup_slack_ns,0.059777
ispm_partition_eco,synth_cells,8442
ispm_partition_eco,timed_endpoints,17848
ispm_partition_eco,wire_length_um,111996
ispm_top,bench_bank_bundles_per_cycle,8
ispm_top,bench_loop_bundles_per_cycle,1
ispm_top,bench_redirect_bank_cycles,8
ispm_top,bench_redirect_loop_cycles,2
ispm_top,bench_worst_core_wait_cycles,43
ispm_top,cell_area_um2,2327.29
ispm_top,core_area_um2,109392
ispm_top,die_area_um2,109392
ispm_top,excepted_endpoints,0
ispm_top,exceptions,2
ispm_top,hold_slack_ns,0.000989
ispm_top,period_ns,1.176
ispm_top,power_mw,113.535
ispm_top,setup_slack_ns,0.108334
ispm_top,synth_cells,10383
ispm_top,timed_endpoints,18370
ispm_top,wire_length_um,540022
ispm_top_eco,bench_bank_bundles_per_cycle,8
ispm_top_eco,bench_loop_bundles_per_cycle,1
ispm_top_eco,bench_redirect_bank_cycles,8
ispm_top_eco,bench_redirect_loop_cycles,2
ispm_top_eco,bench_worst_core_wait_cycles,43
ispm_top_eco,bench_worst_fill_wait_cycles,16
ispm_top_eco,cell_area_um2,2327.29
ispm_top_eco,core_area_um2,109392
ispm_top_eco,die_area_um2,109392
ispm_top_eco,excepted_endpoints,0
ispm_top_eco,exceptions,2
ispm_top_eco,hold_slack_ns,0.000989
ispm_top_eco,period_ns,1.176
ispm_top_eco,power_mw,113.7
ispm_top_eco,setup_slack_ns,0.108334
ispm_top_eco,synth_cells,10383
ispm_top_eco,timed_endpoints,18370
ispm_top_eco,wire_length_um,540022

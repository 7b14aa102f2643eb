name,figure,value
zevio_tex,bench_alternate_pair_rate,1
zevio_tex,bench_cycles,5166
zevio_tex,bench_pair_rate,1
zevio_tex,cell_area_um2,7498.99
zevio_tex,core_area_um2,18492
zevio_tex,die_area_um2,19978.7
zevio_tex,excepted_endpoints,4
zevio_tex,exceptions,5
zevio_tex,hold_slack_ns,0.004976
zevio_tex,max_delays_ns,0.5
zevio_tex,period_ns,1
zevio_tex,power_mw,67.6311
zevio_tex,setup_slack_ns,0.018296
zevio_tex,synth_cells,37160
zevio_tex,timed_endpoints,45033
zevio_tex,wire_length_um,465989
zevio_tex_1100,bench_alternate_pair_rate,1
zevio_tex_1100,bench_cycles,5166
zevio_tex_1100,bench_pair_rate,1
zevio_tex_1100,cell_area_um2,7466.58
zevio_tex_1100,core_area_um2,18492
zevio_tex_1100,die_area_um2,19978.7
zevio_tex_1100,excepted_endpoints,4
zevio_tex_1100,exceptions,5
zevio_tex_1100,hold_slack_ns,0.011297
zevio_tex_1100,max_delays_ns,0.5
zevio_tex_1100,period_ns,0.909
zevio_tex_1100,power_mw,74.1846
zevio_tex_1100,setup_slack_ns,0.026331
zevio_tex_1100,synth_cells,37873
zevio_tex_1100,timed_endpoints,45033
zevio_tex_1100,wire_length_um,441179
zevio_tex_eco1,bench_alternate_pair_rate,1
zevio_tex_eco1,bench_cycles,5166
zevio_tex_eco1,bench_pair_rate,1
zevio_tex_eco1,cell_area_um2,7655.89
zevio_tex_eco1,core_area_um2,18492
zevio_tex_eco1,die_area_um2,19978.7
zevio_tex_eco1,excepted_endpoints,4
zevio_tex_eco1,exceptions,5
zevio_tex_eco1,hold_slack_ns,0.005425
zevio_tex_eco1,max_delays_ns,0.5
zevio_tex_eco1,period_ns,1
zevio_tex_eco1,power_mw,68.0708
zevio_tex_eco1,setup_slack_ns,0.008574
zevio_tex_eco1,synth_cells,37538
zevio_tex_eco1,timed_endpoints,45923
zevio_tex_eco1,wire_length_um,503832
zevio_tex_revb,bench_alternate_pair_rate,1
zevio_tex_revb,bench_cycles,5166
zevio_tex_revb,bench_pair_rate,1
zevio_tex_revb,cell_area_um2,7424.59
zevio_tex_revb,core_area_um2,18492
zevio_tex_revb,die_area_um2,19978.7
zevio_tex_revb,excepted_endpoints,4
zevio_tex_revb,exceptions,5
zevio_tex_revb,hold_slack_ns,0.012046
zevio_tex_revb,max_delays_ns,0.5
zevio_tex_revb,period_ns,1
zevio_tex_revb,power_mw,67.892
zevio_tex_revb,setup_slack_ns,0.059251
zevio_tex_revb,synth_cells,37722
zevio_tex_revb,timed_endpoints,46058
zevio_tex_revb,wire_length_um,487971
zevio_tex_revc,bench_alternate_pair_rate,1
zevio_tex_revc,bench_cycles,5166
zevio_tex_revc,bench_pair_rate,1
zevio_tex_revc,cell_area_um2,7556.87
zevio_tex_revc,core_area_um2,18492
zevio_tex_revc,die_area_um2,19978.7
zevio_tex_revc,excepted_endpoints,4
zevio_tex_revc,exceptions,5
zevio_tex_revc,hold_slack_ns,0.012023
zevio_tex_revc,max_delays_ns,0.5
zevio_tex_revc,period_ns,1
zevio_tex_revc,power_mw,67.8415
zevio_tex_revc,setup_slack_ns,0.052549
zevio_tex_revc,synth_cells,37722
zevio_tex_revc,timed_endpoints,46217
zevio_tex_revc,wire_length_um,500721
zevio_tex_revc1,bench_alternate_pair_rate,1
zevio_tex_revc1,bench_cycles,5172
zevio_tex_revc1,bench_pair_rate,1
zevio_tex_revc1,cell_area_um2,7556.87
zevio_tex_revc1,core_area_um2,18492
zevio_tex_revc1,die_area_um2,19978.7
zevio_tex_revc1,excepted_endpoints,4
zevio_tex_revc1,exceptions,5
zevio_tex_revc1,hold_slack_ns,0.012023
zevio_tex_revc1,max_delays_ns,0.5
zevio_tex_revc1,period_ns,1
zevio_tex_revc1,power_mw,67.8351
zevio_tex_revc1,setup_slack_ns,0.043147
zevio_tex_revc1,synth_cells,38382
zevio_tex_revc1,timed_endpoints,46217
zevio_tex_revc1,wire_length_um,501133

name,figure,value
zevio_tex,bench_alternate_pair_rate,1
zevio_tex,bench_cycles,5166
zevio_tex,bench_pair_rate,1
zevio_tex,cell_area_um2,7294.17
zevio_tex,core_area_um2,18492
zevio_tex,die_area_um2,19978.7
zevio_tex,excepted_endpoints,4
zevio_tex,exceptions,5
zevio_tex,hold_slack_ns,0.011308
zevio_tex,max_delays_ns,0.5
zevio_tex,period_ns,1
zevio_tex,power_mw,67.1086
zevio_tex,setup_slack_ns,0.032234
zevio_tex,synth_cells,37176
zevio_tex,timed_endpoints,45033
zevio_tex,wire_length_um,458137

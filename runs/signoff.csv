name,figure,value
spmspv_engine,bench_lane_rate,0.745
spmspv_engine,cell_area_um2,3436.74
spmspv_engine,core_area_um2,160405
spmspv_engine,die_area_um2,160798
spmspv_engine,excepted_endpoints,339
spmspv_engine,exceptions,21
spmspv_engine,hold_slack_ns,0.007844
spmspv_engine,max_delays_ns,22.833
spmspv_engine,period_ns,10
spmspv_engine,power_mw,514.218
spmspv_engine,setup_slack_ns,0.01946
spmspv_engine,synth_cells,14486
spmspv_engine,timed_endpoints,24226
spmspv_engine,wire_length_um,372502
spmspv_tile,bench_lane_rate,0.745
spmspv_tile,cell_area_um2,4687.81
spmspv_tile,core_area_um2,16640.5
spmspv_tile,die_area_um2,16726.1
spmspv_tile,excepted_endpoints,0
spmspv_tile,exceptions,2
spmspv_tile,hold_slack_ns,0.013443
spmspv_tile,period_ns,1.111
spmspv_tile,power_mw,63.1164
spmspv_tile,setup_slack_ns,0.047565
spmspv_tile,synth_cells,27230
spmspv_tile,timed_endpoints,28522
spmspv_tile,wire_length_um,190268

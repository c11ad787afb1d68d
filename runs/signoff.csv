name,figure,value
spmspv_engine,bench_lane_rate,0.745
spmspv_engine,cell_area_um2,3354.35
spmspv_engine,core_area_um2,160798
spmspv_engine,die_area_um2,160798
spmspv_engine,excepted_endpoints,663
spmspv_engine,exceptions,23
spmspv_engine,hold_slack_ns,0.007527
spmspv_engine,max_delays_ns,22.833
spmspv_engine,period_ns,10
spmspv_engine,power_mw,514.043
spmspv_engine,setup_slack_ns,0.020633
spmspv_engine,synth_cells,14331
spmspv_engine,timed_endpoints,24173
spmspv_engine,wire_length_um,375177
spmspv_engine-eco,bench_lane_rate,0.745
spmspv_engine-eco,cell_area_um2,3362.86
spmspv_engine-eco,core_area_um2,160798
spmspv_engine-eco,die_area_um2,160798
spmspv_engine-eco,excepted_endpoints,678
spmspv_engine-eco,exceptions,23
spmspv_engine-eco,hold_slack_ns,0.007383
spmspv_engine-eco,max_delays_ns,22.833
spmspv_engine-eco,period_ns,10
spmspv_engine-eco,power_mw,514.051
spmspv_engine-eco,setup_slack_ns,0.015532
spmspv_engine-eco,synth_cells,14313
spmspv_engine-eco,timed_endpoints,24197
spmspv_engine-eco,wire_length_um,377031
spmspv_tile,bench_lane_rate,0.745
spmspv_tile,cell_area_um2,4675.72
spmspv_tile,core_area_um2,16640.5
spmspv_tile,die_area_um2,16726.1
spmspv_tile,excepted_endpoints,0
spmspv_tile,exceptions,2
spmspv_tile,hold_slack_ns,0.012837
spmspv_tile,period_ns,1.111
spmspv_tile,power_mw,63.0936
spmspv_tile,setup_slack_ns,0.037264
spmspv_tile,synth_cells,27208
spmspv_tile,timed_endpoints,28522
spmspv_tile,wire_length_um,188029

name,figure,value
wdb,bench_cycles,8875
wdb,bench_lane_symbols_per_cycle,1.0006
wdb,cell_area_um2,8157.98
wdb,core_area_um2,175504
wdb,die_area_um2,176078
wdb,excepted_endpoints,536
wdb,exceptions,19
wdb,hold_slack_ns,0.003654
wdb,max_delays_ns,3
wdb,period_ns,1
wdb,power_mw,135.399
wdb,setup_slack_ns,0.014383
wdb,synth_cells,35079
wdb,timed_endpoints,61192
wdb,wire_length_um,1.01436e+06
wdb_dec,bench_cycles,8875
wdb_dec,bench_lane_symbols_per_cycle,1.0006
wdb_dec,cell_area_um2,6389.35
wdb_dec,core_area_um2,18202.8
wdb_dec,die_area_um2,18802.4
wdb_dec,excepted_endpoints,0
wdb_dec,exceptions,2
wdb_dec,hold_slack_ns,0.004142
wdb_dec,period_ns,1
wdb_dec,power_mw,26.8027
wdb_dec,setup_slack_ns,0.039482
wdb_dec,synth_cells,36188
wdb_dec,timed_endpoints,38470
wdb_dec,wire_length_um,281404

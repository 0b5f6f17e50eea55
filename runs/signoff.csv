name,figure,value
wdb_dec,bench_cycles,8874
wdb_dec,bench_lane_symbols_per_cycle,1.0006
wdb_dec,cell_area_um2,6440.66
wdb_dec,core_area_um2,18202.8
wdb_dec,die_area_um2,18802.4
wdb_dec,excepted_endpoints,0
wdb_dec,exceptions,2
wdb_dec,hold_slack_ns,0.005612
wdb_dec,period_ns,1
wdb_dec,power_mw,25.779
wdb_dec,setup_slack_ns,-0.002565
wdb_dec,synth_cells,36188
wdb_dec,timed_endpoints,37546
wdb_dec,wire_length_um,288999

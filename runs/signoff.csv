name,figure,value
bseg,bench_packets_per_kilocycle,1000
bseg,cell_area_um2,7699.8
bseg,core_area_um2,50078
bseg,die_area_um2,51057.9
bseg,excepted_endpoints,16
bseg,exceptions,5
bseg,hold_slack_ns,0.005799
bseg,max_delays_ns,1.111
bseg,period_ns,1.111
bseg,power_mw,83.989
bseg,setup_slack_ns,0.010514
bseg,synth_cells,41416
bseg,timed_endpoints,52684
bseg,wire_length_um,387946
bseg_1ghz,bench_packets_per_kilocycle,1000
bseg_1ghz,cell_area_um2,7612.01
bseg_1ghz,core_area_um2,50078
bseg_1ghz,die_area_um2,51057.9
bseg_1ghz,excepted_endpoints,16
bseg_1ghz,exceptions,5
bseg_1ghz,hold_slack_ns,0.007422
bseg_1ghz,max_delays_ns,1
bseg_1ghz,period_ns,1
bseg_1ghz,power_mw,90.5862
bseg_1ghz,setup_slack_ns,0.016588
bseg_1ghz,synth_cells,42858
bseg_1ghz,timed_endpoints,52684
bseg_1ghz,wire_length_um,382566
bseg_size_bins,bench_packets_per_kilocycle,1000
bseg_size_bins,cell_area_um2,7702.18
bseg_size_bins,core_area_um2,50078
bseg_size_bins,die_area_um2,51057.9
bseg_size_bins,excepted_endpoints,16
bseg_size_bins,exceptions,5
bseg_size_bins,hold_slack_ns,0.006068
bseg_size_bins,max_delays_ns,1.111
bseg_size_bins,period_ns,1.111
bseg_size_bins,power_mw,83.9967
bseg_size_bins,setup_slack_ns,0.010102
bseg_size_bins,synth_cells,41624
bseg_size_bins,timed_endpoints,52684
bseg_size_bins,wire_length_um,389949

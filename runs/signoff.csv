name,figure,value
backprojector,bench_grants_per_lane,0.856
backprojector,bench_line_cycles,12256
backprojector,cell_area_um2,1.43152e+06
backprojector,core_area_um2,7.3876e+06
backprojector,die_area_um2,7.73861e+06
backprojector,excepted_endpoints,27384
backprojector,exceptions,8
backprojector,hold_slack_ns,0.045216
backprojector,max_delays_ns,10
backprojector,period_ns,10
backprojector,power_mw,99.649
backprojector,setup_slack_ns,0.526354
backprojector,synth_cells,50935
backprojector,timed_endpoints,75614
backprojector,wire_length_um,4.80506e+06
backprojector_fill,bench_grants_per_lane,0.856
backprojector_fill,bench_line_cycles,12256
backprojector_fill,cell_area_um2,1.44594e+06
backprojector_fill,core_area_um2,7.3876e+06
backprojector_fill,die_area_um2,7.73861e+06
backprojector_fill,excepted_endpoints,27390
backprojector_fill,exceptions,8
backprojector_fill,hold_slack_ns,0.066809
backprojector_fill,max_delays_ns,10
backprojector_fill,period_ns,10
backprojector_fill,power_mw,127.431
backprojector_fill,setup_slack_ns,0.508252
backprojector_fill,synth_cells,54847
backprojector_fill,timed_endpoints,75213
backprojector_fill,wire_length_um,4.89423e+06

name,figure,value
pasilla_ldpc,bench_sector_cycles,6939
pasilla_ldpc,cell_area_um2,42549.3
pasilla_ldpc,core_area_um2,135524
pasilla_ldpc,die_area_um2,138789
pasilla_ldpc,excepted_endpoints,656
pasilla_ldpc,exceptions,18
pasilla_ldpc,hold_slack_ns,0.008291
pasilla_ldpc,max_delays_ns,1.433
pasilla_ldpc,period_ns,0.833
pasilla_ldpc,power_mw,370.482
pasilla_ldpc,setup_slack_ns,0.048213
pasilla_ldpc,synth_cells,177097
pasilla_ldpc,timed_endpoints,308168
pasilla_ldpc,wire_length_um,2.50286e+06

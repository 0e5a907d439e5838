name,figure,value
pasilla_ldpc,bench_sector_cycles,6939
pasilla_ldpc,cell_area_um2,42526
pasilla_ldpc,core_area_um2,135524
pasilla_ldpc,die_area_um2,138789
pasilla_ldpc,excepted_endpoints,680
pasilla_ldpc,exceptions,18
pasilla_ldpc,hold_slack_ns,0.002337
pasilla_ldpc,max_delays_ns,1.433
pasilla_ldpc,period_ns,0.833
pasilla_ldpc,power_mw,371.701
pasilla_ldpc,setup_slack_ns,0.035731
pasilla_ldpc,synth_cells,177918
pasilla_ldpc,timed_endpoints,308628
pasilla_ldpc,wire_length_um,2.53449e+06

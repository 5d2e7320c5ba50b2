name,figure,value
axm_demod,bench_cycles_per_ksym,2000
axm_demod,cell_area_um2,1.2853e+06
axm_demod,core_area_um2,4.60566e+06
axm_demod,die_area_um2,4.84538e+06
axm_demod,excepted_endpoints,692
axm_demod,exceptions,35
axm_demod,hold_slack_ns,0.031943
axm_demod,max_delays_ns,16.5
axm_demod,period_ns,8.5106
axm_demod,power_mw,53.636
axm_demod,setup_slack_ns,0.149127
axm_demod,synth_cells,61921
axm_demod,timed_endpoints,72941
axm_demod,wire_length_um,4.41116e+06

name,figure,value
axm_demod,bench_cycles_per_ksym,2000
axm_demod,cell_area_um2,1.57454e+06
axm_demod,core_area_um2,4.60566e+06
axm_demod,die_area_um2,4.84538e+06
axm_demod,excepted_endpoints,672
axm_demod,exceptions,33
axm_demod,hold_slack_ns,0.045432
axm_demod,max_delays_ns,8
axm_demod,period_ns,8.5106
axm_demod,power_mw,67.2689
axm_demod,setup_slack_ns,0.320423
axm_demod,synth_cells,81451
axm_demod,timed_endpoints,83210
axm_demod,wire_length_um,5.37601e+06

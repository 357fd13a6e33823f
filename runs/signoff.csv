name,figure,value
garonne_sic,bench_update_cycles,4180
garonne_sic,cell_area_um2,848920
garonne_sic,core_area_um2,4.22474e+06
garonne_sic,die_area_um2,4.31691e+06
garonne_sic,excepted_endpoints,788
garonne_sic,exceptions,28
garonne_sic,hold_slack_ns,0.06239
garonne_sic,max_delays_ns,139.854
garonne_sic,period_ns,8.474
garonne_sic,power_mw,44.9057
garonne_sic,setup_slack_ns,0.56064
garonne_sic,synth_cells,46582
garonne_sic,timed_endpoints,27796
garonne_sic,wire_length_um,3.52135e+06

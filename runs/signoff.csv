name,figure,value
garonne_sic,bench_update_cycles,4180
garonne_sic,cell_area_um2,876462
garonne_sic,core_area_um2,4.22474e+06
garonne_sic,die_area_um2,4.31691e+06
garonne_sic,excepted_endpoints,804
garonne_sic,exceptions,28
garonne_sic,hold_slack_ns,0.049766
garonne_sic,max_delays_ns,139.854
garonne_sic,period_ns,8.474
garonne_sic,power_mw,49.9045
garonne_sic,setup_slack_ns,0.622973
garonne_sic,synth_cells,46582
garonne_sic,timed_endpoints,27804
garonne_sic,wire_length_um,3.75524e+06
garonne_sic_eco1,bench_update_cycles,4180
garonne_sic_eco1,cell_area_um2,887768
garonne_sic_eco1,core_area_um2,4.22474e+06
garonne_sic_eco1,die_area_um2,4.31691e+06
garonne_sic_eco1,excepted_endpoints,1308
garonne_sic_eco1,exceptions,28
garonne_sic_eco1,hold_slack_ns,0.05011
garonne_sic_eco1,max_delays_ns,139.854
garonne_sic_eco1,period_ns,8.474
garonne_sic_eco1,power_mw,50.0923
garonne_sic_eco1,setup_slack_ns,0.622782
garonne_sic_eco1,synth_cells,46986
garonne_sic_eco1,timed_endpoints,28270
garonne_sic_eco1,wire_length_um,3.81575e+06
garonne_sic_eco2,bench_update_cycles,4180
garonne_sic_eco2,cell_area_um2,887768
garonne_sic_eco2,core_area_um2,4.22474e+06
garonne_sic_eco2,die_area_um2,4.31691e+06
garonne_sic_eco2,excepted_endpoints,1308
garonne_sic_eco2,exceptions,28
garonne_sic_eco2,hold_slack_ns,0.05011
garonne_sic_eco2,max_delays_ns,139.854
garonne_sic_eco2,period_ns,8.474
garonne_sic_eco2,power_mw,50.0934
garonne_sic_eco2,setup_slack_ns,0.622782
garonne_sic_eco2,synth_cells,47079
garonne_sic_eco2,timed_endpoints,28270
garonne_sic_eco2,wire_length_um,3.81856e+06
garonne_sic_hs,bench_update_cycles,4180
garonne_sic_hs,cell_area_um2,886596
garonne_sic_hs,core_area_um2,4.22474e+06
garonne_sic_hs,die_area_um2,4.31691e+06
garonne_sic_hs,excepted_endpoints,1308
garonne_sic_hs,exceptions,28
garonne_sic_hs,hold_slack_ns,0.052775
garonne_sic_hs,max_delays_ns,139.072
garonne_sic_hs,period_ns,7.692
garonne_sic_hs,power_mw,50.3147
garonne_sic_hs,setup_slack_ns,0.11496
garonne_sic_hs,synth_cells,47491
garonne_sic_hs,timed_endpoints,28270
garonne_sic_hs,wire_length_um,3.89674e+06
garonne_sic_lp,bench_update_cycles,4180
garonne_sic_lp,cell_area_um2,869424
garonne_sic_lp,core_area_um2,4.22474e+06
garonne_sic_lp,die_area_um2,4.31691e+06
garonne_sic_lp,excepted_endpoints,1308
garonne_sic_lp,exceptions,28
garonne_sic_lp,hold_slack_ns,0.050687
garonne_sic_lp,max_delays_ns,139.854
garonne_sic_lp,period_ns,8.474
garonne_sic_lp,power_mw,44.5161
garonne_sic_lp,setup_slack_ns,0.483189
garonne_sic_lp,synth_cells,43208
garonne_sic_lp,timed_endpoints,29796
garonne_sic_lp,wire_length_um,3.75344e+06
garonne_sic_r13,bench_update_cycles,4180
garonne_sic_r13,cell_area_um2,891137
garonne_sic_r13,core_area_um2,4.22474e+06
garonne_sic_r13,die_area_um2,4.31691e+06
garonne_sic_r13,excepted_endpoints,1308
garonne_sic_r13,exceptions,28
garonne_sic_r13,hold_slack_ns,0.054947
garonne_sic_r13,max_delays_ns,139.854
garonne_sic_r13,period_ns,8.474
garonne_sic_r13,power_mw,51.8378
garonne_sic_r13,setup_slack_ns,0.567928
garonne_sic_r13,synth_cells,46978
garonne_sic_r13,timed_endpoints,28294
garonne_sic_r13,wire_length_um,3.86315e+06

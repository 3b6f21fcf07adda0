name,figure,value
isq,bench_issue_latency_cycles,5
isq,bench_issue_per_kcycle,4000
isq,cell_area_um2,10045.7
isq,core_area_um2,23067.3
isq,die_area_um2,24426.9
isq,excepted_endpoints,0
isq,exceptions,2
isq,hold_slack_ns,0.006998
isq,period_ns,1.176
isq,power_mw,42.5432
isq,setup_slack_ns,0.058068
isq,synth_cells,57296
isq,timed_endpoints,37710
isq,wire_length_um,731749
isq_7500,bench_issue_latency_cycles,5
isq_7500,bench_issue_per_kcycle,4000
isq_7500,cell_area_um2,10061.3
isq_7500,core_area_um2,23067.3
isq_7500,die_area_um2,24426.9
isq_7500,excepted_endpoints,0
isq_7500,exceptions,2
isq_7500,hold_slack_ns,0.00845
isq_7500,period_ns,1.066
isq_7500,power_mw,47.0732
isq_7500,setup_slack_ns,0.015346
isq_7500,synth_cells,57296
isq_7500,timed_endpoints,37710
isq_7500,wire_length_um,733786
isq_7500_fix,bench_issue_latency_cycles,5
isq_7500_fix,bench_issue_per_kcycle,4000
isq_7500_fix,cell_area_um2,10088
isq_7500_fix,core_area_um2,23067.3
isq_7500_fix,die_area_um2,24426.9
isq_7500_fix,excepted_endpoints,0
isq_7500_fix,exceptions,2
isq_7500_fix,hold_slack_ns,0.005061
isq_7500_fix,period_ns,1.066
isq_7500_fix,power_mw,46.3872
isq_7500_fix,setup_slack_ns,0.012618
isq_7500_fix,synth_cells,57238
isq_7500_fix,timed_endpoints,37694
isq_7500_fix,wire_length_um,738280
isq_compact,bench_issue_latency_cycles,5
isq_compact,bench_issue_per_kcycle,4000
isq_compact,cell_area_um2,10348.8
isq_compact,core_area_um2,18440.8
isq_compact,die_area_um2,19658.5
isq_compact,excepted_endpoints,0
isq_compact,exceptions,2
isq_compact,hold_slack_ns,0.012349
isq_compact,period_ns,1.176
isq_compact,power_mw,42.3466
isq_compact,setup_slack_ns,0.05841
isq_compact,synth_cells,57296
isq_compact,timed_endpoints,37710
isq_compact,wire_length_um,689276
isq_compact_eco,bench_issue_latency_cycles,5
isq_compact_eco,bench_issue_per_kcycle,4000
isq_compact_eco,bench_throttle_groups_per_kcycle,250
isq_compact_eco,cell_area_um2,10348.8
isq_compact_eco,core_area_um2,18440.8
isq_compact_eco,die_area_um2,19658.5
isq_compact_eco,excepted_endpoints,0
isq_compact_eco,exceptions,2
isq_compact_eco,hold_slack_ns,0.012349
isq_compact_eco,period_ns,1.176
isq_compact_eco,power_mw,42.3762
isq_compact_eco,setup_slack_ns,0.058483
isq_compact_eco,synth_cells,57511
isq_compact_eco,timed_endpoints,37726
isq_compact_eco,wire_length_um,691956
isq_compact_eco_fix,bench_issue_latency_cycles,5
isq_compact_eco_fix,bench_issue_per_kcycle,4000
isq_compact_eco_fix,bench_throttle_groups_per_kcycle,250
isq_compact_eco_fix,cell_area_um2,10169
isq_compact_eco_fix,core_area_um2,18440.8
isq_compact_eco_fix,die_area_um2,19658.5
isq_compact_eco_fix,excepted_endpoints,0
isq_compact_eco_fix,exceptions,2
isq_compact_eco_fix,hold_slack_ns,0.006607
isq_compact_eco_fix,period_ns,1.176
isq_compact_eco_fix,power_mw,41.8682
isq_compact_eco_fix,setup_slack_ns,0.047832
isq_compact_eco_fix,synth_cells,56653
isq_compact_eco_fix,timed_endpoints,37710
isq_compact_eco_fix,wire_length_um,705725
isq_compact_fix,bench_issue_latency_cycles,5
isq_compact_fix,bench_issue_per_kcycle,4000
isq_compact_fix,cell_area_um2,10169
isq_compact_fix,core_area_um2,18440.8
isq_compact_fix,die_area_um2,19658.5
isq_compact_fix,excepted_endpoints,0
isq_compact_fix,exceptions,2
isq_compact_fix,hold_slack_ns,0.006626
isq_compact_fix,period_ns,1.176
isq_compact_fix,power_mw,41.8418
isq_compact_fix,setup_slack_ns,0.048618
isq_compact_fix,synth_cells,57238
isq_compact_fix,timed_endpoints,37694
isq_compact_fix,wire_length_um,703426
isq_compact_lp,bench_issue_latency_cycles,5
isq_compact_lp,bench_issue_per_kcycle,4000
isq_compact_lp,bench_throttle_groups_per_kcycle,250
isq_compact_lp,cell_area_um2,10432.4
isq_compact_lp,core_area_um2,18440.8
isq_compact_lp,die_area_um2,19658.5
isq_compact_lp,excepted_endpoints,0
isq_compact_lp,exceptions,2
isq_compact_lp,hold_slack_ns,0.004654
isq_compact_lp,period_ns,1.176
isq_compact_lp,power_mw,40.0833
isq_compact_lp,setup_slack_ns,0.049683
isq_compact_lp,synth_cells,58181
isq_compact_lp,timed_endpoints,37910
isq_compact_lp,wire_length_um,720385
isq_fix,bench_issue_latency_cycles,5
isq_fix,bench_issue_per_kcycle,4000
isq_fix,cell_area_um2,10088.4
isq_fix,core_area_um2,23067.3
isq_fix,die_area_um2,24426.9
isq_fix,excepted_endpoints,0
isq_fix,exceptions,2
isq_fix,hold_slack_ns,0.005034
isq_fix,period_ns,1.176
isq_fix,power_mw,42.0445
isq_fix,setup_slack_ns,0.074485
isq_fix,synth_cells,57238
isq_fix,timed_endpoints,37694
isq_fix,wire_length_um,736934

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

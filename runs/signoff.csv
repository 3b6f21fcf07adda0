name,figure,value
isq,bench_issue_latency_cycles,5
isq,bench_issue_per_kcycle,4000
isq,cell_area_um2,10141.6
isq,core_area_um2,23067.3
isq,die_area_um2,24426.9
isq,hold_slack_ns,0.006808
isq,period_ns,1.176
isq,power_mw,42.4549
isq,setup_slack_ns,0.068477
isq,synth_cells,57296
isq,wire_length_um,727224

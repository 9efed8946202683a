name,figure,value
vyborg_crx,bench_latency_shift_samples,0.11
vyborg_crx,bench_relock_us,17.16
vyborg_crx,bench_route_msps,122.88
vyborg_crx,cell_area_um2,1.0751e+06
vyborg_crx,core_area_um2,3.01327e+06
vyborg_crx,die_area_um2,3.04337e+06
vyborg_crx,excepted_endpoints,518
vyborg_crx,exceptions,24
vyborg_crx,hold_slack_ns,0.059789
vyborg_crx,max_delays_ns,15.66
vyborg_crx,period_ns,7.52
vyborg_crx,power_mw,87.4657
vyborg_crx,setup_slack_ns,0.120338
vyborg_crx,synth_cells,47697
vyborg_crx,timed_endpoints,43853
vyborg_crx,wire_length_um,3.16393e+06

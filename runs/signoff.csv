name,figure,value
evpn_engine,bench_arp_lookups_per_8,7
evpn_engine,bench_lookup_latency_cycles,8
evpn_engine,bench_mac_lookups_per_8,7
evpn_engine,cell_area_um2,9202.78
evpn_engine,core_area_um2,154927
evpn_engine,die_area_um2,156750
evpn_engine,excepted_endpoints,132
evpn_engine,exceptions,18
evpn_engine,hold_slack_ns,0.003842
evpn_engine,max_delays_ns,27
evpn_engine,period_ns,1
evpn_engine,power_mw,92.5428
evpn_engine,setup_slack_ns,0.017154
evpn_engine,synth_cells,51074
evpn_engine,timed_endpoints,47294
evpn_engine,wire_length_um,816573

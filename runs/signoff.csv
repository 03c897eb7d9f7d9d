name,figure,value
link_port,bench_cycles,3844
link_port,bench_hop_latency_cycles,12
link_port,bench_payload_gbps,281.63
link_port,cell_area_um2,2997.84
link_port,core_area_um2,8596.83
link_port,die_area_um2,8782.99
link_port,excepted_endpoints,2107
link_port,exceptions,15
link_port,hold_slack_ns,0.005056
link_port,max_delays_ns,1.509
link_port,period_ns,0.909
link_port,power_mw,47.9587
link_port,setup_slack_ns,0.045754
link_port,synth_cells,14951
link_port,timed_endpoints,27413
link_port,wire_length_um,166230
link_port_final,bench_cycles,3844
link_port_final,bench_hop_buffered_cycles,12
link_port_final,bench_hop_bypassed_cycles,9
link_port_final,bench_hop_latency_cycles,12
link_port_final,bench_payload_gbps,281.63
link_port_final,cell_area_um2,3041.55
link_port_final,core_area_um2,8596.83
link_port_final,die_area_um2,8782.99
link_port_final,excepted_endpoints,2107
link_port_final,exceptions,15
link_port_final,hold_slack_ns,0.004103
link_port_final,max_delays_ns,1.509
link_port_final,period_ns,0.909
link_port_final,power_mw,47.9451
link_port_final,setup_slack_ns,0.043596
link_port_final,synth_cells,15372
link_port_final,timed_endpoints,27425
link_port_final,wire_length_um,165186
link_port_gated,bench_cycles,3844
link_port_gated,bench_hop_buffered_cycles,12
link_port_gated,bench_hop_bypassed_cycles,9
link_port_gated,bench_hop_latency_cycles,12
link_port_gated,bench_payload_gbps,281.63
link_port_gated,cell_area_um2,2923.07
link_port_gated,core_area_um2,8596.83
link_port_gated,die_area_um2,8782.99
link_port_gated,excepted_endpoints,2107
link_port_gated,exceptions,15
link_port_gated,hold_slack_ns,0.008569
link_port_gated,max_delays_ns,1.509
link_port_gated,period_ns,0.909
link_port_gated,power_mw,43.786
link_port_gated,setup_slack_ns,0.032453
link_port_gated,synth_cells,12266
link_port_gated,timed_endpoints,27821
link_port_gated,wire_length_um,162046
local_port,bench_cycles,3844
local_port,bench_hop_latency_cycles,12
local_port,bench_payload_gbps,281.63
local_port,cell_area_um2,2017.26
local_port,core_area_um2,9181.9
local_port,die_area_um2,9391.85
local_port,excepted_endpoints,2
local_port,exceptions,4
local_port,hold_slack_ns,0.013423
local_port,period_ns,0.909
local_port,power_mw,71.1551
local_port,setup_slack_ns,0.040143
local_port,synth_cells,10446
local_port,timed_endpoints,16482
local_port,wire_length_um,143150
local_port_final,bench_cycles,3844
local_port_final,bench_hop_buffered_cycles,12
local_port_final,bench_hop_bypassed_cycles,9
local_port_final,bench_hop_latency_cycles,12
local_port_final,bench_payload_gbps,281.63
local_port_final,cell_area_um2,2024.56
local_port_final,core_area_um2,9181.9
local_port_final,die_area_um2,9391.85
local_port_final,excepted_endpoints,2
local_port_final,exceptions,4
local_port_final,hold_slack_ns,0.013326
local_port_final,period_ns,0.909
local_port_final,power_mw,71.1476
local_port_final,setup_slack_ns,0.040087
local_port_final,synth_cells,10400
local_port_final,timed_endpoints,16494
local_port_final,wire_length_um,145204
local_port_gated,bench_cycles,3844
local_port_gated,bench_hop_buffered_cycles,12
local_port_gated,bench_hop_bypassed_cycles,9
local_port_gated,bench_hop_latency_cycles,12
local_port_gated,bench_payload_gbps,281.63
local_port_gated,cell_area_um2,2046.81
local_port_gated,core_area_um2,9181.9
local_port_gated,die_area_um2,9391.85
local_port_gated,excepted_endpoints,2
local_port_gated,exceptions,4
local_port_gated,hold_slack_ns,0.01098
local_port_gated,period_ns,0.909
local_port_gated,power_mw,70.9641
local_port_gated,setup_slack_ns,0.041773
local_port_gated,synth_cells,10467
local_port_gated,timed_endpoints,16554
local_port_gated,wire_length_um,146590
router,bench_cycles,3844
router,bench_hop_latency_cycles,12
router,bench_payload_gbps,281.63
router,cell_area_um2,2287.84
router,core_area_um2,95942.8
router,die_area_um2,96606.5
router,excepted_endpoints,1180
router,exceptions,9
router,hold_slack_ns,0.012025
router,max_delays_ns,1.209
router,period_ns,0.909
router,power_mw,274.384
router,setup_slack_ns,0.017343
router,synth_cells,7361
router,timed_endpoints,22486
router,wire_length_um,423903
router_final,bench_cycles,3844
router_final,bench_hop_buffered_cycles,12
router_final,bench_hop_bypassed_cycles,9
router_final,bench_hop_latency_cycles,12
router_final,bench_payload_gbps,281.63
router_final,cell_area_um2,2257.42
router_final,core_area_um2,95942.8
router_final,die_area_um2,96606.5
router_final,excepted_endpoints,1180
router_final,exceptions,9
router_final,hold_slack_ns,0.012454
router_final,max_delays_ns,1.209
router_final,period_ns,0.909
router_final,power_mw,274.801
router_final,setup_slack_ns,0.009561
router_final,synth_cells,7361
router_final,timed_endpoints,22486
router_final,wire_length_um,437291
router_gated,bench_cycles,3844
router_gated,bench_hop_buffered_cycles,12
router_gated,bench_hop_bypassed_cycles,9
router_gated,bench_hop_latency_cycles,12
router_gated,bench_payload_gbps,281.63
router_gated,cell_area_um2,2213.55
router_gated,core_area_um2,95942.8
router_gated,die_area_um2,96606.5
router_gated,excepted_endpoints,1180
router_gated,exceptions,9
router_gated,hold_slack_ns,0.012444
router_gated,max_delays_ns,1.209
router_gated,period_ns,0.909
router_gated,power_mw,257.372
router_gated,setup_slack_ns,0.016126
router_gated,synth_cells,7361
router_gated,timed_endpoints,22486
router_gated,wire_length_um,430575

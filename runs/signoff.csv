name,figure,value
link_port,bench_cycles,3844
link_port,bench_hop_latency_cycles,12
link_port,bench_payload_gbps,281.63
link_port,cell_area_um2,3022.23
link_port,core_area_um2,8596.83
link_port,die_area_um2,8782.99
link_port,excepted_endpoints,1813
link_port,exceptions,15
link_port,hold_slack_ns,0.005077
link_port,max_delays_ns,1.509
link_port,period_ns,0.909
link_port,power_mw,47.9549
link_port,setup_slack_ns,0.049017
link_port,synth_cells,15064
link_port,timed_endpoints,27401
link_port,wire_length_um,166860
local_port,bench_cycles,3844
local_port,bench_hop_latency_cycles,12
local_port,bench_payload_gbps,281.63
local_port,cell_area_um2,1953.6
local_port,core_area_um2,9181.9
local_port,die_area_um2,9391.85
local_port,excepted_endpoints,2
local_port,exceptions,4
local_port,hold_slack_ns,0.0095
local_port,period_ns,0.909
local_port,power_mw,69.3636
local_port,setup_slack_ns,0.045431
local_port,synth_cells,10173
local_port,timed_endpoints,16482
local_port,wire_length_um,143387
router,bench_cycles,3844
router,bench_hop_latency_cycles,12
router,bench_payload_gbps,281.63
router,cell_area_um2,2244.14
router,core_area_um2,95942.8
router,die_area_um2,96606.5
router,excepted_endpoints,20
router,exceptions,7
router,hold_slack_ns,0.01206
router,max_delays_ns,1.209
router,period_ns,0.909
router,power_mw,272.445
router,setup_slack_ns,0.003424
router,synth_cells,7361
router,timed_endpoints,22486
router,wire_length_um,432058

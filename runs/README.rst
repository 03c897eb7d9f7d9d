Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in
``func`` mode with the 25 ps setup uncertainty, 5% derates and 10% on the memories, whose timing is
typical-only, so every slack here is an estimate. Placement figures use ideal clocks and no
parasitics. The record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Die area (um2)
   * - synthesis_first
     - link_port (depth 6)
     - 37cac84
     - synthesis
     - -19 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,121
     - n/a
   * - synthesis_first
     - local_port
     - 37cac84
     - synthesis
     - -16 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,206
     - n/a
   * - synthesis_first
     - router
     - 37cac84
     - synthesis
     - +2 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,366
     - n/a
   * - placement_first
     - link_port
     - 1ecb396
     - detailed placement
     - +49.3
     - 0
     - -31 (ideal clock)
     - n/a
     - n/a
     - 19,017
     - 8,783
   * - placement_first
     - local_port
     - 1ecb396
     - detailed placement
     - +47.6
     - 0
     - -31 (ideal clock)
     - n/a
     - n/a
     - n/a
     - 9,392
   * - placement_first
     - router
     - 1ecb396
     - detailed placement
     - -11.0
     - -11.0
     - +15 (ideal clock)
     - n/a
     - n/a
     - n/a
     - 84,530
   * - partitions_route (link run 5)
     - link_port
     - 1a065a0
     - final, sign-off PASS
     - +49.0 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - n/a
     - 8,783
   * - partitions_route (local run 10)
     - local_port
     - 6721b9d
     - final, sign-off PASS
     - +45.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - n/a
     - 9,392
   * - router_layout_first r6
     - router
     - 1a065a0
     - detailed route gave up
     - n/a
     - n/a
     - n/a
     - 24,836 tracks
     - 116,287
     - n/a
     - 84,530
   * - router_layout_first r10
     - router
     - 9e9a6e9
     - final, partial sign-off
     - +20.5 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 2 tracks
     - 0
     - n/a
     - 96,399
   * - router_signoff
     - router
     - 6721b9d
     - final, whole sign-off FAIL
     - -12.7 (sign-off)
     - -13.1
     - met (sign-off)
     - n/a
     - 0
     - n/a
     - 96,399
   * - router_layout_second s9
     - router
     - f47feed
     - final, flow report
     - +1.7 (flow)
     - 0
     - +12.9 (flow)
     - 6 tracks
     - 0
     - n/a
     - 96,606
   * - router_signoff run2
     - router
     - f47feed (layout), c0643c0 (configuration)
     - final, whole sign-off OPEN (ir)
     - +3.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - partitions_closure, receive branch trial
     - link_port
     - 8f46002 (working tree)
     - global route, flow report; 2,354 hold cells against 2,587
     - n/a
     - n/a
     - +15.0 (flow)
     - 0
     - n/a
     - n/a
     - 8,783
   * - partitions_closure, keep-out removed
     - link_port
     - 8f46002 (working tree)
     - detailed route on the default seed, without the memory pin keep-out
     - n/a
     - n/a
     - n/a
     - 0
     - 7 markers
     - n/a
     - 8,783
   * - partitions_closure run A
     - link_port
     - 41d04da
     - final, whole sign-off PASS; 2,629 hold cells
     - +38.0 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 19,886
     - 8,783
   * - partitions_closure run A
     - local_port
     - 41d04da
     - final, whole sign-off PASS; 1,881 hold cells
     - +34.0 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 14,563
     - 9,392
   * - router, working tree
     - router
     - 8c1927a
     - final, whole sign-off OPEN (ir), on run A's partitions
     - +19.5 (sign-off)
     - 0
     - +13.6 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - clean_rebuild pass 1
     - router
     - 84a293d
     - final, flow report; stopped, inj_valid short of setup
     - -7.4 (flow)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 96,606
   * - clean_rebuild, ECO guard
     - router
     - 7cac303
     - final, flow report; one clock pin buffer, then a hold cell on inj_valid
     - -33.4 (flow)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 96,606
   * - clean_rebuild, res100 trial
     - local_port
     - working tree
     - final, flow report; view setup at inj_valid 86 to 45 ps
     - +6.3 (flow)
     - n/a
     - +15.0 (flow)
     - 0
     - 0
     - n/a
     - 9,392
   * - clean_rebuild
     - link_port
     - 84a293d
     - final, whole sign-off PASS; 2,342 hold cells
     - +48.4 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 19,719
     - 8,783
   * - clean_rebuild
     - local_port
     - b14c548
     - final, whole sign-off PASS; 1,988 hold cells
     - +40.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - 15,076
     - 9,392
   * - clean_rebuild (final drop)
     - link_port
     - b14c548
     - final, whole sign-off PASS; bypass path 123.1 ps
     - +56.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 20,477
     - 8,783
   * - clean_rebuild (final drop)
     - local_port
     - b14c548
     - final, whole sign-off PASS; bypass path 147.4 ps
     - +52.9 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - 15,132
     - 9,392
   * - clean_rebuild, slew repair
     - router final drop
     - 638b88e
     - final, flow report; repair_design added 3,456 buffers
     - -296.1 (flow)
     - n/a
     - +11.6 (flow)
     - n/a
     - 0
     - n/a
     - 96,606
   * - clean_rebuild
     - router
     - 74efa0a
     - final, whole sign-off OPEN (ir)
     - +41.6 (sign-off)
     - 0
     - +11.8 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - clean_rebuild (final drop)
     - router
     - ca1940f
     - final, whole sign-off SIGNOFF OPEN (ir)
     - +17.7 (sign-off)
     - 0
     - +11.3 (sign-off)
     - n/a
     - see record
     - n/a
     - 96,606
   * - release_rebuild, ECO margin trial
     - router final drop
     - 3a54b09
     - final, flat timing; 2,812 hold buffers, ej_ready unrepaired
     - +46.4 (flat)
     - 0
     - -1.6 (flat, SS)
     - n/a
     - 0
     - n/a
     - 96,606
   * - release_rebuild, local margin trial
     - local_port final drop
     - working tree
     - final, flow report, then the top and flat timing
     - -6.3 (flow)
     - -20.5 (flow)
     - -1.7 (flat, SS)
     - n/a
     - 0
     - n/a
     - 9,392
   * - release_rebuild
     - link_port
     - ca19e71
     - final, whole sign-off PASS; 2,342 hold cells
     - +48.4 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 19,719
     - 8,783
   * - release_rebuild
     - local_port
     - ca19e71
     - final, whole sign-off PASS
     - +40.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - 15,076
     - 9,392
   * - release_rebuild
     - router
     - ca19e71
     - final, whole sign-off OPEN (ir); flat timing met
     - +41.6 (sign-off)
     - 0
     - +11.8 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - release_rebuild (final drop)
     - link_port
     - ca19e71
     - final, whole sign-off PASS; 2,606 hold cells
     - +56.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 20,477
     - 8,783
   * - release_rebuild (final drop)
     - local_port
     - ca19e71
     - final, whole sign-off PASS
     - +52.9 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - 15,132
     - 9,392
   * - release_rebuild (final drop)
     - router
     - ca19e71
     - final, whole sign-off OPEN (ir); flat hold -9.9 ps at FF
     - +17.7 (sign-off)
     - 0
     - +11.3 (sign-off)
     - n/a
     - see record
     - n/a
     - 96,606
   * - clock_budget
     - link_port
     - 1e39c90
     - final, whole sign-off PASS; release bars PASS
     - +48.4 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 19,719
     - 8,783
   * - clock_budget
     - local_port
     - 1e39c90
     - final, whole sign-off PASS; release bars PASS; one budget buffer
     - +40.1 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 15,200
     - 9,392
   * - clock_budget
     - router
     - 1e39c90
     - final, whole sign-off OPEN (ir); flat timing met
     - +43.1 (sign-off)
     - 0
     - +12.9 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - clock_budget (final drop)
     - link_port
     - 1e39c90
     - final, whole sign-off PASS; release bars PASS
     - +56.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 20,477
     - 8,783
   * - clock_budget (final drop)
     - local_port
     - 1e39c90
     - final, whole sign-off PASS; release bars PASS; two budget buffers
     - +40.1 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0
     - 15,264
     - 9,392
   * - clock_budget (final drop)
     - router
     - 1e39c90
     - final, whole sign-off OPEN (ir); flat timing met, hold +12.3 ps at FF
     - +29.9 (sign-off)
     - 0
     - +12.2 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - parity_equivalence (chains rebuilt only)
     - link_port
     - 16a7272, synthesis rule changed
     - final; sign-off rtl and equiv only: 28 points on random cycles
     - +21.3 (layout)
     - 0
     - +4.7 (layout)
     - n/a
     - n/a
     - 19,722
     - 8,783
   * - parity_equivalence (nothing rebuilt)
     - link_port
     - 16a7272, synthesis rule changed
     - final; sign-off rtl and equiv only: 34 points on random cycles
     - +24.1 (layout)
     - 0
     - +4.5 (layout)
     - n/a
     - n/a
     - 19,323
     - 8,783
   * - release_measures
     - link_port
     - 0b113fc
     - final, whole sign-off PASS; DEF as release 1.3
     - +48.4 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 19,719
     - 8,783
   * - release_measures
     - local_port
     - 0b113fc
     - final, whole sign-off PASS; DEF as release 1.3
     - +40.1 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 15,200
     - 9,392
   * - release_measures
     - router
     - 0b113fc
     - final, whole sign-off OPEN (ir); flat timing met
     - +43.1 (sign-off)
     - 0
     - +12.9 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - release_measures (final drop)
     - link_port
     - 0b113fc
     - final, whole sign-off PASS; DEF as release 1.3
     - +56.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 20,477
     - 8,783
   * - release_measures (final drop)
     - local_port
     - 0b113fc
     - final, whole sign-off PASS; DEF as release 1.3
     - +40.1 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0
     - 15,264
     - 9,392
   * - release_measures (final drop)
     - router
     - 0b113fc
     - final, whole sign-off OPEN (ir); flat timing met
     - +29.9 (sign-off)
     - 0
     - +12.2 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - release_gated (gated revision)
     - link_port
     - a2d435e
     - final, whole sign-off PASS
     - +31.6 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 17,380
     - 8,783
   * - release_gated (gated revision)
     - local_port
     - a2d435e
     - final, whole sign-off PASS
     - +41.8 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0
     - 15,281
     - 9,392
   * - release_gated (gated revision)
     - router
     - a2d435e
     - final, whole sign-off OPEN (ir); flat timing met
     - +18.3 (sign-off)
     - 0
     - +12.0 (sign-off)
     - n/a
     - 0
     - n/a
     - 96,606
   * - transmit_reset (base)
     - link_port
     - 6b10bf4
     - final, whole sign-off PASS
     - +45.8 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 19,859
     - 8,783
   * - transmit_reset (base)
     - local_port
     - 6b10bf4
     - final, whole sign-off PASS
     - +40.1 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 15,189
     - 9,392
   * - transmit_reset (base)
     - router
     - 6b10bf4
     - final, whole sign-off OPEN (ir); flat timing met
     - +17.3 (sign-off)
     - 0
     - +12.0 (sign-off)
     - n/a
     - 0
     - 17,804
     - 96,606
   * - transmit_reset (final drop)
     - link_port
     - 6b10bf4
     - final, whole sign-off PASS
     - +43.6 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 20,157
     - 8,783
   * - transmit_reset (final drop)
     - local_port
     - 6b10bf4
     - final, whole sign-off PASS
     - +40.1 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0
     - 15,253
     - 9,392
   * - transmit_reset (final drop)
     - router
     - 6b10bf4
     - final, whole sign-off OPEN (ir); flat timing met
     - +9.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - n/a
     - 0
     - 19,022
     - 96,606
   * - transmit_reset (gated revision)
     - link_port
     - 6b10bf4
     - final, whole sign-off PASS
     - +32.5 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 17,470
     - 8,783
   * - transmit_reset (gated revision)
     - local_port
     - 6b10bf4
     - final, whole sign-off PASS
     - +41.8 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0
     - 15,270
     - 9,392
   * - transmit_reset (gated revision)
     - router
     - 6b10bf4
     - final, whole sign-off OPEN (ir); flat timing met
     - +16.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - n/a
     - 0
     - 18,237
     - 96,606

Pictures
--------

Each picture in ``runs/pictures`` is drawn from a layout of the clean ``make signoff`` run of
commit 6b10bf4 (record transmit_reset), release 1.6's layouts.

.. list-table::
   :header-rows: 1

   * - Picture
     - Layout
     - Made by
   * - ``link_port_place.png``, ``local_port_place.png``
     - each partition after detailed placement (``3_place``)
     - ``make place-LEVEL``, copied by ``make pictures``
   * - ``link_port_route.png``, ``local_port_route.png``
     - each partition's final routed layout (``6_final``)
     - ``make final-LEVEL``, copied by ``make pictures``
   * - ``router_place.png``
     - the top after detailed placement, on the partitions' final views
     - ``make pictures``
   * - ``router_route.png``
     - the top's final routed layout
     - ``make final-router``
   * - ``router_route_bypass.png``
     - the final drop's top, routed
     - ``make drop-router``
   * - ``router_route_gated.png``
     - the gated revision's top, routed
     - ``make gated-router``

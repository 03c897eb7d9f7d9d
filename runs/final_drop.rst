Final drop: cut-through bypass in the base's outline
====================================================

The final drop's RTL is ``eco/bypass_rtl.patch`` and its testbench ``eco/bypass_tb.patch``, which
``make final-src`` applies to a copy of the base in ``build/final/src``. Each level was synthesized
from that copy and laid out again as the flow variant ``bypass`` (``make drop-layout-LEVEL``,
``make drop-router``). The figures below are from the clean rebuild at commits 84a293d to 74efa0a
(record clean_rebuild). Each floorplan takes every
fixed cell's place from the base's floorplan DEF, so the partitions and the top start from the
base's floorplan database.

Floorplan against the base
--------------------------

The floorplan check compares each final layout with the base's floorplan and fails on any
difference in outline, pins, macros or supply wiring. On the routed final layouts::

    check_floorplan: base: 1202 pins compared, 0 moved or missing, 0 new
    check_floorplan: base: 6 macros compared, 0 moved or missing
    check_floorplan: base: 26159 supply shapes compared, 0 missing, 0 added
    check_floorplan: link_port passes
    check_floorplan: base: 24140 supply shapes compared, 0 missing, 0 added
    check_floorplan: local_port passes

It was seen to fail on a layout with one memory moved by 20 um and on one with a single supply via
moved by 1 nm. Sign-off's frozen check holds outline, pins, pin order and the start cells'
places (memories and taps) against ``2_floorplan_start.def`` of the base: 4 of 4 items pass at both
partitions.

Layout
------

Figures from the clean rebuild (record clean_rebuild). The local port's flow there closes its two
fabric handshake inputs 100 ps inside their budget (commit b14c548), in both revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Link port base
     - Link port final
     - Local port base
     - Local port final
   * - Synthesized cells
     - 14,742
     - 15,253
     - 10,457
     - 10,411
   * - Utilization by the measure (target)
     - 50.6% (51%)
     - 51.1% (at most 55%)
     - 50.4% (50%)
     - 50.4% (at most 54%)
   * - Placed, routed
     - 52.7%, 55.4%
     - 53.2%, 56.1%
     - 52.1%, 54.0%
     - 52.2%, 54.1%
   * - Router markers, default seed
     - 0
     - 0
     - 0
     - 0
   * - Hold buffers and delay cells
     - 2,342
     - 2,606
     - 1,988
     - 2,028
   * - Buffer read to crossbar input register, slow corner (ps)
     - 124.0 (reserve 100)
     - 123.1 (with the mux)
     - 175.8 (reserve 100)
     - 147.4 (with the mux)

The bypass mux costs the local port's buffer-read path about 28 ps. In the link port the two
layouts place the path differently, and the final's came out within 1 ps of the base's. The flow
keeps the base's 809 ps bound on this path in both revisions, so the final drop closes it with its
100 ps reserve still in hand.

The tops of both revisions were laid out on their partitions' views in the base's outline and
pin places. In the first rebuild the status flags missed setup by up to 2.8 ps after the route
ECO's hold repairs (a hold repair had put four cells on the status clear input), so the ECO now
repairs setup once more at its end (commit 74efa0a). In the final drop's top that pass left one
buffer input at 327 ps of slew against 320 ps, which sign-off's electrical check failed. A slew
repair on the routed top with estimated wires (commit 638b88e) added 3,456 buffers and broke setup
by 296 ps at link port 0's configuration inputs, so it was taken out again, and the last setup
pass now sizes cells only (commit ca1940f). That left the same pin over the limit, since the
wire was older than the pass: a 200 um wire from a ``BUFx16f`` near the crossbar to a buffer at
the local port's corner. The ECO now splits each wire whose far end reads over 300 ps with a
buffer half way along it (commit 1abbcac), and the final drop's top was routed again from its
global route with that::

    route eco: split net11341 at (283.392 162.945) before rebuffer11342/A
    route eco: split net5183 at (120.933 140.94) before rebuffer5185/A
    route eco: split net7781 at (329.13 148.905) before rebuffer7782/A
    route eco: 3 wires split for slew
    route eco: 0 router markers

The base's top stands as laid out at 74efa0a. The ECO's last reports read:

.. list-table::
   :header-rows: 1

   * - Top
     - Flow setup (ps)
     - Flow hold (ps)
     - Fabric inputs before repair
   * - Base (74efa0a)
     - +25.2
     - +12.2
     - +39.9 ps setup, 26.6 ps hold
   * - Final drop (1abbcac)
     - +17.1
     - +11.6
     - +39.0 ps setup, 13.3 ps hold

The floorplan check on the final top (after the split) against the base's floorplan::

    check_floorplan: base: 2906 pins compared, 0 moved or missing, 0 new
    check_floorplan: base: 5 macros compared, 0 moved or missing
    check_floorplan: base: 165143 supply shapes compared, 0 missing, 0 added
    check_floorplan: router passes
    bump_sources: PASS: the feed points in signoff/router_final.toml match the layout

On the final top after the split, scan shift passes through all ten chains of every level, and
scan capture matches every bit of 160 captures (4 patterns and 5 phases in each of 8 domains
across the levels) with 0 phase changes.

Flat timing of the final drop's hierarchy (after the split) meets setup in every mode (+22.2 ps at
SS in ``func``) and hold at SS (+14.1 ps), but misses hold at FF in ``func`` by 9.9 ps (TNS
-967.4 ps), at the local port's injection register behind ``inj_data``::

    flat timing: fast func setup WNS 212.5 TNS 0.0, hold WNS -9.9 TNS -967.4
    flat timing: FAIL: negative slack

Flat timing counts the fabric inputs' budget from the mean of every register of the hierarchy,
which at FF lies 56 ps before the injection register's clock in this layout. The top's own
timing, on the local port's view, counts from the top's registers and passes. This miss is open. The base's flat timing meets everywhere (hold +10.8 ps at FF).

Sign-off
--------

Whole runs of the final drop in the clean rebuild, each on the layouts above (excerpts in
``link_port_final_signoff.txt``, ``local_port_final_signoff.txt`` and
``router_final_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Hop buffered, bypassed (cycles)
   * - Link port
     - SIGNOFF PASS
     - +56.5
     - +10.1
     - 48.14
     - 12, 9
   * - Local port
     - SIGNOFF PASS
     - +52.9
     - +11.4
     - 71.11
     - 12, 9
   * - Top
     - SIGNOFF OPEN (ir)
     - +17.7 ps
     - +11.3 ps
     - 275.9 mW
     - 12, 9

Against the release bars (``signoff run --release``), the final drop's link port and local port
give SIGNOFF PASS. The top's release run was stopped before its end, to give the whole run of the
top the machine; its open ir rows fail the release bars in any case.

The top's run reads the ir drop at 6.04% and 4.91% (VDD and VSS); ``make ir-router`` on the same layout,
with each partition's current spread over its strap crossings, reads 1.93% (VDD) and 1.60% (VSS) against 2.0%.


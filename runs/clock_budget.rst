Clock budget between the levels
===============================

The final drop's flat timing missed hold at the fast corner by 9.9 ps at the local port's
``inj_data`` registers and by 4.4 ps at ``ej_ready`` (record release_rebuild). The cause was the
clock interface between the top and its partitions. Each partition's timing view gave the top's
tree builder the latency of its latest clock sink, a memory clock pin, while every port budget
of the partition counts from the mean arrival at its registers. The final link ports' memory
read clocks came out later than the base's, so the top clocked those link ports earlier, the mean
of the hierarchy fell, and the local port's fabric input registers stood after it by more than
their hold margin.

Fix (commit 1e39c90):

- Each routed partition's view gives ``core_clk`` (and ``rx_clk``) the registers' mean arrival,
  midway between early and late, as both clock-tree path tables at every input slew. The top's
  tree builder reads that latency.
- The specification states the mean as a budget at each corner, with a bound on the macro clock
  pins' offset after it (section Clocking and floorplan); the integration notes derive both. The
  views step checks them on the routed layout at each corner and stops the build otherwise.
- The local port meets the budget with buffers between its clock pin and its tree's root: one
  BUFx12f in the base, a BUFx12f and a BUFx6f in the final drop. The link port's tree meets it
  alone.
- Flat timing writes each register group's mean clock arrival into its report.

Partition clock arrival
-----------------------

Registers' mean arrival from an ideal edge at the ``core_clk`` pin, and the latest macro clock pin
after that mean, as the views step reports them on the routed layouts (ps). "Before" is the
layout of record release_rebuild, which the link ports of this run reproduce exactly; the "view"
column is the latency that the old view gave the top (the latest sink, rising edge, zero slew).

.. list-table::
   :header-rows: 1

   * - Partition, corner
     - Old view
     - Before
     - After
     - Budget
     - Macros after the mean
   * - Link port, base, SS / TT / FF
     - 227.7 / - / 127.5
     - 196.2 / 142.0 / 111.0
     - unchanged
     - 203 +/- 12 / 147 +/- 9 / 116 +/- 7
     - 27.8 / 18.8 / 14.4
   * - Local port, base
     - 221.3 / - / 124.8
     - 176.8 / 128.7 / 101.0
     - 197.9 / 143.4 / 112.1
     - the same
     - 41.0 / 28.4 / 21.6
   * - Link port, final drop
     - 262.8 / - / 143.4
     - 197.6 / 143.5 / 112.5
     - unchanged
     - the same
     - 61.4 / 40.2 / 28.5
   * - Local port, final drop
     - 206.8 / - / 115.3
     - 162.3 / 118.2 / 93.1
     - 208.2 / 149.9 / 116.8
     - the same
     - 41.0 / 27.8 / 20.4

The views step fails on a budget that the layout misses. Run on the base local port's layout with
two wrong budgets given on make's command line::

    Error: abstract.tcl, 163 abstract: core_clk registers' mean arrival 197.9 ps is outside the budget 150.0 +/- 12.0 ps
    Error: abstract.tcl, 163 abstract: core_clk macro clock pins stand 13.6 to 40.9 ps after the registers' mean, outside 0 to 20.0 ps

Flat clock arrival
------------------

Mean arrival of each group of ``core_clk`` registers in flat timing (``func`` mode, ps from the
top's clock port). "Before" is measured with this commit's flat timing script on the layouts of
record release_rebuild.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Top
     - Link ports 0 to 3
     - Local port
     - Spread
   * - Base, SS, before
     - 534.7
     - 494.4 to 495.9
     - 489.9
     - 44.8
   * - Base, SS, after
     - 417.4
     - 427.5 to 447.7
     - 442.8
     - 30.3
   * - Base, FF, before
     - 308.7
     - 289.4 to 291.3
     - 288.1
     - 20.6
   * - Base, FF, after
     - 254.6
     - 254.3 to 269.8
     - 271.2
     - 16.9
   * - Final drop, SS, before
     - 526.5
     - 447.0 to 451.9
     - 481.8
     - 79.5
   * - Final drop, SS, after
     - 486.5
     - 480.0 to 483.3
     - 481.0
     - 6.5
   * - Final drop, FF, before
     - 301.3
     - 261.7 to 266.8
     - 287.0
     - 39.6
   * - Final drop, FF, after
     - 296.5
     - 289.3 to 291.8
     - 287.2
     - 9.3

Before, the top's registers clocked 14 to 80 ps after the partitions'. After, the tree aims every
group at one mean, and keeps its sinks within its 30 ps skew bound: in the base it clocked the top's
registers up to 30 ps ahead of the link ports at SS, which it may spend on timing. A trial with the
bound at 15 ps (outside the repository) did not tighten the groups: the top's registers then
clocked 16 to 25 ps after the partitions' at SS and FF, and flat hold fell to +5.6 ps, so the bound
stays at 30 ps.

Flat timing
-----------

Worst slack in ps, setup / hold, from ``make flat-timing`` and ``make drop-flat-timing``.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - func
     - shift
     - capture
   * - Base, SS, before
     - +42.2 / +27.2
     - +198.3 / +27.2
     - +198.3 / +27.2
   * - Base, SS, after
     - +18.3 / +32.2
     - +198.3 / +32.2
     - +198.3 / +32.2
   * - Base, FF, before
     - +199.4 / +11.0
     - +408.4 / +11.0
     - +408.4 / +11.0
   * - Base, FF, after
     - +182.1 / +13.0
     - +408.4 / +13.0
     - +408.4 / +13.0
   * - Final drop, SS, before
     - +22.2 / +14.1
     - +196.7 / +14.1
     - +196.7 / +14.1
   * - Final drop, SS, after
     - +28.9 / +30.7
     - +196.7 / +30.7
     - +196.7 / +30.7
   * - Final drop, FF, before
     - +212.5 / -9.9
     - +406.0 / -9.9
     - +406.0 / -9.9
   * - Final drop, FF, after
     - +178.2 / +12.3
     - +406.0 / +12.3
     - +406.0 / +12.3

The base's flat setup fell from +42.2 to +18.3 ps at SS. Its worst path now runs from ``ej_ready``
into the local port's ejection register ``u_ejection.stored_q[5]``, and the 5% clock derates on
about 450 ps of separate tree between the input budget's reference register and the capturing
register cost most of the difference.

The top's route ECO reports the fabric paths before its repair (ps):

.. list-table::
   :header-rows: 1

   * - Top
     - Fabric inputs, setup
     - Fabric outputs, setup
     - Fabric inputs, hold
   * - Base, before
     - 39.9
     - 86.4
     - 26.6
   * - Base, after
     - 109.1
     - 50.5
     - -1.5
   * - Final drop, before
     - 39.0
     - 125.2
     - 13.3
   * - Final drop, after
     - 77.2
     - 74.6
     - 12.7

Whole rebuild and sign-off
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a fresh clone of commit
1e39c90 with an empty ``build/`` and an empty ``HOME`` (four threads for each layout and each
sign-off), from 05:13 to 08:42 UTC on 2026-12-26, and ended ``make signoff: every step passed``
(exit 0). The layouts that it built are the same, file for file, as those of the runs above (the
routed DEF of every level compared). Report lines::

    SIGNOFF PASS link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS local_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN router (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS link_port_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS local_port_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN router_final (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    flat timing: every corner and mode met
    make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - Final drop, before
     - Final drop, after
   * - Link port setup / hold (ps)
     - +48.4 / +3.9
     - +48.4 / +3.9
     - +56.5 / +10.1
     - +56.5 / +10.1
   * - Local port setup / hold (ps)
     - +40.1 / +12.1
     - +40.1 / +13.4
     - +52.9 / +11.4
     - +40.1 / +13.3
   * - Top setup / hold on the views (ps)
     - +41.6 / +11.8
     - +43.1 / +12.9
     - +17.7 / +11.3
     - +29.9 / +12.2
   * - Top power (mW)
     - 274.2
     - 274.5
     - 275.9
     - 275.8
   * - Buffer-read path, link / local (ps)
     - 124.0 / 175.8
     - 124.0 / 174.4
     - 123.1 / 147.4
     - 123.1 / 153.6
   * - Flat timing, worst setup / hold (ps)
     - +42.2 / +11.0
     - +18.3 / +13.0
     - +22.2 / -9.9
     - +28.9 / +12.3
   * - Top ir, sign-off (VDD / VSS)
     - 6.03% / 4.90%
     - 6.03% / 4.90%
     - 6.04% / 4.91%
     - 6.04% / 4.91%
   * - ``make ir-router`` (VDD / VSS)
     - 1.94% / 1.59%
     - 1.93% / 1.59%
     - 1.93% / 1.60%
     - 1.93% / 1.59%

Utilization by the specification's measure (50.6% and 50.4% in the base, 51.1% and 50.4% in
the final drop), cell counts, scan shift and capture (160 captures, 0 bits wrong in each
revision), the bench figures and the mutant counts are those of record release_rebuild. The
top's ir rows were run again with signoff 1.6d and load each partition's whole power on one row
of the top's grid, as before, so they stay 'tool:' rows in ``signoff/pending``.

Release bars
------------

``signoff run --release`` on each level, in the working build, whose routed DEFs equal those of
the rebuild above. The tops' runs read each partition's own run for its power.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - link_port
     - SIGNOFF PASS: 29 passed
   * - local_port
     - SIGNOFF PASS: 29 passed
   * - router
     - SIGNOFF FAIL: 29 passed; failed: ir (the 'tool:' rows count as failures under these bars)
   * - link_port_final
     - SIGNOFF PASS: 30 passed
   * - local_port_final
     - SIGNOFF PASS: 30 passed
   * - router_final
     - SIGNOFF FAIL: 30 passed; failed: ir

The base top's first release run also failed the record check, because ``runs/signoff.csv`` still
held the figures of record release_rebuild (cell area 2,392 against 2,231 um2); it was run again
after the rebuild recorded its own.

Not run or not checked
----------------------

- Flat timing covers the slow and fast corners; the typical corner is checked per partition, by
  the views step's budget, and at the top by sign-off on the views.
- The views step checks the budget on each partition alone. Whether the top then lines the
  groups up is read from flat timing's group arrivals above, not checked against a bound.
- The top's tree bound of 15 ps was tried once, outside the repository, on the base alone.

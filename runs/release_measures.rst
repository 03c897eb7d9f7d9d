Measures of the release layouts
===============================

These runs measure release 1.3's layouts (the clean ``make signoff`` of commit 1e39c90, record
clock_budget) where the release left figures unmeasured. None of them changes a layout. Each is
now a step of ``make signoff`` or of the views step, and the whole ``make signoff`` of release 1.4
ran them again (last section).

SLVT share of the routed netlists
---------------------------------

The layout flow loads RVT, LVT and SLVT, and its setup and hold repair choose among them, so the
synthesized share (0.8%, 2.3% and 0.4%, record synthesis_first) says little about the signed-off
one. ``make slvt-routed`` counts each level's routed netlist. The top's netlist holds its own cells,
since the partitions are blocks there.

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - link port
     - 18,585
     - 1,028
     - 100
     - 0.5%
   * - local port
     - 8,455
     - 4,425
     - 2,309
     - 15.2%
   * - top
     - 11,551
     - 4,159
     - 1,784
     - 10.2%
   * - link port, final drop
     - 18,120
     - 1,837
     - 514
     - 2.5%
   * - local port, final drop
     - 8,175
     - 3,985
     - 3,093
     - 20.3%
   * - top, final drop
     - 11,070
     - 4,743
     - 3,068
     - 16.2%

Every level is under the 28% limit. Counted against a 0.1% limit, the link port fails, as the step
checks each time::

    Counting the link port against a 0.1% limit, which must fail
    FAIL: SLVT share 0.5% against at most 0.1%

Power by component and memory power
-----------------------------------

``make power-split`` reads each sign-off run's power figures and instance table. The split and the
per-rail IR sums are in the integration notes, section Power and IR drop by component. Every memory
instance draws more in sign-off's run than the specification's estimate for static drop, so no
``power.macro_mw`` is added::

    fakeregfile_128x64    5 x  6.075 to  6.112 mW, estimate 1.5 mW: at or above
    fakeregfile_64x64     5 x  6.072 to  6.088 mW, estimate 1.0 mW: at or above
    fakeram7_256x34       1 x  3.094 to  3.094 mW, estimate 0.8 mW: at or above
    PASS: every memory's power is at least its estimate

With a 7 mW estimate given for the 64x64 words, the script fails, as it must.

Clock budget tracking
---------------------

The views step now holds each partition's typical and fast mean clock arrival to its slow mean
scaled by 147/203 and 116/203, within 3 ps (design review, finding 30). Run again on every
partition of both revisions, it rewrote the same LEF, Liberty and SPEF files, byte for byte.

.. list-table::
   :header-rows: 1

   * - Partition
     - SS mean (ps)
     - TT mean, distance (ps)
     - FF mean, distance (ps)
   * - link port
     - 196.2
     - 142.0, 0.0
     - 111.0, 1.1
   * - local port
     - 197.9
     - 143.4, 0.1
     - 112.1, 1.0
   * - link port, final drop
     - 197.6
     - 143.5, 0.4
     - 112.5, 0.4
   * - local port, final drop
     - 208.2
     - 149.9, 0.8
     - 116.8, 2.1

With the bound at 0.5 ps the base local port's fast view stops the build::

    abstract: core_clk registers' mean arrival 112.1 ps is -1.0 ps from the slow corner's 197.9 ps
    scaled to 113.1 ps, outside +/- 0.5 ps

Equivalence of the routed netlists
----------------------------------

``make equiv-routed`` proves every level's routed netlist of both revisions equal to its RTL. Its
record is parity_equivalence.

Sign-off's ir check of the top
------------------------------

The top's open ir rows were tried again with signoff 1.6d alone (``--only ir``) on the base's
layout. The load model and the figures are unchanged::

    OPEN  ir           0 of 2 items passed, 382 s
        fail drop/VDD: 6.0266 % (at most 2), 42.2 mV at u_link3 (286.848, 71.01)
        fail drop/VSS: 4.9039 % (at most 2), 34.3 mV at u_link0 (66.312, 71.01)

Whole rebuild of release 1.4
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a clean checkout of commit
0b113fc with an empty ``HOME``, four threads a run, from 11:01 to 14:45 UTC. It rebuilt both
revisions of every level from the RTL, and every routed DEF is the same as release 1.3's, file for
file, so its figures are release 1.3's (``runs/signoff.csv`` is unchanged). The views step's new
tracking check passed on every partition with the distances in the table above. Its last lines::

    SIGNOFF PASS link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS local_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN router (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS link_port_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS local_port_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN router_final (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    == SLVT share of the routed netlists
    == equivalence of the routed netlists with the RTL
    == power by component and memories against their estimates
    make signoff: every step passed

The link port's mutants check now reads 100% in both revisions within the whole run, since the
bench carries the phase-wander check (commit f8b1f3a); release 1.3's run had one survivor there.
The release bars (``signoff run --release``) were not run again, since the layouts are release
1.3's, on which both partitions of both revisions pass them and both tops fail them on their ir
rows alone (record clock_budget).

Not run
-------

No layout or release bar was run again outside the whole rebuild.

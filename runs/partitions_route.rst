Partitions to routed layout
===========================

The two partitions were taken from placement through the clock tree, hold repair, global and
detailed routing (M1 to M5), fill and GDS, with four threads a run. Setup is at the slow corner,
hold is the worst of the slow and fast corners, both in ``func`` mode.

Link port
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Cause and fix
   * - 1
     - clock tree
     - +11.6
     - -5.4
     - n/a
     - n/a
     - The memories' clock pins stayed on a tree of their own, and the HB delay cells were barred,
       so hold took 3,796 buffers. The clock pins come off the tree for CTS and hang on leaf
       buffers after it, and the delay cells are freed (2,012 buffers).
   * - 3
     - global route
     - -271.5
     - -6.9
     - detours
     - n/a
     - With the memories flush with the north edge, the crossbar pins above them detoured round the
       columns (48 fF nets). The columns now stand 4.32 um below the north edge.
   * - 5
     - final
     - +52.1 (flow), +49.0 (sign-off)
     - +5.1 (sign-off)
     - 0
     - 0
     - The default router seed left one read-pin wire on a memory's M4 supply bar (3, then 2
       markers with seed 7). Seed 3 routes clean and is set in the flow with that reason.

The buffer-read to crossbar-input paths are held to 809 ps in the flow alone, so that 100 ps stay
for the final drop's bypass mux. Placed before that bound the reserve was +50.0 ps. On the routed
layout the project's check reads::

    bypass reserve: PASS, worst slack 129.4 ps at u_buffer.xb_flit[74]$_DFF_P_/D, reserve 100 ps

It fails, as it must, with the reserve set to 1,000 ps and on the earlier placement. Barring the
full and half adder cells in synthesis was tried in a scratch copy and did not help (bypass slack
148.3 ps against 150.4 ps, 771 more cells), so synthesis is unchanged.

Local port
----------

Global route first failed at the memories' pin access (the row was off the M4 track grid), then
overflowed in the flit buffer channels where south pins took the channels' vertical tracks. The
row was put on the track grid 0.47 um above the core edge, the channels widened by 1 um, and the
pins kept off the channels (run 5: no overflow, +29.2 ps). Detailed routing then left 36 markers,
4 of them shorts, all where an M4 pin wire ran into a memory onto its own supply bar. Three seeds,
an M4 obstruction strip and vias held inside the pins did not clear them. An M5 obstruction over
each memory's pin edge before global route made the router reach all 2,157 memory pins along M4,
and run 9 routed with no marker (flow setup +63.2 ps, bypass reserve +179.4 ps).

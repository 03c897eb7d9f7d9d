First routed top
================

The top was taken through its clock tree, global and detailed routing (M1 to M7) and the GDS merge,
first on the partitions' placed abstracts and then on their final views. Figures are from the
flow's reports unless marked as sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Stage
     - WNS (ps)
     - Overflow
     - Markers
     - Cause and fix
   * - r1
     - placed abstracts
     - global route failed
     - n/a
     - 143,175 tracks
     - n/a
     - 2,812 crossbar nets met 2,189 tracks where u_link2 and u_local face the junction, and hold
       buffers for the abstracts' untreed receive clock pins filled the south margin.
   * - r3
     - placed abstracts
     - global route failed
     - n/a
     - 34,428 tracks
     - n/a
     - With M6 and M7 left to the crossbar buses, the hot spot was still 322% around the
       junction centre.
   * - r6
     - placed abstracts
     - detailed route gave up
     - n/a
     - 24,836 tracks
     - 116,287
     - Design repair at global route had added 50,929 buffers against crosstalk on the nets over
       the partitions (run r5). Without it the first detailed pass still left its markers all in
       the 11.88 um band.
   * - r7
     - placed abstracts
     - detailed route
     - n/a
     - 4 tracks
     - 0
     - The local port stands against the north margin, which opens the band to 38.88 um (die
       439.56 x 246.78 um). The notch pins moved 0.12 um inside the die and the M8 and M9 straps
       1.0 um apart, which cleared the last markers.
   * - r9
     - final
     - final
     - +61.5 (flow)
     - 2 tracks
     - 0
     - Sign-off's electrical check failed on ``test_mode`` (1.124 ns slew, limit 0.32 ns): one
       unbuffered net under case analysis reached all five partitions. r10 buffers ``test_mode``
       and ``scan_en`` at the port and beside each partition pin after the clock tree.
   * - r10
     - final
     - final
     - +20.5 (sign-off)
     - 2 tracks
     - 0
     - Sign-off's slack (69 of 69), electrical, routing and clock checks pass, hold +1.2 ps.

The band of 38.88 um misses the requirement of channels of at most 12 um and the top's 2:1
outline, and stands open. The floorplan document gives the intended fix: spread the crossbar by
output along the channel, so that no point of the band takes all ten buses.

Flat timing of the routed hierarchy (``make flat-timing``, r10) fails in every mode: slow ``func``
setup -63.3 ps from ``scan_in[3]`` into ``u_link1`` through about 600 ps of the top's buffers, fast
``func`` hold -2.4 ps in ``u_local``, and ``shift`` and ``capture`` hold -15.8 ps (slow) and
-46.2 ps (fast) at each link port's receive reset synchronizer into the core domain. 4,051 drivers
of nets that leave a partition stay unannotated there, so those wires are timed without parasitics.
The script was seen to fail on a missing input file and on a wrong instance path.

After the local port's final netlist was rebuilt, the top was laid out again on its new views
(make layout-router, twelve threads): it routed with no marker, and its whole sign-off run is the
next record.

Whole sign-off of the top
-------------------------

The first whole run on the rebuilt top (commit 6721b9d) passed the bench, coverage, mutants, gate
simulation, equivalence, structure, LVS, routing, clocks, electrical, constraints and exceptions,
the DRC deck (3,405 s), levels and goals, and failed four checks::

    FAIL  slack   setup/func/SS: -0.012663 ns, ej_ready to u_local/ej_ready; 2 of 6030 endpoints
    FAIL  ir      drop/VDD: 17.257 % (at most 2), 121 mV at u_link1 (132.192, 71.01)
    FAIL  crossings  unlisted/func and unlisted/capture: u_reset.stage2 to u_linkN.core_rst_n
    ERROR record  runs/signoff.csv has no row for router

The setup miss came with the local port's rebuilt netlist, whose ``ej_ready`` input needs more time
than the port budget leaves to the top's wire. The IR drop comes from the top's grid: each partition's
current (47.95 mW per link port, 69.36 mW for the local port, from their own runs) enters it at one
node, and the top's own cells also fall to 0.605 V, so the M6 to M9 grid and the bump feed must be
strengthened for about 2.8 W/mm2. The crossing was listed in the configuration after the run, and the top's figures are not
recorded while it fails. All four stand in the sign-off pending list.

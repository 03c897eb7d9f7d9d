Second top layout
=================

The top was laid out again in the 2:1 outline on the partitions' final views, with the local port
in the northeast corner and the crossbar in the open area north of the link row (the floorplan
document, section Top). Each run below went from the floorplan to the routed database in about
four minutes on four threads. Overflow is global routing's last figure, which the detailed router
cleared in every run. Slack is the flow's own report on the extracted layout, at the slow
corner in the ``func`` mode, unless marked as sign-off's. The drop is sign-off's ir check, or the
project's distributed-load check (``make ir-router``) where marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Markers
     - Setup (ps)
     - Hold (ps)
     - Finding
   * - s1
     - local port in the northeast corner, 2:1 outline
     - 2 tracks
     - 0
     - n/a
     - n/a
     - The junction routes. ``inj_ready`` carried three hold buffers (104 ps) from the repair on
       global routes, where the clock nets read twice their extracted delay. The flow's slack
       was read without the SPEF here and is not given.
   * - s2
     - views timed on their SPEF
     - 4 tracks
     - 0
     - -69.8
     - +14.2
     - The local port's new view moved ``ej_ready``'s setup time from 147 to 124 ps and its hold
       time from 64 to 98 ps.
   * - s3
     - density 0.7, hold repaired after routing only
     - 9 tracks
     - 0
     - +3.8
     - +14.4
     - Sign-off's drop 16.8% (VDD), at the pin buffers above the local port, whose margin had been
       cleared of straps. The project's check read 12.3% at those cells.
   * - s4
     - partitions on the 4.32 um strap pitch, straps kept in the margins, link scan ports north
     - 13 tracks
     - 0
     - +1.3
     - +13.2
     - The margins' drop was gone. The project's check read 2.00% (VDD) at the local port's
       northeast corner. Sign-off's whole run on this layout is run1 below.
   * - s5
     - M7 straps at 4.32 um
     - 23 tracks
     - 0
     - -66.5
     - +26.1
     - M7 carries the crossbar's signals, so the denser grid cost setup. Not kept.
   * - s6
     - M8 and M9 straps 1.96 um wide at 5.92 um
     - 9 tracks
     - 0
     - -29.1
     - +27.7
     - The project's check read 1.89% (VDD) and 1.59% (VSS). Four hold buffers from the repair
       after the clock tree (120 ps) sat on ``inj_ready``, and ``ej_ready`` missed setup.
   * - s7
     - hold repaired only after routing, in the capture mode with a 25 ps margin
     - 6 tracks
     - 0
     - -53.1
     - +27.5
     - The margin put 3,858 hold buffers on the scan paths. Not kept.
   * - s8
     - capture mode at the flow's 10 ps margin, u_local's clock pin set against its fabric ports
     - 6 tracks
     - 0
     - +1.7
     - +12.9
     - One buffer on u_local's clock pin took the fabric inputs from -28.2 to +0.7 ps. Flat timing
       met in ``func`` (+20.5 ps setup, +5.3 ps hold) and missed the core reset synchronizer's
       removal check by 11.2 ps in the test modes.
   * - s9
     - 25 ps more at the core reset synchronizer's reset pins in the capture repair
     - 6 tracks
     - 0
     - +1.7
     - +12.9
     - The layout that is signed off, run2 below.

Setup closes with 1.7 ps in the flow's report, and the fabric ports hold the last picoseconds.
``ej_ready`` and ``inj_valid`` enter the local port with a 500 ps budget and reach an ejection
memory, the local port's latest clock sink, so the top can only trade their setup against the
hold of the same inputs and the setup of the fabric outputs by moving the local port's clock pin.

Sign-off runs of the top
------------------------

run1 was the whole sign-off run on layout s4. It was stopped in its DRC once s9 was ready, after
every other check had run: slack, electrical, crossings, LVS, routing, clocks and the functional
checks passed, the ir check read 5.85% (VDD), and the exceptions check failed on a test-mode false
path that the top's views give no path to. That exception moved into the flat timing script, where
the link port's internal path exists.

run2 is the whole run on layout s9 (``router_signoff.txt``). It passes 28 checks, DRC among them,
and leaves the ir check open:

.. list-table::
   :header-rows: 1

   * - Figure
     - run2
   * - Setup slack, worst of every mode and corner
     - +3.4 ps (``ej_ready`` into ``u_local``)
   * - Hold slack
     - +12.1 ps
   * - Static drop, sign-off's check
     - 6.02% (VDD), 4.90% (VSS), at the middle of a link port's straps
   * - Static drop, ``make ir-router``
     - 1.89% (VDD), 1.59% (VSS)
   * - Power
     - 272.45 mW
   * - Die
     - 439.56 x 219.78 um, 96,606 um2 as a box

The ir check loads each partition's whole power onto the middle of its M5 straps, so a link port's
68 mA enters the top's grid in one row. The project's check loads the same power at each of the
partition's 465 or 495 strap crossings with the top's M6 straps and reads 1.89%. With the power
put at the middle of each strap instead (``make ir-router IR_ROUTER_LOADS=centre``), the same check
reads 6.40% (VDD) and 5.29% (VSS) at ``u_link3``, near the command's figures, which confirms the
cause.

Flat timing on s9 (``make flat-timing``) meets in every mode and corner: ``func`` setup +20.5 ps at
the slow corner, hold +5.3 ps at the fast corner in every mode. The scan shift simulation passes
through all ten chains of the new top netlist.

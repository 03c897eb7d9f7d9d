Forecourt-RTR floorplan
=======================

The router is laid out as a top with five placed partitions. The four link ports stand in a row
along the die's south edge, west of a notch in the southeast corner that is kept for the clock
generator, and the local port stands in the northeast corner over the notch. Every gap between
two partitions is a channel of at most 12 um. The crossbar stands in the open area north of the
link row, and the status logic over the notch's inside corner. This document derives the outlines from the
synthesized areas, and describes the memory placement, the pins, the power grid and the scan
chains that the layout scripts in ``flow/`` build.

Partition areas
---------------

Each partition's core is sized from its synthesized netlist so that its cells, its memories and
the growth from the scan swap fill 51% (link port) or 50% (local port) of it. The memories count
with their LEF outlines, not their Liberty areas. Every flop is swapped for a scan flop after the
floorplan, and ``SDFHx1`` is 0.0729 um2 larger than ``DFFHQNx1``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Logic (um2)
     - Scan growth (um2)
     - Memories (um2)
     - Target
     - Core (um2)
   * - ``link_port``
     - 15,121
     - 4,062
     - 2,311.0
     - 296.0
     - 1,779.5
     - 51%
     - 8,601
   * - ``local_port``
     - 10,184
     - 2,037
     - 1,499.7
     - 148.5
     - 2,949.9
     - 50%
     - 9,196

The logic area is the synthesized area less the memories' Liberty areas. The memories are five
``fakeregfile_128x64`` (8.36 x 33.6 um) and one ``fakeram7_256x34`` (8.93 x 42 um) in each port,
and five ``fakeregfile_64x64`` (8.36 x 28 um) more in the local port. The figures are from the
netlists with the receive FIFO at six entries. If the netlist grows, you must derive the outline
again before the outline is frozen.

Every outline is a multiple of 0.432 um wide (the placement site and the M5 track meet on that
grid) and of 0.27 um (one row) high. The core is inset 0.432 um from the die at the sides and
0.54 um at the top and bottom.

Link port
---------

The link port is 64.8 x 135.54 um, with a core of 63.936 x 134.46 um (8,597 um2, 51.0%). The width
is the plan's, and it holds the two memory columns and about 45 um of logic between them. The
south edge carries 582 PCS pins and the north edge 618 crossbar and control pins, which fill about
half of the free M5 tracks. The height follows from the area, and it exceeds the taller column
(42 + 2 x 33.6 um with two 0.54 um gaps) by about 24 um. Of that, 4.32 um is a band over the
columns, and the rest holds the receive front end along the south edge.

The six memories stand in two columns whose tops lie 4.32 um below the north core edge, rounded
down to the 0.048 um M4 grid (4.344 um). The memories block every layer up to M4, so without the
band the wires of the north pins over a column would detour round its far end. The band gives
them horizontal tracks to the logic and rows for their port buffers. The pins are all on the
west edge, on M4, so the west column is mirrored (``MY``) and the east column is not, and every pin
edge faces the logic. The slot table stands at the north end of the east column, next to the
schedule pins. The five buffer words are found from the data flow: the floorplan script follows
each memory's read data to the ``xb_out_flit`` bits that it reaches. The three low words go to the
west column, which lies under the low end of the crossbar bus, and the two high words below the
slot table.

Local port
----------

The local port is 142.56 x 65.88 um, with a core of 141.696 x 64.8 um (9,182 um2, 50.1%). The plan's
230 x 46 um outline cannot be kept, because the 42 um slot table would leave no room for logic above
the row of memories. Here the row sets the width and the area sets the height. The eleven memories
are 92.53 um wide together, and with six channels of at least 8 um the core must be at least
140.5 um wide. The area then gives a core 64.8 um high, which leaves a band of about 22.3 um of
logic over the slot table and more over the shorter memories.

The memories stand in a row at y = 1.008 um, 0.468 um above the south core edge, so that their
M4 pins lie on the M4 tracks. The strip below the row gives the lowest pins of each channel room
for their wires. From the west, the five buffer words and the slot table form three pairs, and
the ejection words form two pairs and one single at the east edge. In each pair the west memory is
mirrored, so the two face each other across a channel, and the pairs stand back to back. Every pin
edge thus faces a channel that leads to the logic band. The channels are not equal. The read and
write buses of the flit buffer crowd their channels more than the ejection buffer's do, so the
first three channels are 1 um wider, and the last one, which has pins on one side only, is
narrower.

.. list-table::
   :header-rows: 1

   * - Channel
     - West side
     - East side
     - Width (um)
   * - 1
     - buffer word 0 (``MY``)
     - buffer word 1
     - 9.192
   * - 2
     - buffer word 2 (``MY``)
     - buffer word 3
     - 9.192
   * - 3
     - buffer word 4 (``MY``)
     - slot table
     - 9.192
   * - 4
     - ejection word 0 (``MY``)
     - ejection word 1
     - 8.184
   * - 5
     - ejection word 2 (``MY``)
     - ejection word 3
     - 8.184
   * - 6
     - back of ejection word 3
     - ejection word 4
     - 4.552

A hard placement blockage fills each channel up to the top of the lower memory beside it, 1.38 um
clear of both memories, so the port buffers of the south pins stand north of the row. The taps at
the row ends beside the memories' keep-out stay free.

The flit buffer and slot table macros start their M4 supply bars 0.048 um inside the pin edge, and
some pins lie level with a bar. A via from M5 onto such a pin leaves its M4 landing 0.013 um from
the bar, and the router's minimum-area patch on the landing can run onto it. M5 is therefore kept
off a 0.084 um strip over the pin edge of every memory by a routing obstruction that is made before
global routing, and each memory pin is reached along M4 from its channel. The link port's memories
get the same strip. Without it, the router's default seed left 7 markers in the link port, one of
them a read-pin wire on a memory's M4 supply bar.

Top
---

The top is a 2:1 rectangle with its southeast quarter-width, half-height corner notched. Its height
is the sum of the column that it holds:

.. list-table::
   :header-rows: 1

   * - Part
     - Height (um)
   * - South margin for the link port buffers
     - 3.24
   * - Link port
     - 135.54
   * - Channel
     - 11.88
   * - Local port
     - 65.88
   * - North margin for the fabric port buffers
     - 3.24
   * - Top
     - 219.78

The top is therefore 439.56 x 219.78 um, and the notch is 109.89 x 109.89 um. The plan's
400 x 200 um grows with the taller link port and local port. The margins hold the buffers of the
582 link pins below each link port in six rows, about half full.

Every partition's origin is a multiple of 4.32 um, the supply strap pitch of every level. The
top's M5 straps then continue each partition's own straps through the margins, on the tracks that
the partition pins keep off, and the margin cells are fed from straps every 4.32 um. The link ports
are 64.8 um wide with 8.64 um channels between them (two strap pitches), so the row is 285.12 um
long. It starts at 34.56 um, the last pitch that leaves ``u_link3`` within a channel of the notch
(9.99 um from it).

The local port stands in the northeast corner, against the north margin and 3.24 um from the east
edge, over the notch and one 11.88 um channel above the east end of ``u_link3``. Its crossbar pins
face the open area over the notch, and its fabric pins face the north edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_link0``
     - 34.560, 3.240
     - R0
   * - ``u_link1``
     - 108.000, 3.240
     - R0
   * - ``u_link2``
     - 181.440, 3.240
     - R0
   * - ``u_link3``
     - 254.880, 3.240
     - R0
   * - ``u_local``
     - 293.760, 150.660
     - R0

Each link port is found by the receive clock port that drives it, so link N always stands over
the pins of link N. The only channels between partitions are the three 8.64 um channels of the link
row and the 11.88 um channel between ``u_link3`` and ``u_local``, which face each other over
25.92 um.

The crossbar stands in the open area north of the link row, west of the local port. Every link
port's crossbar pins face that area directly, and the local port's buses reach it over the notch.
The first layout placed the local port over the middle of the link row, as the plan does, so that
the crossbar had to stand in the 11.88 um channel under it. There the ten buses and the crossbar's
registers overflowed global routing by 24,836 tracks, and detailed routing left over 100,000
markers, all in that channel. In the open area the same netlist routes with no marker. The
placement density of the top is 0.7, which keeps the crossbar within about 150 um of the middle of
the link row. At 0.55 it spread over 200 um, and each output's grant nets needed five buffer levels
to reach their 272 multiplexers. The status registers and the core reset synchronizer stand by the
notch's inside corner, next to their pins.

Pins
----

Partition pins are on M5, one bus per stretch of an edge, in bit order. They keep off the tracks of
the partition's M5 supply straps, which stop short of the edge. The top's link and fabric pins
stand at the same x as the partition pins that they feed, so their wires run straight on M5 across
the margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
   * - ``link_port``
     - south, west half
     - ``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``rx_frame``, ``rx_flit``
   * - ``link_port``
     - south, east half
     - ``tx_valid``, ``tx_frame``, ``tx_flit``
   * - ``link_port``
     - north, west to east
     - ``xb_out_*``; clock, reset, ``sched_*``, ``cfg_*``, ``stat_*``, scan and test;
       ``xb_in_*``
   * - ``local_port``
     - north
     - ``inj_*`` over the west half, ``ej_*`` over the east half
   * - ``local_port``
     - south, west to east
     - ``xb_out_*``; clock, reset, ``sched_*``, ``cfg_*``, ``stat_*``, scan and test;
       ``xb_in_*``
   * - ``router``
     - south
     - ``lnkN_*`` below link port N
   * - ``router``
     - north
     - ``inj_*`` and ``ej_*`` above the local port
   * - ``router``
     - north
     - ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[7]`` above link port
       N's scan pins, on the nearest M5 track clear of the top's straps
   * - ``router``
     - notch, north edge
     - ``core_clk``, ``core_rst_n``, ``stat_*``, within 30 um of the inside corner
   * - ``router``
     - notch, west edge
     - ``scan_en``, ``test_mode``, ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``, ``scan_out[9]``

The link ports' scan ports stand on the north edge because the functional mode gives every scan
input 20% of the period. From the notch's west edge, the receive chain's input ran 300 um to
``u_link0`` and missed that budget by 73 ps in flat timing.

The local port's south pins pass over the memories on M5, which the memories leave free. They
keep off each channel and 1 um beyond its sides, because the wires from the memory pins in a
channel climb out on the M3 and M5 tracks there.

Power grid
----------

A partition has rails on M1 and M2 and straps on M5, 0.12 um wide in VSS and VDD pairs at a
4.32 um pitch. The straps cross the memories' M4 supply bars, two pairs over each memory, and they
are the partition's supply pins. The top adds M5 straps on the same pitch, which line up with the
partitions' straps in the margins, M6 across the whole block to join the partitions' straps, and
M7, M8 and M9 above, with the via pitches that the ASAP7 rules need between M6 and M7 and between
M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VSS and VDD pair (um)
     - Share of the layer
   * - M5 (top)
     - 0.12
     - 4.32
     - 6%
   * - M6
     - 0.288
     - 4.32
     - 13%
   * - M7
     - 0.544
     - 8.64
     - 13%
   * - M8, M9
     - 1.96
     - 5.92
     - 66%

The partitions draw 5 to 7 W/mm2 over their own area and the top about 3 W/mm2 over the die, so the
upper layers carry far more current than a channel grid would. M8 and M9 are therefore nearly
covered: 1.96 um straps, just under the rules' 2 um limit, at the 1 um spacing that the rules ask of
wide wires side by side. M6 and M7
stay below 15% of their tracks, because the top's signals route on them.

The supply bumps stand in a checkerboard 43.2 um apart, with VDD where the row and column numbers
add up to an even number, so each rail has a bump about every 61 um. Each bump is a 16 um pad over
the M9 straps of its net. Sign-off feeds the grid at the crossings of those straps with the M8 straps
of the same net under each pad. ``scripts/bump_sources.py`` writes these points into the top's
sign-off configuration from the routed DEF, so they follow the grid.

Scan chains
-----------

The flops are swapped for scan flops after the floorplan and stitched by location after the first
global placement, snaking through 5.4 um bands from the scan input's side. Reset synchronizer flops,
the only flops with an asynchronous reset, stay off the chains, and a chain never ends on the first
stage of a synchronizer. The link port's receive pin registers, which clock early on a branch of
their own, end chain 1, so that shift never passes from them to a flop that clocks later. The top's
chains 0 to 8 pass through the partitions in the netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
   * - ``link_port``
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``core_clk``
   * - ``link_port``
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``rx_clk``
   * - ``local_port``
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``core_clk``
   * - ``router``
     - ``scan_in[9]`` to ``scan_out[9]``
     - ``core_clk``

Building and checking
---------------------

``make floorplan-LEVEL`` and ``make place-LEVEL`` run the flow for one level in
``build/LEVEL/layout``, and ``make place`` runs the partitions and then the top. The top's
floorplan reads the placed partitions' abstracts, written from their placed databases. Each stage
keeps its database, and the floorplan and the placement also get a DEF and a picture.

A partition's route stage (``make route-LEVEL``) ends with a slew repair of the nets that the test
pins hold. The flow repairs design rules in the functional mode, whose constraints hold ``scan_en``
and ``test_mode`` by case analysis, so the timer gives the nets behind them no slew, while sign-off
holds every pin to the slew limit. ``flow/scripts/route_slew_eco.tcl`` extracts the routed
database, sizes up the driver of each net that is over the limit only with the test pins free,
legalizes the sized cells with every other cell locked, routes their nets again and fails if any
such pin is still over. Where it finds none it writes nothing. In this release it sized one
inverter of the base link port's scan enable tree (run record transmit_reset).

After placement, ``scripts/check_floorplan.py`` holds the placed DEF and the level's settings to
this floorplan. It fails on a utilization outside 45% to 55% (link port) or 44% to 54% (local port),
a cell within 1.08 um of a memory or partition, a memory whose pins face an edge or another memory,
a port on the wrong edge, a routing layer above M5 (partitions) or M7 (top), a broken or mixed scan
chain, and at the top on a partition outside the die or in the notch, a channel between two
partitions wider than 12 um, or an outline that is not 2:1 with a notch a quarter of the width by
half the height. You can run it on its own::

    python3 scripts/check_floorplan.py --level link_port \
        --def build/link_port/layout/results/asap7/link_port/base/3_place.def \
        --config flow/link_port/config.mk

Partitions: receive hold, pin access and utilization
====================================================

Both partitions were laid out again from their floorplans with the RTL of commits 6db19e4 (the
window check's lap comparison) and f2e1e9e (bit 19 illegal in the base), four threads a run. The
figures below are from the routed netlists and their extracted SPEF.

Receive hold at its cause
-------------------------

In the first routed link port (run partitions_route) the receive clock reached the pin registers
113 to 117 ps after the ``rx_clk`` pin at the fast corner, while the receive inputs may change 0 ps
after the pin. Hold repair therefore put about five delay cells on each of the 290 receive inputs.

The pin registers now hang on a branch of their own after the tree is built: a ``BUFx16f`` root at
the ``rx_clk`` pin and nine ``BUFx8`` leaves beside them along the south edge, 36 registers a leaf.
The tree leaves that served only them are removed. The FIFO entries stay on the tree, so one
``HB4xp67`` at each pin register's output takes up the skew once per bit, ahead of its fanout to
six entries. The scan stitch ends chain 1 on the pin registers, so shift never runs from them into
a later clock. Latencies at the fast corner, from the routed SPEF:

.. list-table::
   :header-rows: 1

   * - Registers
     - Before (ps)
     - Run A (ps)
     - Run B (ps)
   * - Receive pin registers (``pin_word``, ``pin_valid``, ``pin_frame``)
     - 113 to 117
     - 54 to 70
     - 55 to 72
   * - FIFO entries
     - 112 to 116
     - 101 to 115
     - 124 to 139

Hold buffers and delay cells by the paths they sit on (``scripts/hold_buffers.py``, which follows
each chain back to its source and forward through up to three gates to a memory). Hold is repaired
at the slow and fast corners together with a 15 ps margin, and the fast corner sets nearly every
count. Each partition was laid out twice from the same commits: in the working tree (run A, commit
41d04da) and in the clean rebuild that is signed off (run B, record clean_rebuild, commit 84a293d
for the link port and b14c548 for the local port, whose flow then closes two fabric inputs 100 ps
inside their budget):

.. list-table::
   :header-rows: 1

   * - Group
     - Link port before
     - Link port A
     - Link port B
     - Local port before
     - Local port A
     - Local port B
   * - Receive inputs (with the pin registers' output cells)
     - 1,603
     - 1,192 (902 + 290)
     - 1,358 (1,068 + 290)
     - 0
     - 0
     - 0
   * - Memory pins
     - 615
     - 768
     - 491
     - 1,189
     - 1,035
     - 1,115
   * - Scan paths
     - 268
     - 475
     - 257
     - 181
     - 362
     - 279
   * - Other
     - 115
     - 194
     - 236
     - 399
     - 484
     - 594
   * - All
     - 2,601
     - 2,629
     - 2,342
     - 1,769
     - 1,881
     - 1,988

In run B the pin registers clock 55 to 72 ps after the pin at the fast corner and the FIFO entries
124 to 139 ps after it, so the one delay cell per bit leaves some of the skew to hold repair.

The receive group fell by 245 to 411 cells, 15 to 26%. It did not fall further because the branch
itself takes 54 to 72 ps (the pin's modelled driver, the root and the leaves), and each input still
needs that delay plus the 8 ps uncertainty and the 15 ps margin, about three cells. The other
groups move by as much from one placement to the next: their counts follow the placement and the
threshold mix that setup repair chooses (scan hold between LVT and SLVT flops of one leaf, whose
clock-to-output is 31 ps, and the memories' 50 ps input hold), which the receive structure does
not touch. The link port's total fell by 10% in run B and rose by 1% in run A, so this record
claims the receive group's reduction and no more.

The local port has no receive clock. Its fabric inputs are timed from the mean arrival of its own
core clock and take about one cell per bit (282 on the injection register), from skew and the
margin, not from a clock that lags its pins. It is unchanged.

Memory pin access without a chosen seed
---------------------------------------

With the router's default seed, the link port's detailed routing left 7 markers (run at global
route from the same placement, keep-out removed), among them a read-pin wire on a memory's M4
supply bar. The M5 keep-out over each memory's pin edge that cleared the local port now serves the
link port too, and the seed setting is gone. Both partitions route with 0 markers on the default
seed, in this run and in the final drop's.

Utilization
-----------

By the specification's measure (synthesized cells as scan flops plus the memories' outlines, over
the core), from ``make utilization`` in run B:

.. list-table::
   :header-rows: 1

   * - Level
     - Measure
     - Target
     - Placed
     - Routed
   * - Link port
     - 50.6%
     - 51% (within 1 point)
     - 52.7%
     - 55.4% (taps 0.4% more)
   * - Local port
     - 50.4%
     - 50% (within 1 point)
     - 52.1%
     - 54.0% (taps 0.7% more)

Timing at the flow's last report
--------------------------------

In run A the link port's flow closed setup with +11.5 ps and hold with +15.0 ps (its margin), the
local port's with +11.0 ps and +15.0 ps, and the buffer-read reserve check read 182.4 ps and
134.7 ps against 100 ps. In run B it reads 124.0 ps (link port) and 175.8 ps (local port). Both
partitions' whole sign-off runs give SIGNOFF PASS in both runs (excerpts of run B in
``link_port_signoff.txt`` and ``local_port_signoff.txt``).

Not checked here
----------------

The hold counts come from two placements of each partition, which is too few to give their
spread.

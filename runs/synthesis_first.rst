First synthesis and the receive FIFO depth
==========================================

Every level was synthesized at the slow corner with the LVT, RVT and SLVT libraries, the memories'
Liberty last, every register kept under its own name (``make synth``, RTL of commit 37cac84).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate from the requirements
     - SLVT share
   * - ``link_port`` (FIFO depth 6)
     - 15,121
     - 4,062
     - 21,000
     - 0.8%
   * - ``local_port``
     - 10,206
     - 2,035
     - 18,000
     - 2.3%
   * - ``router`` (top logic only)
     - 7,366
     - 1,479
     - 13,000
     - 0.4%

The receive FIFO depth moves the link port's size most. At depths 3, 4, 5 and 6 the link port
synthesized to 11,495, 12,692, 13,603 and 14,674 cells (before the partition budgets were set),
so the depth was set to 6, which comes nearest the estimate. Depth 6 is safe at every phase, and
its smallest safe offset gives the same 12-cycle hop as any other depth, with three cycles of
drift tolerance.

Every level stays well below its estimate, also at depth 6. No logic was added to reach a size.
The locked planned sizes (42,000, 36,000 and 26,000 cells) are twice the requirements' estimates,
so the project's own cell-count script holds each netlist to the requirements' figure instead.

The synthesis timing estimate missed 909 ps by 19 ps in the link port and 16 ps in the local port.
The worst paths were the code-event status pulses, which were an OR after the crossbar input
register driving the partition pin (``stat_ecc_error`` at -6.5 ps and -15.6 ps). They were
registered inside the ports (commit d2cea54), so they reach the status registers one cycle later.

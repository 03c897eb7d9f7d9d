Gated revision
==============

The gated revision is the final drop with clock gates on the receive datapath (specification,
section Gated revision). Its partitions were laid out in the base's outline from ``make
gated-layout-link_port`` and ``make gated-layout-local_port``, and its top from ``make
gated-router``, at four threads a run. The first layouts missed the clock budget, and the runs
below show how the gates' size and place in the tree were chosen. Every figure is the views step's
registers' mean ``core_clk`` arrival from the clock pin, with the typical and fast means' distance
from the slow mean scaled by the budget's ratios (limit 3 ps).

Gate size and place in the tree
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gates
     - Link port, SS mean
     - Local port, SS mean
     - Result
   * - one ICGx2 per group (9 and 1)
     - 228.4 ps
     - 269.6 ps
     - outside 203 +/- 12 ps. The tree builder put a subtree of 157 ps below each gate and
       delayed every other register to match.
   * - ICGx4, 36 and 34 bits a gate
     - (tree 254 to 266 ps)
     - (tree 243 to 253 ps)
     - stopped after the tree: still a buffer level below each gate
   * - ICGx4, 16 to 18 bits a gate (152 gates)
     - 213.8 ps, TT -3.0 ps
     - 202.6 ps, a memory clock 17.5 ps early
     - the link port's typical mean at the tracking limit; the local port's memory clock hung on
       a leaf that drives only gates (design review finding 46)
   * - ICGx8DC_R, leaf fix
     - 214.0 ps, FF 3.0 ps
     - 208.4 ps
     - at both limits in the link port
   * - ICGx8DC_L
     - 194.0 ps, TT 0.3 ps, FF 1.0 ps
     - 210.5 ps, TT 0.4 ps, FF 0.0 ps
     - met

Each gate of the last two rows drives its 16 to 18 registers directly, and the tree drives the
gates from its leaf buffers. The low-threshold gate was chosen for its delay and its corner ratios
(specification, section Gated revision, table of gate delays).

Budget buffers
--------------

The entry words and the write code were then declared as packed vectors, because sign-off's RTL
comparison read the unpacked arrays, written by slices on separate gated clocks, as a memory and
could not compare them. The netlist's logic was unchanged (12,397 and 10,478 cells), but its new
names gave the tree builder other clusters, and both trees came out earlier: 192.1 ps in the link
port, whose typical mean then fell below 138 ps, and 185.7 ps in the local port. Budget buffers
ahead of the root bring them up, as the base's and the final drop's local ports already have.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Budget buffers
     - Slow mean
     - Typical, fast distance
     - Result
   * - link port: none
     - 192.1 ps
     - TT mean 137.0 ps
     - under the typical window
   * - link port: BUFx6f_R
     - 213.5 ps
     - 2.7 ps, 5.1 ps
     - fast mean early
   * - link port: BUFx12f_L
     - 208.0 ps
     - 1.9 ps, 3.4 ps
     - fast mean early
   * - link port: BUFx24_SL (chosen)
     - 212.5 ps
     - 0.9 ps, 1.6 ps
     - met
   * - local port: BUFx12f_R and BUFx6f_R (chosen)
     - 206.6 ps
     - 0.7 ps, 2.0 ps
     - met

The link port's tree itself tracks the fast corner about 4 ps early at that slow mean, so the
buffer must make up the difference with a fast-to-slow ratio above the budget's 0.571. The
regular buffer's is about 0.5 and the low-threshold one's 0.571, and the SLVT BUFx24's about 0.66.
The link port's slow mean stands 2.5 ps inside the budget, which is deterministic for these
inputs at four threads, but a change of netlist names can move the tree by 20 ps.

Sign-off
--------

The gated levels' whole runs in release 1.5's ``make signoff`` (record release_gated, excerpts
``runs/*_gated_signoff.txt``) give SIGNOFF PASS for both partitions and SIGNOFF OPEN for the top,
whose only open check is ir. Sign-off's ir check of the top loads each partition's whole power onto
the middle of its M5 straps, as at the base and the final drop, and reads 5.48% (38.3 mV, VDD) at
``u_link3`` and 4.46% (31.2 mV, VSS) at ``u_link0``. ``make ir-router``, which spreads each
partition's current over its strap crossings, reads 1.93% (VDD) and 1.44% (VSS) against the top's
2.0%, and the sums with the worst partition (the local port, 0.58% and 0.54%) are 2.51% and 1.99%
against 3%.


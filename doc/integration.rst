Forecourt-RTR integration notes
===============================

The router is built as three hardened levels. The four link ports (``u_link0`` to ``u_link3``) and
the local port (``u_local``) are placed partitions, and the top ``router`` holds the crossbar, the
slot counter, the table-write distribution, the status registers and the core reset synchronizer in
the channels between them. These notes give the partitions' port budgets, the paths between the
levels, the clocks, the budget of the final drop's bypass path, the scan hook-up and test rules,
the torus restart, and the views handed over.

Paths between the levels
------------------------

Every signal between a partition and the top is launched from a register and captured by a
register (or a macro pin) one ``core_clk`` cycle later. No path between the levels is multicycle,
and no stage may be added at a boundary, because each register is counted in the pipeline of the
specification, section Pipeline and latency.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signals
     - Direction
     - Path
   * - ``sched_slot``, ``sched_act``
     - top to every port
     - slot counter register to the table macro address pins, with no port register between
   * - ``sched_start``, ``sched_running``, ``sched_draining``
     - top to ports
     - slot counter registers to port control registers
   * - ``stat_run``
     - top pin to local port
     - top input pin to the local port's register of the run request
   * - ``cfg_valid``, ``cfg_kind``, ``cfg_addr``, ``cfg_data``
     - top to every port
     - table-write distribution register to the table write port
   * - ``cfg_out_*``
     - local port to top
     - parser command register to the table-write distribution register, and the parser's busy
       output (``cfg_out_busy``, a packet or command held) to the slot counter's start registers
   * - ``xb_out_*``
     - every port to top
     - crossbar input register to the crossbar output register, through the 5x5 select
   * - ``xb_in_flit``, ``xb_in_valid``
     - top to every port
     - crossbar output register to the transmit input register (ejection buffer input in the
       local port)
   * - ``stat_*`` pulses
     - every port to top
     - event register to the sticky flag register
   * - ``core_rst_n``
     - top to every port
     - core reset synchronizer to every synchronously reset register

Budget split for one-cycle paths
--------------------------------

The split below is derived for the slow corner at 909 ps with 25 ps of setup uncertainty. It
uses a register clock-to-output of about 115 ps (the kit's flip-flop at a few femtofarads, with the
5% derate), a setup of about 35 ps, a macro address setup of 55 ps (50 ps with the 10% derate of
the typical-only macro model), and about 80 ps for every 100 um of buffered wire (the plan's 110 ps
for 140 um). Each level's own constraints carry the uncertainty, so the split is 25 ps pessimistic
when timed flat.

Top register to partition pin
   The longest run is the slot number, from the counter at mid-block to the farthest table, about
   230 um. Clock-to-output (115 ps), 230 um of wire (185 ps, allowed 200 ps) and the branching to
   five ports (45 ps) make an input delay of 360 ps at the partition pin. The partition keeps
   909 - 25 - 360 = 524 ps from its pin to the register or macro pin, setup included. The table
   stands next to the slot-number pins, so this is ample.

Partition register to top register
   The partition keeps 250 ps for clock-to-output (115 ps), up to 100 um of wire to its pin (80 ps)
   and 55 ps of margin, so its output delay is 909 - 25 - 250 = 634 ps, set as 630 ps. The top then
   has 630 ps for its wire (up to 200 ps to the crossbar, about 250 ps from ``u_link0`` to the
   status logic over the notch), the crossbar's select and 5-input AND-OR with the poison merge
   (about 250 ps) and setup.

Core reset
   The synchronizer stands over the notch's inside corner, about 310 um from the farthest port.
   Clock-to-output (115 ps) and 250 ps of wire give 365 ps, set as an input delay of 400 ps, which
   leaves each partition 484 ps for its own reset buffer tree and setup.

Run request
   ``stat_run`` has 320 ps outside the top. Its pin is on the notch's north edge, about 230 um of
   wire from the middle of the local port's south edge (185 ps), which gives 505 ps, set as an
   input delay of 520 ps. The local port keeps 909 - 25 - 520 = 364 ps to the one register that the
   pin feeds.

Injection ready
   A path from a top register to ``inj_ready`` would need the top's 360 ps and the fabric's 520 ps
   in one cycle, which leaves 4 ps after the 25 ps of uncertainty. ``inj_ready`` is therefore made
   only from local-port registers: the receive action register, copies of the top's running and
   draining registers, the register of ``stat_run`` and the parser's ready register. The copies lag
   the top by one cycle, and the register of ``stat_run`` makes up for that, so injection and the
   parser still close in the cycle after ``stat_run`` is sampled low or high.

The reset also reaches ``inj_ready``, ``ej_valid`` and ``tx_valid`` through their output gates.
That path needs no setup budget, as long as each gated register resets to 0. When the reset
releases, the register is still 0 and can rise only at a later edge, so the release never changes
the output. Only the assertion acts, and it is asynchronous. The constraints mark these three
paths false with that reason.

Partition port budgets
----------------------

The partitions' external ports take the top's budget plus the top's own wire. The link ports'
PCS pins lie directly below each port and the local port's fabric pins directly above it (the
floorplan document gives the distances), so 20 ps of top wire is allowed on each.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Partition ports
     - Top budget
     - Partition budget
     - Reference
   * - ``rx_valid``, ``rx_frame``, ``rx_flit``
     - 410 ps in
     - 430 ps in
     - ``rx_clk`` at the partition's clock pin
   * - ``tx_valid``, ``tx_frame``, ``tx_flit``
     - 400 ps out
     - 420 ps out
     - mean ``core_clk`` arrival
   * - ``inj_*``, ``ej_*`` (local port)
     - 500 ps each way
     - 520 ps each way
     - mean ``core_clk`` arrival
   * - ``sched_*``, ``cfg_*`` into a port, ``xb_in_*``
     - none
     - 360 ps in
     - mean ``core_clk`` arrival
   * - ``stat_run`` (local port)
     - 320 ps in
     - 520 ps in
     - mean ``core_clk`` arrival
   * - ``xb_out_*``, ``stat_*`` pulses, ``cfg_out_*`` (``cfg_out_busy`` included)
     - none
     - 630 ps out
     - mean ``core_clk`` arrival
   * - ``core_rst_n``
     - none
     - 400 ps in
     - mean ``core_clk`` arrival
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20% of the period
     - 40% of the period
     - the chain's clock
   * - ``rx_rst_n``
     - asynchronous
     - 600 ps maximum delay to the synchronizer
     - none (300 ps allowed in the top)

Every minimum (hold) input and output delay is 0 ps. The top's status outputs and
``stat_clear`` (320 ps) end at registers in the top, so no partition carries them. The scan budget doubles because the top's test
pins are on the notch edges, far from most partitions, and shift runs at 200 MHz. The partition
budgets stand in each level's own sign-off configuration.

Crossings
---------

Every clock-domain crossing lies inside a link port: the receive FIFO words, the Gray-coded write
pointer, the frame toggle with its index and lap, the receive reset into the core domain and the
core reset into the receive reset synchronizer. Each has a ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold`` and a written reason in the link port's constraints, and there are no
clock groups. The top has no crossing of its own. It passes each receive clock and raw receive
reset straight to its port, and it bounds its core reset synchronizer's path into each link port's
receive reset synchronizer in the same way as the link port bounds its own part.

Clocks
------

``core_clk`` enters at the notch and has one tree in the top, rooted at the crossbar. Each
partition has its own tree from a clock pin on its edge facing the crossbar. Every port budget of a
partition counts from the mean clock arrival at its registers, so the clock interface between the
top and its partitions is a budget on that mean, which the specification gives in section Clocking
and floorplan.

Each partition's view gives this mean, as measured on its routed layout at the view's corner, to
the top's tree builder as the clock pin's clock-tree path at every input slew, in place of the
latest sink that the timing model writes. The top's tree then aims every partition's registers and
its own at one mean at the slow corner, where it balances. The views step checks the mean and the
macro offset against the table at each corner, and the typical and fast means against the slow
mean scaled by the table's ratios (147/203 and 116/203) within 3 ps. It stops the build when any
of them falls outside. The local port meets the budget with buffers between its clock pin and its
tree's root (one in the base, two in the final drop and the gated revision). The link port meets
it with its tree alone in the final drop and the gated revision, and with one low-threshold
buffer (``BUFx24_ASAP7_75t_SL``) in the base.

The window holds partitions whose trees alone differ and that are padded by whole budget buffers,
each of which adds 15 to 25 ps. Its width of 24 ps is what the top evens out with about one tree
buffer, so any two partitions inside it can be balanced, and a step of one budget buffer always
lands inside it. At the slow corner the link port's tree alone clocks its registers 200.2 ps after
the pin in the final drop and 197.4 ps in the gated revision, and the base's tree alone 188 ps,
which its buffer brings to 211.0 ps (run record transmit_reset). The local port, whose tree alone
gives 162 to 177 ps, lands at 198 ps with one buffer and 208 ps with two. The other
corners scale the slow corner's figures by the partitions' own ratio of fast to slow delay (0.57)
and of typical to slow (0.72), and the tracking check holds each partition to that ratio. The macro
bounds are rounded down, so that they never allow more than the slow corner's 65 ps scaled.

The port budgets of the section Partition port budgets count from a partition's mean, and they do
not carry the spread that the top's tree leaves between the groups' means. The tree keeps its sinks
within its 30 ps skew bound and spends that room on timing, so the means still differ by up to 30 ps
at the slow corner and 17 ps at the fast corner (run record Clock budget between the levels). The
split keeps 25 ps flat on a path between two levels, because each level carries the uncertainty, so
two levels that each close such a path at 0 ps can miss by 5 ps. A chip pin's path through the local
port has no such reserve and can miss by up to the spread itself. Hold on the partition inputs fed
straight from chip pins has the same gap at the fast corner, since the partitions' 15 ps hold
margin, less the 4 to 6 ps by which flat timing reads hold inside a partition worse, does not cover
a 17 ps spread. The budgets therefore do not close the hierarchy by themselves. Flat timing of the
routed hierarchy, in every mode at the slow and fast corners, and the top's own sign-off, which
times the chip pins through the partitions' views with the real tree, are the checks that do. Both
pass in both revisions (flat setup +18.3 ps and hold +13.0 ps at the base, +28.9 ps and +12.3 ps at
the final drop). The typical corner is not timed flat, and the tracking check holds each partition
there within 3 ps of its scaled slow mean. A top tree with a tighter skew bound (15 ps) did not
narrow the spread.

Before this budget, each view gave the tree builder its latest sink, a memory clock pin, 30 to 65
ps after the registers. The top therefore clocked the partitions' registers 14 to 80 ps ahead of
its own, a change inside one partition moved every other partition's place against the mean, and
the final drop's flat timing missed hold at the fast corner by 9.9 ps at the local port's fabric
inputs (run record Clock budget between the levels).

A macro clock pin hangs on the register tree one buffer after a leaf's input net, beside the
macro, and clocks after the registers' mean: 13 to 28 ps in the base's link port, 15 to 61 ps in
the final drop's, and 13 to 41 ps in the local port of both revisions, at the slow corner. The
offset gives the memories' address and data inputs, which registers launch, that much more setup
time, and it costs the same in hold on those inputs and in setup on the buffer-read path, which
launches from the memory clock. The buffer-read reserve check on each routed layout, not the bound,
guards that path: at the base's measured 124.0 ps, the link port's path keeps the 100 ps reserve
up to an offset about 24 ps above its own, so the 65 ps bound is not a promise of the reserve.

Where the fabric inputs are short of setup after routing, the top's route ECO delays the local
port's clock pin by one buffer at a time, as long as the fabric outputs keep 40 ps more slack than
the inputs and the inputs keep 25 ps of hold. With the budget it adds none in either revision.

Each view is written in a session with one corner, and it is timed on the SPEF that the same
session writes from the extraction. Without the SPEF, the router's timer keeps its wire estimates,
and the view of the local port read the hold time of ``ej_ready`` 34 ps short and its setup time
23 ps long.

Each ``lnkN_rx_clk`` runs from the south edge straight to its port. Because the receive budget
counts from the clock at the partition pin, the receive clock's insertion delay counts against the
479 ps left after the 430 ps input delay. It also worsens hold, since the data may arrive 0 ps
after the clock at the pin. The receive pin registers therefore hang on a branch of their own: a
root buffer at the ``rx_clk`` pin and a row of leaf buffers beside the registers along the south
edge, built after the receive tree. They clock about 60 ps after the pin at the fast corner, where
the FIFO entries on the tree clock about 115 ps after it. One delay cell at each pin register's
output takes up that skew once per bit, ahead of the fanout to the six FIFO entries. The link
port's sign-off lists the pin registers as clocked apart from the mean arrival, since their
budget counts from the clock pin.

Bypass path budget
------------------

The final drop's bypass mux stands on the path from each flit buffer memory's read clock through
the SEC-DED decode to the crossbar input register, inside the link port and the local port. The
memory clock pins are the latest sinks of the port's tree, so the read launches after the
capturing register's clock. The table derives each port's budget at the slow corner. Every figure
in it is an estimate, because the memory model is typical-only (218 ps from clock to data, 240 ps
with the 10% derate) and the clock figures are the views' latencies. The decode and its wire are
not estimated on their own, but taken as what the base's measured slack leaves (run record
Partitions to routed layout).

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item (ps)
     - Link port
     - Local port
   * - Clock period
     - 909
     - 909
   * - Setup uncertainty
     - 25
     - 25
   * - Memory clock after the register clock (249 - 209, 261 - 174)
     - 40
     - 87
   * - Memory read, clock to data, with the derate
     - 240
     - 240
   * - Register setup
     - 35
     - 35
   * - Left for the decode, its wire and the mux
     - 569
     - 522
   * - Setup slack of the base's routed layout at the slow corner
     - 129.4
     - 179.4
   * - Decode and wire, by difference
     - 440
     - 343
   * - Bypass mux, one AND-OR level with 5% OCV
     - 50 to 75
     - 50 to 75
   * - Setup slack expected in the final drop
     - 55 to 80
     - 105 to 130

The mux figure is the kit's AND-OR gate (two inputs of two) at the slow corner, for 20 to 40 ps of
input slew and 3 to 6 fF of load. Its select is a register loaded one cycle ahead from the action,
so only the data arc lies on the path, and the select's buffer tree to the 272 flit bits and the
valid bit has a whole cycle. The 100 ps that the base keeps on this path in each port (the
buffer-read reserve check on the routed layout) covers the mux with at least 25 ps to spare. In
these layouts the local port's memory clock lagged its registers by 47 ps more than the link
port's, yet its layout left it 50 ps more slack.

The table is the derivation made before the final drop was laid out, on the layouts of run record
Partitions to routed layout, whose views gave each clock pin its latest sink. Under the clock
budget (section Clocks) the memory clock pins stand 13 to 41 ps after the registers' mean in the
local port, not 87 ps, and the measured paths are 124.0 ps (link port) and 174.4 ps (local port)
in the base and 123.1 ps and 153.6 ps through the bypass mux in the final drop (section What
differs between the revisions).

The final drop's sign-off must report this path in both ports, from the routed layouts with
extracted wires at the slow corner, and its setup timing must pass there. Run the buffer-read
reserve check on both ports of the final drop with a reserve of 0 ps, so that it reports the
worst bypass path of each port.

Scan hook-up
------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Top chain
     - Partition pin
     - Clock
     - Stitched in
   * - ``scan_in[2N]``, ``scan_out[2N]``
     - ``u_linkN`` bit 0
     - ``core_clk``
     - link port N
   * - ``scan_in[2N+1]``, ``scan_out[2N+1]``
     - ``u_linkN`` bit 1
     - ``lnkN_rx_clk``
     - link port N
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``u_local`` bit 0
     - ``core_clk``
     - local port
   * - ``scan_in[9]``, ``scan_out[9]``
     - none
     - ``core_clk``
     - top

``scan_en`` and ``test_mode`` go from the notch to every partition on a buffer tree. The partitions'
RTL ties ``scan_out`` to 0, and each chain is stitched by location in its own layout, so the top
connects pins only. No chain crosses a clock domain, which is why shift may pulse every clock
together.

Scan capture
------------

In every capture cycle only one clock domain may pulse: ``core_clk`` or one of the
``lnkN_rx_clk``. The others are held off for that cycle. Pattern generation must give each domain
capture procedures of its own, and the tester or the test clock controller must never pulse two
domains in one capture cycle. This rule binds every pattern set.

The reason is the receive FIFO. Its crossings carry only a maximum-delay bound and no hold check.
If a receive clock and ``core_clk`` pulse together, a core register reading a FIFO entry, the write
pointer or the frame toggle can take either the old or the new value, so the captured state differs
between the simulator and the silicon. With one domain pulsing, the launching side of every
crossing is still.

Torus restart after a chip reset
--------------------------------

A chip's slot counter agrees with its neighbours' only through a common start. After a core reset
of any chip, its neighbours lose the frame bit on their links from it, set ``stat_err_align`` and
idle those links. Restart the whole torus:

#. Drop ``stat_run`` on every chip so that each first samples it low between slot 252 of one frame
   and slot 251 of the next (specification, section Schedule control). Every chip then stops after
   the same frame.
#. Wait until ``stat_running`` is low on every chip.
#. Reload the reset chip's registers, whose values were reset, and its tables unless you know that
   they are intact.
#. Pulse ``stat_clear`` on every chip.
#. Wait until the last configuration packet of every chip has been taken for at least 8 cycles,
   when its last command has reached its table.
#. Raise ``stat_run`` on every chip in the same cycle of the common reference. Each chip's c(0)
   follows by the same fixed delay (specification, section Schedule control).

The first frame after the start aligns the links and carries no link flits. A receive reset alone
needs no restart, because the link realigns by itself.

Hand-off views
--------------

Each revision (the base, the final drop with bypass, and the gated revision) is handed over with
the views below, for the top and for each partition. ``make handoff`` builds any that is missing
and checks them all, in ``build/LEVEL/final`` for the base, ``build/LEVEL/final-bypass`` for the
final drop and ``build/LEVEL/final-gated`` for the gated revision. The final drop and the gated
revision keep the base's outline, pins, pin order, macro placement and power grid. Its layouts start
from the base's floorplan, and the floorplan check and sign-off's frozen check compare them with
it. Slot tables that set the bypass bit run only on the final drop. A base chip rejects each such
entry as illegal and sets ``stat_err_table``, so a table loaded into the wrong revision shows in
the first frame.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Levels
     - Variants
   * - GDS
     - ``router`` with its partitions merged, ``link_port``, ``local_port``
     - one
   * - LEF
     - ``router``, ``link_port``, ``local_port``
     - one
   * - Liberty
     - ``router``, ``link_port``, ``local_port``
     - slow, typical and fast corner, each written in a session with that corner alone
   * - Netlist
     - every level, routed, with scan
     - one
   * - SPEF
     - every level
     - slow, typical and fast corner
   * - SDC
     - every level
     - ``func``, ``shift``, ``capture``
   * - Pin map
     - every level
     - every pin's layer, edge and position, written from the layout

What differs between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the function and the timing inside the partitions differ. The figures are from the whole
sign-off runs of each level in release 1.3's rebuild of both revisions (run record Clock budget
between the levels), setup at the slow corner and power at the typical corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final drop
   * - Slot-table bit 19
     - illegal: both actions suppressed, ``stat_err_table`` set
     - bypass select of the transmit action
   * - Hop latency at the earliest slot, link pin to link pin
     - 12 cycles buffered
     - 12 cycles buffered, 9 cycles bypassed
   * - Link port power
     - 48.0 mW
     - 48.1 mW
   * - Local port power
     - 71.2 mW
     - 71.1 mW
   * - Link port, worst setup and hold slack
     - +48.4 ps, +3.9 ps
     - +56.5 ps, +10.1 ps
   * - Local port, worst setup and hold slack
     - +40.1 ps, +13.4 ps
     - +40.1 ps, +13.3 ps
   * - Top power (partitions included)
     - 274.5 mW
     - 275.8 mW
   * - Top, worst setup and hold slack
     - +43.1 ps, +12.9 ps
     - +29.9 ps, +12.2 ps
   * - Buffer read to crossbar input register, slow corner
     - 124.0 ps (link port), 174.4 ps (local port), with no mux
     - 123.1 ps (link port), 153.6 ps (local port), through the bypass mux

The ports' budgets are the same in both revisions, and so are the views' pins. The timing arcs
and the mean clock arrivals of the views differ by the layouts. A partition's mean may move within
the budget's window between the revisions (the local port's moves by 10 ps at the slow corner), so
a top tree balanced on one revision's views is not balanced for the other's. Each revision's top is
therefore laid out again on its own partitions' views, clock tree included, as ``make drop-router``
does, and timed flat again.

The gated revision has the final drop's pins, function and latency, and its views are used in the
same way. For the top-level owner it differs from the final drop in these points.

- Each link port holds 132 clock gates (``ICGx8DC_ASAP7_75t_L``) and the local port 20, each in
  front of 16 to 18 registers. The top has none. No memory clock pin lies behind a gate.
- The gates' test enable is ``scan_en``. In shift every gate is open, and the chains are those of
  the final drop. In capture a gated register takes a new value only where its gate's enable is
  high in the shifted-in state, so a pattern generator must model the gates. The capture rule of
  one clock domain a cycle is unchanged.
- Static timing tools that hold ``scan_en`` at 1 by case analysis may pass no clock edge through a
  gate and leave the gated registers untimed in shift mode. The project's flat timing holds
  ``scan_en`` at the scan flops alone in shift mode for that reason.
- The partitions' means stay within the clock budget, the link port's with its tree alone and the
  local port's with two budget buffers ahead of its tree's root, as in the final drop.
- Power at the workload is lower, mostly in the link ports (integration notes, Power by register
  group).

Power and IR drop by component
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's, from the whole runs of release 1.3's rebuild (run record Clock
budget between the levels), at the typical corner on the top-level testbench's workload, and
``make power-split`` prints them from those runs. The groups add up to the total, and leakage lies
within them. Every figure that holds a memory is an estimate, because the memories' power views
are typical-only. The hold-delay cells are the layout's hold buffers and the delay cells on the
receive inputs, and the clock cells are the clock trees' buffers, budget buffers included. Both
are counted by instance from sign-off's instance table. The top's own cells are its total less the
partitions, which it counts with their own runs' power.

.. list-table::
   :header-rows: 1

   * - mW
     - Link port
     - Local port
     - Top (own cells)
     - Link port, final drop
     - Local port, final drop
     - Top, final drop (own cells)
   * - Total
     - 48.0
     - 71.2
     - 274.5 (11.2)
     - 48.1
     - 71.1
     - 275.8 (12.1)
   * - Clock
     - 2.76
     - 1.58
     - 1.17
     - 2.76
     - 1.59
     - 1.30
   * - Sequential
     - 7.09
     - 3.25
     - 2.44
     - 7.10
     - 3.25
     - 2.51
   * - Combinational
     - 4.64
     - 2.38
     - 7.53
     - 4.85
     - 2.43
     - 8.30
   * - Macros (memories; at the top, the partitions)
     - 33.55
     - 63.94
     - 263.30
     - 33.43
     - 63.88
     - 263.72
   * - Leakage, within the groups above
     - 0.78
     - 1.44
     - 0.03
     - 0.78
     - 1.45
     - 0.06
   * - Hold-delay cells
     - 0.69 (1.4%, 2,342 cells)
     - 0.43 (0.6%, 2,015 cells)
     - 0.05 (512 cells)
     - 0.74 (1.5%, 2,606 cells)
     - 0.46 (0.6%, 2,214 cells)
     - 0.05 (725 cells)
   * - Clock tree cells
     - 2.76 (5.7%)
     - 1.58 (2.2%)
     - 1.12 (0.4%)
     - 2.76 (5.7%)
     - 1.59 (2.2%)
     - 1.24 (0.5%)

The memories take 70% of the link port's power and 90% of the local port's. Of each word
memory's 6.1 mW, 5.9 mW is internal power that is the same for every instance, whatever its reads
and writes. Sign-off's figure for each memory instance lies far
above the specification's estimate for static IR drop, so no ``power.macro_mw`` is added and
every IR figure below rests on sign-off's own memory power.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Sign-off, each (base and final drop)
     - Specification's estimate
   * - Flit buffer word (128x64)
     - 5 in each port
     - 6.06 to 6.11 mW
     - 1.5 mW
   * - Ejection buffer word (64x64)
     - 5 in the local port
     - 6.07 to 6.09 mW
     - 1.0 mW
   * - Slot table (256x34)
     - 1 in each port
     - 3.09 mW
     - 0.8 mW

Each rail's drop is the top's at a partition's supply pins plus the partition's own inside it. The
sum along the hierarchy below takes the top's worst point, which lies at the local port's supply
straps on VDD, and the worst partition's drop, so it bounds every cell's drop. Sign-off's figure
for the top is open (below), and ``make ir-router``'s stands in for it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Link port (sign-off)
     - Local port (sign-off)
     - Top (``make ir-router``)
     - Top (sign-off, open)
     - Sum, top and worst partition
     - Limit
   * - VDD, base
     - 0.26%
     - 0.58%
     - 1.93%
     - 6.03%
     - 2.51%
     - 3%
   * - VSS, base
     - 0.29%
     - 0.55%
     - 1.59%
     - 4.90%
     - 2.14%
     - 3%
   * - VDD, final drop
     - 0.25%
     - 0.58%
     - 1.93%
     - 6.04%
     - 2.51%
     - 3%
   * - VSS, final drop
     - 0.31%
     - 0.55%
     - 1.59%
     - 4.91%
     - 2.14%
     - 3%

Sign-off's ir check of the top loads each partition's whole power onto the middle of its M5
straps, one row of the top's grid, where in the layout a partition's current enters at its 465
(link port) or 495 (local port) crossings with the top's M6 straps. ``make ir-router`` spreads it
over those crossings. With sign-off's figure the sum would be 6.6% on VDD, so the top's ir row
stays open with that reason.

Power by register group
~~~~~~~~~~~~~~~~~~~~~~~

The tables below split the sign-off power of release 1.4's final drop (commit 0b113fc, the revision
with cut-through bypass) by register group, and set beside each group how often the workload
(``+test=workload``, 3,844 cycles, about 1,800 of them with the schedule running) loads it.
You get them with ``make power-groups`` and ``make group-activity``. Clock cells count by the
share of register clock pins below them; a logic cell counts with the registers whose inputs it
reaches first, in equal parts when it reaches several groups. Loads are the cycles in which any
bit of the group changes; valid loads are the cycles in which it takes a valid word. The link
port rows give the range over the four links. The written-entry vector counts its valid marks,
most of which rewrite a mark that is already set, so its valid loads exceed its loads.

link_port (link_port_final)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

From the final drop\'s sign-off run build/signoff/link_port_final of release 1.4 (commit 0b113fc): 48.14 mW in all.

================= ===== ======== ============= ================ ======== ======== ====== ============== ==============
Group             Flops Clock mW Sequential mW Combinational mW Macro mW Total mW Cycles Loads          Valid loads
================= ===== ======== ============= ================ ======== ======== ====== ============== ==============
pin register        290    0.150         0.601            0.104    0.000    0.856  3,844          3,842 1,458 to 1,527
fifo entries       1746    1.108         2.390            0.807    0.000    4.305  3,844          3,830 1,458 to 1,527
fifo read           292    0.211         0.792            0.910    0.000    1.912  3,844          3,826 1,458 to 1,527
buffer write        610    0.393         1.444            0.891    0.000    2.728  3,844          3,825 1,458 to 1,527
written vector      128    0.086         0.156            0.008    0.000    0.249  3,844      80 to 128   912 to 1,527
configuration        77    0.050         0.117            0.019    0.000    0.186  3,844          1,796          1,792
crossbar transmit   860    0.554         1.500            1.329    0.000    3.383  3,844 1,796 to 1,797 1,572 to 1,591
status                4    0.003         0.005            0.004    0.000    0.012  3,844              0              -
other                61    0.040         0.095            0.028    0.000    0.163
memories                   0.169         0.000            0.000   33.434   33.603
hold delay                 0.000         0.000            0.739    0.000    0.739
feedthrough                0.000         0.000            0.006    0.000    0.006
physical                   0.000         0.000            0.000    0.000    0.000
total              4068    2.763         7.100            4.846   33.434   48.143
================= ===== ======== ============= ================ ======== ======== ====== ============== ==============

local_port (local_port_final)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From the final drop\'s sign-off run build/signoff/local_port_final of release 1.4 (commit 0b113fc): 71.15 mW in all.

================== ===== ======== ============= ================ ======== ======== ====== ===== ===========
Group              Flops Clock mW Sequential mW Combinational mW Macro mW Total mW Cycles Loads Valid loads
================== ===== ======== ============= ================ ======== ======== ====== ===== ===========
injection register   281    0.174         0.498            0.133    0.000    0.805  3,844 2,115       1,382
buffer write         329    0.201         0.529            0.168    0.000    0.898  3,844 2,115       1,382
written vector       128    0.078         0.156            0.007    0.000    0.241  3,844   256       1,382
configuration         68    0.041         0.103            0.014    0.000    0.158  3,844 1,795       1,792
parser                52    0.031         0.077            0.203    0.000    0.312  3,844 1,933       1,285
crossbar register    293    0.179         0.498            0.474    0.000    1.151  3,844 1,794       1,382
ejection write       327    0.205         0.544            0.341    0.000    1.090  3,844 1,506       1,488
ejection output      516    0.323         0.777            0.402    0.000    1.503  3,844 1,506       1,488
status                 7    0.004         0.010            0.202    0.000    0.217  3,844     0           -
other                 38    0.024         0.055            0.021    0.000    0.100  3,844 1,806           -
memories                    0.335         0.000            0.000   63.880   64.214
hold delay                  0.000         0.000            0.457    0.000    0.457
feedthrough                 0.000         0.000            0.002    0.000    0.002
physical                    0.000         0.000            0.000    0.000    0.000
total               2039    1.594         3.249            2.425   63.880   71.148
================== ===== ======== ============= ================ ======== ======== ====== ===== ===========

router (router_final)
^^^^^^^^^^^^^^^^^^^^^

From the final drop\'s sign-off run build/signoff/router_final of release 1.4 (commit 0b113fc): 275.82 mW in all.

=============== ===== ======== ============= ================ ======== ======== ====== ===== ===========
Group           Flops Clock mW Sequential mW Combinational mW Macro mW Total mW Cycles Loads Valid loads
=============== ===== ======== ============= ================ ======== ======== ====== ===== ===========
crossbar output  1365    1.122         2.330            7.203    0.000   10.654  3,844 1,792       1,789
slot counter       36    0.031         0.055            0.039    0.000    0.125  3,844 1,806       1,792
table write        49    0.044         0.080            0.122    0.000    0.246  3,844 1,607       1,285
status             27    0.028         0.038            0.038    0.000    0.103  3,844     0           -
other               2    0.002         0.003            0.000    0.000    0.005
partitions               0.070         0.000            0.000  263.719  263.789
hold delay               0.000         0.000            0.049    0.000    0.049
feedthrough              0.000         0.000            0.844    0.000    0.844
physical                 0.000         0.000            0.000    0.000    0.000
total            1479    1.296         2.505            8.295  263.719  275.816
=============== ===== ======== ============= ================ ======== ======== ====== ===== ===========

Where a clock gate pays
^^^^^^^^^^^^^^^^^^^^^^^

An integrated clock gate costs about what a flop does, so it pays only over a wide group that
idles in most cycles. The link port's receive path loads a new value in nearly every cycle
(3,825 to 3,842 of 3,844) although only 1,458 to 1,527 of its words are valid, because idle
words carry random data. Gate these groups:

- The FIFO entries (1,746 flops, 3.50 mW in clock and flops per link port), one gate per entry
  enabled by the write pointer and the pin valid bit, so that an entry clocks only for a valid
  word.
- The FIFO read word (292 flops, 1.00 mW) and the buffer write stage (610 flops, 1.84 mW), on
  the read valid bit. Holding the read word on idle words also keeps the CRC tree and the
  SEC-DED encoders behind it quiet, about 0.9 mW of logic in each group.
- The crossbar and transmit registers of the link port (860 flops, 2.05 mW) and the local
  port's crossbar register (293 flops, 0.68 mW), which load in every cycle of the schedule but
  take a valid word in 1,382 to 1,591 of them.
- The local port's ejection write and output registers (843 flops, 1.85 mW), its injection
  register and the top's crossbar output (1,365 flops, 3.45 mW). These already load only on
  valid words through enable multiplexers, so a gate there stops their clock pins in the
  cycles they hold.

Hold the narrow groups rather than gate them: the configuration and table registers (68 to 77
flops), the written-entry vector (128 flops, changed in at most 256 cycles), the parser, the
slot counter, the table write registers and the status flags each take under 0.35 mW, and a gate
would save little more than it costs. Load them only on valid words so that the logic behind
them stays quiet. The pin register (290 flops, 0.75 mW) is wide enough for a gate, but its
enable would come straight from the ``rx_valid`` pin, so check the input budget before you
gate it. The memories (33.4 mW per link port, 63.9 mW in the local port) take most of the
power, and no register gate reaches them.

Gated revision against the final drop
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The gated revision gates or holds the groups that load in nearly every cycle but take a valid word
in only about 40% of them, and that are wide enough for a gate to pay: the FIFO entries, the FIFO
read word and the buffer write stage. It leaves the crossbar and transmit registers, which load
new values only in the 1,797 cycles of the running schedule and whose transmit register must load
zeros after each flit, the pin register, whose enable would come straight from the ``rx_valid``
pin under the receive input budget, and every narrow group. The link port meets its ceiling with
1.9 mW to spare without them. The table compares the two revisions'
partitions by group, from the gated partitions' first whole sign-off runs (``make power-groups
POWER_GROUPS_RUN=gated`` on build/signoff/link_port_gated and local_port_gated, the layouts of
commit c80292a) with the final drop's of release 1.4.

.. list-table::
   :header-rows: 1

   * - mW
     - Final drop
     - Gated revision
     - Change
   * - Link port, FIFO entries (1,746 flops)
     - 4.305
     - 1.888
     - -2.417
   * - Link port, FIFO read and CRC (292)
     - 1.912
     - 1.328
     - -0.584
   * - Link port, buffer write stage (610)
     - 2.728
     - 1.557
     - -1.171
   * - Link port, crossbar and transmit (860)
     - 3.383
     - 3.235
     - -0.148
   * - Link port, hold delay cells
     - 0.739
     - 0.565
     - -0.174
   * - Link port, clock / sequential / combinational
     - 2.763 / 7.100 / 4.846
     - 2.616 / 4.301 / 3.301
     - -0.147 / -2.799 / -1.545
   * - Link port, total (ceiling 45.5)
     - 48.143
     - 43.642
     - -4.501
   * - Local port, buffer write stage (329)
     - 0.898
     - 0.725
     - -0.173
   * - Local port, total (ceiling 71.2)
     - 71.148
     - 70.964
     - -0.184

In the gated revision's workload (``make group-activity ACTIVITY_SRC=build/gated/src``) link 0's
FIFO read group changes in 1,528 cycles (3,826 in the final drop) and its buffer write stage in
1,794 (3,825), the cycles of the running schedule, in which the write address still loads. The
FIFO entry group still changes in 3,824 cycles, because the entries' flags load in every receive
cycle, while the entry words load only in the 1,527 cycles with a valid word.

The clock column of the link port hardly moves: the gates themselves (clock-tree power of their
groups) take most of what the gated registers' share of the tree gave back, and the saving is in
the registers' own clock pins (sequential) and in the logic behind them, which no longer follows
idle words.


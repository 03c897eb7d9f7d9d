Transmit word at a core reset, and release 1.6
===============================================

The interface document requires every bit of ``lnkN_tx_flit`` to be 0 while ``lnkN_tx_valid`` is
low (Ports), and ``lnkN_tx_valid`` to fall as soon as ``core_rst_n`` asserts (Resets). The link
transmit drove ``tx_flit`` from a register without reset that loads ``{crc, flit} & in_valid``,
while ``tx_valid`` was its valid register ANDed with the partition's ``core_rst_n``. At a core
reset asserted in mid-traffic the pins kept the asserting cycle's flit after ``tx_valid`` fell, and
the first edge in reset loaded the pipeline's next flit with a good CRC, so the link sent a whole
flit with ``tx_valid`` low for the rest of the asserting cycle and all of the next; at the first
reset after power-up, the register's random contents. The same transmit RTL serves the base, the
final drop and the gated revision.

The mend (commit 6467274) makes ``tx_flit`` the word register ANDed with ``rst_n``, as
``tx_valid`` is made, and extends the core reset's false path to ``tx_valid`` in both the link
port's and the top's constraints to ``tx_flit``, with the same reason: the registers hold 0 from
the first edge of the reset, so the release cannot change the outputs.

The other outputs whose valid falls with the reset were read against the documents: ``ej_data``
and ``ej_poison`` carry no promise of 0, and ``inj_slot`` is 0 while the schedule is stopped, which
a core reset makes at its first edge, when the slot register clears too. None needed a change.

Test
----

``tests/reset/transmit_reset_check.sv`` is bound to the top-level testbench and reads only the
router's pins. From the first assertion of ``core_rst_n`` on it samples every link 1 ps after
each assertion, in the cycle after the first edge in reset and at every falling edge of
``core_clk``, and fails on a word that is not 0 with its valid low, or a valid that is not low in
reset. ``make transmit-reset-check`` runs it in each revision's bench with random register
contents at start, on ``reset_core`` (five assertions in mid-traffic at 1 to 890 ps into a cycle,
after one at power-up) and ``reset_min`` (its first core reset at power-up), holds the checker's
counts to what each test must exercise, and then builds a copy without the reset gate, whose
``reset_core`` run must fail by the checker's report.

Before the mend, on the base (seed 7)::

    reset_core: 6 assertions, 5/5/5/5 with a flit on link N, 6 first edges in reset, 22984 samples, 48 failures
    TX_RESET_CHECK after the assertion at 1213: lnk3_tx_flit b5b0b6f1...c5b5fd2a with lnk3_tx_valid 0
    TX_RESET_CHECK after the assertion at 2115245: lnk0_tx_flit 2e6a00f5...e4ec9cf9 with lnk0_tx_valid 0
    reset_min: 18 assertions, 4/4/8/7 with a flit on link N, 18 first edges in reset, 108104 samples, 24 failures

After it, with the same counts and 0 failures in both tests on the base, and the copy without the
gate failing ``reset_core`` with 48 failures. The release run below gives the three revisions'.

Layouts
-------

Every link port of every revision was laid out again, and every top on its revision's views. The
local ports' RTL and flow did not change. Four starts of ``make signoff`` were needed; the first
three were stopped when a step failed, and nothing of them was kept but their logs.

First start (commit 6467274)
   The views step stopped two link ports on the clock budget (203 +/- 12 ps at the slow corner):
   the base's registers' mean arrival fell to 188.1 ps, and the gated revision's, with its
   ``BUFx24_ASAP7_75t_SL`` budget buffer, rose to 219.0 ps (160.6 and 127.7 ps at the typical and
   fast corners). The final drop's stayed inside. The netlist change had moved the routed trees.

   A what-if on the two routed layouts, each corner in a session of its own with its own
   extraction, and the mean as the views step takes it, with a buffer added at the clock port:

   .. list-table::
      :header-rows: 1

      * - Link port, budget buffer
        - Slow (ps)
        - Typical (ps)
        - Fast (ps)
        - Fast against the slow mean scaled (ps)
      * - base, none
        - 188.1
        - 134.1
        - 103.6
        - -3.9
      * - base, ``BUFx12f_ASAP7_75t_R``
        - 207.4
        - 147.7
        - 114.0
        - -4.5
      * - base, ``BUFx16f_ASAP7_75t_SL``
        - 204.6
        - 146.9
        - 114.4
        - -2.5
      * - base, ``BUFx24_ASAP7_75t_SL``
        - 209.7
        - 150.9
        - 118.1
        - -1.7
      * - gated, ``BUFx24_ASAP7_75t_SL`` (as built)
        - 219.0
        - 160.6
        - 127.7
        - +2.6
      * - gated, the buffer's own share
        - 17.6
        - 14.0
        - 12.3
        -

   The base's tree alone scales 3.9 ps below its slow mean at the fast corner, so a
   regular-threshold buffer leaves the fast mean outside the 3 ps tracking; a low-threshold one
   scales above the budget's ratio. The base now takes ``BUFx24_ASAP7_75t_SL`` ahead of its root
   and the gated revision none (commit 1ec0d44). The layouts that followed gave 211.0, 200.2 and
   197.4 ps for the base, the final drop and the gated revision, tracking within 1.7 ps.

Second start (commit 1ec0d44)
   All three link ports met the budget. Sign-off of the base link port failed electrical at SS in
   every mode: 16 pins over 0.32 ns, worst ``u_receive.pin_word[171]/SE`` at 0.3213 ns, all on one
   net of the scan enable tree, an ``INVx1`` with 16 loads. The flow repairs design rules in the
   functional mode, whose constraints hold ``scan_en`` by case analysis, so the timer gave that net
   no slew. The partitions' route stage now ends with ``flow/scripts/route_slew_eco.tcl``
   (commit 1b2accf), which finds the pins over the limit with the test pins free that are not over
   with them held and sizes their drivers. On the base link port's routed database it found that
   net's 15 pins at 329.2 ps by its own extraction, sized the inverter to ``INVx2``, moved no other
   cell and routed 2 nets with 0 markers; on the other five partitions it found nothing and wrote
   nothing.

   The base top's sign-off failed electrical on the four link ports' ``scan_out[1]`` and the
   buffers they drive (0.386 to 0.405 ns). The top's route ECO had split each wire half way
   between the two instances' origins, and a partition's origin is its south-west corner, so the
   split landed inside the link port and the legalizer moved it about 84 um into the channel. It
   now splits half way between the pins and holds the routed result to the limit (commit
   6d51e0b); on a copy of that top's routed database no pin was over after routing.

   The top's timing in that start met in every mode and corner (flat timing +18.2 ps setup at SS),
   and the final drop's and the gated revision's link ports met timing and slew at every corner.

Third start (commit 6d51e0b)
   Every partition of the base and the final drop that finished passed sign-off, the base link
   port with the sized inverter among them. The base top's flat timing failed hold in shift and
   capture: the core reset synchronizer's removal check at -61.2 ps (SS) and -28.6 ps (FF). The
   top's route ECO repairs hold in the capture mode and then reads the functional constraints
   again for a last setup repair. ``read_sdc`` adds to the constraints, and the functional mode
   sets no input delay on the raw resets, so the capture mode's 1000 ps stayed, the resets'
   max-delay bounds read -864.9 ps, and the setup repair swapped 201 cells to faster thresholds,
   the two hold buffers on the core reset synchronizer among them (``BUFx3_ASAP7_75t_SL``). The ECO
   now unsets those input delays first and ends with the capture mode's removal check of the
   synchronizer (commit 6b10bf4). On a copy of that top's routed database the functional mode
   read +13.7 ps after hold repair, so no setup repair ran, and the removal slack was +28.6 ps.

The power-grid script of the partitions stops with an error at the top level since commit
6467274. On a block named ``router`` it reported ``pdn.tcl builds a partition's grid; the top
takes flow/scripts/router_pdn.tcl as PDN_TCL`` and built nothing.

Release run (commit 6b10bf4)
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 6b10bf4 beside this
repository, with an empty ``HOME``, from 06:02 to 09:14 UTC, with four threads a layout run and at
most four sign-off runs at once, the three revisions side by side after synthesis and the base's
partition floorplans, and ended with ``make signoff: every step passed`` (exit 0). CI (26 steps,
2,029 s) and the link ports' release bars ran beside it for part of that time. The slew repair after routing sized the same inverter of the base link
port as in the second start and found nothing on the other five partitions. The link ports'
slow means were 211.0 ps (base), 200.2 ps (final drop) and 197.4 ps (gated revision), tracking
within 1.7, 0.6 and 0.7 ps; the local ports' were release 1.5's to the tenth (197.9, 208.2 and
206.6 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Base
     - Final drop
     - Gated revision
   * - link port
     - SIGNOFF PASS, 28 passed; setup +45.8 ps, hold +5.1 ps, 47.96 mW
     - SIGNOFF PASS, 29 passed; setup +43.6 ps, hold +4.1 ps, 47.95 mW
     - SIGNOFF PASS, 29 passed; setup +32.5 ps, hold +8.6 ps, 43.79 mW (ceiling 45.5)
   * - local port
     - SIGNOFF PASS, 28 passed; setup +40.1 ps, hold +13.4 ps, 71.16 mW
     - SIGNOFF PASS, 29 passed; setup +40.1 ps, hold +13.3 ps, 71.15 mW
     - SIGNOFF PASS, 29 passed; setup +41.8 ps, hold +11.0 ps, 70.96 mW (ceiling 71.2)
   * - top
     - SIGNOFF OPEN, 28 passed, open: ir (6.02% and 4.90%); setup +17.3 ps, hold +12.0 ps, 274.38 mW
     - SIGNOFF OPEN, 29 passed, open: ir (6.02% and 4.89%); setup +9.6 ps, hold +12.5 ps, 274.80 mW
     - SIGNOFF OPEN, 29 passed, open: ir (5.50% and 4.47%); setup +16.1 ps, hold +12.4 ps, 257.37 mW

The local ports' sign-off figures equal release 1.5's in ``runs/signoff.csv`` to the last
recorded digit (wire length, cell area, power, setup and hold), as their unchanged RTL and flow
lead one to expect.

Project checks, from the chains' logs in build/signoff::

    flat timing, base:  slow func setup WNS 20.1, hold WNS 26.8; fast func hold WNS 12.1; shift and capture met
    flat timing, final: slow func setup WNS 15.1, hold WNS 28.1; fast func hold WNS 12.5; shift and capture met
    flat timing, gated: slow func setup WNS 26.0, hold WNS 29.0; fast func hold WNS 12.5; shift and capture met
    scan shift: every chain of every level passes in every revision
    scan capture: 0 bits wrong in every domain at five phases, in every revision
    utilization: link port 51.0% / 51.5% / 49.8%, local port 50.4% / 50.4% / 50.5%
    bypass reserve: link port 126.8 / 119.1 / 126.0 ps, local port 174.4 / 153.6 / 155.8 ps
    ir distributed (base top): VDD 1.929%, VSS 1.586% against 2.0%
    transmit reset check: base, final and gated pass reset_core and reset_min; each unmended copy fails
    gated revision: unit benches, held registers, gate enables in four states, receive reset check pass
    SLVT share, routed netlists: base 0.7 / 15.2 / 13.7%, final 0.8 / 20.3 / 16.3%, gated 3.1 / 23.6 / 13.5%
    make equiv-routed: every level of every revision equals its RTL; the final drop's link port is
      not equal to the base's RTL, nor the gated one to the final drop's, as each must differ
    power split and power groups: PASS (the integration notes' tables are release 1.5's)
    make signoff: every step passed

Release bars (``signoff run --release``) on this release's link ports::

    SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS link_port_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS link_port_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults

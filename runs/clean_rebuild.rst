Clean rebuild of both revisions
===============================

Both revisions were rebuilt from a clean checkout of the repository in a folder of its own, with
an empty ``build/`` and an empty ``HOME``, by the make targets that ``make signoff`` runs, each
sign-off with ``--record``. The figures of the README come from this rebuild.

First pass, commit 84a293d
--------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` ran synthesis, the cell counts, the
four-state bench, both partitions (layout, views, whole sign-off and buffer-read check, side by
side), the top's layout, the floorplan check and the scan shift and capture simulations, all
passing::

    SIGNOFF PASS link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS local_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partitions' netlists came out different from the working tree's layouts of the same commits
(run A of the record Partitions: receive hold, pin access and utilization), since the working
tree's floorplans were older: 2,342 hold cells in the link port against 2,629. The top's route ECO
then read::

    route eco: fabric inputs -7.5 ps, outputs 103.4 ps, input hold 24.6 ps
    route eco: u_local's clock pin delayed by 0 buffers

and the top's last flow report missed setup at ``u_local/inj_valid`` by 7.4 ps. The ECO's guard
kept 25 ps of hold at the fabric inputs, and 24.6 ps were left. The run was stopped in the top's
sign-off.

Second try at the top, commit 7cac303
-------------------------------------

The guard was changed to keep 10 ps of hold after each clock buffer, counting 12 ps a buffer until
one was measured. In the same checkout the top was laid out again::

    route eco: fabric inputs -7.5 ps, outputs 103.4 ps, input hold 24.6 ps
    route eco: fabric inputs 21.5 ps, outputs 70.1 ps, input hold 9.2 ps
    route eco: u_local's clock pin delayed by 1 buffers

The buffer took 15.4 ps of hold, and the hold repair that follows put a delay on ``inj_valid``
itself, which then missed setup by 33.4 ps. The fabric inputs' window (setup plus hold slack) was
only 17 ps, too narrow for any clock pin delay.

Fix at the local port, commit b14c548
-------------------------------------

The window is narrow because the top's tree clocks the local port's registers about 90 ps ahead of
the top's own, while the fabric budgets count from the top's registers. The local port's flow now
closes ``inj_valid`` and ``ej_ready`` 100 ps inside their budget, not 60 ps. A trial layout of the
local port (working tree, flow variant res100) closed with +6.3 ps, and its view's setup time fell
at ``inj_valid`` from 86 to 45 ps and at ``ej_ready`` from 69 to 50 ps.

Second pass, commit b14c548
---------------------------

The checkout was brought to b14c548, which changed only the local port's flow constraints, the
top's route ECO and the pending list after 84a293d. The link port's results of the first pass stand.
These steps ran again (``/tmp`` scripts calling the same make targets as ``make signoff``): the
local port's layout, views, whole sign-off and buffer-read check; the final drop's sources,
synthesis, both partitions' layouts in the base's floorplans with the floorplan check against the
base, their whole sign-off and buffer-read check; then both tops' layouts, the floorplan check,
scan shift and capture, flat timing, bump feed points, utilization, the tops' whole sign-off and the
distributed drop check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Link port, base (84a293d)
     - SIGNOFF PASS; buffer-read path 124.0 ps against 100 ps
   * - Local port, base (b14c548)
     - SIGNOFF PASS; buffer-read path 175.8 ps against 100 ps
   * - Link port, final drop (b14c548)
     - SIGNOFF PASS, and PASS against the release bars; bypass path 123.1 ps; floorplan as the
       base
   * - Local port, final drop (b14c548)
     - SIGNOFF PASS, and PASS against the release bars; bypass path 147.4 ps; floorplan as the
       base
   * - Utilization (both revisions)
     - base 50.6% and 50.4% (PASS within 1 point of 51% and 50%); final 51.1% and 50.4% (PASS,
       under 55% and 54%)
   * - Top, base (74efa0a)
     - floorplan check, scan shift (10 chains), scan capture (160 captures, 0 wrong), flat
       timing (setup +42.2 ps at SS, hold +10.8 ps at FF), bump feed points: all PASS;
       sign-off SIGNOFF OPEN (ir only)
   * - Top, final drop (ca1940f)
     - floorplan check against the base, scan shift, scan capture, bump feed points: PASS; flat
       timing misses hold at FF by 9.9 ps (run record Final drop); sign-off SIGNOFF OPEN (final drop);
       against the release bars not run to the end

A second ECO attempt on the final drop's top (commit 638b88e, a slew repair) is recorded in
Final drop; it broke setup and was taken back before the final top was laid out again.


Release 1.5: three revisions side by side
=========================================

Release 1.5 is commit a2d435e. ``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a
fresh clone of that commit with an empty ``HOME``, from 18:05 to 20:20 UTC, with four threads a
layout run and at most four sign-off runs at once. After synthesis and the base's partition
floorplans, the base, the final drop and the gated revision ran side by side, each with its log in
build/signoff, beside the gated revision's own function checks. It ended with ``make signoff: every step passed`` (exit 0).

An earlier start of the same run stopped after 20 minutes when the disk filled: sign-off runs
failed to write their reports (errno 28). Old experiment folders were removed, and the run was
started again from an empty clone. That first start changed nothing in the repository.

Layouts
-------

Every routed DEF of the base and the final drop is the same as release 1.4's, and every routed DEF
of the gated revision the same as the last layouts of its design runs (record gated_revision), compared file for
file.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Base
     - Final drop
     - Gated revision
   * - link port
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - local port
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - top
     - SIGNOFF OPEN, 28 passed, open: ir
     - SIGNOFF OPEN, 29 passed, open: ir
     - SIGNOFF OPEN, 29 passed, open: ir

Gated revision
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Link port
     - Local port
     - Top
   * - Power at the workload (ceiling)
     - 43.64 mW (45.5)
     - 70.96 mW (71.2)
     - 256.79 mW (266.0), own cells 11.26 mW
   * - Setup, hold slack
     - +31.6 ps, +7.5 ps
     - +41.8 ps, +11.0 ps
     - +18.3 ps, +12.0 ps
   * - Static drop, VDD and VSS
     - 0.26%, 0.28%
     - 0.58%, 0.54%
     - sign-off 5.48%, 4.46% (open); ``make ir-router`` 1.93%, 1.44%
   * - SLVT share of the routed netlist
     - 1.2%
     - 23.6%
     - 11.0%
   * - Sign-off's rtl check, points on random cycles
     - 47 of 13,552
     - 57 of 8,210
     - none
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The gated partitions' release bars, ``signoff run --release`` on the same layouts (the working
build, DEF for DEF the release's), pass with 30 checks each::

    SIGNOFF PASS link_port_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS local_port_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults

The gated top's release bars were not run; the top would fail them on its ir rows alone.

Project checks of the gated revision
------------------------------------

From the gated chain's log (build/signoff/gated.log) and the checks' log
(build/signoff/gated-checks.log)::

    flat timing: slow func setup WNS 22.2 TNS 0.0, hold WNS 30.2 TNS 0.0
    flat timing: fast func setup WNS 183.8 TNS 0.0, hold WNS 12.5 TNS 0.0
    the floorplan check failed on a memory clock pin behind a clock gate, as it must
    scan shift: 3 passed, 0 failed; faulty copies 2 passed, 0 failed
    scan capture: 3 passed, 0 failed; faulty copies 4 passed, 0 failed
    unit benches: 13 passed, 0 failed
    held registers: 12 passed, 0 failed
    PASS: 548 gates, every enable known after reset
    receive reset check: good copy passed, broken copy caught
    make equiv-routed: every level of every revision proved equal to its RTL; the gated link port
    differs from the final drop's RTL, as it must

The sums of the static drop along the hierarchy are 2.51% (VDD) and 1.99% (VSS) in the gated
revision, with the top's figure from ``make ir-router`` and the local port's, against 3%.

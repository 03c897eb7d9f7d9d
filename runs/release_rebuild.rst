Whole rebuild and sign-off from a clean checkout
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a fresh clone of commit
ca19e71 with an empty ``build/`` (4 threads for each layout and each sign-off), from 16:07 to
19:24 UTC on 2026-12-25. Every step of both revisions ran in that one call: synthesis, cell
counts, the four-state bench, both partitions side by side (layout, views, whole sign-off,
buffer-read check), the top's layout and floorplan check, scan shift and capture, flat timing,
bump feed points, the top's whole sign-off, the distributed drop check, utilization, and then the
same for the final drop with its floorplan checks against the base. The commits after 84a293d
that touch the flow (b14c548, 7cac303, 1abbcac) are all in ca19e71; ca19e71 itself takes back a
trial of the top's route ECO and leaves the ECO as at 1abbcac. Equivalence runs went on beside it on the same
machine, which changes run times only. ``HOME`` was the session's, not empty; CI (``bash .ci/run``)
is the run that starts from an empty ``HOME``, and passed at commit 0713235 (19 steps, 539 s).

The rebuild gave the same sign-off figures as the two-pass rebuild of record clean_rebuild: the
same cell counts, slacks, power and drop at every level. The final drop's top came out with the
same route ECO lines as its layout at 1abbcac. The base's top, laid out in clean_rebuild before
1abbcac, now also has its route ECO's last step, which split three wires for slew; its flat hold
reads +11.0 ps where clean_rebuild read +10.8 ps, and its sign-off figures are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Final drop
   * - Synthesis, cells (``make cell-count``)
     - 14,742, 10,457, 7,366
     - 15,253, 10,411, 7,366
   * - Four-state bench
     - PASS
     - (base only)
   * - Link port sign-off
     - SIGNOFF PASS, setup +48.4 ps, hold +3.9 ps, 48.0 mW
     - SIGNOFF PASS, setup +56.5 ps, hold +10.1 ps, 48.1 mW
   * - Local port sign-off
     - SIGNOFF PASS, setup +40.1 ps, hold +12.1 ps, 71.2 mW
     - SIGNOFF PASS, setup +52.9 ps, hold +11.4 ps, 71.1 mW
   * - Buffer-read path
     - link 124.0 ps, local 175.8 ps against 100 ps
     - link 123.1 ps, local 147.4 ps with the mux
   * - Floorplan against the base
     - (the base)
     - no pin, macro or supply shape moved at any level
   * - Scan shift, capture
     - 10 chains; 160 captures, 0 bits wrong
     - 10 chains; 160 captures, 0 bits wrong
   * - Flat timing
     - met in every mode and corner: setup +42.2 ps (SS func), hold +11.0 ps (FF)
     - setup met in every mode (+22.2 ps at SS func); hold +14.1 ps at SS, -9.9 ps at FF in func
       (open), shift and capture
   * - Top sign-off
     - SIGNOFF OPEN (ir only), setup +41.6 ps, hold +11.8 ps, 274.2 mW; drop 6.03% and 4.90%
     - SIGNOFF OPEN (ir only), setup +17.7 ps, hold +11.3 ps, 275.9 mW; drop 6.04% and 4.91%
   * - ``make ir-router``
     - 1.94% (VDD), 1.59% (VSS), PASS
     - 1.93% (VDD), 1.60% (VSS), PASS
   * - Utilization (specification's measure)
     - 50.6% and 50.4%, PASS
     - 51.1% and 50.4%, PASS
   * - Hold buffers in the link port (receive, memory, scan, other)
     - 2,342: 1,358, 491, 257, 236
     - 2,606: 1,216, 822, 309, 259

``make signoff`` ended with ``make signoff: some steps failed`` and exit 2, since the final drop's flat timing failed; every
other step passed, and each top stayed open on its ir rows alone. Report lines::

    SIGNOFF PASS link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS local_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN router (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS link_port_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS local_port_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN router_final (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    flat timing: fast func setup WNS 212.5 TNS 0.0, hold WNS -9.9 TNS -967.4

The top's ir rows were run again with signoff 1.6d and still load each partition's whole power on
one row of the top's grid (``signoff/pending``, reason 'tool:').

Flat timing of the final drop
-----------------------------

The final drop's flat timing misses hold at the fast corner by 9.9 ps at the local port's
injection registers: 256 endpoints behind ``inj_data``, and ``ej_ready`` by 4.4 ps. Make stopped
at that run, so the fast shift and capture runs were made afterwards in the same checkout by the
same targets (commit b6650a5 lets make go on after a miss): fast shift and fast capture each read hold -9.9 ps (setup +406.0 ps).

Measured on the final drop's layouts (commit 1abbcac, the same as this rebuild's), flat timing at
FF, the mean clock arrival of each group of core-clock registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Final drop
   * - top
     - 330.0 ps
     - 322.1 ps
   * - link ports
     - 310.0 to 312.0 ps
     - 280.8 to 286.1 ps
   * - local port
     - 308.4 ps
     - 307.8 ps

Inside the link port alone the register clocks barely moved (median 124.0 ps in the base, 126.0 ps
in the final drop), but the memories' read clocks reach 152 to 156 ps against 135 to 139 ps, and
the fast view's longest clock-tree path of ``core_clk`` grew from 127.5 to 143.4 ps. The top's tree
clocks the final link ports about 28 ps earlier, so the mean of every register, which flat timing
counts the fabric budget from, falls by 18 ps, and the local port's injection registers stand 56
ps after it. The top alone times the budget from its own registers and passes.

Two fixes were tried and taken back, since each missed elsewhere:

- A 25 ps hold margin at ``inj_*``, ``ej_*`` and ``stat_*`` in the top's route ECO (commit
  3a54b09, taken back in ca19e71): 2,812 hold buffers where there had been 795, ``ej_ready``
  unrepaired (its setup at the top has no room), and the sizing after it turned ``inj_valid``'s
  hold at the slow corner to -1.6 ps.
- A 25 ps hold margin at ``inj_data``, ``inj_valid`` and ``ej_ready`` in the local port's flow
  (a trial outside the repository): the local port closed its flow report at -6.3 ps setup on
  ``ej_ready`` against its 100 ps reserve, the top's ECO delayed the local port's clock pin by one
  buffer, and flat timing then missed hold by 1.7 ps at the slow corner (``stat_run`` into the slot
  counter) with setup at +6.4 ps.
- Later, at commit cc7dc5e, minimum input delays in the final local port's flow alone (a trial
  outside the repository, in a copy of this rebuild's build folder): ``inj_data`` held for a 15 ps
  earlier launch, ``ej_ready`` 10 ps, ``stat_run`` 8 ps and ``inj_valid`` 5 ps, in ``func`` mode,
  since ``inj_valid`` has 17.7 ps of setup at the top and ``ej_ready`` 21.1 ps. The local port
  closed its flow at +8.6 ps setup. Flat timing of the top laid out again on that view, at the same
  four threads, read hold at the fast corner of +0.8 ps at ``inj_data`` (from -9.9 ps), but
  -3.0 ps at ``inj_valid``, -5.6 ps at ``ej_ready`` and -5.3 ps at ``stat_run``; the top's route had come out with -37.7 ps setup before its ECO, the ECO's hold repair in capture
  mode (-77.7 ps before it) put a weak hold buffer on a long wire into the crossbar, and flat
  setup at the slow corner read -83.1 ps, with new hold misses of up to -11.2 ps in the top's own
  registers. A change of one partition's view moves the top's whole placement and tree, so this
  is no fix either.

The cause that remains is the top's tree balancing the link ports on their views' longest clock
path. It stays open.

The miss was closed later, at commit 1e39c90, by a clock budget between the levels (record
clock_budget).

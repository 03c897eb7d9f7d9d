Forecourt-RTR documents
=======================

Forecourt-RTR is the time-scheduled router of one chip in a multi-chip torus, with four links and a
local port, closed in ASAP7 at 1.1 GHz.

- `Specification <specification.html>`_: the design, its codes, schedule, resets and modes.
- `Interface <interface.html>`_: ports, registers, handshakes and every outcome that a testbench
  checks.
- `Integration notes <integration.html>`_: partition budgets, clocks, scan, torus restart and
  hand-off views.
- `Floorplan <floorplan.html>`_: the outline and its derivation.
- `Design review <design_review.html>`_: the failing cases found and how each is covered.

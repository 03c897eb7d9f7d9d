First placement of every level
==============================

Each level was floorplanned and placed with the project's hooks on the stock flow (``make place``,
flow of commit 1ecb396, netlists of the RTL at commit 37cac84 with the FIFO at six entries), four
threads a level, about two minutes for all three. A setup-only repair runs at the end of placement.
Clocks are ideal and there are no parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS / TNS (ps)
     - Worst path
   * - ``link_port``
     - 64.8 x 135.54
     - 52.9%
     - +49.3 / 0
     - buffer macro read, SEC-DED decode, crossbar input register
   * - ``local_port``
     - 142.56 x 65.88
     - 51.8%
     - +47.6 / 0
     - ejection macro read, decode, ejection head register
   * - ``router``
     - 439.56 x 219.78, notch 109.89 x 109.89
     - channels only
     - -11.0 / -11.0
     - core reset synchronizer through the local port's reset gate to ``ej_valid``

The top's only failing endpoint runs through the local port's reset gate on ``ej_valid``. The local
port cuts that path because every register behind the gate resets to the closed value, so the
release can never change the output, and the top needs the same cut through the partition pin.

The link port's buffer read to crossbar input register path has 49 ps of slack, short of the
100 ps that the final drop's bypass mux needs. The SEC-DED decode was mapped onto full-adder cells.
The next run holds that path to 100 ps in the flow and checks it with its own report.

The four-state simulation (``make fourstate``), the floorplan and scan check on each placed DEF and
``signoff run --early`` on each placed DEF passed. The floorplan check failed, as it must, on a DEF
with ``u_link0`` moved 20 um west (channel 31.66 um) and on one with the slot table mirrored.

Not run: clock tree, routing, extraction, power and IR drop.

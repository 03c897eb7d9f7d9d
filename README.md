# Forecourt-RTR

Forecourt-RTR is the time-scheduled torus router of a multi-chip inference accelerator. Each chip
has one router with four torus links and a local port, and every port moves one 256-bit payload
per cycle each way at 1.1 GHz. The compiler fixes every flow's path and time, so nothing
arbitrates: a 256-slot frame repeats, and each input's slot table says where an arriving flit is
written and which buffered flit leaves for which output. The design is implemented in ASAP7 as a
top (`router`) over four `link_port` partitions and one `local_port`, with 35 memory macros.

![The top level after placement](runs/pictures/router_place.png)

## Targets and results

Figures are at the slow corner in `func` mode and rest on the memories' typical-only timing, so
the slacks are estimates. Each names the run in `runs/` that made it and that run's commit.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz) at SS | placed: link port +49 ps, local port +48 ps, top -11 ps | placement_first (1ecb396) |
| Buffer read to crossbar input slack | at least 100 ps | 49 ps placed (open) | placement_first (1ecb396) |
| Payload per link and direction | 281.6 Gb/s | 281.63 Gb/s (testbench workload) | bench (869b554) |
| Hop latency, buffered | at most 14 cycles | 12 cycles | bench (869b554) |
| Hop latency, bypassed (final drop) | at most 11 cycles | 9 cycles by the specification; not built | none |
| SLVT share per level | at most 28% | 0.8%, 2.3%, 0.4% synthesized; 1.5%, 11.4%, 7.6% placed | synthesis_first (37cac84), placement_first (1ecb396) |
| Utilization at the base | about 51% link, 50% local | 52.9%, 51.8% placed | placement_first (1ecb396) |
| Channels between partitions | at most 12 um | 11.664 um and 11.88 um | placement_first (1ecb396) |
| Cells per level | about 21,000, 18,000, 13,000 | 15,121, 10,206, 7,366 synthesized | synthesis_first (37cac84) |
| Static IR drop | 3% (2.0% top, 1.0% each partition) | not yet measured | none |
| Routing layers | M1-M5 partitions, M1-M7 top | not yet routed | none |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every level, the testbench (twelve
runs, all passing), synthesis of every level with early sign-off PARTIAL at each, and placement of
every level on its designed floorplan with the project's floorplan and scan check passing.

Open: the top misses timing after placement by 11 ps on `ej_valid` (a reset path that needs the
same cut as inside the local port), the buffer read to crossbar input path has 49 ps of the
100 ps reserve, and clock trees, routing, GDS and the whole sign-off run are not done. Nothing is
signed off: only a `SIGNOFF PASS` from the `signoff` command counts, and no level has one yet.
The open sign-off items stand in `signoff/pending` and `tb/pending`.

The locked planned sizes in the sign-off limits (42,000, 36,000 and 26,000 cells) are twice the
requirements' estimates. The project's own cell-count script holds each level to the requirements'
figure.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, layout, simulation and
equivalence), the OpenROAD flow scripts with the ASAP7 platform, Verilator, OpenROAD and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make model-test` | reference model self-checks |
| `make unit` | unit testbenches |
| `make bench` | the top-level testbench, every run |
| `make fourstate` | four-state simulation, no control output unknown after reset |
| `make synth` | synthesis of every level, with the SLVT share |
| `make place` | floorplan and placement of every level, with the floorplan and scan check |
| `make cell-count` | cell count of every level against the requirements' estimates |
| `bash .ci/run` | what CI runs |

The documents are in `doc/`: the specification, the interface, the integration notes, the
floorplan and the design review. The run records are in `runs/`.

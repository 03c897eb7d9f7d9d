# Forecourt-RTR

Forecourt-RTR is the time-scheduled torus router of a multi-chip inference accelerator. Each chip
has one router with four torus links and a local port, and every port moves one 256-bit payload
per cycle each way at 1.1 GHz. The compiler fixes every flow's path and time, so nothing
arbitrates: a 256-slot frame repeats, and each input's slot table says where an arriving flit is
written and which buffered flit leaves for which output. The design is implemented in ASAP7 as a
top (`router`) over four `link_port` partitions and one `local_port`, with 35 memory macros.

![The routed top level](runs/pictures/router_route.png)

## Targets and results

Slack is at the slow corner in `func` mode. The memories have typical-only timing and power
views, so every slack, power and IR figure that touches them is an estimate. Each figure names
the run in `runs/` that made it and the commit of that run's layout or code.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | link port PASS, local port PASS, top OPEN: every check passes but the static IR drop, which the command cannot judge for this top (see below) | link_port_signoff (f737567), local_port_signoff (6721b9d), router_signoff run2 (f47feed) |
| Core clock, setup | 909 ps at SS | link port +49.0 ps, local port +45.4 ps, top +3.4 ps (`ej_ready` into the local port) | sign-off runs |
| Hold | at SS and FF, 8 ps uncertainty | link port +5.1 ps, local port +9.5 ps, top +12.1 ps | sign-off runs |
| Buffer read to crossbar input | at least 100 ps of setup slack | link port 129.4 ps, local port 143.3 ps | link_port_signoff, local_port_signoff |
| Payload per link and direction | 281.6 Gb/s | 281.63 Gb/s | testbench workload (753307a) |
| Hop latency, buffered | at most 14 cycles | 12 cycles | testbench workload (753307a) |
| Hop latency, bypassed (final drop) | at most 11 cycles | 9 cycles by the specification; final drop not built | none |
| SLVT share per level | at most 28% | 1.5%, 11.4%, 7.6% placed | placement_first (1ecb396) |
| Utilization, base | about 51% link, 50% local | 56% and 54% routed (52.9% and 51.8% placed) (open) | partitions_route (1a065a0, 6721b9d) |
| Channels between partitions | at most 12 um | 8.64 um between link ports, 11.88 um between `u_link3` and `u_local` | router_layout_second s9 (f47feed) |
| Top outline | 2:1 with the notch | 439.56 x 219.78 um, notch 109.89 x 109.89 um | router_layout_second s9 (f47feed) |
| Routing layers | M1-M5 partitions, M1-M7 top | met | sign-off routing check |
| Static IR drop | 1.0% per partition, 2.0% top | partitions pass; top 1.89% (VDD) and 1.59% (VSS) by `make ir-router`; sign-off's check reads 6.02% (open, see below) | router_signoff run2 (f47feed) |
| Cells per level | about 21,000, 18,000, 13,000 | 15,064, 10,184, 7,366 synthesized | synthesis_first, local_port_signoff |
| Flat timing across the hierarchy | no negative slack | met in every mode: setup +20.5 ps (SS), hold +5.3 ps (FF) | router_layout_second s9 (f47feed) |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every level (frozen), the testbench
(twelve runs, mutants 30 of 30 and 20 of 20, line and branch coverage 100%), both partitions
routed and signed off with `SIGNOFF PASS` from the `signoff` command, and the top routed in its
2:1 outline with every channel within 12 um. The top's whole sign-off run passes every check but
the static IR drop: DRC, LVS, routing, setup and hold in every mode and corner, electrical, clocks,
crossings, constraints, equivalence, bench, gate simulation, coverage and mutants. Flat timing of
the routed hierarchy meets in every mode and corner, and the scan shift simulation passes through
every chain of every level.

Open, as listed in `signoff/pending`:
- The top's static IR drop is not signed off. Sign-off's ir check loads each partition's whole
  power onto the middle of its supply straps, one row of the top's grid, and reads 6.02% (VDD) and
  4.90% (VSS) there. In the layout a partition's current enters the top's grid at all of its 465 to
  495 strap crossings. The project's own check, `make ir-router`, loads the partitions that way and
  reads 1.89% and 1.59% against the 2.0% limit. This stands as a fault of the command.
- The routed partitions fill 56.3% and 54.1% of their cores, above the utilization targets.
- The final drop (cut-through bypass) is not built yet.

Other known limits: the top's setup slack is 3.4 ps, at the fabric inputs of the local port, whose
500 ps budgets leave the top about 20 ps. The receive window check cannot see a read one cycle
outside the safe window (the specification, section Window check), and scan capture relies on the
integration notes' rule of one clock domain per capture cycle, which no simulation checks yet. A
second draw of mutants (seed 2) leaves two idle-write mutants of buffer words 2 and 3, which no
output can show, and a mutant of the configuration parser's data bit 22, which only its unit bench
sees. The locked planned sizes in the sign-off limits (42,000, 36,000 and 26,000 cells) are twice
the requirements' estimates, so the project's own cell-count script holds each level to the
requirements' figure.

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
| `make final-link_port views-link_port` | the link port to routed GDS and its hand-off views (likewise `local_port`) |
| `make layout-router final-router` | the top to routed GDS on the partitions' final views |
| `make bypass-link_port` | the buffer-read reserve check on the routed layout |
| `make eco-router` | the top's timing repair on its routed and extracted layout, part of `make layout-router` |
| `make flat-timing` | flat timing of the routed hierarchy in every mode and corner |
| `make ir-router` | static drop of the top with each partition's current spread over its supply straps |
| `make scan-shift` | scan shift simulation through every chain of every level's routed netlist |
| `make signoff` | every level from a clean build to GDS, then sign-off and the project's checks |
| `bash .ci/run` | what CI runs |

The documents are in `doc/`: the specification, the interface, the integration notes, the
floorplan and the design review. The run records are in `runs/`.

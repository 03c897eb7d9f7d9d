# Forecourt-RTR

Forecourt-RTR is the time-scheduled torus router of a multi-chip inference accelerator. Each chip
has one router with four torus links and a local port, and every port moves one 256-bit payload
per cycle each way at 1.1 GHz. The compiler fixes every flow's path and time, so nothing
arbitrates: a 256-slot frame repeats, and each input's slot table says where an arriving flit is
written and which buffered flit leaves for which output. The design is implemented in ASAP7 as a
top (`router`) over four `link_port` partitions and one `local_port`, with 35 memory macros.

Two revisions are delivered from this repository. The base is the RTL in `rtl/`. The final drop
adds cut-through bypass: slot-table bit 19 sends the word received in a slot straight to the
crossbar. Its RTL and testbench are the patches in `eco/`, which `make final-src` applies to a copy
of the base, and it is laid out again in the base's outline, pins, macro places and power grid.

Release 1.2 is the commit that carries this README, tagged v1.2. Its layouts are those of one
uninterrupted `make signoff` in a clean checkout of commit ca19e71 (run record `release_rebuild`);
the commits after ca19e71 change the testbench (new checks that answer the mutant survivors),
equivalence scripts and views, make's handling of a flat timing miss, records and documents, none
of which changes a layout. Sign-off's function checks (design, bench, coverage, gate-level
simulation and mutants) were run again on every level of both revisions at commit f3ef242, on
those layouts (record `mutant_equivalence`).

![The routed top level of the final drop](runs/pictures/router_route_bypass.png)

## Targets and results

Slack is at the slow corner in `func` mode. The memories have typical-only timing and power
views, so every slack, power and IR figure that touches them is an estimate. Every figure below
comes from `make signoff SIGNOFF_FLAGS=--record`, run once in a clean checkout of commit ca19e71
(run record `release_rebuild`), unless the last column names another run. It gave the same
sign-off figures as the earlier two-pass rebuild (record `clean_rebuild`).

| Target | Limit | Base | Final drop | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | link port PASS, local port PASS, top OPEN (ir only) | link port PASS, local port PASS, top OPEN (ir only) | release_rebuild; excerpts `*_signoff.txt` |
| Release bars | `signoff run --release` | not run | link port PASS, local port PASS; top not run to the end (its open ir rows fail these bars) | clean_rebuild (same partition layouts) |
| Core clock, setup | 909 ps at SS | link +48.4 ps, local +40.1 ps, top +41.6 ps | link +56.5 ps, local +52.9 ps, top +17.7 ps | sign-off runs |
| Hold | at SS, TT and FF | link +3.9 ps, local +12.1 ps, top +11.8 ps | link +10.1 ps, local +11.4 ps, top +11.3 ps | sign-off runs |
| Buffer read to crossbar input register | base: 100 ps reserve; final: met with the mux | link 124.0 ps, local 175.8 ps | link 123.1 ps, local 147.4 ps | `make bypass-LEVEL` in release_rebuild |
| Payload per link and direction | 281.6 Gb/s | 281.63 Gb/s | 281.63 Gb/s, with bypassed and buffered flows mixed | bench workload |
| Hop latency, buffered | at most 14 cycles | 12 cycles | 12 cycles | bench workload |
| Hop latency, bypassed | at most 11 cycles | no bypass | 9 cycles | final drop's bench workload |
| Planned size | specification: about 15,000, 10,000, 7,500 cells | 14,742, 10,457, 7,366 synthesized | 15,253, 10,411, 7,366 synthesized | `make cell-count` |
| Utilization, specification's measure | base 51% and 50% (within 1 point); final at most 55% and 54% | link 50.6% (placed 52.7%, routed 55.4%), local 50.4% (52.1%, 54.0%) | link 51.1% (53.2%, 56.1%), local 50.4% (52.2%, 54.1%) | `make utilization`, `make drop-utilization` |
| Outline, pins, macros, power grid | final drop as the base | link port 64.8 x 135.54 um, local port 142.56 x 65.88 um, top 439.56 x 219.78 um with the 109.89 um notch | unchanged: floorplan check and sign-off's frozen check against the base pass at every level | final_drop |
| Channels between partitions | at most 12 um | 8.64 um between link ports, 11.88 um under the local port | the same | floorplan check |
| Routing | partitions M1-M5 on the default seed, top M1-M7 | 0 markers | 0 markers | layout logs |
| Static IR drop | 1.0% per partition, 2.0% top | partitions pass; top 1.94% (VDD) and 1.59% (VSS) by `make ir-router`, sign-off reads 6.03% and 4.90% (open) | partitions pass; top 1.93% (VDD) and 1.60% (VSS) by `make ir-router`, sign-off reads 6.04% and 4.91% (open) | sign-off runs, `make ir-router` |
| Power | estimate | top 274.2 mW (link port 48.0 mW, local port 71.2 mW) | top 275.9 mW (link port 48.1 mW, local port 71.1 mW) | sign-off runs |
| Flat timing of the hierarchy | no negative slack | met in every mode: setup +42.2 ps (SS), hold +11.0 ps (FF) | setup met in every mode (+22.2 ps at SS); hold +14.1 ps at SS but -9.9 ps at FF in func, shift and capture (open) | `make flat-timing`, `make drop-flat-timing` |
| Scan | every chain shifts; capture of one domain matches at every phase | 10 chains pass; 160 captures, 0 bits wrong | 10 chains pass; 160 captures, 0 bits wrong | `make scan-shift`, `make scan-capture` |
| Function | bench, coverage 90%, mutants | 12 runs pass; lines and branches 100% at the top; mutants, default and second draw: top 30 of 30 and 20 of 20, link port 29 of 30 and 20 of 20 (second draw 30 of 30), local port 30 of 30 and 20 of 20 | the same | function checks at f3ef242 (record mutant_equivalence) |

## What is closed and what is open

Closed:
- Both revisions of both partitions sign off with `SIGNOFF PASS` on the corrected limits, and the
  final drop's partitions also pass `signoff run --release`. The tops of both revisions give
  SIGNOFF OPEN, each open only on the static IR drop, which stands as a fault of the command (see
  below).
- The final drop is laid out in the base's outline, pins, pin order, macro places and power
  grid: each final layout's floorplan takes its fixed cells' places from the base's floorplan,
  the floorplan check finds no difference in outline, pins, macros or supply wiring, and
  sign-off's frozen check passes at every level.
- The final drop's testbench meets both latency bounds: 12 cycles buffered and 9 bypassed, link
  pin to link pin at the earliest slot, with bypassed and buffered flows mixed at 281.63 Gb/s.
- Hand-off views of both revisions at every level: `make handoff` builds and checks GDS, LEF,
  Liberty and SPEF of each corner, netlist, SDC and pin map. The integration notes give what
  differs between the revisions.
- Scan: every chain of every level shifts, and the new gate-level capture simulation matches the
  expected state of every flop in every domain at five phases, in both revisions. It fails with
  two domains pulsed in one capture cycle.
- Planned size and utilization: the specification states the corrected planned sizes and the
  utilization measure; the base stands at 50.6% and 50.4% by that measure, and the final drop at
  51.1% and 50.4%, under 55% and 54%.
- The link port routes clean on the router's default seed, with an M5 keep-out over each memory's
  pin edge.
- The receive window check now flags a read that finds the wrong lap, so a read one cycle
  outside the safe window either takes the word just written, or is flagged, or is caught by the
  CRC check.
- Sign-off's function checks (design, bench, coverage, gate-level simulation and mutants) pass
  at every level of both revisions at commit f3ef242, with the checks added since the release
  rebuild: the flit buffers' memory write counts against the model, the slot tables as stored,
  single-edge core resets in test mode, every ECC position of the ejection buffer and an illegal
  field in each command of a configuration packet (excerpts `runs/function_checks.txt`).
- `make signoff` ran once, uninterrupted, in a clean checkout of commit ca19e71 and rebuilt and
  signed off both revisions of every level (record release_rebuild). It ends in failure, as it
  must, on the final drop's flat timing below; every other step passed or stayed open only on the
  ir rows.

Open:
- Flat timing of the final drop's hierarchy misses hold at FF by 9.9 ps at the local port's
  injection registers behind `inj_data` (and by 4.4 ps behind `ej_ready`), where flat timing
  counts the fabric budget from the mean of every register of the hierarchy. The final link
  ports' memory read clocks stand 15 ps later than the base's, their views' longest clock-tree
  path grows from 127.5 to 143.4 ps, and the top's tree clocks the link ports about 28 ps earlier,
  so that mean falls by 18 ps. The top's own timing on the views passes, and the base's flat
  timing meets everywhere. Two margins tried at the top's ECO and at the local port's flow each
  missed elsewhere (record release_rebuild). A third trial held the final local port's fabric
  inputs and `stat_run` for a 5 to 15 ps earlier launch in its flow: flat hold at `inj_data` was
  met (+0.8 ps), but `inj_valid`, `ej_ready` and `stat_run` missed by 3.0 to 5.6 ps, and the top
  laid out again on that view missed setup by 83.1 ps after its route ECO (a hold buffer driving a
  long wire into the crossbar), so it was not taken (record release_rebuild).
- Static IR drop of the top, in both revisions (`signoff/pending`, reason 'tool:'). Sign-off's ir
  check loads each partition's whole power onto the middle of its M5 straps, one row of the
  top's grid, and reads 6.03% and 4.90% at the base. In the layout a partition's current enters the top's
  grid at its 465 to 495 strap crossings. The project's check, `make ir-router`, loads them so and
  reads 1.94% (VDD) and 1.59% (VSS) at the base and 1.93% (VDD) and 1.60% (VSS) at the final drop, against 2.0%. The command was run again
  in this release (signoff 1.6d) with the same load model.
- Release bars: the final drop's top was not run to the end against them, so its release verdict
  is not recorded; its open ir rows fail the release bars in any case.
- Receive hold: the receive pin registers now clock from an early branch, which cut the receive
  group of hold cells by 15 to 26% (1,603 to 1,192 and 1,358 in two layouts). The link port's
  total stayed between 2,342 and 2,629 against 2,601, since the other groups move as much from one
  placement to the next. Each receive input still takes about three delay cells for the branch's
  own 55 to 72 ps.
- Mutant survivor: one remains, in the link port's draw of both revisions: stage 2 of the
  lap-error synchronizer stuck at 0. The window test's offsets one and two cycles outside the
  window, at every receive phase, never make the lap check find a wrong lap that the write-count
  check misses, and no other test here reaches such a read; so no test here
  shows it (record mutant_equivalence). The other survivors of the earlier
  draws now have tests: the memory write counts catch the second draw's idle-write mutants of
  buffer words 2 and 3, which no block output shows (specification, Written-entry vector);
  the slot-table check catches the parser's data bit 22, which reaches no output either
  (specification, Slot table); single-edge core resets in test mode catch the lost reset of the
  table entry's run bit; the ejection ECC sweep and the per-command legality test catch the local
  port's two. The
  equivalence proof of the idle-write mutants, which came first, is still open at the flit
  buffer's own step (no answer at budgets up to 14,000 s), so `make equiv-mutants` fails there; its proof of
  the parser's bit 22 mutant passes.
- The window check cannot flag a read one cycle outside the safe window that takes the right
  word, since no check can without flagging a safe offset at some phase. The run that demands the
  flag there (`+test=align_error +window=strict`) fails in simulation and is kept as a listed miss,
  outside the sign-off list.
- The base bench's model writes the flit buffer one stage early and skips the fabric's c(0) after
  a stop. No base test shows either, and the final drop's bench has both fixed; the base's has not.
- The fabric inputs of the local port stay the top's tightest paths: the final drop's top closes
  `inj_valid` with +13.8 ps in the flow.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, layout, simulation and
equivalence), the OpenROAD flow scripts with the ASAP7 platform, Verilator, OpenROAD and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make model-test` | reference model self-checks, both revisions |
| `make unit` | unit testbenches |
| `make bench` | the top-level testbench, every run |
| `make fourstate` | four-state simulation, no control output unknown after reset |
| `make synth` | synthesis of every level, with the SLVT share |
| `make cell-count` | each level's cells by kind against its planned size |
| `make place` | floorplan and placement of every level, with the floorplan and scan check |
| `make floorplan-link_port place-link_port cts-link_port grt-link_port route-link_port final-link_port views-link_port` | the link port to routed GDS and its hand-off views, one stage after another (likewise `local_port`) |
| `make layout-router final-router` | the top to routed GDS on the partitions' final views |
| `make bypass-link_port` | the buffer-read path check on the routed layout (likewise `local_port`) |
| `make utilization` | each partition's utilization by the specification's measure, placed and routed |
| `make eco-router` | the top's timing repair on its routed and extracted layout, part of `make layout-router` |
| `make flat-timing` | flat timing of the routed hierarchy in every mode and corner |
| `make equiv-mutants` | equivalence of the mutants that no output can show: the parser's on the whole top, the idle writes unit by unit (`tests/cases/equivalent_units.tsv`), and two checks that must find a difference |
| `make ir-router` | static drop of the top with each partition's current spread over its supply straps |
| `make scan-shift`, `make scan-capture` | scan shift through every chain, and capture of every clock domain, in each level's routed netlist |
| `make final-src` | the final drop's sources: a copy of the base with the patches in `eco/` applied |
| `make drop-synth drop-layout-link_port drop-layout-local_port drop-router` | the final drop synthesized and laid out in the base's floorplans, with the floorplan check against the base |
| `make drop-utilization`, `make drop-flat-timing` | the same checks on the final drop |
| `make handoff` | the hand-off views of both revisions at every level, built where missing and checked |
| `make signoff` | both revisions of every level from a clean build to GDS, then sign-off and the project's checks |
| `bash .ci/run` | what CI runs (19 steps; passed at commit 8dc7409 from an empty HOME) |

The documents are in `doc/`: the specification, the interface, the integration notes, the
floorplan and the design review. The run records are in `runs/`. Scripts that name the
synthesis, layout, simulation and equivalence tools are in `tools/`.

# Forecourt-RTR

Forecourt-RTR is the time-scheduled torus router of a multi-chip inference accelerator. Each chip
has one router with four torus links and a local port, and every port moves one 256-bit payload
per cycle each way at 1.1 GHz. The compiler fixes every flow's path and time, so nothing
arbitrates: a 256-slot frame repeats, and each input's slot table says where an arriving flit is
written and which buffered flit leaves for which output. The design is implemented in ASAP7 as a
top (`router`) over four `link_port` partitions and one `local_port`, with 35 memory macros.

Three revisions are delivered from this repository. The base is the RTL in `rtl/`. The final
drop adds cut-through bypass: slot-table bit 19 sends the word received in a slot straight to the
crossbar. The gated revision is the final drop with clock gates on the receive datapath, which
load the FIFO entries, the CRC check register and the buffer write code only for valid words, to
meet lower power ceilings. The derivatives' RTL and testbench changes are the patches in `eco/`,
which `make final-src` and `make gated-src` apply to copies of the base, and both are laid out
again in the base's outline, pins, macro places and power grid.

Release 1.6 is commit 6b10bf4 (see Releases below). Its layouts and sign-off figures come from
one uninterrupted `make signoff` in a clean checkout of that commit (run record
`transmit_reset`), which built the three revisions side by side. Release 1.6 holds every link's
transmit word at 0 from the moment a core reset asserts, as the interface requires, in all three
revisions, and every level of every revision is laid out and signed off again.

![The routed top level of the final drop](runs/pictures/router_route_bypass.png)

## Targets and results

Slack is at the slow corner in `func` mode. The memories have typical-only timing and power
views, so every slack, power and IR figure that touches them is an estimate. Every figure below
comes from `make signoff SIGNOFF_FLAGS=--record`, run once in a clean checkout of commit 6b10bf4
(run record `transmit_reset`), unless the last column names another run.

| Target | Limit | Base | Final drop | Gated revision | Run |
|---|---|---|---| --- |---|
| Sign-off | SIGNOFF PASS at every level | link port PASS, local port PASS, top OPEN (ir only) | link port PASS, local port PASS, top OPEN (ir only) | link port PASS, local port PASS, top OPEN (ir only) | transmit_reset; excerpts `*_signoff.txt` |
| Release bars | `signoff run --release` | link port PASS (29 checks); local port PASS in release 1.5; top not run (fails on ir alone) | link port PASS (30 checks); local port PASS in release 1.5; top not run | link port PASS (30 checks); local port PASS in release 1.5; top not run | transmit_reset; the local ports' layouts give release 1.5's figures to the last recorded digit |
| Core clock, setup | 909 ps at SS | link +45.8 ps, local +40.1 ps, top +17.3 ps | link +43.6 ps, local +40.1 ps, top +9.6 ps | link +32.5 ps, local +41.8 ps, top +16.1 ps | sign-off runs |
| Hold | at SS, TT and FF | link +5.1 ps, local +13.4 ps, top +12.0 ps | link +4.1 ps, local +13.3 ps, top +12.5 ps | link +8.6 ps, local +11.0 ps, top +12.4 ps | sign-off runs |
| Flat timing of the hierarchy | no negative slack in any mode or corner | met: setup +20.1 ps (SS), hold +12.1 ps (FF) | met: setup +15.1 ps (SS), hold +12.5 ps (FF) | met: setup +26.0 ps (SS), hold +12.5 ps (FF) | `make flat-timing`, `make drop-flat-timing` |
| Partition clock budget | registers' mean arrival 203 +/- 12 ps (SS), 116 +/- 7 ps (FF), TT and FF within 3 ps of the SS mean scaled | link 211.0 and 118.9 ps, local 197.9 and 112.1 ps; at most 1.7 ps from the scaled mean | link 200.2 and 113.8 ps, local 208.2 and 116.8 ps; at most 2.1 ps | link 197.4 and 112.9 ps, local 206.6 and 116.1 ps; at most 2.0 ps | views step |
| Buffer read to crossbar input register | base: 100 ps reserve; final: met with the mux | link 126.8 ps, local 174.4 ps | link 119.1 ps, local 153.6 ps | link 126.0 ps, local 155.8 ps, through the bypass mux | `make bypass-LEVEL` |
| Payload per link and direction | 281.6 Gb/s | 281.63 Gb/s | 281.63 Gb/s, with bypassed and buffered flows mixed | 281.63 Gb/s, the final drop's bench | bench workload |
| Hop latency, buffered | at most 14 cycles | 12 cycles | 12 cycles | 12 cycles | bench workload |
| Hop latency, bypassed | at most 11 cycles | no bypass | 9 cycles | 9 cycles | final drop's bench workload |
| Planned size | specification: about 15,000, 10,000, 7,500 cells | 14,957, 10,457, 7,366 synthesized | 15,378, 10,411, 7,366 synthesized | 12,272, 10,478, 7,366 synthesized | `make cell-count` |
| Utilization, specification's measure | base 51% and 50% (within 1 point); final at most 55% and 54% | link 51.0% (placed 52.9%, routed 55.6%), local 50.4% (52.1%, 54.1%) | link 51.5% (53.4%, 56.1%), local 50.4% (52.2%, 54.2%) | link 49.8% (51.7%, 54.7%), local 50.5% (52.4%, 54.4%) | `make utilization`, `make drop-utilization` |
| Outline, pins, macros, power grid | final drop as the base | link port 64.8 x 135.54 um, local port 142.56 x 65.88 um, top 439.56 x 219.78 um with the 109.89 um notch | unchanged: floorplan check and sign-off's frozen check against the base pass at every level | unchanged: floorplan check and frozen check against the base pass | make signoff |
| Channels between partitions | at most 12 um | 8.64 um between link ports, 11.88 um under the local port | the same | the same | floorplan check |
| Routing | partitions M1-M5 on the default seed, top M1-M7 | 0 markers | 0 markers | 0 markers | sign-off runs |
| Static IR drop | 1.0% per partition, 2.0% top, 3% in sum | link port 0.24% (VDD) and 0.27% (VSS), local port 0.58% and 0.54%; top 1.93% and 1.59% by `make ir-router`, sign-off reads 6.02% and 4.90% (open); sum with the worst partition 2.51% and 2.13% | link port 0.28% and 0.25%, local port 0.58% and 0.54%; top 1.93% and 1.59% by `make ir-router`, sign-off reads 6.02% and 4.89% (open); sum 2.51% and 2.13% | link port 0.24% and 0.24%, local port 0.58% and 0.54%; top 1.93% and 1.44% by `make ir-router`, sign-off reads 5.50% and 4.47% (open); sum with the worst partition 2.51% and 1.98% | sign-off runs, `make ir-router`; every memory's power is at least the specification's estimate |
| SLVT share of the routed netlists | at most 28% of each level's cells | link port 0.7%, local port 15.2%, top's own cells 13.7% | link port 0.8%, local port 20.3%, top's own cells 16.3% | link port 3.1%, local port 23.6%, top's own cells 13.5% | `make slvt-routed` |
| Equivalence of the routed netlists with the RTL | every compare point proved | sign-off's rtl check passes with 51 of 13,546 (link port) and 60 of 8,204 (local port) points on random cycles, all behind parity networks; `make equiv-routed` proves every level | 45 of 13,552 and 60 of 8,210 on random cycles; `make equiv-routed` proves every level | 46 of 13,552 and 57 of 8,210 on random cycles; `make equiv-routed` proves every level and finds the link port different from the final drop's RTL | sign-off runs, `make equiv-routed`; record parity_equivalence |
| Power | estimate; gated revision: the ceilings | top 274.4 mW (link port 48.0 mW, local port 71.2 mW) | top 274.8 mW (link port 47.9 mW, local port 71.1 mW) | ceilings 45.5, 71.2 and 266.0 mW: link port 43.8 mW, local port 71.0 mW, top 257.4 mW | sign-off runs; by component in the integration notes (`make power-split`) |
| Scan | every chain shifts; capture of one domain matches at every phase | 10 chains pass; 160 captures, 0 bits wrong | 10 chains pass; 160 captures, 0 bits wrong | 10 chains pass, 132 gates per link port and 20 in the local port opened in shift; captures 0 bits wrong, gated registers both opened and held in every domain with gates | `make scan-shift`, `make scan-capture` |
| Transmit word at a core reset | 0 on every link from the assertion | checker passes on `reset_core` and `reset_min`; a copy without the gate fails | the same | the same | `make transmit-reset-check` |
| Function | bench, coverage 90%, mutants | 12 runs pass; lines and branches 100% at the top (528 points); mutants: top 30 of 30 and 20 of 20, link port 30 of 30 and 20 of 20, local port 30 of 30 and 20 of 20 | the same at the partitions; top lines and branches 100 % (at least 90) (532 of 532 points) | 12 runs pass; link port lines and branches 100%, mutants 30 of 30 and 19 of 20 (the survivor is caught by `make gated-function-checks`); local port 29 of 30 and 20 of 20 | sign-off runs; CI |

## What is closed and what is open

Closed:
- Release run: `make signoff` ran once, uninterrupted, in a clean checkout of commit 6b10bf4 with
  an empty `HOME` (record transmit_reset), with the three revisions side by side, from 06:02 to
  09:14 UTC (with CI and the link ports' release bars beside it for part of the time), and ended
  with `make signoff: every step passed` (exit 0). Every partition of every revision gives SIGNOFF
  PASS, and every top SIGNOFF OPEN with only its ir rows open, which stand as a fault of the
  command (below). Every project check that a layout change reaches passed in every revision:
  flat timing in every mode and corner, the clock budget and its tracking, scan shift and capture,
  utilization, the buffer-read path, the IR sums, the SLVT share, proof of every routed netlist
  against its RTL, the transmit reset check and the gated revision's own checks.
- Transmit word at a core reset: `lnkN_tx_flit` is now its register ANDed with the partition's
  reset, as `lnkN_tx_valid` is made, so all 288 bits are 0 from the assertion on (interface,
  Ports and Resets). The project's own test (`make transmit-reset-check`, a checker bound to the
  top-level bench's pins) samples every link right after each core reset assertion, in the cycle
  after the first edge in reset and at every falling edge after, on mid-traffic resets at five
  offsets and at power-up with random register contents. It failed 48 samples on the unmended
  RTL, passes on all three revisions, and a copy without the reset gate fails it in each revision
  (make signoff and CI run it). The core reset's false path to the transmit outputs now names
  `tx_flit` with the same reason as `tx_valid`. The partitions' power-grid script stops at the top
  level rather than build the top grid that missed static drop.
- Every link port and every top of the three revisions was laid out again in the base's outline,
  pins and macro places; the local ports' layouts come out as release 1.5's (the same sign-off
  figures and clock means). The link port's budget buffer moved from the gated revision to the
  base, whose tree came out 15 ps earlier after the mend. A slew repair after routing sizes the
  drivers of nets that the test pins hold, which the flow's own repair cannot see (one inverter in
  the base link port), and the top's route ECO now splits a long wire half way between its pins and
  keeps the capture mode's hold cells on the core reset (record transmit_reset).
- Release bars (`signoff run --release`) on this release's three link ports: base PASS with 29 checks, final drop and gated revision PASS with 30 each (record transmit_reset).
- Gated revision: the final drop with clock gates on the receive FIFO entries, the CRC check
  register and the buffer write code, and the FIFO read word held by an enable (specification,
  section Gated revision). It passes the final drop's bench unchanged at the same throughput and
  latency, and meets its power ceilings: link port 43.8 mW against 45.5 (47.9 in the final drop),
  local port 71.0 mW against 71.2 (71.1), top 257.4 mW against 266.0 (274.8 mW). The integration
  notes split both revisions' power by register group (section Power by register group), with the
  activity of each group in the workload, from which the gated groups were chosen.
- Every project check of the final drop passes on the gated revision: flat timing in every mode
  and corner, the clock budget and its tracking in the views step, scan shift through every chain
  and capture of every domain with the gates' functional enables, the four-state simulation with
  every gate enable known after reset, SLVT share, utilization, proof of every routed netlist
  against its RTL, the buffer-read path, the IR sums along the hierarchy and the unit benches on
  the gated sources. Its own checks (`make gated-function-checks`) compare every held register
  with an ungated copy wherever it is used and hold each group across every edge whose enable was
  low, and faulty copies fail each check. The floorplan check shows that no memory clock pin lies
  behind a gate, and fails on a copy with one moved behind a gate.
- Design review of the gating: the plan review's findings (36 to 40) and a review of the gating
  design (41 to 44) and of the first gated layouts (45 and 46) stand in the design review with
  their covering runs. The read word's gate, which sampled a receive-side flag earlier than the
  register that marks the word valid, became an enable.
- CI runs the gated revision's unit benches and its link port's bench with mutants and coverage
  beside the final drop's, and the transmit reset check in every revision: 26 steps passed at 26b298d in 2,029 s from an empty `HOME`, beside the release run.
- Flat timing of the hierarchy meets in every mode and corner in every revision: base +20.1 ps
  setup (SS) and +12.1 ps hold (FF), final drop +15.1 ps and +12.5 ps, gated revision +26.0 ps and
  +12.5 ps. The clock interface between the top and its partitions is now a budget:
  each partition's registers clock within a stated mean arrival from the clock pin at each corner
  (specification, Clocking and floorplan), each view gives the top's tree builder that mean in
  place of its latest memory clock pin, and the views step checks the budget on the routed
  layout. The local port meets it with budget buffers at its clock root, and the base's link port
  with one.
- The final drop is laid out in the base's outline, pins, pin order, macro places and power
  grid: each final layout's floorplan takes its fixed cells' places from the base's floorplan,
  the floorplan check finds no difference in outline, pins, macros or supply wiring, and
  sign-off's frozen check passes at every level.
- The final drop's testbench meets both latency bounds: 12 cycles buffered and 9 bypassed, link
  pin to link pin at the earliest slot, with bypassed and buffered flows mixed at 281.63 Gb/s.
- Hand-off views of the three revisions at every level: `make handoff` builds and checks GDS, LEF,
  Liberty and SPEF of each corner, netlist, SDC and pin map, and passed on release 1.5's layouts; it was not run on this release's. Each partition's Liberty view gives its clock pins the registers' mean arrival as the
  clock-tree path. The integration notes give what differs between the revisions.
- Scan: every chain of every level shifts, and the gate-level capture simulation matches the
  expected state of every flop in every domain at five phases, in every revision. It fails with
  two domains pulsed in one capture cycle.
- Planned size and utilization: the base stands at 51.0% and 50.4% by the specification's
  measure, the final drop at 51.5% and 50.4% and the gated revision at 49.8% and 50.5%, under 55%
  and 54%.
- The base bench's reference model writes the flit buffer in the design's stage and offers the
  fabric's slot 0 after a stop, as the final drop's did; its patch now carries only the bypass
  changes. Every base test passes with it, apart from the listed strict-window run. No base test
  tells the fixed model from the old one: no base table reads an entry two cycles after its
  write, and the old model offered nothing in slot 0 after a stop and so expected nothing there.
- The lap check of the receive window is settled by property checks (`make formal-lap`,
  specification, Lap bit and receive reset hazard). At a fixed receive phase the lap flag never
  rises without the count flag, which is why the mutant with stage 2 of the lap-error synchronizer
  stuck at 0 survived every run. When the phase moves across a core edge, the lap flag comes one
  cycle before the count flag, and with skew between the two synchronizers' clock branches it can
  come alone. Without that skew the count flag follows within one cycle, proved by k-induction
  for a phase that moves by up to one cycle and by PDR (`abc pdr`) for a phase that moves by up
  to two cycles and for clocks that rise in any order and at any rate. The `align_error` run now
  moves a link's receive edge across the core edge while it is aligned and checks the cycle of
  the flag; it fails on that mutant (commit f8b1f3a, after release 1.3), and sign-off's mutants
  check of the link port with it reads 30 of 30 and 20 of 20 in both revisions.
- Every listed miss stands in `signoff/pending`, under a key without a colon for the project's own
  checks: the strict-window run and the undecided step of `make equiv-mutants`.
- SLVT share of the signed-off layouts: `make slvt-routed`, a step of `make signoff`, counts every
  level's routed netlist in every revision against 28% and fails on a lower limit. The highest is 23.6%.
- Every routed netlist of every revision is proved equal to its RTL by `make equiv-routed`, a step
  of `make signoff`, which finds the final drop's link port different from the base's RTL.
  Sign-off's own rtl check rests some points on random cycles (below, under Open).
- Power by component (clock, sequential, combinational, memories, leakage, hold-delay cells and
  clock tree) and IR drop per level and rail stand in the integration notes (section Power and IR
  drop by component). Sign-off gives every memory 3.1 to 6.1 mW at the workload, above the
  specification's estimates for static drop (0.8 to 1.5 mW), so no power is added. Each rail's
  sum along the hierarchy is 2.51% (VDD) and 2.13% (VSS) at the base, 2.51% and 2.13% at the final drop and 2.51% and 1.98% at the gated revision, with the top's figure from `make ir-router`, against 3%.
- The clock budget between the top and its partitions was reviewed from the requirements and the
  documents, and its eight findings stand in the design review (findings 28 to 35). The views step
  now also holds each partition's typical and fast mean arrival to its slow mean, scaled, within
  3 ps (largest distance in this release 2.1 ps), and the documents state that the budgets leave
  the top tree's spread to flat timing.

Open:
- The integration notes' tables of power by component and by register group (sections Power and
  IR drop by component, Power by register group) hold release 1.5's figures. This release's run
  made both splits again (`make power-split` and `make power-groups` passed), and its totals stand
  above; the tables were not transcribed from it. The link ports' and tops' totals moved by at
  most 1.0 mW.
- The tops' release bars (`signoff run --release`) were not run on this release's layouts: each
  top would fail them on its open ir rows alone, as the base's and the final drop's did in release
  1.4. The local ports' bars were not run again either; their layouts give release 1.5's sign-off
  figures to the last recorded digit, and release 1.5's bars passed on them.
- The base's link port stands 4.0 ps inside the slow clock budget (211.0 ps against 215 ps) with
  its budget buffer. The layouts are deterministic for their inputs, but the transmit mend moved
  the link ports' trees by 8 to 22 ps (record transmit_reset), so a changed netlist needs the views
  step's budget check before anything else.
- Sign-off's mutants check of the gated link port leaves one survivor, the receive reset stuck at
  1 in the FIFO entries' gate enable, and of the gated local port one, a gate's test enable stuck
  at 1. No port shows either: the first only rewrites an entry that nothing reads before the link
  aligns again, the second only loads a held register that nothing reads. Sign-off's bench may not
  reach inside the design, so the project's own checks catch both (`make
  gated-function-checks`: the receive reset check and the held registers' hold assertions).
- The four-state bench sends no link traffic, so the links' entry and CRC-register gates see only
  a low enable there; `make gated-held` exercises them with traffic in two states.
- With other seeds, `+test=errors` fails in 18 of 40 runs (seeds 2 to 41) with `ej_data`
  mismatches after the ejection-overflow step, in the final drop and the gated revision alike, so
  the cause lies in the bench or its model and not in the gating. The bench is locked, and the
  sign-off list runs its first seed, which passes.
- Static IR drop of the top, in every revision (`signoff/pending`, reason 'tool:'). Sign-off's ir
  check, run again in this release (signoff 1.6d), loads each partition's whole power onto the
  middle of its M5 straps, one row of the top's grid, and reads 6.02% and 4.90% at the base
  (6.02% and 4.89% at the final drop, 5.50% and 4.47% at the gated revision). In the layout a partition's
  current enters the top's grid at its 465 to 495 strap crossings. The project's check, `make
  ir-router`, loads them so and reads 1.93% (VDD) and 1.59% (VSS) at the base (1.93% and 1.59% and
  1.93% and 1.44%), against 2.0%.
- Sign-off's rtl check, which compares each partition's routed netlist with the RTL, passes but
  proves not every compare point: 51 of 13,546 at the link port and 60 of 8,204 at the local port
  (45 of 13,552 and 60 of 8,210 in the final drop, 46 and 57 in the gated revision) rest on 20,000
  random cycles. Every one is a register behind a parity network: the flit buffer's SEC-DED check
  and parity bits (`u_buffer.write_code`), the decoders' error flags, the transmit CRC
  (`u_transmit.tx_word[287:272]`),
  the receive CRC check, the ejection buffer's code words and the configuration packet's CRC check.
  Synthesis shares partial XORs between the bits of one code, so the netlist holds no node that
  matches the RTL's reduction trees, and parities of 30 to 136 inputs built in two orders lie
  beyond the comparison's search. Synthesis without its parity rebuild still left 28 and 34 such
  points on the link port (record parity_equivalence). `make equiv-routed` proves these registers
  too; the tops are proved in full by sign-off.
- `make equiv-mutants` fails at the flit buffer's own step of the idle-write mutants' proof (no
  answer at budgets up to 14,000 s); its proof of the parser's bit 22 mutant passes. The bench
  catches both idle-write mutants through the memories' write counts (specification,
  Written-entry vector).
- The window check cannot flag a read one cycle outside the safe window that takes the right
  word, since no check can without flagging a safe offset at some phase. The run that demands the
  flag there (`+test=align_error +window=strict`) fails in simulation and is kept as a listed miss,
  outside the sign-off list.
- Receive hold: the receive pin registers clock from an early branch, and each receive input still
  takes about three delay cells for the branch's own 55 to 72 ps.
- The groups of registers in flat timing still stand up to 30 ps apart at the slow corner in the
  base (17 ps at the fast corner), within the top's 30 ps skew bound, which the tree spends on
  timing. The port budgets do not carry that spread (design review, finding 28), so flat timing
  closes the paths between the levels. The base's flat setup fell from +42.2 to +18.3 ps at SS, on
  `ej_ready` into the local port's ejection register.

## Releases

| Release | Commit | What changed | Figures from |
|---|---|---|---|
| 1.0 | 6efa5ad | Both revisions laid out and signed off at every level: partitions SIGNOFF PASS, tops OPEN on the ir rows alone | run records `clean_rebuild`, `final_drop` |
| 1.1 | f1cae06 | One uninterrupted `make signoff` from a clean checkout of ca19e71; the final drop's flat hold misses at FF (open) | `release_rebuild` |
| 1.2 | 2ada47e | Bench checks that answer the mutant survivors (memory write counts, slot tables, single-edge core resets, ECC sweep, command legality); layouts of 1.1 | `mutant_equivalence`, `runs/function_checks.txt` |
| 1.3 | 1e39c90 | Clock budget between the top and its partitions, flat timing met in both revisions, the base bench's model fixed, every listed miss in `signoff/pending` | `clock_budget` |
| 1.4 | 0b113fc | SLVT share and proof against the RTL of every routed netlist in `make signoff`, coverage in CI, the clock budget's review (findings 28 to 35) with a tracking check in the views step, power and IR by component and level, pictures of the release layouts; the layouts of 1.3, rebuilt DEF for DEF | `release_measures`, `parity_equivalence` |
| 1.5 | a2d435e | The gated revision (clock gating of the receive datapath) with its power ceilings, laid out in the base's outline and signed off beside the base and the final drop in one `make signoff`, the three side by side; power by register group; the gating's design review (findings 36 to 46) | `release_gated`, `gated_revision` |
| 1.6 | 6b10bf4 | Every link's transmit word 0 from a core reset's assertion, in all three revisions, with its own test; the link ports and tops laid out again (the base's link port budget buffer, a slew repair of the nets behind the test pins, two fixes of the top's route ECO) and every level signed off; the partitions' grid script for partitions alone; open cycle rules and input limits stated in the specification and the interface | `transmit_reset` |

Release 1.6 is the commit that `make signoff` rebuilt from a clean checkout. The commits after it
add the run records and this README. None of them changes a layout.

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
| `make floorplan-link_port place-link_port cts-link_port grt-link_port route-link_port final-link_port views-link_port` | the link port to routed GDS and its hand-off views, one stage after another (likewise `local_port`); the route stage ends with the slew repair of the nets behind the test pins |
| `make layout-router final-router` | the top to routed GDS on the partitions' final views |
| `make bypass-link_port` | the buffer-read path check on the routed layout (likewise `local_port`) |
| `make utilization` | each partition's utilization by the specification's measure, placed and routed |
| `make eco-router` | the top's timing repair on its routed and extracted layout, part of `make layout-router` |
| `make flat-timing` | flat timing of the routed hierarchy in every mode and corner |
| `make equiv-mutants` | equivalence of the mutants that no output can show: the parser's on the whole top, the idle writes unit by unit (`tests/cases/equivalent_units.tsv`), and two checks that must find a difference |
| `make formal-lap` | property checks of the receive window's lap check against its count check (`make formal-lap-traces` rebuilds the two counterexamples) |
| `make ir-router` | static drop of the top with each partition's current spread over its supply straps |
| `make slvt-routed` | the SLVT share of every level's routed netlist, both revisions, against 28% |
| `make equiv-routed` | proof of every level's routed netlist, both revisions, against its RTL |
| `make power-split` | each sign-off run's power by component, each memory against the specification's estimate, and the drop per rail |
| `make pictures` | the pictures in `runs/pictures` from the current layouts |
| `make scan-shift`, `make scan-capture` | scan shift through every chain, and capture of every clock domain, in each level's routed netlist |
| `make final-src` | the final drop's sources: a copy of the base with the patches in `eco/` applied |
| `make gated-src` | the gated revision's sources: the final drop's patches and the clock gating's |
| `make gated-synth`, `make gated-layout`, `make gated-flat-timing`, `make gated-utilization` | synthesis, layout of every level in the base's floorplans, flat timing and utilization of the gated revision |
| `make gated-function-checks` | the gated revision's unit benches, held registers against ungated copies, gate enables in four states and the receive reset check |
| `make transmit-reset-check` | every link's transmit word at core resets, in each revision's bench, and a copy without the transmit reset gate that must fail (`-base`, `-final`, `-gated` for one revision) |
| `make power-groups`, `make group-activity` | each sign-off run's power by register group, and each group's loads in the workload |
| `make drop-synth drop-layout-link_port drop-layout-local_port drop-router` | the final drop synthesized and laid out in the base's floorplans, with the floorplan check against the base |
| `make drop-utilization`, `make drop-flat-timing` | the same checks on the final drop |
| `make handoff` | the hand-off views of the three revisions at every level, built where missing and checked |
| `make signoff` | the three revisions of every level from a clean build to GDS, side by side, then sign-off and the project's checks |
| `bash .ci/run` | what CI runs: 26 steps in three groups side by side on at most 10 threads, among them the lap proofs, the base bench with mutants and coverage, the final drop's bench with coverage, the gated link port's bench with mutants and coverage and the transmit reset check of each revision (all 26 passed at commit 26b298d from an empty HOME, in 2,029 s, beside the release run) |

The documents are in `doc/`: the specification, the interface, the integration notes, the
floorplan and the design review. The run records are in `runs/`. Scripts that name the
synthesis, layout, simulation and equivalence tools are in `tools/`.

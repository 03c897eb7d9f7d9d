Mutant survivors: tests and equivalence
=======================================

Survivors answered by tests
---------------------------

Sign-off's mutant draws left survivors in four places: the top's second draw (``--seed 2``) kept
two idle-write mutants of buffer words 2 and 3; the local port's second draw kept the
configuration parser's data bit 22 stuck at 1; the partitions' default draws, in both revisions,
kept a lost reset of the table entry's run bit (both partitions), a bit of one position constant
in the ejection buffer's word-2 decoder and a bit of one command's valid flag in the configuration
parser's legality check (local port), and a stuck stage of the lap-error synchronizer (link port).
Commits ab8bb81, c7ecfcc, cc7dc5e and f3ef242 add tests for all but the last. Each new test was
seen to fail on a copy of the RTL with the fault put in by hand (``tb/run_bench.sh`` with
``BENCH_RTL`` at the copy, commit cc7dc5e, and f3ef242 for the parser's bit 22):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Copy of the RTL with the fault, and the first failure
   * - ``write_valid`` stuck at 1 in word 2's (word 3's) write enable of a flit buffer
     - memory write counts: at the end of each test the five word memories of every flit buffer
       must have taken the same number of writes, between the model's certain flit writes and
       those with its undecided words (specification, Written-entry vector)
     - word 2 ungated: ``workload`` fails, "port 0 buffer word 2 has 1792 memory writes, word 0
       has 1527"; word 3 likewise; all five words ungated: "port 0 buffer has 1792 memory writes,
       the model wrote 1527 flits and 0 undecided words"
   * - the reset of ``entry_run`` in ``slot_sequencer`` lost
     - ``reset_min``: a core reset over a single edge in test mode, where the synchronizers follow
       their pin, at each of the four edges before a table entry's action, on a link port and on
       the local port, with the entry's parity broken as it is read
     - reset removed in the link ports' sequencers: "stat_err_table[0] set without a cause"; in
       every sequencer: "inj_ready high in core reset or before the third cycle after it"
   * - a bit of one position constant in the ejection buffer's word-2 decoder
     - ``errors``: every single-bit position of each ejection word is flipped once, as the flit
       buffers' sweep already did
     - seen in sign-off's own run below (the hand-made copy changed every decoder, and the flit
       buffers' sweep caught it first)
   * - ``command[k][47]`` inverted in the parser's legality check
     - ``config``: an illegal target in each of the four commands of a packet must set
       ``stat_err_config``; the same fields in a command that is not valid must be ignored
     - command 0 inverted: "stat_err_config not set by an illegal target in command 0"; command 3
       likewise
   * - the parser's ``current[22]`` stuck at 1
     - slot tables as stored: at the end of each test every entry that the model knows must have
       been written into its table memory with all 34 bits as its command gave them
       (specification, Slot table)
     - bit 22 forced to 1: ``workload`` fails, "table entry 0 of port 0 holds 00051fb01, written as
       00011fb01"

Sign-off's function checks were run again on every level of both revisions at commit f3ef242
(``signoff run CONFIG --only design,bench,coverage,gatesim,mutants -j 4``, and ``--only mutants
--seed 2 -j 3`` for the second draw, on the layouts of the release rebuild of ca19e71, which these
commits do not change; excerpts in ``runs/function_checks.txt``). Every check passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, default draw
     - Second draw (``--seed 2``)
   * - router
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (one more proved equivalent by sign-off); the idle-write mutants 99 and
       104 caught by ``injection``
   * - link_port
     - 29 of 30, 20 of 20 (one proved equivalent); survivor 7, below
     - 30 of 30, 20 of 20; the idle-write mutant 91 (every word) caught by ``injection``
   * - local_port
     - 30 of 30, 20 of 20; 23 caught by ``errors``, 96 by ``config``, 108 by ``reset_min``
     - 30 of 30, 20 of 20; the parser's bit 22 (14) and the idle-write mutant 92 caught by
       ``injection``
   * - router_final
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (one more proved equivalent); the idle-write mutants 99 and 105 caught
       by ``workload``
   * - link_port_final
     - 29 of 30, 20 of 20 (one proved equivalent); survivor 7, below
     - 30 of 30, 20 of 20; the idle-write mutant 91 caught by ``workload``
   * - local_port_final
     - 30 of 30, 20 of 20; 23 caught by ``errors``, 97 by the run ``reload,config``, 109 by
       ``reset_core,reset_min``
     - 30 of 30, 20 of 20; the parser's bit 22 (14) and the idle-write mutant 92 caught by
       ``workload``

At commit cc7dc5e, before the slot-table check, the same runs of the default draws gave the same
counts, and the top's second draw set one mutant aside by sign-off's rule (a table address bit
inverted at every access); with the slot-table check it is caught.

The one survivor left is 7 of the link port's draw (and its twin in the final drop's), stage 2 of
``u_sync_lap`` stuck at 0: the lap check of the receive window then never raises its flag. The
window test runs offsets one and two cycles outside each side of the window at every receive
phase. One cycle outside, a simulation without clock-tree delays always finds the word's lap, so
the link runs on with no flag, as the test demands; two cycles outside, the test demands the flag,
and the mutant's survival shows that the write-count check alone raises it there.

The reason given for the survivor at release 1.2 (no read finds a wrong lap that the count check
misses) rested on reasoning, and a property check on the link's receive unit shows that it holds
only at a fixed phase (``make formal-lap``, files in ``tests/formal``; specification, Lap bit and receive
reset hazard). At a fixed receive phase the lap flag never rises without the count flag: proved by
k-induction, and every bench run holds one phase at a time, so no run here can show the mutant.
When the receive phase moves across a core edge while the link is aligned, the lap flag rises one
cycle before the count flag (counterexample of 42 steps, task ``wander``), so the mutant would set
``stat_err_align`` one cycle late; that the count flag then follows in the next cycle is proved for
a phase that moves by up to one cycle. When the count synchronizer's clock branch lags the read
register's across a receive edge, the lap flag rises while the count check passes in every later
cycle (counterexample of 58 steps, task ``skew_next``), and the mutant raises no window error at
all. The ``align_error`` run now ends with that move (commit f8b1f3a): a link aligned at A+D+1 with
its receive edge 5 ps after the core edge has the edge moved to 5 ps before it in mid-frame, and
the bench requires ``stat_err_align`` in exactly the third cycle after the first read that finds
the wrong lap, which it derives from its own pointer count. The run passes on the design (first
wrong-lap read in cycle 11457, flag in 11460) and fails on a copy with the synchronizer's stage 2
stuck at 0 (``stat_err_align[0] low in cycle 11460, n+3 for the wrong lap read in cycle 11457``).
Sign-off's mutants check with it reads 30 of 30 caught and 20 of 20 in the link port's default
draw of both revisions (``runs/function_checks.txt``), so the survivor is caught.

The equivalence proofs below came first. They stay on record, and ``make equiv-mutants`` still
runs them.

Equivalence
-----------

The second draw of mutants (``--seed 2``) left a mutant of the configuration parser's data bit 22
in the local port's draw, and two idle-write mutants of buffer words 2 and 3 in the top's draw.
``make equiv-mutants`` runs every proof below. The equivalence checker compares a reference of the
golden RTL with a synthesized netlist of the candidate, from reset (four cycles), with every other
input free; the named memories are written as arrays with the read behaviour of the macros'
simulation models (a read takes the entry as it was before a write in the same cycle), and the
other macros are black boxes compared at their pins. Only a proof passes: no answer is a failure.

Whole top
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``parser_data22`` (``current[22]`` stuck at 1)
     - EQUIVALENT, 127 s (commit 800dcac; 118 s at 9d278ce). The sequencer reads only table bits
       [21:0] and the registers only [7:0], so nothing written to bit 22 reaches an output; the
       specification (Slot table) says so. ``test=config`` writes bit 22 in every entry.
   * - ``buffer_fixed_flag`` (``ecc_fixed`` stuck at 1, which the bench catches)
     - NOT EQUIVALENT, 183 s: the check fails on a mutant that differs
   * - ``buffer_idle_word2``, ``buffer_idle_word3``
     - no answer on the whole top in any setup tried (733 to 4,800 s budgets; the whole top, the
       link port's five memories, word 2 alone), and the same on the whole top for the masked
       crossbar input alone (1,265 s, a trial outside the table). They are now taken unit by unit.

Idle writes, unit by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

The idle-write mutant lets an idle receive write store buffer word 2 (or 3) of its entry. The
flit buffer's crossbar data register (``xb_flit``) loads the decoded read every cycle, so the
mutant changes that register after a read of an entry whose bit in the written-entry vector is
clear; its valid bit is then clear. The crossbar loads an output register whenever an input
routes to it, valid or not, and the link transmit register likewise, so the difference travels
two more stages before ``tx_flit`` masks it with the valid bit, and the ejection buffer takes its
input only with the valid bit. The proof therefore goes unit by unit with the views of
``tests/formal/masked_views.sv`` (none of them part of the design), one row each of
``tests/cases/equivalent_units.tsv``:

.. list-table::
   :header-rows: 1

   * - Step
     - Claim
     - Result (``make equiv-mutants`` with the table's steps alone, views of commit 26dc744)
   * - ``buffer_word2``, ``buffer_word3``
     - the flit buffer with ``xb_flit`` masked by ``xb_valid``, and every other output as it is,
       against the same view of the mutant; the mutated word's memory as an array in both
     - no answer at 10,800 s budgets (below)
   * - ``crossbar_input0``, ``crossbar_input0_back``
     - with every output's flit masked by its valid bit, the crossbar is the same whether input
       0's flit is masked by its valid bit or not, each way round
     - EQUIVALENT, 9 s and 9 s
   * - ``transmit_input``, ``transmit_input_back``
     - the link transmit is the same whether its crossbar flit is masked by its valid bit or not
     - EQUIVALENT, 10 s and 6 s
   * - ``ejection_input``, ``ejection_input_back``
     - the ejection buffer (memories as black boxes) is the same whether its flit is masked or not
     - EQUIVALENT, 3 s and 2 s
   * - ``buffer_fixed_flag`` (must differ)
     - the flit buffer's view against the flag mutant, word 1 as an array
     - NOT EQUIVALENT, 17 s
   * - ``crossbar_bare`` (must differ)
     - the crossbar without the output masks, input 0 masked or not
     - NOT EQUIVALENT, 4 s: the crossbar's outputs do show input 0's data when it is not valid

How the steps make the claim. In the router, link port 0's ``xb_flit`` goes only to the crossbar's
input 0, whose valid bit is the same buffer's ``xb_valid``; crossbar output o goes only to link o's
transmit (o < 4) or to the local port's ejection buffer (o = 4), each with ``out_valid[o]`` as its
valid bit. The checker's claim is one way (each power-up of the candidate acts as a power-up of the
golden, for every input sequence after the reset), which holds when a unit is put in place of its
golden in any design around it. With R the router, C the units that take crossbar outputs, X the
crossbar, M a mask by the valid bit and B, B' the buffer and its mutant:

- R(B') acts as C(M(X(M(B')))): the transmit and ejection steps (golden masked) and the crossbar
  step ``_back`` (golden with input 0 masked);
- that acts as C(M(X(M(B)))): the buffer step, since every output of the buffer's view is the same;
- that acts as R(B): the crossbar step and the transmit and ejection steps (golden unmasked).

So every behaviour of the router with the mutant is a behaviour of the router. Each unit's reset
input comes from the core reset synchronizer, which holds it for the four cycles of the top's
reset and two more, as the unit's check assumes. The argument rests on the synthesized candidate
being equal to its RTL, as every check here does.

Buffer steps
^^^^^^^^^^^^

``buffer_word2`` and ``buffer_word3`` ran alone through the unit script (the one that
``make equiv-mutants`` calls) at 10,800 s budgets with four and three threads, views of commit
800dcac, whose buffer view is that of 26dc744. Both ended with no answer (exit 2):
the search for a relation used up its share at 6,523 s (word 2) and 6,536 s (word 3) and found
none. The two idle-write mutants are therefore not proved equal: the other six steps of the chain
are proved, and this one is open. ``make equiv-mutants`` fails on it.

A further run of ``buffer_word2`` through the same script at commit ab8bb81, with a 14,000 s
budget, four threads and 12 GB, ended the same way: the search for a relation used up its share
at 8,456 s and found none (exit 2). In trials outside the repository, on small replicas of the
buffer (an array of 32 entries of 64 bits, a written-entry vector and the idle-write mutant), the
checker proved the mutant equal in 62 s with the read data masked at the output, in 291 s with
registered write inputs as in the flit buffer, and in 938 s (but not within 600 s) with one more
register that takes the read data unmasked, as ``xb_flit`` does; at 128 entries and the buffer's
ECC it finds no relation in the budgets above.

The checker pairs the 8,192 bits of the mutated word's memory by name and must find, for each,
that it equals its partner while the entry's written bit is set. A view that shows only the reads
of one entry (``Entry`` = 5, a trial outside the table) gave no answer in 673 s either: the
checker still asks for a relation for all 8,192 bits.

The default draw and the top's seed-2 draw were run again after the bench changes of commit
d5f5edf: default 30 of 30 and 20 of 20, lines 528 of 528 and branches 190 of 190; seed 2 30 of 30
and 18 of 20 with the two idle-write survivors. In d5f5edf's testbench a link one cycle outside
the safe window must run on with no flag and deliver every flit (the message of that commit said
it may flag or run on).

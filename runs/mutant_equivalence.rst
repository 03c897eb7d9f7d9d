Mutant survivors and their equivalence
======================================

The second draw of mutants (``--seed 2``) left a mutant of the configuration parser's data bit 22
in the local port's draw, and two idle-write mutants of buffer words 2 and 3 in the top's draw.
``tools/eqcheck/mutant.sh`` (through ``make equiv-mutants``) applies a row of
``tests/cases/equivalent_mutants.tsv`` to a copy of the RTL and proves it against the RTL, with the
named memories written as arrays and both designs started from reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``parser_data22`` (``current[22]`` stuck at 1)
     - EQUIVALENT, exit 0, 118 s (tools of commit 9d278ce). The sequencer reads only table bits
       [21:0] and the registers only [7:0], so nothing written to bit 22 reaches an output; the
       specification (Slot table) says so. ``test=config`` now writes bit 22 in every entry.
   * - ``buffer_idle_word2``
     - no answer (exit 2) in every setup tried: 733 to 4,800 s budgets, the whole top, the link
       port's five memories, and word 2 alone. A 128 x 32 model of the same structure was proved in
       534 s, so the full size is beyond the budgets tried.
   * - ``buffer_idle_word3``
     - not run, since its structure is that of word 2
   * - ``buffer_fixed_flag`` (``ecc_fixed`` stuck at 1, which the bench catches)
     - NOT EQUIVALENT, exit 1, 183 s, naming ``stat_ecc_fixed[1]``: the check fails on a mutant
       that differs

The two idle-write mutants therefore stay survivors, not proved equivalent. The specification
(Written-entry vector) gives the reason for the logic and why no output can show them.
``make equiv-mutants`` fails until both are proved.

The default draw and the top's seed-2 draw were run again after the bench changes of commit
d5f5edf: default 30 of 30 and 20 of 20, lines 528 of 528 and branches 190 of 190; seed 2 30 of 30
and 18 of 20 with the two idle-write survivors. In d5f5edf's testbench a link one cycle outside
the safe window must run on with no flag and deliver every flit (the message of that commit said
it may flag or run on).

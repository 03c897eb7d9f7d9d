Forecourt-RTR design review
===========================

Before design work began, the plan was reviewed by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. Findings 1 to 10 come from that review, and
findings 11 to 15 from a second review after the plan had been refined. Findings 16 to 18 came up
while the partitions were integrated, and findings 20 to 22 from the top's first layouts. Findings
23 to 27 come from a review of the final drop (cut-through bypass), made from the requirements,
the specification, the interface and the integration notes. Findings 28 to 35 come from a review
of the clock budget between the top and its partitions, made from the requirements, the
specification, the integration notes and the floorplan document. Findings 36 to 40 come from a
review of the plan for the gated revision and its power ceilings, made from the requirements and
release 1.4's power split. Findings 41 to 44 come from a review of the gating design, made from the
requirements, the specification's clocking and receive sections, the floorplan document and the
gating plan, and findings 45 and 46 from the gated revision's first layouts. Each fix is recorded in
the specification, the interface, the integration notes or the floorplan document.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The word from the receive clock reaches the core one cycle earlier or later depending on
       phase, so two flows in adjacent slots swap addresses and one is sent to the other's output
       with a clean CRC. The read was also counted too early for the latency bound.
     - high
     - A frame bit on the sender's slot 0 and a wrap-link offset fix the slot in which each word
       leaves the FIFO. The read side aligns once and then steps every cycle, and a misplaced frame
       bit sets ``stat_err_align``. Latency recounted at the later read edge.
     - test=phase_sweep, test=align_error
   * - 2
     - An offset that delayed only the receive action made a flow read at the earliest slot read
       its address before the write, so every flit left one frame late.
     - high
     - Replaced by the fix of finding 1. Both actions of an entry apply in the same slot.
     - test=workload, test=phase_sweep
   * - 3
     - After a reload, or after power-up, an entry read before its first write sent an old flit or
       random data, often with a clean code.
     - high
     - A written-entry vector beside each buffer, cleared by reset and at every start. An
       unwritten entry is sent as an idle slot with no flag.
     - test=reload
   * - 4
     - At a stop a pending data flit was parsed as table writes, a configuration flit sent before
       the frame's end was injected as data, and a table write in flight met the first table read.
     - high
     - Configuration packets carry a key and a CRC and are parsed only while stopped. The schedule
       drains with ``inj_ready`` low, and a start waits for every table write.
     - test=config, test=drain
   * - 5
     - ``inj_ready`` stayed high in the cycle in which the core reset asserted, so a flit was
       handed over and lost. A lone chip reset restarted its counter out of step with its
       neighbours.
     - high
     - Ready and valid outputs are gated by the asynchronously asserted reset. The counter starts
       only on a rising edge of ``stat_run`` after every reset, and a chip reset needs a restart of
       the whole torus.
     - test=reset_core, test=reset_rx, test=reset_min
   * - 6
     - The band between the link row and the local port was 62 um, far over the 12 um limit for a
       channel.
     - high
     - The top shrinks, the local port stands 12 um above the link row, and the crossbar buses run
       over the partitions on M6 and M7.
     - floorplan check
   * - 7
     - A flit presented one cycle late was taken in another flow's slot and left on that flow's
       output, unflagged.
     - medium
     - The local port announces the slot on ``inj_slot``, and the header records the injection
       slot so the destination can check it.
     - test=injection
   * - 8
     - The first three slots after a start took actions read from the old table.
     - medium
     - A prologue of L cycles reads entries 0 to 2 before c(0), and a stop clears the actions.
     - test=reload
   * - 9
     - A base that just met the first plan's 40 ps reserve left the bypass mux with -17 to +8 ps, and
       the farthest macro's words and the poison bit took more than counted.
     - medium
     - The base closes the path with at least 100 ps, measured on the farthest words and the
       poison bit, and the poison merge moves one stage later.
     - routed timing report, buffer read to crossbar input path group
   * - 10
     - The IR-drop split gave the top 1.5%, while the top's own drop scales to about 1.6%.
     - medium
     - 2.0% for the top and 1.0% for each partition, with the top fed at the bump pattern.
     - sign-off ir check
   * - 11
     - ``inj_slot`` named the current slot, so a fabric that registers it handed the flit over two
       cycles late, into the wrong slot.
     - high
     - ``inj_slot`` announces each slot two cycles ahead.
     - test=injection
   * - 12
     - A stop that ended with the current frame silently lost accepted flits whose read slot lay
       in the next frame.
     - high
     - The schedule runs ``drain_frames`` whole frames after the current one before it stops.
     - test=drain
   * - 13
     - A receive reset in mid-traffic let the read side take a stale FIFO entry with a good CRC
       before the synchronized reset blocked it.
     - high
     - A lap bit in every FIFO entry, and the receive reset brought into the core domain with
       assertion synchronized too.
     - test=reset_rx
   * - 14
     - The final drop's bypass bit did not say which entry owns the crossbar cycle.
     - medium
     - The bit is a source select in the transmit action of entry s. It forwards the word received
       in slot s from the CRC check stage into the crossbar input register, in place of entry s's
       buffer read, to entry s's output. The base ignores it, until finding 25 makes it illegal
       there.
     - covered when the final drop is built
   * - 15
     - Scan capture with every clock pulsing raced at the receive FIFO crossings.
     - medium
     - Only one clock domain pulses in each capture cycle (integration notes, section Scan
       capture).
     - the integration notes' rule, no simulation in the base
   * - 16
     - ``inj_ready`` was formed from the top's running and draining registers. That path needs the
       top's 360 ps and the fabric's 520 ps in one cycle, which cannot close.
     - medium
     - ``inj_ready`` comes only from local-port registers, with copies of the top's schedule state
       and a register of the ``stat_run`` pin. Start and stop timing at the pins is unchanged.
       After a core reset, ``inj_ready`` can first be high one cycle later than before, three
       cycles after the reset is sampled high.
     - test=injection, test=drain, test=reset_core
   * - 17
     - A rise of ``stat_run`` during a drain was to be ignored, but the counter started again in
       the first stopped cycle, so the specification and the reference model disagreed with the
       RTL.
     - medium
     - The counter's rule is kept and specified. A start follows in the first stopped cycle, with
       ``stat_running`` low for four cycles. The reference model follows it.
     - test=drain
   * - 18
     - A receive reset clears the write count at once. The synchronized count could show that
       jump before the synchronized reset reached the core side, which set a false
       ``stat_err_align`` and idled the link until the next start.
     - high
     - The synchronized write count is held one more core cycle before the window check, so the
       reset always arrives first and drops the alignment without a flag.
     - test=reset_rx
   * - 19
     - The window check compares a write count that is uncertain by one cycle, so a read one cycle
       outside the safe window (a read delay of 1 or D cycles) passes it. At the worst phase such a
       read can take an entry as it is rewritten.
     - medium
     - A read that finds the wrong lap in its entry now fails the window check, after two flops
       that let a receive reset arrive first. A read one cycle outside the window then takes the
       word just written, or is flagged, or races the write and is caught by the CRC check, so no
       flit is lost or sent twice without a flag. No check can flag every such read at every phase
       without flagging a safe offset, so a read that takes the right word is not reported.
     - test=align_error (offsets one cycle outside each side, at four phases, every flit checked);
       the rx_fifo unit bench; test=align_error +window=strict, which demands the flag there, fails
       in simulation and is kept as a listed miss
   * - 20
     - The plan puts the crossbar where the 12 um channel under the local port meets the middle of
       the link row. There the ten 272-bit buses and the crossbar's 1,360 registers overflowed
       global routing by 24,836 tracks, and detailed routing left over 100,000 markers.
     - high
     - The local port moves to the northeast corner, over the notch and one channel above
       ``u_link3``, and the crossbar stands in the open area north of the link row, which every
       link port's crossbar pins face. The outline stays 2:1 and every channel stays within 12 um.
     - the top's layout and sign-off; the floorplan check
   * - 21
     - Each partition's timing view was written without its extracted wires, because the router's
       timer keeps its wire estimates after an extraction until the SPEF is read. The local
       port's view read the hold time of ``ej_ready`` 34 ps short and its setup time 23 ps long,
       and the top passed paths that flat timing failed.
     - high
     - Each view is timed on the SPEF that its session writes from the extraction. The top's own
       reports and its repair after routing read the SPEF in the same way.
     - flat timing; the top's sign-off timing
   * - 22
     - Each partition's current reaches the top's grid at the supply pins all over the
       partition, but the sign-off's ir check loads its whole power onto one node of the top's
       grid. A link port then draws 68 mA through one M6 strap.
     - medium
     - The top's grid is designed for the real spread, and a check of the project's own loads each
       partition's power over its supply pin connections. The sign-off item stays open.
     - ``make ir-router``
   * - 23
     - In the final drop, a local bypass entry had no defined source when no flit was taken in its
       slot. An injection register that samples every cycle sent a flit offered early in slot 8
       on link 0, and slot 9 then took it and sent it again. One that holds its last flit sent it
       again in every bypass slot without a transfer, also in a drain. Nor was it said that a
       local bypass needs ``rx_we`` to take a flit, and so also writes it.
     - high
     - The local port's bypassed word is the transfer ``inj_valid & inj_ready`` at the end of
       c(s), registered with a valid bit that is cleared in every cycle without a transfer.
       ``inj_ready`` follows ``rx_we`` alone, so a local bypass entry with ``rx_we`` clear sends
       an idle slot, and one with ``rx_we`` set also writes its flit to ``rx_addr``.
     - the final drop's test=bypass_local,bypass_drain
   * - 24
     - A bypass entry's buffer read, ECC flags and poison were not defined. With ``tx_addr``
       naming an entry that holds an uncorrectable word, a clean bypassed flit left poisoned and
       set ``stat_err_ecc`` for a flit never sent. A bypassed flit with a bad CRC could leave
       unpoisoned with a fresh CRC. A bypass with ``tx_re`` clear was not defined.
     - medium
     - The bypass acts only with ``tx_re``, and ``tx_addr`` is then don't-care. A bypass entry
       makes no buffer read and no written-entry lookup, and its uncorrectable flags enter the
       crossbar input register as 0. The CRC is checked in c(s) on the FIFO read register and
       the poison bit is set as the CRC check register loads, so the buffer write and the bypass
       both carry it.
     - the final drop's test=bypass,bypass_crc,bypass_ecc
   * - 25
     - A bypass table loaded into a base chip passed parity. Ignoring bit 19, the base sent a
       stale buffer entry, or nothing, in each bypass slot and raised no flag.
     - medium
     - The base treats an entry with bit 19 set as illegal, like a parity failure. Both actions
       are suppressed and ``stat_err_table`` is set. In the final drop the bit is the bypass
       select. Pins are unchanged.
     - test=errors and the slot-table sequencer's unit test, both on the base
   * - 26
     - The 100 ps reserve for the bypass mux was asserted rather than derived, was not marked as
       an estimate, and was not given for the local port, whose memory clock lags its registers
       by 87 ps against 40 ps in the link port.
     - low
     - The budget is derived per port in the integration notes, as estimates, from the base's
       routed slack of 129.4 ps (link port) and 179.4 ps (local port). The final drop's sign-off
       must report the path in both ports.
     - the final drop's sign-off timing, and the buffer-read reserve check on both ports' routed
       layouts
   * - 27
     - At D = 6 and offset A+3 the safe-offsets table allowed 3 cycles of earlier drift, which
       stretches the buffered hop to 15 cycles and the bypassed hop to 12, over both bounds.
     - low
     - Both bounds are stated at the phase at alignment, and the safe-offsets table gives the
       earlier drift that keeps both hops within them (A+3: 2, A+4: 1, A+5: 0 cycles).
     - test=phase_sweep, and the final drop's test=workload and test=bypass,bypass_crc,bypass_ecc,
       measure the hops at alignment. Drift after alignment is not simulated.
   * - 28
     - The port budgets count from each partition's mean and leave out the spread of up to 30 ps
       that the top's tree leaves between the groups' means at SS. A path between two levels that
       each close at 0 ps misses by 5 ps flat, and a chip pin's path through the local port by up
       to 30 ps.
     - high
     - The specification and the integration notes (section Clocks) state that the budgets do not
       carry the spread, and that flat timing and the top's sign-off, which times the chip pins
       through the views with the real tree, close the paths between the levels. No budget is
       changed: both checks pass with margin in both revisions, and a 15 ps top skew bound did
       not narrow the spread.
     - ``make flat-timing`` and ``make drop-flat-timing`` (setup +18.3 ps and +28.9 ps at SS), the
       tops' sign-off slack
   * - 29
     - The hold account at FF leaves out the 17 ps spread: 15 ps of partition hold margin, less
       6 ps for flat timing and 2 ps of tracking, less 17 ps, gives -10 ps on the local port's
       inputs fed straight from chip pins.
     - medium
     - The integration notes state the gap and name flat timing at the fast corner as the check
       that covers it.
     - ``make flat-timing`` and ``make drop-flat-timing`` (hold +13.0 ps and +12.3 ps at FF), the
       tops' sign-off hold
   * - 30
     - Each corner's window was checked alone. A partition at 215 ps (SS) and 109 ps (FF) and one
       at 191 ps and 123 ps both passed, and after balancing at SS stood 27.7 ps apart at FF.
     - medium
     - The views step holds each partition's typical and fast means to its slow mean scaled by
       147/203 and 116/203, within 3 ps, and stops the build otherwise.
     - the views step of every partition in both revisions (largest distance 2.1 ps, the final
       drop's local port at FF); it stops the build with a 0.5 ps bound
   * - 31
     - The bypass budget table gives the local port's memory clock 87 ps after its registers, over
       the 65 ps bound, and budget buffers ahead of the tree cannot change that offset.
     - medium
     - The figure came from the views before the budget, which gave the latest sink. The notes say
       so under the table and give the measured offsets under the budget: 13 to 41 ps in the local
       port of both revisions.
     - the views step's macro offset check; ``make bypass-local_port`` (174.4 ps base, 153.6 ps
       with the mux)
   * - 32
     - The notes kept the memory clock offset because a zero offset would need more hold delay on
       the memories' inputs. A later memory clock needs more hold delay on them, not less.
     - low
     - The notes give the offset's real trade: setup time on the memories' address and data inputs
       against hold on those inputs and setup on the buffer-read path.
     - the partitions' sign-off hold at the memory pins
   * - 33
     - At the 65 ps bound the link port's buffer-read path keeps 104 ps by the 129.4 ps figure but
       99 ps by the clean rebuild's 124.0 ps, under the 100 ps reserve.
     - low
     - The notes state that the buffer-read reserve check on each routed layout guards the path,
       not the bound, and derive its room from the measured 124.0 ps.
     - ``make bypass-link_port`` (124.0 ps base, 123.1 ps with the mux)
   * - 34
     - The window's centre (203 ps) was not derived, and the macro bounds at TT and FF are rounded
       down from the slow corner's 65 ps scaled.
     - low
     - The notes derive the centre and width from the link port's tree and the local port's budget
       buffer steps. The rounding is kept, since it only tightens the bound.
     - the views step
   * - 35
     - A top tree balanced on one revision's views is off by up to the window's 24 ps for the other
       revision's partitions, on top of the spread, and the notes asked only for a new timing run.
     - low
     - The notes state that each revision's top is laid out again, tree included, on its own
       partitions' views.
     - ``make drop-router`` and ``make drop-flat-timing``
   * - 36
     - The 128x64 memory's view charges 1.345 pJ on every edge of each clock pin and nothing per
       access, and the schedule runs for about 1,800 of the workload's 3,844 cycles. A gate on each
       memory clock by its read or write enable would cut about 17 mW per link port in the view
       and meet the ceiling with no logic change, while a real memory saves most of that inside.
     - medium
     - The memories' clock pins stay on the ungated tree. The clock tree step hangs them only on
       leaves of ungated registers, and the floorplan check traces every memory clock pin to its
       port and fails one that lies behind a gate.
     - the floorplan check of the gated layouts (``make gated-layout-link_port`` and
       ``-local_port``), and its run on a layout with one memory clock pin moved behind a gate,
       which must fail
   * - 37
     - Gating the six FIFO entries alone saves about 2.0 mW of flop clock power and 0.8 mW of
       tree, gives back about 0.4 mW as the entries' inputs follow random idle words, and adds hold
       cells, for 45.3 mW (44.8 to 45.8) against 45.5. One-flop gates save nothing.
     - medium
     - The entries load valid words only, through gates, and so do the CRC check register and the
       buffer write code. The FIFO read word is held on idle words by an enable. No gate drives
       fewer than 16 registers.
     - ``make power-groups`` on the gated revision's sign-off runs against the final drop's
       (integration notes, Power by register group)
   * - 38
     - With the link port at 45.8 mW its run is open on its power goal, the top's levels check
       needs every partition's run to pass, and the top reads 4 x 45.8 + 71.1 + 12.1 = 266.4 mW
       against 266.0.
     - low
     - A goal that three well-founded attempts miss stays in ``signoff/pending`` with its best
       figure and cause, and the level is then open only on it, the top also on levels and its own
       goal besides the ir rows.
     - the release's sign-off runs and ``signoff/pending``
   * - 39
     - A gate whose test enable follows ``test_mode`` stays open in capture, so a stuck-at-0 on
       entry 3's write decode shows in no capture, while in function that entry is never written
       and the link never aligns.
     - medium
     - The gates' test enable is ``scan_en`` (shift only), and the scan capture simulation models
       each gate with its functional enable.
     - ``make scan-capture`` on the gated netlists
   * - 40
     - 266.0 - 4 x 45.5 - 12.1 = 71.9 mW, so the top's ceiling alone let the local port rise by
       0.8 mW.
     - low
     - A local port ceiling of 71.2 mW, release 1.4's figure.
     - the local port's sign-off goal
   * - 41
     - The FIFO read word's gate sampled the receive-side ``entry_valid`` flag at the gate's clock
       edge, ahead of ``read_valid``'s edge by the gate's delay. On a read outside the window, a
       flag that changed between the two edges kept the old word while ``read_valid`` marked the
       new one valid, and the old word's CRC is good, so a duplicate flit left unflagged.
     - medium
     - The read word is held by an enable, the term that also loads ``read_valid``, and not gated.
       No gate's enable crosses a clock domain.
     - ``make gated-held``, which compares every held register with an ungated copy wherever it
       is used, on every bench run
   * - 42
     - A gate's delay scales between the corners by less than the budget's ratio (0.48 and 0.67
       of the slow delay at FF and TT for the small gate, against 0.571 and 0.724), so gated
       registers land early at FF, and the local port stood 2.1 ps from the 3 ps tracking limit.
     - medium
     - The gates are the low-threshold flavour of the largest size, whose ratios are 0.560 and
       0.732, and each drives 16 to 18 registers directly at the leaves of the tree.
     - the views step: 0.3 and 1.0 ps in the link port, 0.4 and 0.0 ps in the local port
   * - 43
     - The plan said that every gate replaced an enable multiplexer and that every enable came
       from the gate's own clock. Only the entry words had an enable, and the read word's enable
       came from the receive side.
     - low
     - The specification states which groups had an enable, and the read word is no longer gated.
     - the specification, section Gated revision
   * - 44
     - The plan said that every core-side gate closes from the first cycle of a core reset. The
       valid bits clear at the first reset edge, so the groups load once more at that edge.
     - low
     - The specification says that the gates close from the second reset edge, and that the load
       at the first is never read.
     - ``make gated-held`` on the bench's reset runs
   * - 45
     - One gate in front of each whole group needed a subtree below it, and the tree builder
       delayed every other register to match: the registers' slow mean stood at 228.4 ps in the
       link port and 269.6 ps in the local port, outside 203 +/- 12 ps.
     - medium
     - Gates of 16 to 18 registers each, which the tree drives as leaves.
     - the views step of both gated partitions
   * - 46
     - The clock tree step hung a memory's clock pins beside the nearest leaf that drives
       registers, and took a leaf that drives only gates for one. That memory's clock came 17.5 ps
       before the registers' mean, below the 0 ps bound.
     - low
     - The step counts only registers as a leaf's sinks and does not walk through gates.
     - the views step's macro clock offset check

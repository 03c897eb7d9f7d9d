Forecourt-RTR specification
===========================

Forecourt-RTR is the router of one accelerator chip in a multi-chip torus. It has four torus
links and a local port, and every port moves one flit per cycle in each direction at 1.1 GHz
(256 payload bits per cycle, 281.6 Gb/s per link). The compiler fixes the path and the time of
every flow, so nothing in the router arbitrates. A frame of 256 slots repeats. Each input port has
a slot table that says, for every slot, where the word arriving in that slot is written in the
port's flit buffer and which buffered flit leaves for which output.

The ports, registers and every outcome that a testbench checks are given in the interface
document, the partition budgets and test rules in the integration notes, and the outline in the
floorplan document.

Levels and units
----------------

The design is a hierarchy of hardened partitions under one top.

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - Level
     - Instances
     - Units
     - Macros
   * - ``router``
     - top
     - crossbar, slot counter, table-write distribution, status registers, core reset
       synchronizer
     - none
   * - ``link_port``
     - ``u_link0`` to ``u_link3``
     - link receive (receive FIFO, CRC check), slot-table sequencer, flit buffer with read and
       decode, link transmit
     - five 128x64 two-port, one 256x34
   * - ``local_port``
     - ``u_local``
     - injection, configuration parser, slot-table sequencer, flit buffer with read and decode,
       ejection buffer
     - five 128x64 two-port, one 256x34, five 64x64 two-port

The macros sit behind the wrappers ``mem_tp_128x64``, ``mem_tp_64x64`` and ``mem_sp_256x34``,
which are the only modules that name a macro. The base and the final drop contain no clock gates,
and every register that holds its value does so through an enable. The gated revision (section
Gated revision) adds clock gates behind the wrapper ``clock_gate``, the only module that names the
library's integrated clock gate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps
     - everything except the receive front ends
   * - ``lnk0_rx_clk`` to ``lnk3_rx_clk`` (``rx_clk`` in the link port)
     - 909 ps
     - receive pin register and FIFO write side of one link

Each receive clock comes from its link's PCS. It has the same reference as ``core_clk`` but an
unknown phase, so it is treated as asynchronous. The only crossings are the receive FIFO (section
Link receive) and the reset synchronizers.

Resets
------

There are two kinds of reset, ``core_rst_n`` and one ``lnkN_rx_rst_n`` for each link. Both are
active low and are asserted asynchronously.

``core_rst_n`` passes through a reset synchronizer in the top. Its output asserts at once and
releases on the second ``core_clk`` edge after the pin rises, and it is the ``core_rst_n`` input of
every partition. Inside each link port, the receive reset synchronizer is clocked by ``rx_clk`` and
takes ``rx_rst_n & core_rst_n`` as its asynchronous input, so a core reset also clears the receive
front end of every link whose receive clock runs. A second two-flop stage brings the receive reset
into the core domain, with assertion and release both synchronized, for the read side of the FIFO.
Reset synchronizer flops are the only flops with an asynchronous reset. Every other flop resets
synchronously.

A port never accepts a transfer while the logic behind it is in reset. ``inj_ready``, ``ej_valid``
and ``lnkN_tx_valid`` are each made from registers that reset to 0 and are ANDed with the
partition's ``core_rst_n`` input, so they fall as soon as the reset asserts. ``lnkN_tx_flit`` is its
register ANDed with the same input, so it is 0 from the assertion on. ``lnkN_tx_frame`` is cleared
at the first ``core_clk`` edge of the reset. A receive front end ignores its pins from the
moment its synchronized reset asserts, because the FIFO write enable is gated by it.

If ``core_rst_n`` is first sampled high at the end of cycle r, the partitions leave reset in cycle
r+2, and ``ej_valid`` and ``lnkN_tx_valid`` can be high from then on, once there is something to
send. ``inj_ready`` can first be high in r+3, because the local port's copy of the schedule state
resets to running and needs one more cycle to show that the schedule is stopped.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every core register: slot counter, action registers, written-entry vectors, alignment,
       registers set by configuration, ejection buffer pointers, parser, status flags. Also the
       receive front end of every link whose receive clock runs.
   * - ``lnkN_rx_rst_n``
     - low whenever ``rx_clk`` is stopped, and for at least its first 4 cycles after it starts,
       with ``core_clk`` running
     - The receive pin register, write pointer, lap and frame-bit state of link N. The core
       side drops that link's alignment.

The minimum lengths cover the two-flop release of each synchronizer, and they make sure that every
register the reset reaches sees at least two clock edges in reset, including the core-domain copy
of a receive reset. Macro contents are never reset. The slot tables keep their entries through a
core reset, but after power-up every entry must be written before the first start.

Core reset alone
   Both directions of every link and the local port stop at once. The fabric sees ``inj_ready`` and
   ``ej_valid`` fall, and flits held in the ejection buffer are lost. Each neighbour sees
   ``tx_valid`` low and no further frame bits, so its alignment check fails and it sets
   ``stat_err_align`` for that link. After the reset the schedule stays stopped until
   ``stat_run`` is seen low and then rises.

Receive reset alone
   Link N's front end stops writing the FIFO. The FIFO entries keep their contents and lap bits, so
   the read side takes them as idle (section Link receive). For a reset that asserts in core cycle
   a, the core side drops the link's alignment at the end of a+2. The link may still align in a or
   a+1, reads in a+1 to a+3 take words written before the reset or read idle, and reads from a+4 on
   are idle. The link then reads idle until it realigns on the first frame bit after the reset ends,
   which takes at most two frames. The counter, the other links, the local port and the transmit
   side of link N carry on, and the neighbour on link N sees nothing. Flits that the neighbour sent
   meanwhile are lost, and the receive actions of that link write idle slots, so nothing stale is
   forwarded. ``stat_err_align[N]`` may be set if the reset asserts just before the frame word is
   due.

A chip's slot counter agrees with its neighbours' only because every chip starts together. A chip
reset therefore needs a stop and a new start of the whole torus. The procedure is in the
integration notes, section Torus restart after a chip reset.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - all at 909 ps
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - all at 5 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``capture``
     - all at 5 ns
     - ``scan_en`` 0, ``test_mode`` 1

With ``test_mode`` at 1, each reset synchronizer output follows its raw reset input, so a tester
drives the resets directly.

Flit and header
---------------

A link word has 288 bits. Bits [287:272] are the CRC-16 and bits [271:0] the flit, which is what
the crossbar carries. The flit holds a header in bits [271:256] and the payload in bits [255:0].
The local port exchanges only the payload with the fabric. It builds the header on injection and
strips it on ejection.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Header bits
     - Field
     - Meaning
   * - [15]
     - poison
     - The flit failed a check on its way. Carried to the ejection port.
   * - [14:12]
     - kind
     - 0 for data. Other values are reserved and carried unchanged.
   * - [11:8]
     - zero
     - Written as zero by the local port, carried unchanged.
   * - [7:0]
     - injection slot
     - The local slot in which the source's local port accepted the flit.

The local port injects with poison 0, kind 0 and the slot of the transfer. The injection slot lets
a receiving fabric check that a flow's flits went in at the slot that the compiler gave them.

CRC-16
~~~~~~

The CRC uses the polynomial 0x1021 with an initial value of 0xFFFF, no reflection and no final XOR.
Flit bit 271 enters first and bit 0 last. The register contents after bit 0 are the CRC, which
is placed in bits [287:272] of the link word. This is the usual CRC-16/IBM-3740 over the flit's 34
bytes taken from the most significant end. Known answers:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Input
     - CRC
   * - the ASCII string ``123456789``
     - 0x29B1
   * - flit of 272 zero bits
     - 0xA9B8
   * - flit of 272 one bits
     - 0x84B4

The receive side checks the CRC of every valid word it reads while aligned, whether or not the
slot has an action. A failing flit is forwarded with its poison bit set, and ``stat_err_crc[N]``
is set. The check is made in c(s) on the FIFO read register, and the poison bit is set as the word
loads the CRC check register, so the buffer write and the final drop's bypass carry the same
poisoned flit. The transmit side computes a
fresh CRC over the flit as it leaves, poison bit included. The configuration packet uses the same
CRC over part of its payload (section Configuration packet).

Buffer entry and SEC-DED code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer entry is one 64-bit word at the same address in each of five macros. Word w (macro w,
w = 0 to 4) holds flit bits [57w+56:57w] as its data d[56:0]. Flit bits above 271 are zero, so word
4 carries 44 flit bits and 13 zero bits. Each word is an extended Hamming (64,57) code word, so a
fault in one macro can reach only one code word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Code word bit
     - Contents
   * - 0
     - overall parity, the XOR of bits 63:1 (the XOR of all 64 bits is 0)
   * - 1, 2, 4, 8, 16, 32
     - Hamming check bit at position 2^k, the XOR of every other position in 1 to 63 whose index
       has bit k set
   * - 3, 5, 6, 7, 9 to 15, 17 to 31, 33 to 63
     - d[0] to d[56] in ascending order (d[0] at 3, d[56] at 63)

To decode, compute the syndrome s (the XOR of the indices of all set bits in positions 1 to 63) and
p (the XOR of all 64 bits).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Syndrome and parity
     - Result
   * - s = 0, p = 0
     - clean
   * - p = 1
     - single error at position s (position 0 when s = 0), corrected
   * - s /= 0, p = 0
     - uncorrectable

Known answers: d = 0x1 encodes to 0x000000000000000F, and d = 0x123456789ABCDEF encodes to
0x91A2B3C46AF3BDF9.

A corrected error in any word of an entry sets ``stat_ecc_fixed`` for the port. An uncorrectable
error in any word sets ``stat_err_ecc`` for the port, and the flit leaves with its poison bit set.
The data bits of an uncorrectable word are passed on as read, without any correction, so only the
poison bit tells that they are wrong.
The five uncorrectable flags ride in the crossbar input register and are ORed into the poison bit
one stage later, in the top's crossbar output register. They are 0 for a read of an entry whose
written-entry bit is clear and for a bypass entry of the final drop, which makes no read.

Slot table
----------

Each port's slot table holds 256 entries of 34 bits. Both actions of entry s apply in local slot s.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``rx_we``
     - Write the word received in this slot to the buffer.
   * - [7:1]
     - ``rx_addr``
     - Buffer address for the receive write.
   * - [8]
     - ``tx_re``
     - Read a buffered flit and send it to ``tx_port``.
   * - [15:9]
     - ``tx_addr``
     - Buffer address for the transmit read.
   * - [18:16]
     - ``tx_port``
     - Crossbar output: 0 to 3 for links 0 to 3, 4 for the local port. Values 5 to 7 are illegal.
   * - [19]
     - ``bypass``
     - Illegal in the base. In the final drop, the source select of the transmit action (section
       Final drop).
   * - [20]
     - parity
     - XOR of bits [7:0].
   * - [21]
     - parity
     - XOR of bits [19:8].
   * - [33:22]
     - zero
     - Written as zero, not checked.

The table memories keep bits [33:22] as written, but the sequencer reads only bits [21:0], so
nothing written there reaches an output. The top-level testbench therefore checks the tables at
the memories' write pins: at the end of each test every entry that the reference model knows must
have been written with all 34 bits as its configuration command gave them.

With even parity, the XOR of the covered bits and their parity bit is 0. An entry that fails
either parity check, names ``tx_port`` 5 to 7 (whether or not ``tx_re`` is set) or, in the base,
has bit 19 set has both of its actions suppressed, and ``stat_err_table`` is set for the port. The
buffer address that it would have written keeps its old contents. For example, receive into
address 5 and send address 9 to the local port is entry 0x14130B.

The base rejects bit 19 because a table written for the final drop passes parity. A base chip that
ignored the bit would send a stale buffer entry, or nothing, in each bypass slot, and no flag would
tell that the table was meant for the other revision.

Lookahead and start
~~~~~~~~~~~~~~~~~~~

The top's ``slot_counter`` register drives ``sched_slot`` straight into the table address of every
port, with ``sched_act`` beside it (1 when the entry read in that cycle is to be applied). Each port
reads its table L = 3 cycles ahead, so the table's access time never lies on a flit path. Cycle
c(s) is the cycle in which the registered actions of entry s are at the sequencer outputs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Entry s in the sequencer
   * - c(s)-3
     - Address s at the table macro pins.
   * - c(s)-2
     - Entry read out, raw entry register loaded at the end of the cycle.
   * - c(s)-1
     - Parity check and decode. The action registers load at the end of the cycle.
   * - c(s)
     - Actions of entry s at the sequencer outputs.

A start begins with a prologue of L cycles, c(0)-3 to c(0)-1, in which entries 0 to 2 are read and
no actions apply. Slot 0 of the first frame therefore already takes the new table's actions. A stop
clears the action registers.

Written-entry vector
~~~~~~~~~~~~~~~~~~~~

Beside each flit buffer, 128 flops record which entries hold a flit written in the current run. The
vector is cleared by reset and at every start. A receive write of a flit sets the entry's bit, and
a receive write of an idle word clears it. The buffer words of an idle write are don't-care: the
entry's bit is clear until a flit rewrites all five words. A transmit read of an entry whose bit is
clear sends an idle slot and raises no flag, and its ECC result is ignored. The vector is read for transmit in the
cycle of the read address, so it shows the state before a write in the same cycle. The clear at a
start wins over a write that lands in the same cycle, and that entry's bit stays clear. A new table
can therefore never send a stale entry from an earlier run or a random entry after power-up.

The memories are written only for a flit. Each word's write enable is the receive write gated by
the word's valid bit, so an idle write changes the entry's bit alone and leaves the five words as
they were, which saves the write power of idle slots. No output can show whether an idle write
reached the memories, because a read of the entry before a flit rewrites it sends an idle slot.
The top-level testbench therefore checks the rule at the memories' write pins: at the end of each
test the five word memories of every flit buffer must have taken the same number of writes, and
that number must lie between the flits that the reference model writes into the buffer and those
together with the words whose arrival the model cannot decide.

Pipeline and latency
--------------------

The tables below follow a flit received on a link in slot s and read at slot s' for another link.
The local port's injection register stands in place of the CRC check register. It is loaded by
the transfer ``inj_valid & inj_ready`` at the end of c(s), and its valid bit is cleared at the end
of every cycle without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Receive path of slot s (offset at the earliest safe value)
   * - c(s)-4
     - Word on the receive pins, up to one cycle later depending on phase.
   * - c(s)-3
     - Receive pin register (``rx_clk``), same phase.
   * - c(s)-2
     - FIFO entry written (``rx_clk``), same phase.
   * - c(s)
     - FIFO read register holds the word.
   * - c(s)+1
     - CRC check register.
   * - c(s)+2
     - SEC-DED encode into the write data register. The macros are written at the end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Transmit path of slot s'
   * - c(s')
     - Buffer read address at the macro pins, written-entry bit read.
   * - c(s')+1
     - Read data out, SEC-DED decode.
   * - c(s')+2
     - Crossbar input register, in the port.
   * - c(s')+3
     - Crossbar output register, in the top. Uncorrectable flags merged into the poison bit.
   * - c(s')+4
     - Transmit input register, CRC generation.
   * - c(s')+5
     - Transmit pin register, word on the transmit pins.

A read in the same cycle as the write of the same address returns the old entry. The write of slot
s happens at the end of c(s)+2, so a read at s' = s+2 still gets the old entry and the earliest
read slot is s+3. The hop latency from receive pins to transmit pins is then
(c(s)+3+5) - (c(s)-4) = 12 cycles at most, at any phase at alignment, within the bound of 14. A
later offset adds one cycle for each step (section Receive alignment), and so does each cycle of
earlier drift after alignment (section Safe offsets).

Crossbar
--------

For every output, the crossbar forwards the input whose transmit action names that output. Inputs
and outputs are numbered 0 to 3 for links 0 to 3 and 4 for the local port. When two or more inputs
name one output in one cycle, the lowest-numbered input is forwarded, the others' flits are
dropped, and ``stat_err_collision`` is set. Collision is judged on actions (``tx_re`` of a good
entry, a bypass entry of the final drop included), whether the read entry or the bypassed word
holds a flit or not. Output 4 feeds the local port's ejection buffer.

Link receive
------------

The receive pin register (on ``rx_clk``) writes one FIFO entry in every receive cycle, valid or
idle, at the write pointer. The FIFO has ``RX_FIFO_DEPTH`` = D entries, and the design uses D = 6.
The write pointer steps modulo D, and a lap bit toggles each time the pointer wraps. An entry holds
{lap, valid, frame, word[287:0]} and has no reset.

D may lie between 3 and 6. It was chosen after the first synthesis as the depth that brings the
link port's cell count nearest its estimate of 21,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``RX_FIFO_DEPTH``
     - Link port cells after synthesis
   * - 3
     - 11,495
   * - 4
     - 12,692
   * - 5
     - 13,603
   * - 6
     - 14,674

The write side also records the index and lap of every entry that carries a frame bit and toggles
``frame_toggle``. The core side synchronizes ``frame_toggle`` through two flops and then takes the
index and lap, which are held for 256 cycles and need no synchronizer. The Gray-coded write pointer
is synchronized into the core domain for the window check.

Receive alignment
~~~~~~~~~~~~~~~~~

Every link word carries a frame bit, which the sender sets on the word of its transmit slot 0, idle
or not, in every frame while its schedule runs. The wrap-link offset register of each link port
names the local slot in which that word is in the FIFO read register. The sender's word of transmit
slot k is therefore received in local slot offset + k (modulo 256). The compiler puts each link's
offset into its tables, and the wrap link simply has a larger one. Every link must deliver the
sender's frame word to the receive pin register at most 255 cycles after the sender's c(0), so that
a run's last frame word has arrived before a restart clears the alignment.

The read side aligns after every reset and at every start, and until then the link reads idle.
Once a synchronized frame toggle has been seen and D more core cycles have passed, the read pointer
is loaded at the end of the next c(offset-2) in which the schedule applies table entries. It is loaded
with the entry 256 writes after the recorded frame word, and the expected lap is computed in the
same way, so the read register holds the following frame's frame word in c(offset). The frame word
arrives a few cycles before its offset slot, so the alignment falls two slots before the offset
slot in the frame after the one in which the first frame bit is seen. From then on the read pointer
steps once every cycle. The read register takes an entry only if its lap matches the expected lap,
and otherwise reads the word as idle.

While aligned, the link makes two checks.

Frame check
   While the schedule applies table entries, the word in the read register in c(offset) must have its
   frame bit set, and the word in any other slot must not (a word with the wrong lap counts as
   idle). A word that fails the check is itself read as idle.

Window check
   The window check makes two comparisons in every aligned cycle, also after the schedule stops.
   Neither ever fails for a read inside the safe window (section Safe offsets).

   The count comparison takes the write count (write pointer and lap, 0 to 2D-1), which is
   synchronized into the core domain in Gray code and held for one extra core cycle, so that a
   receive reset always reaches the core side before the jump in the count that it causes. Its
   difference from the read count (read pointer and lap), taken modulo 2D, is an error when it
   lies in [D-2, 2D-3]. For D = 6 the differences 10, 11 and 0 to 3 pass. The synchronized count
   is uncertain by one cycle, so in simulation this comparison passes reads one cycle outside the
   window and fails reads two or more cycles outside it.

   The lap comparison fails when an aligned read finds a lap other than the expected one in its
   entry, and that word is read as idle. A read inside the window always finds its lap, because
   the word has had at least one core period to reach the read register and the next write comes
   at least one period later. Outside the window the lap can change just as the read register
   samples it, so the result passes a two-flop synchronizer. If the word in the read register in
   cycle n was read with the wrong lap, the check fails in cycle n+1, the word of n+1 is still
   taken if its own lap matches, and the link reads idle from n+2.

   A read one cycle early (offset A+2) comes less than one cycle after the write of its word. It
   finds the previous lap only if that write has not yet reached the read register. A read one
   cycle late (offset A+D+1) comes less than one cycle before the next write of its entry, and it
   finds the next lap only if that write has already reached the read register. Which of these
   happens depends on the phase and on the delays of the two clock trees and of the read path. At
   some phases every read finds its lap, and the link then runs without a flag. No check can flag
   these two offsets at every phase. Where a read stops being safe within the cycle moves with
   those delays, so a check that always flagged A+2 or A+D+1 would also flag A+3 or A+D at some
   phase. The compiler must therefore choose offsets from the table in section Safe offsets.

   A read at A+2 or A+D+1 that finds its lap while other bits of the entry are still changing
   takes a word mixed from two writes. No alignment check sees it, and only the CRC check of a
   valid word can catch it.

A failed check sets ``stat_err_align[N]``, and the link reads idle until the next alignment, which
comes after the next start or after the end of a core or receive reset.

The first frame after a start aligns the links. The words that every chip sends in its first frame
are read as idle by its neighbours, so the compiler schedules no link flits in that frame.

Safe offsets
~~~~~~~~~~~~

A word written at receive edge tw, with tw in [X, X+1) core cycles and an unknown phase, can be read
at core edges X+2 to X+D-1. The read then comes at least one cycle after the write and at least one
cycle before the entry is written again. That gives D-2 safe edges.

Let the arrival slot A be the local slot in which the receive pin register captures the sender's
frame word. The FIFO write then falls in slot A+1, so X = A+1, and the safe offsets are A+3 to A+D.
At a given phase, an offset of A+j stays safe while the receive clock drifts later by up to
j-2-φ cycles or earlier by up to D-j+φ cycles, where φ in [0, 1) is the phase of the write within
its cycle. The two always add up to D-2 cycles. The table gives the drift tolerated at the worst
phase.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 16 16 16 20

   * - D
     - Offset
     - Hop latency (cycles)
     - Later drift tolerated
     - Earlier drift tolerated
     - Bypassed hop (cycles)
     - Earlier drift within both bounds
   * - 3
     - A+3
     - 12
     - 0
     - 0
     - 9
     - 0
   * - 4
     - A+3
     - 12
     - 0
     - 1
     - 9
     - 1
   * - 4
     - A+4
     - 13
     - 1
     - 0
     - 10
     - 0
   * - 5
     - A+3
     - 12
     - 0
     - 2
     - 9
     - 2
   * - 5
     - A+4
     - 13
     - 1
     - 1
     - 10
     - 1
   * - 5
     - A+5
     - 14
     - 2
     - 0
     - 11
     - 0
   * - 6
     - A+3
     - 12
     - 0
     - 3
     - 9
     - 2
   * - 6
     - A+4
     - 13
     - 1
     - 2
     - 10
     - 1
   * - 6
     - A+5
     - 14
     - 2
     - 1
     - 11
     - 0
   * - 6
     - A+6
     - 15
     - 3
     - 0
     - 12
     - none, both bounds broken

Drift is in core cycles and counts from the phase at alignment. Hop latency is 9 + j cycles and the
bypassed hop 6 + j cycles for offset A+j, both at the worst phase at alignment, and the latency
bounds of 14 and 11 cycles hold there. Earlier drift brings the word to the receive pins sooner
while its read slot stays, so every cycle of it adds a cycle to both hops. The last column gives
the earlier drift that keeps both hops within their bounds, and for D = 6 it is one cycle less than
the window tolerates at every offset. If the link may drift earlier after alignment, choose the
offset by the last column. A+6 at D = 6 breaks both bounds at alignment, so it must not be used.
With the chosen D = 6, the usable offsets are A+3 to A+5. A+3 gives the 12-cycle hop of section
Pipeline and latency and keeps both bounds with up to 2 cycles of earlier drift, A+4 with 1 cycle
of earlier drift and 1 of later drift, and A+5 with no earlier drift and 2 cycles of later drift.
If you know the arrival only to within two slots, the offset must be safe for both candidates,
which leaves A+4 and A+5 for the earlier one.

Offsets outside the safe range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In simulation, where no clock tree or path has a delay and the receive edge falls strictly
inside a core cycle, the link does the following at the offsets next to the safe range. Cycles
are those of the frame in which the link aligns, which for these offsets is the second frame
after a start.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Offset
     - Result in simulation
   * - A+1
     - The count comparison fails in c(offset-1). ``stat_err_align[N]`` is high from c(offset+1),
       and the link takes no word.
   * - A+2
     - Every read finds its lap. The link reads every word in its slot, as at a safe offset, and
       ``stat_err_align[N]`` stays low.
   * - A+D+1
     - Every read finds its lap. The link reads every word in its slot, as at a safe offset, and
       ``stat_err_align[N]`` stays low.
   * - A+D+2
     - The count comparison fails in c(offset-1). ``stat_err_align[N]`` is high from c(offset+1),
       and the link takes no word.

Offsets further out fail the count comparison or, at the latest, the frame check in c(offset).
In silicon the delays of the clock trees and the read path shift the boundaries of both
comparisons by part of a cycle with the phase, so a read one or even two cycles outside the window
can pass them at some phases. At any offset, a read that finds the wrong lap in cycle n sets
``stat_err_align[N]`` from n+3, unless the link has already failed another check.

Lap bit and receive reset hazard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a receive reset asserts, the write side stops at once but the core side learns of it only
through its synchronizer, up to three core cycles later. Without the lap bit the read side would
meanwhile read entries left from the previous lap, which carry a good CRC and a stale flit. With it,
the read side takes the entries written before the reset (they are genuine words) and then finds
laps that do not match, which it reads as idle. An entry would match again only after one more full
lap, at least D+2 cycles after the write side stopped, and the synchronized reset has arrived by
then. A PCS that loses its clock must assert its receive reset.

These lap misses raise no window error. At a safe offset the first entry left unwritten is read at
least one cycle after its write was due, and its lap miss then passes the two synchronizer flops.
It therefore reaches the check no earlier than the jump in the write count would, and the
synchronized reset has already dropped the alignment. A receive clock that stops without a reset
is flagged by the lap comparison at the first read of an entry that it left unwritten. One that
stops a few cycles before its reset asserts may be flagged too: ``stat_err_align[N]`` may then be
set.

While the receive edge stays on one side of the core edge, the lap comparison never fails without
the count comparison, since a read outside the window fails the count comparison first. If the
receive phase moves across a core edge while the link is aligned, the lap comparison can fail one
cycle before the count comparison, which then fails in the next cycle. The lap comparison alone
flags a read only when the count synchronizer and the read register take one receive edge on
opposite sides, because the edge falls within the skew between their clock branches. A read one
cycle early then finds the previous lap in every cycle while the count distance stays at 2D-2
(the early edge of its passing range), and without the lap comparison the link would read every
word as idle with no window error. The property checks in ``tests/formal`` prove the first
statement at a fixed phase. For the second they prove that the count comparison fails in the same
cycle as the lap comparison or in the next, by k-induction for a phase that moves by up to one
cycle, and by PDR (``abc pdr``) for a phase that moves by up to two cycles and for clocks that rise
in any order and at any rate, with the count synchronizer and the read register on one clock
branch. For the third they prove that a lap failure without a count failure occurs only at a
count distance of D-3 or 2D-2.
Each runs with ``make formal-lap``, which also requires a copy with a widened count window to fail.

Schedule control
----------------

The schedule runs while ``stat_run`` is high. ``stat_running`` shows that the counter is running or
draining.

Start
   The counter starts in a cycle in which it is stopped, ``stat_run`` was sampled high at the end of
   the previous cycle, ``stat_run`` has been sampled low since the last start or reset, and no
   configuration packet is in the parser or on its way to a table. If ``stat_run`` is sampled high
   at the end of cycle t and nothing holds the start back, the first table read comes in t+2, which
   is c(0)-3, and ``stat_running`` is high from t+5, which is c(0). The start clears the
   written-entry vectors and the link alignment (``sched_start`` pulse to the ports).

Stop
   If ``stat_run`` is first sampled low at the end of c(s), ``inj_ready`` is low from c(s)+1. The
   table reads run three slots ahead of the actions, so the counter completes the frame that
   contains slot s+4 (the next frame when s is 252 or later) and then ``drain_frames`` more whole
   frames. The cycles c(0)-4 to c(0)-1 of a start, in which no slot is applied, count as slots 252
   to 255 of the frame before, so a stop first sampled there runs frame 0 and ``drain_frames`` more
   frames. It stops reading the tables after entry 255 of the last frame, the actions clear after
   c(255) of that frame, the pipelines empty, and ``stat_running`` is low from c(255)+8. The
   schedule is stopped when ``stat_running`` is low.

Drain
   While ``stat_run`` is low and ``stat_running`` high, the schedule drains. The tables still apply,
   ``inj_ready`` is low, the local port's receive actions write idle slots and its bypass entries
   of the final drop send idle slots, the parser takes nothing, and the transmit side keeps
   sending frame bits. If ``stat_run`` rises again during the
   drain, the drain still completes, and the start follows in the first stopped cycle. ``stat_running``
   is then low for exactly four cycles, c(255)+8 to c(255)+11, and the new c(0) is c(255)+12.

Set ``drain_frames`` (reset value 1, range 0 to 255) to at least the largest number of frame boundaries
that any flow crosses between its injection slot and its last hop. A stop that ended with the
current frame would otherwise lose accepted flits whose read slot lies in the next frame. Every
chip of the torus must first sample ``stat_run`` low within one window that runs from slot 252 of
one frame to slot 251 of the next, so that all complete the same frame, and must hold the same
``drain_frames``, because a neighbour that stops early leaves the others without the frame bit that
they expect.

A core reset while ``stat_run`` is held high leaves the counter stopped until ``stat_run`` falls
and rises again.

Local port
----------

While the schedule runs, ``inj_ready`` is high in c(s) when entry s has a receive action, the
schedule is not draining and the port is out of reset. ``inj_slot`` announces each slot two cycles
ahead, so the fabric can register it and hand over the flit of that slot exactly two cycles later.
While the schedule is stopped, ``inj_slot`` is 0. A transfer in c(s) is stored for slot s. A slot
whose ``inj_ready`` is high with ``inj_valid`` low writes an idle slot. The final drop's bypass
select does not change ``inj_ready``, which follows the receive action alone (section Final drop).
While the schedule is stopped, every accepted flit goes to the configuration parser. The
handshakes are given cycle by cycle in the interface document.

``inj_ready`` is made only from registers in the local port: the receive action register, local
copies of the top's running and draining registers, a register of the ``stat_run`` pin and the
parser's ready register. A path from a register in the top would need the top's 360 ps and the
fabric's 520 ps in one 909 ps cycle.

The ejection buffer holds exactly 64 flits in five 64x64 macros with the same SEC-DED code. A flit
counts as held from the cycle after it reaches the buffer (c(s')+3 for a read in slot s') until
``ej_valid & ej_ready`` takes it. A valid flit that arrives while 64 are held is dropped, and
``stat_err_overflow`` is set, unless a flit is taken in that same cycle. A flit is offered on
``ej_valid`` in c(s')+7, or in the cycle after the flit ahead of it was taken if that is later.
``ej_data`` is the payload, and ``ej_poison`` is the header's poison bit ORed with an uncorrectable
error found on the ejection buffer read.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Tables and registers are loaded while the schedule is stopped, by configuration packets sent as
injected flits. The parser in the local port checks each packet and sends its commands, one per
cycle, to the top's table-write distribution, which registers each command and forwards it to the
addressed port.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Payload bits
     - Contents
   * - [255:224]
     - key, 0x464F5243
   * - [223:32]
     - four commands of 48 bits, command k in bits [223-48k:176-48k]
   * - [31:16]
     - zero (covered by the CRC, not otherwise checked)
   * - [15:0]
     - CRC-16 over bits [255:16], bit 255 first, computed as in section CRC-16

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command bits
     - Field
   * - [47]
     - valid. Commands with valid 0 are skipped whatever their other bits.
   * - [46:44]
     - target: 0 to 3 link port, 4 local port, 5 top. 6 and 7 are illegal.
   * - [43:42]
     - kind: 0 table entry, 1 register. 2 and 3 are illegal.
   * - [41:34]
     - address: the slot for a table entry, the register number for a register
   * - [33:0]
     - data: the whole 34-bit table entry, or the register value in its low bits

A packet with a wrong key, a wrong CRC, or a valid command with an illegal target or kind is
dropped whole, and ``stat_err_config`` is set. Commands of a good packet are applied in the order
0 to 3, so a later command to the same address wins.

The parser takes one packet at a time and spends one cycle on each of the four command fields,
valid or not. If a packet is taken at the end of cycle T, command k reaches its table or register
at the end of T+4+k. ``inj_ready`` is low from T+1 to T+5 after a good packet, and only in T+1 after
a dropped one. A start waits until the parser is idle and the last valid command has been applied:
with ``stat_run`` sampled high at the end of cycle t, the counter starts in max(t+1, T+5+k, T+6)
after a good packet whose last valid command is k (max(t+1, T+6) with none valid), and in
max(t+1, T+2) after a dropped packet, and c(0) follows four cycles after the start. A good packet
whose command 3 is valid thus holds the start back until T+8 (c(0) = T+12 at the earliest).

The parser is closed while ``stat_run`` is high and while the schedule runs, drains or is in its
prologue. It takes a flit in a cycle only if ``stat_run`` was sampled low at the end of the two
cycles before it, so it opens two cycles after ``stat_run`` is first sampled low while stopped, and
after a drain it opens in c(255)+9, one cycle after ``stat_running`` falls. A flit offered in the
cycle at whose end ``stat_run`` is first sampled high may still be taken, and the start then waits
for its commands. A table entry sent to the top, and a register
number that does not exist, are ignored without a flag. The registers are listed in the interface
document, section Registers.

As an example, the packet that sets ``drain_frames`` to 2 has the payload
256'h464F5243_D40000000002_000000000000_000000000000_000000000000_0000_D8DA, in which command 0
is 0xD40000000002 and the CRC is 0xD8DA.

Status flags
------------

Errors never pass silently. A flit that fails a check leaves with its poison bit set, and the event
sets a sticky flag. Every flag is cleared by a core reset and by ``stat_clear``. The last column
gives the first cycle n in which the flag is high at its pin. A ``stat_clear`` high in n-1 leaves
the flag high in n, and one high in n or later clears it.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Flag
     - Set by
     - At the pin
   * - ``stat_err_crc[3:0]``
     - a valid word of link N read while aligned whose CRC fails, read in c(s)
     - c(s)+2
   * - ``stat_err_align[3:0]``
     - a failed frame or window check on link N, in cycle e
     - e+2
   * - ``stat_err_ecc[4:0]``
     - an uncorrectable word in a written entry read for transmit from port N's buffer in c(s')
       (a bypass entry of the final drop makes no read)
     - c(s')+3
   * - ``stat_ecc_fixed[4:0]``
     - a corrected word in the same reads
     - c(s')+3
   * - ``stat_err_ecc[4]``, ``stat_ecc_fixed[4]``
     - the same events on a read of the ejection buffer, which shares the local port's bits
     - at most one cycle after the flit is first offered
   * - ``stat_err_table[4:0]``
     - a parity error, an illegal ``tx_port`` or, in the base, bit 19 set in entry s of port N
       applied by the schedule
     - c(s)+1
   * - ``stat_err_collision``
     - two or more transmit actions, bypass entries included, naming one output in c(s')
     - c(s')+4
   * - ``stat_err_overflow``
     - a valid flit dropped at a full ejection buffer, arriving in c(s')+3
     - c(s')+5
   * - ``stat_err_config``
     - a configuration packet dropped, taken at the end of T
     - T+3

Ports 0 to 3 are the links and port 4 the local port.

Scan
----

Scan is full, with ten chains. Each chain stays in one clock domain, and no chain ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Contents
     - Clock
   * - 2N (0, 2, 4, 6)
     - core-domain flops of link port N
     - ``core_clk``
   * - 2N+1 (1, 3, 5, 7)
     - receive-domain flops of link port N
     - ``lnkN_rx_clk``
   * - 8
     - local port
     - ``core_clk``
   * - 9
     - top
     - ``core_clk``

Reset synchronizer flops have an asynchronous reset and stay off the chains. The partitions declare
their scan ports in RTL with ``scan_out`` tied to 0, and the chains are stitched by location in the
layout. Chains shift at 200 MHz. The capture rule, which allows only one clock domain to pulse in
each capture cycle, is in the integration notes, section Scan capture.

Clocking and floorplan
----------------------

One ``core_clk`` tree serves the top, with its root at the crossbar. Each partition has its own tree
from a clock pin on its edge facing the crossbar, and the top's tree clocks every partition's
registers and its own on one mean. Macro clock pins hang on the register tree. Each receive clock
runs from the south edge straight to its port's pin, and its tree keeps the receive pin register
close to the pin.

Each partition's registers must clock within the budget below, counted from an ideal edge at its
``core_clk`` pin, midway between early and late, and its macro clock pins within the offset given
after that mean. The integration notes derive both.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean arrival from the clock pin
     - Macro clock pins after that mean
   * - SS
     - 203 ps +/- 12 ps
     - 0 to 65 ps
   * - TT
     - 147 ps +/- 9 ps
     - 0 to 47 ps
   * - FF
     - 116 ps +/- 7 ps
     - 0 to 37 ps

The typical and fast means must also lie within 3 ps of the partition's slow mean scaled by the
table's ratio (147/203 and 116/203), because the top balances its tree at the slow corner alone.
The budget bounds the partitions' clocks, not the spread of up to 30 ps that the top's tree leaves
between the groups, so the flat timing of the hierarchy closes the paths between the levels.

The top is a 2:1 rectangle along the die's south edge, with its southeast corner notched for the
clock generator. The four link ports stand in a row along the south edge, west of the notch, with
``u_link3`` beside it, and take their PCS pins on their south edges. The local port stands in the
northeast corner along the north edge, over the notch and one channel above ``u_link3``, with its
fabric pins on its north edge. Every gap between two partitions is at most 12 um. The crossbar, the
slot counter and the clock root stand in the open area north of the link row, which every link
port's crossbar pins face, and the local port's buses reach it over the notch. Clock, reset and
status pins use the notch edges, the link ports' scan pins the north edge above each link port,
and the status logic and the core reset synchronizer stand over the notch's inside corner. In each link port the six macros stand in
two columns against the west and east edges, with the slot table at the north end beside the
sequencer. The local port's eleven macros stand in a row along its south edge. Partitions route M1
to M5 and the top M1 to M7. The outline, channel widths and utilization are derived in the
floorplan document.

Planned size and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimate the levels at about 21,000 (link port), 18,000 (local port) and 13,000
(top) cells. With the receive FIFO at six entries, the largest depth accepted, the levels synthesize
to 15,121, 10,184 and 7,366 cells, so the planned size is corrected to about 15,000, 10,000 and
7,500 cells. The estimates were made before the RTL existed, and every function that the
requirements name is in the design at these sizes. Nothing is added to reach a count. The sign-off
ceiling on a synthesized netlist is twice its planned size (30,000, 20,000 and 15,000 cells), which
bounds growth and is not a size to reach. ``make cell-count`` reports each level's cells by kind
against its planned size.

The utilization targets (51% for the link port and 50% for the local port at the base, 55% and 54%
with the final drop) use one measure: the area of the synthesized cells, with every flop counted as
its scan flop, plus the LEF outlines of the memories, over the core area. The outline is derived
from this figure, and it does not move with the hold buffers, clock tree and repair cells that each
layout run adds in different numbers. ``make utilization`` reports the measure for each partition,
with the placed and routed figures (every cell but taps and fill, over the core) beside it.

Threshold flavours, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 28% of each level's cells may be SLVT. Synthesis and the layout's repair choose among RVT,
LVT and SLVT, so the share is counted on each level's routed netlist (``make slvt-routed``).

The static IR drop may reach 3% of the supply on each rail. It is shared as 2.0% for the top and
1.0% for each partition, and a partition's drop adds to the top's at its supply pins. The power
behind the drop takes, for each memory, the larger of what its Liberty gives on the workload and
the estimate below. Where the Liberty gives less, the difference is added with ``power.macro_mw``
in the level's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Memory
     - Estimate for static IR drop
   * - Flit buffer word (128x64)
     - 1.5 mW
   * - Ejection buffer word (64x64)
     - 1.0 mW
   * - Slot table (256x34)
     - 0.8 mW

Revisions and RTL freeze
------------------------

The base RTL is frozen. It is the RTL of every level with the receive FIFO at six entries, as
synthesized, placed and routed in the run records. From the freeze on, an RTL change of the base
needs a reason from a report, a review or a failing test, and the commit that makes it names that
reason. The final drop is built from the frozen base as a patch, so that the base still rebuilds.

Final drop
----------

The final drop adds cut-through bypass. Bit 19 of a slot-table entry becomes the source select of
the entry's transmit action, and it acts only together with ``tx_re``. When both are set in entry
s, the word received in slot s goes into the crossbar input register in c(s)+2 in place of a
buffer read, and on to entry s's ``tx_port``. ``tx_addr`` is then don't-care, although parity
still covers it. With ``tx_re`` clear, bit 19 has no effect and raises no flag. The entry's receive
action is unchanged. With ``rx_we`` set, the same word is written to ``rx_addr`` at the end of
c(s)+2 and sets or clears its written-entry bit as in the base, and a read of that address at s+2
still returns the old entry.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Port
     - Bypassed word in c(s)+1
     - Valid when
   * - link port
     - The CRC check register. It holds the word read from the FIFO in c(s), with its poison bit
       set if the CRC failed (section CRC-16).
     - The word is valid and was read while aligned. An idle word, a word of the wrong lap and a
       word that fails the frame check are idle.
   * - local port
     - The injection register, loaded by the transfer ``inj_valid & inj_ready`` at the end of
       c(s), with the header of slot s.
     - There was a transfer at the end of c(s). The valid bit is cleared at the end of every
       cycle without a transfer.

A bypassed word that is not valid sends an idle slot. A bypass entry makes no buffer read. The
memories are not read, the written-entry bit is not looked up, and the five uncorrectable flags
enter the crossbar input register as 0, so a bypass entry never sets ``stat_err_ecc`` or
``stat_ecc_fixed``. A bypassed flit is poisoned only by a failed CRC check on this hop or by a
poison bit already in its header, and the transmit side adds a fresh CRC as for any flit.

A bypass entry is a transmit action, so the crossbar rule holds unchanged. When a bypass entry and
a transmit action of another port name one output in slot s, the lowest-numbered input is
forwarded, the other flit is dropped and ``stat_err_collision`` is high from c(s)+4, whether the
bypassed word is valid or not.

Local port
   ``inj_ready`` follows the receive action alone, as in the base, and bit 19 does not change it.
   To bypass an injected flit, set ``rx_we`` in the same entry. The flit is then sent to
   ``tx_port`` and also written to ``rx_addr``, whose written-entry bit it sets. A local bypass
   entry with ``rx_we`` clear has ``inj_ready`` low, takes nothing and sends an idle slot. A flit
   offered in that slot stays on offer, is taken in the next slot with ``inj_ready`` high and
   leaves once, by that slot's actions. For example, with local entry 8 at 0x80100 (bypass to
   link 0, no receive action) and entry 9 at 0x5 (receive into address 2), a flit offered from
   c(8) on is taken in c(9) and written to address 2, and slot 8 sends an idle slot on link 0.

Drain and start
   While the schedule drains, ``inj_ready`` is low, so local bypass entries send idle slots, and
   link bypass entries keep forwarding their link's words. The links read idle in the first frame
   after a start, so link bypass entries send idle slots there. A stop clears the bypass select
   with the other action registers.

Latency
   The bypassed word is in the crossbar input register in c(s)+2 and on the transmit pins in
   c(s)+5. From the receive pins in c(s)-4 the bypassed hop is 9 cycles at offset A+3, and 6+j
   cycles at offset A+j, so it meets the bound of 11 for A+3 to A+5 at the phase at alignment
   (section Safe offsets).

Timing
   The mux lands on the path from the buffer read through the SEC-DED decode to the crossbar input
   register, the tightest path in each port. It is one AND-OR level per bit. Its select is a
   register loaded at the end of c(s) from entry s's action, so only the data inputs lie on the
   path. The base's routed layouts leave 129.4 ps of setup slack on this path in the link port and
   179.4 ps in the local port at the slow corner, where the base needs at least 100 ps. The
   integration notes, section Bypass path budget, derive each partition's budget and estimate that
   about 55 ps and 105 ps remain after the mux. The final drop's sign-off must report this path
   in both ports.

Both revisions have the same pins. A table with bypass entries loaded into a base chip suppresses
those entries and sets ``stat_err_table`` (section Slot table).

The final drop's testbench keeps every test of the base, some of them sharing a run, since
sign-off takes twelve runs at most. It must also show the following, with the bypass set on some
entries.

- A link flit bypassed in slot s leaves on entry s's output in c(s)+5, a 9-cycle hop at offset
  A+3. With ``rx_we`` set in the same entry, the flit is also written and a later read sends it
  again.
- A buffered flit read by another port for the same output in slot s collides by the crossbar
  rule (lowest input wins, flag from c(s)+4), also when the bypassed word is idle.
- An entry with the bypass set and an idle word in slot s sends an idle slot.
- A bypassed flit with a bad CRC leaves poisoned with a fresh CRC, and ``stat_err_crc`` is set.
- A bypass entry whose ``tx_addr`` names a written entry with an uncorrectable word sends the
  bypassed flit unpoisoned and sets no ECC flag.
- A local bypass entry with ``rx_we`` clear sends an idle slot, and a flit offered early in its
  slot leaves once, by the next receive slot. With ``rx_we`` set, the injected flit leaves in
  c(s)+5 and is written to ``rx_addr``.
- During a drain, local bypass entries send idle slots and link bypass entries keep forwarding.
- The base, loaded with a bypass entry, suppresses both of its actions (``inj_ready`` low in a
  local slot) and sets ``stat_err_table`` from c(s)+1.

Gated revision
--------------

The gated revision is the final drop with clock gating, built from it by a further patch. It has
the final drop's pins, function, throughput and latency, and is laid out in the base's outline,
pin map, macro places and power grid. Only the registers of the receive datapath change: they load
valid words alone, so that idle words neither clock them nor ripple through the CRC and SEC-DED
trees behind them. The workload runs the schedule for about 1,800 of its 3,844 cycles, and the
links carry idle words in the rest.

Gated and held groups
~~~~~~~~~~~~~~~~~~~~~

Three groups load through clock gates and one through an enable. A gated group had no enable in
the final drop except the entry words, whose enable multiplexer the gates replace. Each enable is
computed in the cycle before the edge that it opens, from registers of the gate's own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 38 20

   * - Group
     - Flops and gates
     - Clock
     - Enable
     - Held contents used by
   * - Receive FIFO entry words ``entry_word[e]`` (link port), gated
     - 6 x 288, 16 gates of 18 bits per entry
     - ``rx_clk``
     - ``rx_rst_n & wr_valid & (write_index == e)``: the pin register's valid bit and the write
       pointer, in the receive cycle in which the pin register holds the word
     - the FIFO read, only where ``entry_valid`` is set
   * - FIFO read word ``rd_word`` (link port), held by an enable
     - 288
     - ``core_clk``
     - ``read_load``, the term that also loads ``read_valid``: aligned, no error, the expected lap
       and ``entry_valid`` of the entry that the read pointer names
     - the CRC check, only with ``rd_valid``
   * - CRC check register ``buf_wr_flit`` (link port), gated
     - 272, 16 gates of 17 bits
     - ``core_clk``
     - ``rd_valid``, the read word's valid bit after the frame check
     - the flit buffer's encoders and the bypass, only with ``buf_wr_valid``
   * - Buffer write code ``write_code`` (both ports), gated
     - 320, 20 gates of 16 bits
     - ``core_clk``
     - ``wr_valid``, the write flit's valid bit
     - the memories' write, only with ``write_valid``

The flags of each FIFO entry (lap, valid and frame), the pointers, the synchronizers and every
control register keep their enables and load in every cycle as in the final drop. A held register
keeps its last valid word while idle words pass. Every reader of a held register qualifies it by a
valid bit that was loaded at the same edge as the register's last load, so the held contents are
never used.

The FIFO read word is held by an enable and not gated, because its enable starts at the receive
side's ``entry_valid`` flags. A gate's latch closes at the clock edge at the gate, which comes
earlier than the edge at ``read_valid`` by the gate's own delay. A flag that changed between the
two edges, as it can on a read outside the window, would keep the old word while ``read_valid``
marks the new one valid, and the CRC of the old word is good. With the enable, the word and
``read_valid`` take the flag at the same edge, as in the final drop.

The memories' clock pins stay on the ungated tree. Their views charge every clock edge alike
whatever the access, so a saving there could not be told from the view. The transmit side, the
crossbar and the top are unchanged.

Clock gates
~~~~~~~~~~~

Every gate is the library's latch-based integrated clock gate ``ICGx8DC_ASAP7_75t_L`` behind
``clock_gate``. Its latch is open while the clock is low and holds the OR of the functional enable
and the test enable, ``scan_en``. In scan shift every gate is open, so every gated register
shifts. In scan capture (``scan_en`` low) each gate opens on its functional enable, so a capture
cycle clocks a gated register only where its enable is high in the shifted-in state.

Each gate drives 16 to 18 registers directly and stands in the tree below a leaf buffer, so a
gated register's clock passes one cell more than an ungated one's, and the tree builder balances
the two. The gate is the low-threshold flavour of the largest size because its delay and its
ratio between the corners lie closest to the budget's. The table gives the delay for 12 fF and a
20 ps input slew, from the Liberty files.

.. list-table::
   :header-rows: 1

   * - Cell
     - SS
     - TT / SS
     - FF / SS
   * - Budget (section Clocking and floorplan)
     - 203 ps
     - 0.724
     - 0.571
   * - ``ICGx8DC_ASAP7_75t_L`` (chosen)
     - 24.6 ps
     - 0.732
     - 0.560
   * - ``ICGx8DC_ASAP7_75t_R``
     - 32.0 ps
     - 0.718
     - 0.535
   * - ``ICGx2_ASAP7_75t_R``
     - 61.1 ps
     - 0.669
     - 0.477
   * - ``BUFx12f_ASAP7_75t_R`` (tree leaf)
     - 30.7 ps
     - 0.749
     - 0.580

A gate in front of a whole group of 288 or 320 registers needed a subtree of its own below it,
and the tree builder delayed every other register to match, by 30 ps in the link port and 70 ps
in the local port. With the regular-threshold gate of the same size, the link port's slow mean
stood at 214.0 ps, 1 ps inside the budget, and its fast mean 3.0 ps from the slow mean scaled,
at the tracking limit (run record Gated revision).

A gate's enable must be stable at the gate's latch before the clock rises there. The enables are
short paths from registers of the same clock.

Resets
   A receive reset closes the entry gates with the write side, as the write enable did. A core
   reset clears ``aligned``, ``read_valid``, ``buf_wr_valid`` and the injection's valid bit at its
   first edge, so the held groups load once more at that edge, which nothing reads, and every
   core-side gate and enable is closed from the second edge of the reset. The held registers then
   keep their contents, which nothing reads until a valid word has loaded them again. No held
   register has a reset, as in the final drop.

Clock trees
   Each gate is a sink of its partition's tree for its clock. The tree builder balances each
   gated branch, gate included, against the ungated registers, so the registers' mean arrival
   stays within the partition's clock budget (section Clocking and floorplan) at every corner,
   with the typical and fast means within 3 ps of the slow mean scaled. The link port has 96
   gates on ``rx_clk`` and 36 on ``core_clk``, and the local port 20. The link port's gated tree
   meets the budget alone, and the local port takes two budget buffers ahead of its root, as in
   the final drop.

Power
   The specification's power ceilings at the top-level testbench's workload are 45.5 mW for each
   link port (48.1 mW in the final drop), 71.2 mW for the local port, which must not rise, and
   266.0 mW for the top with its partitions (275.8 mW in the final drop).


Forecourt-RTR interface
=======================

The top ``router`` connects to four link PCS blocks, to the chip's fabric through the local port,
to the chip's control for status and start, and to the tester. Every port except the link receive
ports and the resets is synchronous to ``core_clk``. This document gives what is seen at the ports
and registers, cycle by cycle where it matters. Cycle c(s), slot numbering and the codes are
defined in the specification.

Ports
-----

N is the link number, 0 to 3. Each budget is the delay outside the block, 0 ps for hold and the
figure given for setup, counted from the mean clock arrival at the port registers. The link receive
budget is counted from the receive clock at the pin instead, because that clock comes from the PCS
with the data. Every input is driven by ``BUFx2_ASAP7_75t_R``. Link outputs carry 4 fF, the local
port's outputs 10 fF and the others 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 13 14 42

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - 909 ps period
     - Core clock.
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - at least 4 cycles low
     - Core reset, active low. Also clears the receive front end of each link whose receive clock
       runs.
   * - ``lnkN_rx_clk``
     - 1
     - in
     -
     - 909 ps period
     - Receive clock from link N's PCS, same reference as ``core_clk``, unknown phase.
   * - ``lnkN_rx_rst_n``
     - 1
     - in
     - asynchronous
     - low whenever ``lnkN_rx_clk`` is stopped and for at least its first 4 cycles after it starts
     - Receive reset of link N, active low.
   * - ``lnkN_rx_valid``
     - 1
     - in
     - ``lnkN_rx_clk``
     - 410 ps against the clock pin
     - The word carries a flit. Low for an idle word.
   * - ``lnkN_rx_frame``
     - 1
     - in
     - ``lnkN_rx_clk``
     - 410 ps against the clock pin
     - The word is the sender's transmit slot 0, valid or idle.
   * - ``lnkN_rx_flit``
     - 288
     - in
     - ``lnkN_rx_clk``
     - 410 ps against the clock pin
     - Link word: CRC-16 in [287:272], flit in [271:0].
   * - ``lnkN_tx_valid``
     - 1
     - out
     - ``core_clk``
     - 400 ps
     - The word carries a flit. Low while stopped and in reset.
   * - ``lnkN_tx_frame``
     - 1
     - out
     - ``core_clk``
     - 400 ps
     - The word is this chip's transmit slot 0.
   * - ``lnkN_tx_flit``
     - 288
     - out
     - ``core_clk``
     - 400 ps
     - Link word with a fresh CRC. All 288 bits are 0 while ``lnkN_tx_valid`` is low.
   * - ``inj_valid``
     - 1
     - in
     - ``core_clk``
     - 500 ps
     - The fabric offers a flit.
   * - ``inj_ready``
     - 1
     - out
     - ``core_clk``
     - 500 ps
     - The router takes the offered flit at the end of this cycle.
   * - ``inj_slot``
     - 8
     - out
     - ``core_clk``
     - 500 ps
     - The slot of the cycle two cycles ahead while the schedule runs, 0 while it is stopped.
   * - ``inj_data``
     - 256
     - in
     - ``core_clk``
     - 500 ps
     - Payload of the offered flit, or a configuration packet while stopped.
   * - ``ej_valid``
     - 1
     - out
     - ``core_clk``
     - 500 ps
     - A flit is offered to the fabric.
   * - ``ej_ready``
     - 1
     - in
     - ``core_clk``
     - 500 ps
     - The fabric takes the offered flit at the end of this cycle.
   * - ``ej_data``
     - 256
     - out
     - ``core_clk``
     - 500 ps
     - Payload of the offered flit.
   * - ``ej_poison``
     - 1
     - out
     - ``core_clk``
     - 500 ps
     - The offered flit is poisoned.
   * - ``stat_run``
     - 1
     - in
     - ``core_clk``
     - 320 ps
     - Run the schedule while high.
   * - ``stat_clear``
     - 1
     - in
     - ``core_clk``
     - 320 ps
     - Clear every sticky flag in each cycle in which it is high.
   * - ``stat_running``
     - 1
     - out
     - ``core_clk``
     - 320 ps
     - The schedule is running or draining.
   * - ``stat_err_crc``
     - 4
     - out
     - ``core_clk``
     - 320 ps
     - Sticky, one bit per link.
   * - ``stat_err_align``
     - 4
     - out
     - ``core_clk``
     - 320 ps
     - Sticky, one bit per link.
   * - ``stat_err_ecc``
     - 5
     - out
     - ``core_clk``
     - 320 ps
     - Sticky, one bit per port.
   * - ``stat_ecc_fixed``
     - 5
     - out
     - ``core_clk``
     - 320 ps
     - Sticky, one bit per port.
   * - ``stat_err_table``
     - 5
     - out
     - ``core_clk``
     - 320 ps
     - Sticky, one bit per port.
   * - ``stat_err_collision``
     - 1
     - out
     - ``core_clk``
     - 320 ps
     - Sticky.
   * - ``stat_err_overflow``
     - 1
     - out
     - ``core_clk``
     - 320 ps
     - Sticky.
   * - ``stat_err_config``
     - 1
     - out
     - ``core_clk``
     - 320 ps
     - Sticky.
   * - ``scan_en``
     - 1
     - in
     - ``core_clk``
     - 20% of the period
     - Shift the scan chains.
   * - ``test_mode``
     - 1
     - in
     - ``core_clk``
     - 20% of the period
     - Test mode. Reset synchronizers pass their raw input.
   * - ``scan_in``
     - 10
     - in
     - chain's clock
     - 20% of the period
     - Chain inputs. Bits 2N and 8, 9 on ``core_clk``, bit 2N+1 on ``lnkN_rx_clk``.
   * - ``scan_out``
     - 10
     - out
     - chain's clock
     - 20% of the period
     - Chain outputs, numbered as ``scan_in``.

The set conditions of the sticky flags are in the specification, section Status flags. Ports 0 to 3
of the flag vectors are the links and port 4 is the local port.

Registers
---------

Configuration reaches the registers and tables below, only while the schedule is stopped
(specification, section Configuration packet). There is no read-back. The status flags are ports.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 10 40

   * - Target
     - Kind
     - Address
     - Data bits
     - Reset
     - Meaning
   * - 0 to 3
     - register
     - 0
     - [7:0]
     - 0
     - Wrap-link offset of link N: the local slot in which the sender's transmit slot 0 is read.
       Used at the next alignment.
   * - 5 (top)
     - register
     - 0
     - [7:0]
     - 1
     - ``drain_frames``: whole frames run after the current one when ``stat_run`` falls. Used at
       the next stop.
   * - 0 to 4
     - table entry
     - 0 to 255
     - [33:0]
     - not reset
     - Slot-table entry for that slot of port N (4 is the local port).

Data bits above those listed are ignored. Writes to any other register number, to a register of the
local port and to a table entry of the top are ignored without a flag.

Link ports
----------

A link word is sent in every ``core_clk`` cycle and received in every ``lnkN_rx_clk`` cycle, valid
or idle. While the schedule runs, ``lnkN_tx_frame`` is 1 on the word of transmit slot 0 in every
frame, drain frames included, which is on the pins in c(0)+5. An idle word drives
``lnkN_tx_flit`` to 0, CRC field included. While stopped and in reset, ``lnkN_tx_valid`` and
``lnkN_tx_frame`` are 0. The receive side expects the same of its neighbour,
and it ignores every word that its pin register would capture while link N's receive front end is
in reset (``lnkN_rx_rst_n`` or ``core_rst_n`` asserted).

Injection
---------

While the schedule runs, the fabric learns each slot two cycles ahead from ``inj_slot`` and hands
over the flit of slot s in c(s). The transfer is ``inj_valid & inj_ready`` at the end of c(s).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Router
     - Fabric
   * - c(s)-2
     - ``inj_slot`` = s
     - registers ``inj_slot``
   * - c(s)-1
     - ``inj_slot`` = s+1
     - holds s, prepares the flit of slot s
   * - c(s)
     - ``inj_ready`` high if entry s has a receive action
     - drives ``inj_valid`` and ``inj_data`` for slot s

``inj_slot`` names slot 0 of the first frame in c(0)-2, before ``stat_running`` rises, and slot 255
of the last frame in c(253). At all other times it is 0. ``inj_ready`` is high in c(s) only when
entry s has a good receive action, the schedule is running and not draining, and the local port is
out of reset. The router builds the header with poison 0, kind 0 and injection slot s. If the fabric
has no flit for slot s, it leaves ``inj_valid`` low and the slot carries an idle. In the final
drop, the bypass bit of entry s does not change ``inj_ready``, and a bypassed flit is the one taken
at the end of c(s) (specification, section Final drop).

While the schedule is stopped (``stat_running`` low), every accepted flit goes to the configuration
parser. ``inj_ready`` is then high whenever the parser can take a packet and ``stat_run`` was
sampled low at the end of each of the two cycles before. For a packet taken at the end of cycle T,
``inj_ready`` is low from T+1 to T+5 if the packet is good and only in T+1 if it is dropped.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - ``inj_ready``
   * - ``stat_run`` first sampled low at the end of c(s)
     - low from c(s)+1
   * - ``stat_running`` falls after the drain, low from c(255)+8
     - parser can take a flit from c(255)+9
   * - ``stat_run`` first sampled high at the end of cycle t while stopped
     - a flit may be taken in t, none from t+1 until the schedule runs
   * - ``stat_run`` first sampled low at the end of cycle t while stopped
     - parser can take a flit from t+2

A packet taken in the cycle at whose end ``stat_run`` is first sampled high is applied in full
before the start.

Ejection
--------

The ejection buffer offers flits in the order in which they reach the crossbar's output 4.
``ej_valid`` high offers the flit on ``ej_data`` and ``ej_poison``, and the transfer is
``ej_valid & ej_ready`` at the end of a cycle. The flit and ``ej_valid`` stay unchanged until it is
taken. A flit read for output 4 in slot s' is offered in c(s')+7, or in the cycle after the flit
ahead of it was taken if that is later. ``ej_ready`` may be held low for any time, and the
buffer then fills. It holds exactly 64 flits (specification, section Local port). Ejection goes on while
the schedule is stopped. ``ej_poison`` is the header's poison bit ORed with an uncorrectable error
found when the flit is read from the ejection buffer. The header's other fields are not presented.

Start and stop
--------------

``stat_run`` and ``stat_running`` follow the specification, section Schedule control. Seen at the
ports:

- If ``stat_run`` is sampled high at the end of cycle t, with ``stat_run`` sampled low since the
  last start or reset and nothing in the parser, the first table read comes in t+2 and
  ``stat_running`` rises in t+5, which is c(0).
- If ``stat_run`` is first sampled low at the end of c(s), ``inj_ready`` is low from c(s)+1. The
  schedule completes the frame that contains slot s+4 and ``drain_frames`` more frames, and
  ``stat_running`` falls in c(255)+8 of the last one.
- If ``stat_run`` rises during the drain, the schedule starts again in c(255)+8, the first stopped
  cycle, so ``stat_running`` is low from c(255)+8 to c(255)+11.
- The first frame after a start carries no link flits, because the neighbours align on it.

Resets
------

A reset asserted at any time before a ``core_clk`` edge refuses the transfers of that edge.
``inj_ready``, ``ej_valid`` and every ``lnkN_tx_valid`` fall as soon as ``core_rst_n`` asserts, and
every ``lnkN_tx_flit`` is 0 from then on.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``core_rst_n`` first sampled high at the end of cycle r
     - First cycle
   * - internal reset released, ``ej_valid`` and ``lnkN_tx_valid`` can be high
     - r+2
   * - ``inj_ready`` can be high (with ``stat_run`` low)
     - r+3
   * - with ``test_mode`` high, where the synchronizer's output follows the pin: internal reset
       released
     - r, from the pin's rise
   * - with ``test_mode`` high: ``inj_ready`` can be high
     - r+1

A flit offered in the first cycle in which ``inj_ready`` is high is taken. That flit goes to the
parser, because the schedule is stopped after a reset. With ``test_mode`` low, a receive reset
releases on the second ``lnkN_rx_clk`` edge after its pin rises, and link N takes the words captured
from the third edge on, because the pin register is still in reset at the second; a frame word
captured at the third edge counts for the realignment. With ``test_mode`` high the synchronizer is
bypassed, it releases as the pin rises, and the link takes the words from the first edge. Link N's
words are then written to the FIFO again, but the link reads idle until it has realigned. What each
reset clears, and what the other domain sees, is given in the specification, section Resets.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Case
     - Outcome
     - Flag
   * - Two or more transmit actions name one output in one cycle
     - The lowest-numbered input is forwarded and the others' flits are dropped, even when the
       winner's entry holds no flit.
     - ``stat_err_collision``
   * - A read and a write of one buffer address in one cycle
     - The read returns the old entry, and the written-entry bit as it was before the write.
     - none
   * - A valid flit reaches output 4 while the ejection buffer holds 64 flits
     - The flit is dropped. If the fabric takes a flit in the same cycle, the arriving flit is
       kept.
     - ``stat_err_overflow``
   * - A configuration packet is offered while the schedule runs
     - It is never parsed. In a slot with ``inj_ready`` high it is taken as data.
     - none
   * - A configuration packet is offered while draining
     - ``inj_ready`` is low, so it is not taken. Once stopped, the parser takes it.
     - none
   * - A data flit is still offered when the schedule has stopped
     - The parser takes it, and drops it for its key or CRC.
     - ``stat_err_config``
   * - A flit offered one or more cycles late or early
     - It is taken in whichever cycle ``inj_ready`` is high and stored for that cycle's slot, with
       that slot in its header. Nothing in the router can tell.
     - none
   * - ``inj_ready`` high with ``inj_valid`` low
     - The slot writes an idle, and a later read of that entry sends an idle.
     - none
   * - ``inj_valid`` high with ``inj_ready`` low
     - Nothing is taken.
     - none
   * - A transfer in the cycle in which a reset asserts
     - Refused: the ready or valid of the port is low at that edge. A receive word at that edge is
       ignored.
     - none
   * - A table or register write while the schedule runs or drains
     - Not possible, because the parser takes nothing then.
     - none
   * - ``stat_run`` rises while the parser holds a packet or a command is in flight
     - With ``stat_run`` sampled high at the end of t and the packet taken at the end of T, the
       counter starts in max(t+1, T+5+k, T+6) after a good packet whose last valid command is k
       (max(t+1, T+6) with none valid), and in max(t+1, T+2) after a dropped packet. c(0) is four
       cycles after the start.
     - none
   * - ``stat_run`` rises again during the drain
     - The drain completes and the schedule starts again in the first stopped cycle.
     - none
   * - ``stat_run`` is held high through a core reset
     - The schedule stays stopped until ``stat_run`` falls and rises again.
     - none
   * - Two commands of one packet address the same entry or register
     - They are applied in order, so the later one wins.
     - none
   * - A packet holds a valid command with an illegal target or kind
     - The whole packet is dropped and none of its commands is applied.
     - ``stat_err_config``
   * - An entry fails parity or names output 5 to 7, or has bit 19 set in the base
     - Both of its actions are suppressed. In the local port, ``inj_ready`` is low in that slot.
     - ``stat_err_table``
   * - A read of an entry that holds no flit
     - An idle slot is sent, and no ECC flag is raised.
     - none
   * - ``stat_clear`` and a flag whose pin cycle in the specification's table (section Status
       flags) is n
     - The flag is high in n even when ``stat_clear`` is high in n-1. ``stat_clear`` high in n or
       later clears it.
     - that flag
   * - In the final drop, a bypass entry whose received word in slot s is idle
     - An idle slot is sent on the entry's output.
     - none
   * - In the final drop, a bypass entry and a transmit action of another port name one output
       in one slot
     - The lowest-numbered input is forwarded and the other's flit is dropped, whether the
       bypassed word is a flit or idle.
     - ``stat_err_collision``
   * - In the final drop, a bypassed link word fails its CRC
     - The flit leaves poisoned with a fresh CRC. A receive action of the same entry writes the
       same poisoned flit.
     - ``stat_err_crc``
   * - In the final drop, a bypass entry's ``tx_addr`` names an entry that holds an
       uncorrectable word
     - No buffer read is made, so the bypassed flit leaves unpoisoned.
     - none
   * - In the final drop, a bypass entry with ``rx_we`` set
     - The received word is sent and also written to ``rx_addr``. A read of that address two slots
       later returns the old entry.
     - none
   * - In the final drop, a local bypass entry with ``rx_we`` clear
     - ``inj_ready`` is low, nothing is taken and an idle slot is sent. A flit offered in that slot
       is taken in the next slot with ``inj_ready`` high and leaves once, by that slot's actions.
     - none
   * - In the final drop, a local bypass entry with ``rx_we`` set and ``inj_valid`` low
     - An idle slot is sent and an idle is written to ``rx_addr``.
     - none
   * - In the final drop, a local bypass entry while the schedule drains
     - ``inj_ready`` is low, so an idle slot is sent.
     - none
   * - In the final drop, an entry with bit 19 set and ``tx_re`` clear
     - No transmit action. The receive action applies as written.
     - none

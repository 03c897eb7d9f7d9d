Parity networks in the comparison with the RTL
==============================================

Sign-off's equiv check, which compares each partition's routed netlist with its synthesized one,
proves every compare point. Its rtl check, which compares the routed netlist with the RTL, proves
all but a few and leaves those to 20,000 random cycles, with a note. The release 1.3 runs (record
Clock budget between the levels) read:

.. code-block:: text

   link_port        not a full proof: 47 of 13546 compare points rest on 20000 random cycles
   local_port       not a full proof: 60 of 8204 compare points rest on 20000 random cycles
   link_port_final  not a full proof: 45 of 13552 compare points rest on 20000 random cycles
   local_port_final not a full proof: 60 of 8210 compare points rest on 20000 random cycles

The tops (``router``, ``router_final``) are proved in full.

Which points rest on simulation
-------------------------------

Every one of them is a register loaded from a parity network: a SEC-DED encoder or decoder or a
CRC-16. Sign-off lists them in each run's ``rtl/points.txt``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Network
     - Link port (base, final)
     - Local port (base, final)
   * - ``u_buffer.write_code[w][b]``, check and overall parity bits
     - flit buffer's SEC-DED encoders
     - 28, 26
     - 30, 31
   * - ``u_buffer.xb_word_uncorr``, ``u_buffer.xb_word_fixed``
     - flit buffer's SEC-DED decoders
     - 1, 1
     - 1, 1
   * - ``u_transmit.tx_flit[287:272]``
     - transmit CRC-16
     - 16, 16
     - none
   * - ``u_receive.crc_error``, ``u_receive.buf_wr_flit[271]`` (poison bit)
     - receive CRC-16 check
     - 2, 2
     - none
   * - ``u_ejection.write_word_q``, ``head_q``, ``ecc_error_q`` or ``ecc_fixed_q``
     - ejection buffer's SEC-DED encoders and decoders
     - none
     - 26, 25
   * - ``u_parser.error_q``, ``ready_q``, ``send_q``
     - configuration packet's CRC-16 check
     - none
     - 3, 3

Cause
-----

Each of these registers takes an XOR of 30 to 136 bits. The RTL writes each one as a single
reduction (``^(data & mask)``), and synthesis builds the networks of one encoder or CRC together,
sharing partial XORs between their bits and using full adders as three-input XORs. The netlist
then holds no internal node equal to one of the RTL's reduction trees. A comparison that proves a
cone by first matching equal internal nodes and then searching the rest within a bound finds no
match in these cones, and a parity of that many inputs, built in two different orders, lies beyond
the bound. The flit buffer's overall parity bit is the hardest, since the RTL forms it over the
check bits and synthesis cancels the data bits that appear twice.

Synthesis was tried without its parity rebuild, which rebuilds hand-written XOR networks as its
own trees, on the link port, laid out to a routed netlist and compared by sign-off's rtl check
alone:

.. list-table::
   :header-rows: 1

   * - Synthesis rule
     - Synthesized cells
     - Points on random cycles
   * - parities and chains rebuilt (release 1.3)
     - 14,742
     - 47
   * - chains rebuilt only
     - 14,956
     - 28 (the encoders' bits 0 to 2 of each word and the CRC)
   * - nothing rebuilt
     - 14,505
     - 34 (as above, and five crossbar flit bits behind the decoders)

Neither setting proves the networks, because synthesis still shares partial XORs between the
bits. Only RTL that names every partial XOR as a kept wire, in trees of a few inputs, would give
the comparison nodes to match, and it would keep synthesis from sharing them between bits, which
the 16 bits of a CRC over 272 bits and the seven check bits of each code word depend on for their
size. The RTL is frozen and the synthesis rule stays as it was, so the layouts of release 1.3
stand.

Proof of the routed netlists
----------------------------

``make equiv-routed`` proves each level's routed netlist equal to its RTL with the equivalence
checker that proves the synthesized and placed netlists, with ``scan_en`` at 0 and ``scan_out``
left out. It proves every register and output, the parity networks included, in both revisions,
and it finds the final drop's link port netlist different from the base's RTL, as it must. It is a
step of ``make signoff``. On release 1.3's layouts:

.. code-block:: text

   equivalence of the routed link_port
   PASS: link_port netlist equals its RTL
   equivalence of the final drop's routed link_port
   PASS: link_port netlist equals its RTL
   equivalence of the routed local_port
   PASS: local_port netlist equals its RTL
   equivalence of the final drop's routed local_port
   PASS: local_port netlist equals its RTL
   equivalence of the routed router
   PASS: router netlist equals its RTL
   equivalence of the final drop's routed router
   PASS: router netlist equals its RTL
   comparing the final drop's routed link port with the base's RTL, which must differ
   FAIL: link_port netlist is not proved equal to its RTL

Each proof takes a few seconds. It does not need the registers to correspond one to one, holds
``scan_en`` and ``test_mode`` at 0, and compares the memories and, at the top, the partitions at
their pins.

Sign-off's rtl check still rests the points above on random cycles, and that stays written in the
README. It passes, since an undecided point passes there on random cycles that agree.

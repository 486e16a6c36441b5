Dochart-RMH interface
=====================

Dochart-RMH has eight PCS links, a 32-bit AHB-Lite slave for software and a
small set of clock, reset and test pins. This note gives every port and
register of ``rmh_top`` and of the port-pair partition ``rmh_port_pair``, the
packet formats, and the outcome wherever two requests can meet on one
resource. Cycle numbers are ``clk_core`` rising edges unless a fabric cycle is
named.

Top-level ports
---------------

N is the port number 0 to 7. Ports 0 to 3 are on the west edge and 4 to 7 on
the east edge, in port order from north. Everything else is on the south edge.

==================== ===== ===== ========== ==============================================
Port                 Dir   Width Clock      Meaning
==================== ===== ===== ========== ==============================================
``clk_core``         in    1                Core clock, 130 MHz (7.69 ns) from release
                                            2.1, 118 MHz (8.47 ns) before
``clk_fabric``       in    1                AHB-Lite clock, 50 MHz (20 ns), asynchronous
``rst_core_n``       in    1     async      Core reset, active low
``rst_fabric_n``     in    1     clk_fabric Fabric (AHB-Lite bus) reset, active low
``rst_pcs_n``        out   1     clk_core   Synchronized core reset for the PCS blocks
``scan_en``          in    1                Scan shift enable
``test_mode``        in    1                Reset synchronizer bypass for test
``scan_in[34:0]``    in    35               Scan chain inputs
``scan_out[34:0]``   out   35               Scan chain outputs
``rxN_valid``        in    1     clk_core   Receive word valid
``rxN_data[31:0]``   in    32    clk_core   Receive word
``rxN_last``         in    1     clk_core   Receive word is the CRC word of a packet
``rxN_ready``        out   1     clk_core   Receive word accepted at this edge
``rxN_pause``        out   1     clk_core   Ingress queue at or above a pause threshold
``txN_valid``        out   1     clk_core   Transmit word valid
``txN_data[31:0]``   out   32    clk_core   Transmit word
``txN_last``         out   1     clk_core   Transmit word is the CRC word
``txN_ready``        in    1     clk_core   PCS accepts the transmit word
``ahb_hsel``         in    1     clk_fabric Slave select
``ahb_haddr[11:0]``  in    12    clk_fabric Byte address
``ahb_htrans[1:0]``  in    2     clk_fabric Transfer type
``ahb_hwrite``       in    1     clk_fabric Write
``ahb_hsize[2:0]``   in    3     clk_fabric Transfer size
``ahb_hwdata[31:0]`` in    32    clk_fabric Write data
``ahb_hready``       in    1     clk_fabric Previous transfer complete on the bus
``ahb_hreadyout``    out   1     clk_fabric Slave ready
``ahb_hrdata[31:0]`` out   32    clk_fabric Read data
``ahb_hresp``        out   1     clk_fabric Error response
==================== ===== ===== ========== ==============================================

A word moves on ``rx`` and ``tx`` at a rising edge of ``clk_core`` where both
``valid`` and ``ready`` are high. While ``txN_valid`` is high and
``txN_ready`` low, the hub holds ``txN_data`` and ``txN_last`` unchanged. From
the cycle in which a packet's header is shown on ``txN`` to the edge that takes
its CRC word, ``txN_valid`` stays high: the hub leaves no gap inside a packet,
so a PCS that holds ``txN_ready`` high takes the packet's words back to back.
``rxN_ready`` and every other output are driven from registers. ``rxN_pause`` is advisory: the PCS should finish the
packet it is sending and then hold off until pause falls.

``rst_pcs_n`` is on the south edge with the other resets, and the chip routes
it to the PCS blocks on both sides. It is low while the core is in reset and
rises on the third ``clk_core`` edge after ``rst_core_n`` rises (the two
synchronizer stages and the output register). While it is low the PCS must
discard any transmit packet that it has not finished, and it must restart its
receive side at a header. This keeps a packet that was cut by a core reset
from being joined to the first packet after it.

Scan chains ``scan_in[8K+7:8K]`` and ``scan_out[8K+7:8K]`` belong to partition
``u_pairK``. Bits 32 and 33 are the top's two ``clk_core`` chains and bit 34
its ``clk_fabric`` chain.

Packet formats
--------------

An ingress packet is a header word, an address word, 1 to 16 data words and a
CRC word, with ``last`` set on the CRC word only. The egress packet inserts
the sequence number after the header and carries a new CRC, so it is 4 to 20
words long.

============= ========================== ==========================
Word          Ingress                    Egress
============= ========================== ==========================
0             header                     header, source port filled
1             address                    sequence number
2             data 0                     address
3 ...         data 1 ...                 data 0 ...
last          CRC of words 0 to last-1   CRC of words 0 to last-1
============= ========================== ==========================

Header word:

======== ========= ============================================================
Bits     Field     Meaning
======== ========= ============================================================
[4:0]    length    Data words, 1 to 16. 0 and 17 to 31 are length errors
[7:5]    reserved  Carried unchanged
[10:8]   source    Ingress port number, written by the hub. Ignored on ingress
[15:11]  reserved  Carried unchanged
[31:16]  tag       Carried unchanged
======== ========= ============================================================

The address and data words are carried unchanged. The hub does not interpret
the address.

CRC-32 is the IEEE 802.3 CRC: generator polynomial 0x04C11DB7 in reflected
form (0xEDB88320), seed 0xFFFFFFFF, final inversion, computed over the bytes of
each word from the least significant byte up, each byte least significant bit
first. The CRC word holds the result as a plain 32-bit value. As a check, the
two words 0x34333231 and 0x38373635 (the text "12345678") give 0x9AE0DAAF, and
the header 0x00010004, address 0x00001000 and data words 1, 2, 3 and 4 give
0x8D13940F.

Ingress checking
----------------

Word index 0 is the header. The checker expects the CRC word, with ``last``,
at index length + 2.

=============================================== ==================== ===============
Case                                            Counted as           Packet
=============================================== ==================== ===============
length 1 to 16, ``last`` at length + 2, CRC ok  good                 queued
length 1 to 16, ``last`` at length + 2, CRC bad CRC error            dropped
length 0 or above 16                            length error         dropped
``last`` before index length + 2 (early)        length error         dropped
no ``last`` at index length + 2 (late)          length error         dropped
=============================================== ==================== ===============

A length error is counted once, at the word that shows it. The checker then
accepts and discards words up to and including the next word with ``last``
(an early ``last`` is itself that word), so
a packet that never ends is counted once and the port resynchronizes on the
word after the next ``last``. A length error takes precedence over a CRC
error. A packet is only started when the ingress queue has room for 16 data
words and a free descriptor. A header that arrives while the queue lacks room
waits in the skid buffer, and ``rxN_ready`` can fall after the header or the
word after it until the packet starts. From then on it stays high to the
packet's end (``rxN_valid`` gaps do not matter).

Ordering and broadcast
----------------------

The sequencer makes one decision at a time. On the decision edge it picks the
next valid head round-robin among enabled ports, starting after the last port
chosen, provided that every enabled egress queue has room for 19 words. After
a core reset the first pick starts at port 0. It registers the header with
its source field written, and advances the sequence counter. The stamp is the
counter value before the increment, so the first packet after a core reset
carries 0. The counter wraps at 2^32.

No decision is made while no port is enabled, while the first configuration
transfer after a core reset has not landed, or while a packet is still being
broadcast. A packet is broadcast as header, sequence number, address and data,
one word a cycle, to every egress queue whose port was enabled at the decision
edge. A port's enable therefore only takes effect at a packet boundary.

A disabled port is never chosen. Its ingress queue keeps the packets it holds
and keeps accepting new ones until it is full, so they are sequenced once the
port is enabled again. Its egress queue receives nothing new, but the packets
already in it are still sent. A port whose link is dead should be disabled, so
that its egress queue does not block the room check for all eight ports.

Every egress port sends the packets in sequence order, and all enabled egress
ports send the same sequence. Per-source order is kept. Congestion never drops
a packet: the sequencer waits for room.

Partition ports
---------------

``rmh_port_pair`` holds two ports, ``a`` (north) and ``b`` (south). In
``rmh_top``, ``u_pairK`` has port ``a`` = port 2K and ``b`` = port 2K+1. The
PCS side of port x (``a`` or ``b``) is the top's ``rx``/``tx`` bundle of its
port with the prefixes ``x_rx_`` and ``x_tx_``. Every partition output is
driven from a register. Every input goes straight into a register, except
``gnt_x`` and ``x_tx_ready``, which pass one level of select logic first.

========================== ===== ===== ==================================================
Port                       Dir   Width Meaning
========================== ===== ===== ==================================================
``clk_core``               in    1     Core clock
``rst_core_n``             in    1     Synchronized core reset from the top
``scan_en``                in    1     Scan shift enable, opens every clock gate
``scan_in[7:0]``           in    8     Scan chain inputs
``scan_out[7:0]``          out   8     Scan chain outputs
``x_rx_*``, ``x_tx_*``     \     \     PCS bundle of port x, as at the top
``hd_x_valid``             out   1     Head packet's header is shown
``hd_x_data[31:0]``        out   32    Head word: header, then address and data
``gnt_x``                  in    1     Grant, high for the cycle after the decision
``bc_valid``               in    1     Broadcast word valid
``bc_data[31:0]``          in    32    Broadcast word
``bc_wen[1:0]``            in    2     Write enables of ports a (bit 0) and b (bit 1)
``cr_x``                   out   1     One egress word read, one credit returned
``ev_x_good``              out   1     Good packet queued
``ev_x_crc``               out   1     Packet dropped on CRC
``ev_x_len``               out   1     Packet dropped on length
``ev_x_sent``              out   1     Egress packet sent (CRC word accepted)
``cfg_x_word_thr[9:0]``    in    10    Pause threshold in data words
``cfg_x_desc_thr[5:0]``    in    6     Pause threshold in descriptors
========================== ===== ===== ==================================================

The ``ev_`` outputs are one-cycle pulses. ``rst_core_n`` is asserted
asynchronously and released on a ``clk_core`` edge by the top's synchronizer.
The partition has no ``test_mode`` pin, because it holds no reset
synchronizer.

Head stream and broadcast
-------------------------

T0 is the decision edge. ``len`` is the header's length field.

========== ============================ ========================== =========================== ==========================
Edge       Top broadcast register       Chosen port's ``hd_`` word ``bc_`` in every partition  Egress SRAM write
========== ============================ ========================== =========================== ==========================
before T0                               header, ``hd_x_valid`` = 1
T0         header, counter advanced     header; ``gnt_x`` rises
T1         sequence number              address, valid = 0         header in input register
T2         address                      data 0                     header in write register
T3         data 0                       data 1                     sequence in write register  header written
T4         data 1                       data 2                                                 sequence number written
T(len+1)   data len-2                   data len-1
T(len+2)   data len-1                   next header, or valid = 0
T(len+3)   next decision possible
========== ============================ ========================== =========================== ==========================

``gnt_x`` is high for exactly one cycle, T0 to T1. The top takes the chosen
port's ``hd_x_data`` on every edge of the stream, although ``hd_x_valid`` is
low from T1. The time from a packet's commit to its header on ``hd_`` is set by
the partition's pipeline and is given in the specification. A port shows its next header
with ``hd_x_valid`` high on T(len+2) when it has a further queued packet. A
maximum-length packet thus takes 19 broadcast cycles, and its egress copy takes
20 ``tx`` cycles. The stamp reaches every egress SRAM on T4, four cycles after
the decision and in the same cycle on all eight ports.

``bc_valid`` is high for each of the len + 3 broadcast words and ``bc_wen`` is
constant for the packet. An egress queue writes a word when ``bc_valid`` and
its ``bc_wen`` bit are high.

Egress credits
--------------

The top keeps a credit counter for each egress queue, 512 after a core reset.
At a decision the counters of the enabled ports are lowered by len + 3 (the
edge after the decision). Each ``cr_x`` pulse raises the counter of its port
by one. When a lowering and a ``cr_x`` pulse fall on the same edge, both
apply. The framer returns one credit for each word it reads from the egress
SRAM, at the read. The framer reads up to five words ahead of the PCS (its
four-word buffer and the ``tx`` register), so a port held by a low
``tx_ready`` has their credits back. The CRC word is formed by the framer and
takes neither SRAM space nor a credit. A port has room when its counter is at
least 19. The room check and ``bc_wen`` use the enables held before the
decision edge, so an enable write that lands on the decision edge counts from
the next decision.

Pause
-----

``x_rx_pause`` is high when the ingress queue holds at least
``cfg_x_word_thr`` data words, or has at least ``cfg_x_desc_thr`` descriptors
in use. The words held are those written by the checker (committed or still
being received) and not yet sent to the top. Descriptors in use are those of
committed packets only. Pause follows a change of either count within five
cycles. Pause is evaluated every cycle on
a free-running clock, so a threshold change takes effect within two cycles
whatever the queue's clock gate is doing. A threshold of 0 holds pause high.

AHB-Lite slave
--------------

The slave takes single transfers. Every register is 32 bits wide and is
written by word (``hsize`` = 2, word-aligned). From release 1.2 a register can
also be read by byte or halfword, because C code that reads one field of a
register through a volatile bit-field struct is often compiled to such a
load. A narrow read is answered as a word read of the register that holds the
addressed byte, with OKAY and the whole 32-bit register on ``hrdata``. Each
byte of the register is on its own byte lane, so a master that takes only the
addressed lanes gets its field. A read of a core-side register stalls and
returns as a word read does, whatever its size. Releases 1.0 and 1.1 answer
every size but a word with ERROR.

============== ============ ================== ==================
``hsize``      Address      Read               Write
============== ============ ================== ==================
0 (byte)       any          whole register     ERROR
1 (halfword)   even         whole register     ERROR
1 (halfword)   odd          ERROR              ERROR
2 (word)       aligned      register           register
2 (word)       not aligned  ERROR              ERROR
3 to 7         any          ERROR              ERROR
============== ============ ================== ==================

A halfword at an odd address gets ERROR because it is not a legal AHB-Lite
transfer, which must be aligned to its size. An address outside the map below
and a write to a read-only register also get ERROR. A transfer answered with
ERROR has no effect, so a refused write leaves no trace in either copy of the
configuration. ``hrdata`` is 0 for writes and errors. ``htrans`` BUSY and IDLE
are answered OKAY with no wait. A STATUS read and a transfer refused by the
map or the size rule take one wait state, and a core-side access refused while
the core is in reset or not yet ready takes two, before the two-cycle ERROR
response.

Register map
~~~~~~~~~~~~

============ ============ ====== ====== ==================================================
Offset       Name         Access Side   Fields
============ ============ ====== ====== ==================================================
0x000        ENABLE       RW     core   [7:0] port enables, reset 0
0x004        STATUS       RO     fabric [0] core ready, [1] transfer busy
0x020 + 4N   THRESH_N     RW     core   [9:0] word threshold, reset 384; [21:16]
                                        descriptor threshold, reset 3/4 of DESC_DEPTH.
                                        DESC_DEPTH is 8, so the descriptor threshold
                                        resets to 6
0x100 + 4N   RX_GOOD_N    RO     core   Good packets received on port N
0x120 + 4N   RX_CRC_N     RO     core   Packets dropped on CRC, stops at 0xFFFFFFFF
0x140 + 4N   RX_LEN_N     RO     core   Packets dropped on length, stops at 0xFFFFFFFF
0x160 + 4N   TX_SENT_N    RO     core   Packets sent on port N
0x180        STALLS       RO     core   Cycles with a valid enabled head and no room,
                                        while not broadcasting and configured
0x184        SEQUENCE     RO     core   Next sequence number
============ ============ ====== ====== ==================================================

Offsets are those of word reads and writes. A narrow read at any address
inside a register's word returns that register, as given in the table above.
Unused bits read 0 and are ignored on write. Statistics are 32-bit counters in
the core domain. From release 1.1 the error counters RX_CRC_N and RX_LEN_N
stop at 0xFFFFFFFF, so that a link with many errors never reads as one with
few. RX_GOOD_N, TX_SENT_N and STALLS wrap, since software takes their
differences. In release 1.0 every counter wraps. They are cleared by a core
reset only. ``core ready`` is 1 when the core is out of reset and has
received its configuration after that reset. It also reads 0 after a fabric reset until the reload from
the core has completed. ``transfer busy`` stays 1 until the handshake is back at
idle, so it can read 1 together with ``core ready``. The configuration's reset
values hold once both resets have been low together (section "Resets").

Core-side registers
~~~~~~~~~~~~~~~~~~~

The live configuration is held in the core. The fabric keeps a copy, and every
transfer between the clocks carries the whole configuration. An access to a
core-side register stalls the bus (``hreadyout`` low) until its transfer has
completed:

- A write merges the new field into the fabric copy, sends the whole copy to
  the core, and completes when the core acknowledges.
- A read sends a request, and the core returns the register's value and its
  live configuration. The value is taken in the core cycle that captures the
  request, so a counter read as it increments returns either the old or the
  new value, never a mix.

The fabric copy takes a written value only when the core acknowledges the
transfer, so a write that ends with ERROR leaves no trace in either copy.
Because the bus stalls, a second write can never overtake the first. While the
core is in reset, as seen by the fabric, an access to a core-side register gets
an ERROR response. A transfer under way at that moment ends as given under
"Requests that meet".

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer of their own clock. ``rst_core_n`` may be released at any time.
``rst_fabric_n`` is the AHB-Lite bus reset and, as AHB-Lite requires, must be
released synchronously to ``clk_fabric``, because the slave's ready and
address-phase registers take it directly. Each must be held low for at least 100 ns,
which is five ``clk_fabric`` cycles and thirteen ``clk_core`` cycles from
release 2.1 (twelve before). That
covers the other side's two-flop view of the reset and the abandonment of a
transfer under way.

================ ========================================================================
Reset            Outcome
================ ========================================================================
core alone       Every queue is emptied and words in flight are dropped. The sequence
                 counter, credits and statistics are cleared, every port is disabled,
                 ``rxN_ready`` and ``txN_valid`` are low, ``rst_pcs_n`` is low. After
                 release the fabric sends its copy of the configuration, and the core
                 makes no decision until that transfer has landed.
fabric alone     The core's configuration and traffic continue unchanged. After release
                 the fabric reloads its copy of the configuration from the core. AHB
                 accesses to core-side registers stall until that reload has completed.
both             As a core reset, with the fabric copy at its reset values, so every
                 port stays disabled until software enables it.
================ ========================================================================

The configuration is defined once both resets have been low together. At
power-up both must be asserted together; a reset alone before that passes on
the other side's unknown copy.

``ahb_hreadyout`` is high while ``rst_fabric_n`` is low. A transfer whose
address phase ends while the slave is still held by its synchronized reset is
not lost: the slave captures the address phase and holds
``hreadyout`` low until it leaves reset, then carries the transfer out. AHB-Lite
requires the master to drive IDLE during reset, so the capture register is not
reset and clears itself on the first edge of reset.

Requests that meet
------------------

=========================================================== ==========================================
Case                                                        Outcome
=========================================================== ==========================================
Two or more heads valid at one decision                     Round-robin from the port after the last
                                                            one chosen
A head valid while an enabled egress queue lacks room       No decision; the cycle counts in STALLS
An enable change during a packet                            The packet keeps the enables sampled at its
                                                            decision; a decision one edge or more after
                                                            the change uses the new ones
A threshold change during a packet                          Pause follows the new threshold within two
                                                            cycles; the packet is not affected
AHB write while a transfer is pending                       Impossible: the bus is stalled
Counter read as it increments, at any size                  Old or new value, whole
Fabric reset during a transfer                              The core completes its side; the fabric
                                                            reloads after release
Core reset during a transfer                                The access ends with ERROR, unless the core
                                                            acknowledged before the fabric saw its
                                                            reset: then OKAY, and a write is kept
First fabric cycle after ``rst_fabric_n`` rises             Held with ``hreadyout`` low, then done; a
                                                            core-side access has the wait states given
                                                            in the integration notes, "Register
                                                            access"
Access in the first cycle after ``rst_core_n`` rises        ERROR until the fabric sees the core ready,
                                                            then normal, with the first access's wait
                                                            states as given in the integration notes,
                                                            "Register access"
Core-side access held over a fabric reset while the core    Carried out after the fabric's release, then
is also in reset                                            ERROR as for any access while the core is
                                                            in reset
Disabled port with queued packets                           Ingress kept, egress drained
Word written to an egress SRAM in the cycle it is read      Never: the framer reads only words written
                                                            on an earlier edge
=========================================================== ==========================================

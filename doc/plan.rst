Dochart-RMH specification
=========================

Dochart-RMH is the switching core of an eight-port reflective memory hub. It
takes checked writes from eight PCS links, puts every one of them in a single
global order and sends each of them out of every enabled port. It is built on
IHP SG13G2 at 130 MHz (7.69 ns) from release 2.1, 118 MHz (8.47 ns) before,
as four hardened port-pair partitions (``rmh_port_pair``, instances
``u_pair0`` to ``u_pair3``) and a top, ``rmh_top``, which holds the
sequencer, the AHB-Lite slave and the statistics. The design has 16 SRAMs and
about 66,000 placed cells.

Ports, packet formats, CRC, registers, reset outcomes and the outcome of every
pair of requests that can meet are given in the Dochart-RMH interface note,
and are not repeated here. This note derives the pipeline, the clocks and
resets, the timing budgets, the floorplan, the power grid, the power estimate,
the scan plan and the kit-update ECO. What the ordering protocol models check,
and what they leave out, is in the Dochart-RMH protocol models note.

The Liberty figures, the floorplan sizes and the estimates of flop counts,
power, supply drop and ECO cost come from ``doc/plan_figures.py``, which reads
the kit's Liberty and LEF views and states its own assumptions. The estimates
are replaced when the first synthesis and layout give real cell counts and
latencies, by running the script again with ``--cells``, ``--flops`` and
``--desc-depth``. The budgets and the reset and crossing timings are derived
by hand in the sections below.

Units
-----

Each partition holds two ports, ``a`` (north) and ``b`` (south). Every port
has four units.

==================== ==================================================================
Unit                 Job
==================== ==================================================================
Ingress checker      Registers the ``rx`` words, runs CRC-32 and the length check,
                     writes data words into the ingress SRAM at a tentative pointer
Ingress queue        Ingress SRAM (data words only) and a descriptor FIFO in flops of
                     ``DESC_DEPTH`` entries (header, address, start pointer). Shows the
                     head packet on ``hd_`` and streams it after a grant
Egress queue         Egress SRAM used as a ring of 512 words, written by the broadcast
Egress framer        Reads the egress SRAM one word a cycle, recomputes the CRC and
                     drives ``tx``. Returns one credit for every word it reads
==================== ==================================================================

The top has the sequencer, the credit counters, the statistics counters, the
AHB-Lite slave with its configuration copy, and the crossings between
``clk_core`` and ``clk_fabric``.

Pipeline
--------

Ingress checker
~~~~~~~~~~~~~~~

The ``rx`` pins go straight into a free-running input register. ``rxN_ready``
is registered, so the PCS can send two more words after it falls, and a
two-word skid buffer takes them. A packet is only started when the queue has
room for 16 data words and a free descriptor. A header that arrives while the
queue lacks room waits in the skid buffer, and ``rxN_ready`` can fall after
the header or the word after it until the packet starts. From then on it stays
high to the packet's end.

E0 is the edge at which word k is accepted.

====== ============================================================================
Edge   Action
====== ============================================================================
E0     Word k in the input register (or the skid buffer)
E1     CRC and word index advanced over word k. Header and address go to the staging
       register, a data word to the SRAM write register with the tentative pointer
E2     Data word k written into the ingress SRAM
====== ============================================================================

For the CRC word, accepted at Ec, the result follows two edges later.

====== ============================================================================
Edge   Action
====== ============================================================================
Ec     CRC word in the input register, last data word in the write register
Ec+1   CRC comparison and length result registered, last data word written
Ec+2   Good packet: descriptor pushed, pointer committed, ``ev_x_good`` pulse.
       Bad packet: tentative pointer rewound, ``ev_x_crc`` or ``ev_x_len`` pulse
Ec+3   Earliest ``hd_x_valid`` with the new header, if the queue was empty
====== ============================================================================

Every data word is in the SRAM by the time its descriptor is pushed, so the
head stream never waits for the checker.

Head stream and sequencer decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head stream and broadcast run as in the cycle table of the interface
note's section "Head stream and broadcast". The grant reaches the chosen
port's ``hd_`` register through one level of select logic, so the address
follows the header on the edge after the decision. A two-word prefetch of the
head packet's first data words covers the two-edge SRAM read latency, and the
read port runs ahead of the stream from then on.

The order of all packets is fixed by one decision, which cannot be pipelined.
We keep it to the logic that must see the current heads and move everything
else into registers that are set up in the cycles after the previous decision.

============================ ====================================================
Precomputed in registers     Derived from
============================ ====================================================
Room flags, one per port     Egress credit counter at least 19
``sequence_next``            Sequence counter plus one
Round-robin mask             Ports after the last one chosen
``busy``                     Broadcast word count of the current packet
``config_landed``            First configuration transfer after a core reset
============================ ====================================================

In the decision cycle only these settle: the eight ``hd_x_valid`` flags ANDed
with the live port enables, the round-robin pick over eight, the room term
(every room flag or its port disabled, two gate levels beside the pick), the
go term (room, not ``busy``, ``config_landed``), and the 8:1 select of the
32-bit header with its source field written. On the decision edge the header
goes to the broadcast register, the chosen ``gnt_x`` is set, the sequence
counter takes ``sequence_next`` and the old value is kept as the stamp.

The room term takes the live enables rather than a registered room summary.
A summary registered one edge ahead would miss a port enabled on the edge
before a decision, which would then be written without its room having been
checked. With no port enabled no head is eligible, so no decision is made.

Decisions are at least len + 3 edges apart (four for a one-word packet), and
the credit counters are lowered on the edge after a decision. The room flags,
registered one edge later, are therefore exact by the next decision. A credit
returned in the last cycle is seen one cycle late, which only delays a
decision.

Credits
~~~~~~~

The top keeps one counter per egress queue, 512 after a core reset. At T1 the
counters of the ports in ``bc_wen`` are lowered by len + 3. The framer pulses
``cr_x`` once for each word it reads from its SRAM, the top registers the pulse
in a free-running input register and raises the counter one edge later. The
CRC word is never stored, so it takes no credit. A port has room when its
counter is at least 19, the longest packet without its CRC.

Statistics
~~~~~~~~~~

The top counts, for each port, good packets, CRC drops, length drops and
packets sent, and the stalled cycles of the sequencer. The partitions' event
pulses and the stall are registered on the free branch and counted on the
next edge, on a clock gated by the registered events (section "Clock gates
of the top"). From release 1.1 the 16 CRC and length counters stop at all
ones: an event leaves such a counter unchanged when all its bits are set.
The good, sent and stall counters wrap, as every counter does in release
1.0. A core reset clears them all. The change adds no port, register or
cycle; each error counter's enable gains the AND of its own bits.

Egress framer
~~~~~~~~~~~~~

The framer starts a packet once its header has been written, and it reads only
words written on an earlier edge. With an empty queue it runs one word behind
the broadcast writes, so it never reads a word in the cycle in which it is
written. R is the edge at which the SRAM samples the read
address.

====== ============================================================================
Edge   Action
====== ============================================================================
R-1    Read address register loaded
R      SRAM read, read data valid about 6.6 ns later (slow corner)
R+1    Word in the read register at the SRAM pins, ``cr_x`` pulse
R+2    Word in the framer's four-word buffer
R+3    Word in the ``tx`` register (or held in the buffer while ``txN_ready`` is
       low), CRC advanced
====== ============================================================================

``txN_ready`` passes one level of select logic into the ``tx`` register, so the
framer holds its word in every cycle in which the PCS does not take it. The
four-word buffer absorbs the words already read, since the queue reads a word
only when the buffer has a place for it and for every word in flight (the
read-ahead is given in the interface note, section "Egress credits"). The
four words cover the two edges of the read and the count loop, so at every
edge that takes a word of a packet the next one is already in the buffer, or
is the CRC word: ``txN_valid`` stays high from the header to the CRC word,
whatever ``txN_ready`` does. ``make check-egress-flow`` watches this at the
top's pins in every run of the bench, on each release's RTL, and fails when
the queue keeps two more places free than the words in flight need. After
the last data word the CRC word follows with ``txN_last``. For an empty egress
queue the header is written at T3, read at T4 and on the ``tx`` pins after
T7.

Stamp latency
~~~~~~~~~~~~~

The specification's limit is 5 cycles from the decision (T0) to the write of
the sequence word, in the same cycle on all eight egress queues.

========== ================================ =========================================
Edge       Without repeater                 With one repeater stage
========== ================================ =========================================
T0         Decision, stamp taken            Decision, stamp taken
T1         Stamp in the broadcast register  Stamp in the broadcast register
T2         Stamp in every ``bc_`` input     Stamp in the repeater register
           register
T3         Stamp in every egress write      Stamp in every ``bc_`` input register
           register
T4         Stamp written in all 8 SRAMs     Stamp in every egress write register
T5                                          Stamp written in all 8 SRAMs
========== ================================ =========================================

The plan has no repeater, since the top's share of the ``bc_`` budget below
covers the wire from the die centre to every partition. One spare cycle is
left for a repeater, which must then be placed identically on all four
branches to keep the write in one cycle. Credits and ``busy`` count from the
decision, so a repeater changes neither. The project's latency script measures
the latency on the routed netlist.

Throughput
~~~~~~~~~~

A maximum-length packet is 19 broadcast words (header, sequence, address and
16 data words) and 20 ``tx`` words with the CRC. The broadcast register holds
those words from T0 to T18, and the next decision can be made at T19. The
egress link needs 20 cycles for the same packet, in which it reads 19 SRAM
words, since the CRC word is not stored. Under full load the egress queues
therefore fill by 0.95 of a word per packet until the room check holds the
sequencer, after about 520 packets, and the decisions then settle at one every
20 cycles. Every egress port
then sends one maximum-length packet every 20 cycles, and STALLS grows by about
one per packet. The workload run of the testbench measures this as
``tx_cycles_per_packet``, which must be at most 20.

Descriptor depth
~~~~~~~~~~~~~~~~

``DESC_DEPTH`` sets the partition's size more than anything else. Each entry
holds 73 bits in flops (header, address, 9-bit start pointer), with their
write enables and read select, which is about 440 cells per entry in a
partition. The ingress SRAM holds the data of 32 maximum-length packets, so a
depth of 8 to 32 is useful. The value was set once from the first synthesis:
the sizing runs chose 8, which ``rmh_pkg`` holds, and the outline follows
from it (section "Partition").

The descriptor threshold resets to 3/4 of the depth, which is 6.

Register crossings
------------------

The live configuration is held in the core and the fabric keeps a copy. Each
direction of the crossing has a holding register with no reset, loaded only
while its handshake is idle, and a request and acknowledge pair over two-flop
synchronizers. The receiving side captures the holding register only on a
synchronized request, so the data has been stable for at least one receiving
period when it is taken.

A write builds the merged configuration in the fabric's holding register and
sends it. The fabric copy takes the new value only when the core
acknowledges, so a write that is abandoned and answered with ERROR never
reaches the core through a later reload.

An access to a core-side register runs on fabric edges A0, A1 and so on.
The slave registers the address phase at A0, where ``ahb_hreadyout`` falls,
enters its access state at A1 and launches the request with the holding
register at A2. The request reaches the core's second synchronizer stage two
to three core cycles after it arrives, since the first edge may just miss
it, and the core acknowledges on its capture edge. The acknowledge can
therefore arrive after A3, and the fabric's synchronizer shows it only on
the second edge after the first that sees it, at A5, so the slave completes
at A6. An access with one idle fabric cycle or more after the previous
core-side access holds ``ahb_hreadyout`` low for up to six fabric cycles. An
access whose address phase is in the last data cycle of another core-side
access (back to back) must first see that access's acknowledge fall through
the same synchronizers, which can delay its launch by one more fabric cycle,
so it holds it low for up to seven (140 ns). Releases 1.0 to 2.0 stated
five: their table (16.9 ns, 8.5 ns, 40 ns and 20 ns, 85.4 ns) left out the
slave's two cycles before the launch and the rounding of each synchronizer to
the receiving edge. The sign-off bench does not count the wait states of
core-side accesses, so ``make check-ahb-wait`` reads 4,000 core-side
counters on the 1.2 copy's RTL, in pairs after one to three idle cycles (the
first after an idle bus, the second back to back), while the two clocks
drift through every phase:

============ ======================== ============================
Core period  After an idle bus        Back to back
============ ======================== ============================
8.47 ns      5 or 6 wait states       5 to 7 (442 of 2,000 take 7)
7.69 ns      5 or 6 wait states       5 or 6
============ ======================== ============================

The check passes at both periods against bounds of six and seven and fails
against five.

These bounds round each crossing of a synchronizer to the receiving edge on
its own, so they hold at both core periods. At 7.69 ns thirteen core cycles
are within 0.03 ns of five fabric cycles, so in the runs, whose RTL has no
delays, the phase at which each crossing starts is tied to the one before,
and no access takes seven. The bound stays seven, since the clock-to-output,
wire and setup times of the layout move the edges at which each crossing is
seen, and no run has measured them.

After a core reset the fabric first sends its copy to the core (the landing),
and sets core ready at the fabric edge C where that transfer completes, while
the core's acknowledge is still high. An access whose A2 is at C or earlier
is refused at A2, two wait states before its ERROR response. One whose A2 is
C+1, the first edge that sees core ready, waits for that acknowledge to fall
as in the back-to-back case: it falls before C+2, the fabric shows it at C+3
and the access launches at C+4, which is its A5, and completes at A9. The
first core-side access after a core reset that is not refused therefore
holds ``ahb_hreadyout`` low for up to nine fabric cycles (180 ns) at both
core periods.

After a fabric reset alone, the synchronized fabric reset rises at the edge
R, one or two edges after the edge A0 that takes an access whose address
phase is in the first fabric cycle after ``rst_fabric_n`` rises, two when
the synchronizer's first stage misses the release. The acknowledge's
synchronizer leaves reset high and shows the core's low acknowledge at R+2,
so the reload launches at R+3 and completes by R+7, as an access launched at
A2 completes by A6. The waiting access then launches by R+11, as after the
landing, and completes by R+15. It holds ``ahb_hreadyout`` low for up to 17
fabric cycles (340 ns), 16 when the first stage takes the release at once.

An access made after a STATUS read has shown the core ready has its A2 at
C+4 or later, C being the edge where the landing or the reload completed, so
the bounds of six and seven hold for it.

The slave decodes each transfer from its captured address phase. Address bits
8 to 2 give the register, and a size term decides whether the transfer is
taken at all. In release 1.2 that term also takes a byte read, and a halfword
read with address bit 0 clear, which then go through the same decode, crossing
and stall as a word read of the register. Writes other than by word, and every
size above a word, are still refused before anything is sent to the core. The
change is confined to this term, so the offsets, counters, latency,
throughput, clocks, modes and resets stay as in release 1.1.

Resets
------

The outcome of each reset alone and of both is given in the interface note's
section "Resets". Each reset is asserted asynchronously and released through a
two-flop synchronizer of its own clock in the top. The core-side and
fabric-side handshake logic each see the other domain's synchronized reset
through a two-flop synchronizer, and abandon a transfer under way.

A reset must last until the other side has seen it and has taken its half of
the handshake back to idle. Otherwise the side that leaves reset first could
sample a request or acknowledge that belongs to the abandoned transfer.

======================================================================= ============ ============
Time from assertion until                                               Core reset   Fabric reset
======================================================================= ============ ============
Assertion has reached every flop                                        3 ns         3 ns
Other side's first stage has sampled it on a clean edge                 40 ns        17 ns
Other side's second stage shows it                                      60 ns        25 ns
Other side has abandoned the transfer and dropped its handshake signal  80 ns        34 ns
Address phase capture has cleared on a fabric edge                                   20 ns
PCS has seen ``rst_pcs_n`` on a core edge                               9 ns
Longest                                                                 80 ns        34 ns
Specification's minimum                                                 100 ns       100 ns
======================================================================= ============ ============

The first sampling edge may be metastable, so the other side is counted as
sampling the reset on its second edge. The address phase capture clears on
any fabric edge in reset, since the master drives IDLE then.

The core reset is the longer one, because the fabric clock is the slower
clock. The 100 ns in the interface note (five fabric cycles, twelve core
cycles at 8.47 ns) leaves one fabric cycle of margin. ``rst_pcs_n`` rises on
the third ``clk_core`` edge after ``rst_core_n`` rises: two edges for the core's
own synchronizer and one for its output register.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and the
tester drives both resets directly.

Clocks
------

Tree structure
~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the south edge, runs up the centre column
and splits in the column at the height of the channel between the north and
south partitions. The split has five branches: one to each partition's clock
pin and one for the top's own core gates. The top's branch is delayed to
the partitions' leaf latency, read from their timing views after their
layout, so boundary paths see the same mean clock arrival at both ends.

Inside each partition the first level below the clock pin is a row of coarse
clock gates (``rmh_clock_gate`` on ``sg13g2_slgcp_1``), placed within about
50 um of the pin. Each unit has its own gate, which covers its datapath, its
SRAM clock and its control state. The registers that must run freely (the
``rx``, ``bc_`` and ``cfg_`` input registers, the gate enables and the pause
registers) hang below gates of the same cell that are held open, so every
branch has the same depth and cell. ``scan_en`` opens every gate. The top
uses the same scheme for its sequencer, credit, statistics and configuration
units, and for its free-running boundary registers and synchronizers. From
release 1.1 each unit gate also opens while the partition's synchronized
core reset is low, as the top's gates do, so that a simulation that starts
in reset clears the registers behind it (see Verification).

================================== ============ ================================
Segment                            Slow corner  Note
================================== ============ ================================
Clock pin to the split             0.6 ns       About 1,090 um up the column
Split to a partition's clock pin   0.5 ns       About 540 um
Clock pin through a unit gate      0.5 ns       Gate within 50 um of the pin
Gate to the registers              1.3 ns       Fanout of 8 at most per stage
Gate to the SRAM clock pins        0.3 ns       One buffer below the gate
Partition leaf latency             2.3 ns       After the split
================================== ============ ================================

These latencies are estimates, replaced by the partition's timing view.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

The top's own registers hang below seven gates. Each gate sits directly on
``clk_core`` or ``clk_fabric``, so the layout can hold the core gates beside
the split and balance them to the partitions' leaves. Every gate also opens
while its domain's synchronized reset is low. The flop counts are from the
synthesized netlist of the gated RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - Gate
     - Clock
     - Flops
     - Enable
   * - ``u_free_gate``
     - core
     - 48
     - Held open. Core reset synchronizer, ``rst_pcs_n``, the credit pulse
       registers, the event and stall registers, and the configuration
       request synchronizer, edge register and acknowledge
   * - ``u_sequencer.u_unit_gate``
     - core
     - 274
     - An eligible head (any ``hd_x_valid`` with its live enable), ``busy``
       or ``bc_valid``
   * - ``u_sequencer.u_credit_gate``
     - core
     - 88
     - A registered credit pulse, or the edge after a decision
   * - ``u_statistics.u_count_gate``
     - core
     - 1,056
     - A registered event or stall
   * - ``u_config_core.u_capture_gate``
     - core
     - 306
     - The synchronized request's rising edge
   * - ``u_config_fabric.u_transfer_gate``
     - fabric
     - 280
     - The launch or the completion of a transfer
   * - ``u_fabric_free_gate``
     - fabric
     - 82
     - Held open. AHB-Lite slave, handshake control with its synchronizers,
       fabric reset synchronizer

The wake term of the sequencer's gate is the only enable that is not a
register of the top. It is the OR of the eight ``hd_x_valid`` registers of the
partitions, each ANDed with the live port enable, and it is formed in the
cycle before the decision. The first decision after an idle spell therefore
falls on the edge after ``hd_x_valid`` rises, as it did with a free clock. A
registered wake term would cost that decision a cycle.

The gate's clock arrives about 1.3 ns before its registers' clock, and the
gate cell adds 0.2 to 0.4 ns of its own at the slow corner, so the enable is
sampled some 1.5 to 1.7 ns before the registers' edge. The term is eight ANDs
into an OR of eleven inputs (the eligible heads, ``busy``, ``bc_valid`` and
the reset), three levels or more after the partition pins. The budget at the
slow corner is 8.47 ns less 0.25 ns of uncertainty and the partition's
2.02 ns share, 6.20 ns at a register, less 1.6 ns for the early clock and up
to 0.37 ns of the gate's setup. That leaves about 4.2 ns for some 460 um of
wire and the logic. On the routed top (``top_route_08``) this check has
3.33 ns of slack. The other enables come from registers of the top, through
ORs of up to 34 inputs (the counters' gate) and 10 inputs (the credit gate),
and their checks have 2.40 to 3.78 ns of slack on the core clock.

We worked each case that can meet a closed gate through cycle by cycle:

- A first head after an idle spell. ``hd_x_valid`` rises at edge H, the unit
  gate passes H+1, which is the decision T0, and the credit gate passes T1 on
  ``decided``. No cycle is lost.
- A broadcast in flight. The unit gate stays open while ``busy`` or
  ``bc_valid`` is high, so the edge that clears ``bc_valid`` is clocked.
  ``gnt`` and ``decided`` clear at T1, and ``sequence_next`` has settled at
  T2, while ``busy`` holds for at least three edges.
- A credit in flight. A ``cr_x`` pulse is registered on the free branch and
  opens the credit gate for the next edge. A return and a lowering on one
  edge both apply.
- A configuration transfer while the core idles. The request passes the
  free-running synchronizer, and its rising edge opens the capture gate for
  the capture edge, as before. The acknowledge is on the free branch, so it
  falls with the request. On the fabric side the transfer gate passes the
  launch edge, which loads the holding register, and the completion edge,
  which loads the copy.
- An enable or threshold write while idle. Thresholds go to the partitions'
  free-running pause registers. A newly enabled port with a head waiting
  raises the wake term in the cycle after the capture edge, and the
  decision follows on the next edge. The wake term uses the live enables and
  not those held at the last decision.
- A statistic while idle. An ``ev_x_*`` pulse at edge E is registered on the
  free branch at E+1 and counted at E+2. A read selects from counters that
  hold their values while gated, in the capture cycle.
- A reset of either domain. Each reset clears its registers asynchronously,
  whatever the gates, and the gates open while it is low.
- Scan shift. ``scan_en`` drives the test enable of every gate.

No gate adds a cycle anywhere. For a lone packet after any idle spell,
``tx0_valid`` rises 11 edges after the edge that takes its CRC word, on every
port at once (the PCS can take the header at the 12th), the same as with the
top's registers on a free clock, and the stamp still reaches every egress
SRAM four cycles after the decision.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM's input hold times at the slow corner are long compared with a
register's clock-to-output, so with the SRAM clock at the same latency as its
neighbouring registers every data and address pin misses hold. We clock the
SRAMs early instead. The figures below are read from the slow, typical and
fast views of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and of the scan flop
``sg13g2_sdfrbpq_1`` at 0.1 ns clock and data slew, worst of rise and fall.

=================================== ========= ========= =========
Arc (ns)                            Slow      Typical   Fast
=================================== ========= ========= =========
``B_DOUT`` clock to output          6.62      3.94      2.42
``A_DIN`` setup                     -0.81     -0.42     -0.21
``A_DIN`` hold                      0.98      0.56      0.34
``A_ADDR``, ``B_ADDR`` setup        -0.60     -0.33     -0.18
``A_ADDR``, ``B_ADDR`` hold         0.85      0.52      0.34
``A_MEN``, ``A_WEN`` setup          0.45      0.29      0.21
``A_MEN``, ``A_WEN`` hold           0.38      0.25      0.18
Flop clock to Q                     0.35      0.23      0.16
Flop setup                          0.34      0.21      0.14
=================================== ========= ========= =========

Hold at an SRAM input needs the launching register's clock-to-Q and wire to
cover the input hold, the hold uncertainty and the SRAM's clock lateness.
With 5% early and late derates on the clock branches and the flop, the hold
slack is -0.68 ns with no advance, and reaches zero at an advance of 0.73 ns.
We plan 1.0 ns, which leaves 0.27 ns for the tree's spread.

=================================================== ==========
Slow corner, 5% derates                             ns
=================================================== ==========
Least advance for SRAM input hold                   0.73
Planned advance                                     1.00
SRAM input hold slack                               0.27
SRAM input hold slack at the fast corner            0.24
Read path slack (no advance)                        0.85
Read path slack (planned advance)                   1.80
Time left for SRAM enable and address logic         6.77
=================================================== ==========

The advance helps the read path as well, because read data is launched early.
The read register at the pins keeps 1.8 ns of setup slack after the 6.62 ns
clock-to-output. It costs the SRAM inputs 1.0 ns of setup, which leaves
6.77 ns for the enable logic ahead of ``A_MEN`` and ``B_MEN``, and more for
data and address. At the fast corner the advance shrinks with the buffer
delays to about 0.46 ns and the hold slack stays positive. Hold at the SRAM
pins is signed off at both corners, and the run record gives the count of hold
cells at the SRAM pins.

Modes and constraints
---------------------

There are two modes, each with its own SDC.

======== ================== ================ ===========================================
Mode     ``clk_core``       ``clk_fabric``   Case analysis
======== ================== ================ ===========================================
func     130 MHz (7.69 ns)  20 ns            ``scan_en`` = 0, ``test_mode`` = 0
         from release 2.1,
         118 MHz (8.47 ns)
         before
shift    40 ns              40 ns            ``test_mode`` = 1, ``scan_en`` = 1
======== ================== ================ ===========================================

In shift mode the resets reach the registers directly from their pins. Both
modes hold ``scan_en``, so sign-off times no change between shift and
capture. The layout flow leaves it free and times its change at each
clock's edge into the flops and clock gates of that clock, and the own
checks read that hold on the routed, extracted layout: at a ``clk_fabric``
edge from release 2.2 (``make scan-enable-fabric``), and at a ``clk_core``
edge, counted from the pin at both levels, in 3.0 (``make
scan-enable-core-3-0``, section "Scan enable at the core clock").

Setup uncertainty is 250 ps on ``clk_core`` and 600 ps on ``clk_fabric``, hold
uncertainty 50 ps on both, with 5% early and late derates on cells and nets at
every level. The two clocks are asynchronous in both modes. Every path between
them, and every path from an asynchronous reset pin into its synchronizer, is
bounded to one core period with ``set_max_delay -ignore_clock_latency``
(8.47 ns; 7.69 ns from release 2.1, section "Crossings") and released from
hold with ``set_false_path -hold``. The bound keeps a holding register's data
settled before the synchronized request that reads it, which arrives at least
one receiving period after the request is launched. There are no clock groups
and no full false paths.

Port delays count from the mean clock arrival at the registers, so they hold
after the tree is built. The SDC is read again after clock tree synthesis for
that reason.

Boundary budgets
~~~~~~~~~~~~~~~~

A path between a partition and the top gets 8.22 ns (8.47 ns less 0.25 ns
setup uncertainty; from release 2.1 see "Boundary budgets at 7.69 ns"), split
between the two levels. Both ends see the same mean clock arrival, since the
top's branch is balanced to the partitions' leaves. These numbers are the
partition's own port delays in its SDC, and the top's share is what the top's
layout must meet between the partition pin and its own register.

.. list-table::
   :header-rows: 1
   :widths: 34 6 9 9 10 32

   * - Partition ports
     - Dir
     - Max (ns)
     - Min (ns)
     - Partition share (ns)
     - Top spends its share on
   * - ``hd_x_valid``, ``hd_x_data``
     - out
     - 6.20
     - 0.00
     - 2.02
     - Wire to the centre, the decision and the sequencer's gate enable
   * - ``cr_x``, ``ev_x_*``
     - out
     - 6.20
     - 0.00
     - 2.02
     - Wire, credit and statistics counters
   * - ``bc_valid``, ``bc_data``, ``bc_wen``
     - in
     - 6.20
     - 0.10
     - 2.02
     - Broadcast register and wire to four partitions
   * - ``cfg_x_word_thr``, ``cfg_x_desc_thr``
     - in
     - 6.20
     - 0.10
     - 2.02
     - Configuration register and wire
   * - ``gnt_x``
     - in
     - 4.20
     - 0.10
     - 4.02
     - Grant register and wire
   * - ``rst_core_n`` (recovery and removal)
     - in
     - 4.20
     - 0.10
     - 4.02
     - Reset synchronizer and buffers
   * - PCS inputs (``x_rx_valid``, ``x_rx_data``, ``x_rx_last``,
       ``x_tx_ready``)
     - in
     - 3.60
     - 0.00
     - 4.62
     - Port buffer and wire from the die edge
   * - PCS outputs (``x_rx_ready``, ``x_rx_pause``, ``x_tx_valid``,
       ``x_tx_data``, ``x_tx_last``)
     - out
     - 3.60
     - 0.00
     - 4.62
     - Port buffer and wire to the die edge
   * - ``scan_in``, ``scan_out``, ``scan_en`` (shift mode)
     - both
     - 16.0
     - 0.00
     -
     - 40% of the 40 ns shift period

Every partition output comes from a register and every input goes into one,
so a 2.02 ns share covers a register near the pin, a port buffer and 5% derate
with about 1 ns to spare. ``gnt_x`` and ``x_tx_ready`` get more because each
drives one level of select logic and a fan-out of 30 to 100 registers. The
PCS ports keep the top's 3.4 ns and add 0.2 ns for the top's port buffer and
the 10 um between the die edge and the partition. The minimum input delay of
0.1 ns is the fast corner's clock-to-Q of the launching register less margin.

At the top the PCS ports have 3.4 ns input and output delay, and the AHB-Lite
ports 11 ns of the 20 ns fabric period, both against ``clk_core`` and
``clk_fabric`` at their mean arrival.

Floorplan
---------

Partition
~~~~~~~~~

Each partition has its four SRAMs in two rows, along its north and south
edges, with their pins facing a logic band between the rows. Port ``a`` has
the north row and the north half of the band, port ``b`` the south row
(flipped, MX) and the south half. In each row the egress SRAM sits at the
outer end, near the PCS pins, and the ingress SRAM at the inner end, near the
top. Read data goes straight into registers at the SRAM pins, so the long
read paths stay local. Only write paths cross the band, and they have negative
setup at the macro.

The SRAM (685.49 x 219.77 um) has all its signal pins on one long edge on
Metal2, blocks Metal1 to Metal4, and has its supply on Metal4. Two lie end to
end in each row, which fixes the partition width whatever the cell area. The
band height then follows from the cell area at the specification's starting
utilization of 52%. We count utilization as the synthesized standard-cell
area over the core area outside the SRAM rows and their halos, with the flops
as synthesis maps them. The swap to scan flops after the floorplan adds
about 41,000 um2 (2,822 flops at 14.5 um2 each), which the 52% start leaves
room for. An earlier text of this section said that every flop counts at its
scan twin's area, but the floorplan check and the 52.0% below have always
counted the synthesized cells.

The first estimate (14,000 placed cells, ``DESC_DEPTH`` 16, a band of 499 um
and a partition of 1,411.20 x 960.12 um) was replaced by the synthesized area
at ``DESC_DEPTH`` 8, which the sizing runs chose (run records "Port-pair
sizing and outline" and ``pair_place_08``).

================================== ====================== ==============================
Figure                             Value                  Source
================================== ====================== ==============================
Synthesized standard-cell area     227,825 um2            synthesis, depth 8
Logic band at 52%                  310.5 um               227,825 / (0.52 x 1,411.20)
Halo around each SRAM              20 um
Core width                         1,411.20 um            two SRAMs, a 40 um gap
Core height                        790.02 um, 209 rows    2 x 219.77 + 2 x 20 + band
Partition outline                  1,420.80 x 797.58 um
Starting utilization, measured     52.0%                  floorplan check
Placed cells                       14,836                 ``pair_place_08``
================================== ====================== ==============================

PCS pins sit on the partition's outer edge within the band, port ``a``'s in
the north half and port ``b``'s in the south half, each 71 pins at a pitch of
3.36 um on Metal3. The pins toward the top (``hd_``, ``gnt_``, ``bc_``,
``cr_``, ``ev_``, ``cfg_``, clock, reset and scan, about 165) sit on the inner
edge within the band, port ``a``'s above the clock pin and port ``b``'s below
it, with the common ``bc_`` pins around the clock pin.

Die
~~~

``u_pair0`` is north-west and ``u_pair1`` south-west, both R0. ``u_pair2``
(north-east) and ``u_pair3`` (south-east) are their mirror images, MY, so one
hardened block serves all four and port ``a`` stays north. The top's own cells
sit in a centre column between the west and east partitions, with the
sequencer at the split, and in a south band with the AHB slave, the
configuration and statistics registers, the crossings, the reset synchronizers
and the pins of the south edge.

====================================== ================= ======================
Figure                                 Value             Source
====================================== ================= ======================
Margin at the west and east            10.08 um
Centre column                          120 um
Channel between north and south        20.16 um          plain
Die width                              2,981.76 um
Two partitions and the channel         1,615.32 um
Least die height (width / 1.5)         1,987.84 um
South band                             363.30 um         the remainder
Die height                             1,988.28 um
Aspect                                 1.4997            1.2 to 1.5
Top's placed cells                     10,088            ``top_place_07``
Top utilization of its rows            17%               ``top_place_07``
====================================== ================= ======================

The die height is at least the width over 1.5. Any height that the partitions
do not take goes to the south band, so a smaller partition after synthesis
cannot push the aspect past 1.5. The only plain channel is the 20 um between
the north and south partitions, under the specification's 30 um. The outline
is fixed at RTL freeze.

Power grid
----------

Partitions route signals on Metal1 to Metal5 and the top up to TopMetal1, so
the partitions' grid ends on TopMetal1 and the top's on TopMetal2.

=========== ================= ========= ======================== ==========================
Level       Layer             Direction Width and pitch          Role
=========== ================= ========= ======================== ==========================
Partition   Metal1            H         0.44 um, every row       Cell rails
Partition   Metal5            H         5 um, 20 um over SRAMs   Cross the SRAMs' Metal4
                                                                 pins
Partition   Metal5            H         2 um, pairs every 100 um Tie the TopMetal1 straps
                                                                 over the band
Partition   TopMetal1         V         6 um, pairs every 100 um Supply pins of the
                                                                 partition
Top         Metal1, TopMetal1 H, V      as in the partition      Centre column and south
                                                                 band
Top         TopMetal2         H         10 um, pairs every       Whole die, TopVia2 to every
                                        100 um, 10 um apart      TopMetal1 strap
=========== ================= ========= ======================== ==========================

The SRAM's ``VDD!`` pins run 47 um from its pin edge and ``VDDARRAY!`` the
rest of its height, both on the net VDD, so at least one Metal5 VDD strap lies
over each of the two zones. The 14 TopMetal1 pairs are placed symmetrically
about the partition's vertical centre line, VDD nearer the line in each pair,
so the R0 and MY copies present the same straps to the top.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's TM2.bR). Our VDD and VSS straps are 10 um
wide and run the whole die width side by side, so they are placed 10 um apart,
and the project's spacing script measures every pair on the layout.

The specification's static drop of 3% is divided into 2% inside a partition and
1% in the top, since the drops add. The estimate below uses the full-load
currents of the power estimate plus the SRAMs (42.3 pJ a write, 36.0 pJ a
read at the typical corner).

=============================================== =============
Full load, typical corner (estimate)            Value
=============================================== =============
Partition current                               22.9 mA
Core current                                    95.1 mA
Drop along a TopMetal1 strap                    0.01 mV
Drop along a Metal5 strap over an SRAM          0.19 mV
Drop along a Metal1 rail                        0.01 mV
Drop along TopMetal2, fed at both ends          2.43 mV (0.20%)
Drop along TopMetal2, fed at one end            9.73 mV (0.81%)
=============================================== =============

The partition grid is far inside its 2%. Its widths are set by current
density (2 mA/um on Metal5, 15 mA/um on TopMetal1) and by the via arrays at
the SRAM pins rather than by drop. The top's 1% holds only if the chip feeds
every TopMetal2 strap at both ends, which the integration notes require.

Power estimate
--------------

The specification caps standard-cell idle power (links up, no writes) at 14%
of full load. With no writes every unit gate closes, so idle power is the
clock root, the free-running registers and leakage. We estimate both states
at the typical corner, with each flop's clock energy from the scan flop's
Liberty (21 fJ internal, 2.9 fF pin), 4 fF of clock wire per flop and one
``sg13g2_buf_8`` per eight flops.

=============================================== ============
Flops (``DESC_DEPTH`` 16, estimate)             Count
=============================================== ============
Partition, free-running                         153
Partition, gated                                3,662
Top ``clk_core``, free-running                  60
Top ``clk_core``, gated                         1,605
Top ``clk_fabric``                              341
=============================================== ============

The free-running flops of a partition are the ``rx``, ``bc_`` and ``cfg_``
input registers, the pause registers and the gate enables.

Under full load (all eight ports sending maximum-length packets) we assume
the egress queue and framer gates open every cycle, the ingress queue gate a
quarter of the cycles, the checker gate 15%, and the top's sequencer and
credit gates every cycle. Data switching is taken as half of the datapath bits
toggling each cycle, with about 500 XOR2 cells for each active CRC step and
the broadcast wires at 0.54 pF a bit.

=============================================== ============
Standard cells, typical corner (estimate)       Value
=============================================== ============
Clock energy per flop and cycle                 40 fJ
Clock root, trunk and unit gates                3.7 pJ
Free-running core flops                         672
Gated flops clocked per cycle at full load      5,363
Data switching at full load                     63 pJ
Idle                                            30.7 pJ a cycle, 3.70 mW
Full load                                       309 pJ a cycle, 36.6 mW
Leakage (both states)                           0.02 mW
Idle over full load                             10.1%
Most free-running core flops for 14%            986
=============================================== ============

The estimate leaves about 300 free-running flops of margin. The figure that
matters is that count, so we hold the free-running branches to boundary
inputs, gate enables, pause registers and synchronizers. The idle-power script
measures the ratio on the routed netlists of both levels together, the four
partitions inside the top with each level's extracted parasitics, in one
simulation that holds an idle window (links up, no writes) and then a
full-load window. It judges the whole design's standard cells against 14%
and prints each level's share.

Scan
----

Every flop is a scan flop. Plain flops are swapped for their scan twins after
the floorplan and stitched in placement order after the first global
placement.

================= ============ ======================== ======================
Level             Chains       Flops a chain            Clock
================= ============ ======================== ======================
Partition         8            477 (770 at depth 32)    ``clk_core``
Top               2            833                      ``clk_core``
Top               1            341                      ``clk_fabric``
================= ============ ======================== ======================

The counts are estimates, and every chain must stay at or below the
specification's 1,000 flops. No chain crosses clock domains, and none ends on
a synchronizer's first stage. ``scan_en`` opens every clock gate through its
test enable, and ``test_mode`` bypasses the reset synchronizers. Shift runs at
25 MHz on both clocks. The project's chain-length check and the scan shift
simulation cover every chain.

Kit update by ECO
-----------------

The frozen design is closed first. The kit update is then applied as an ECO to
each partition's and the top's frozen database, by a script that takes the
changes from the installed kit at build time.

=========================================== =========================================
Change                                      ECO action
=========================================== =========================================
``sg13g2_a21oi_1`` don't-use                Swapped in place for ``sg13g2_a21oi_2``
``sg13g2_a22oi_1`` don't-use                Rebuilt from allowed cells
``sg13g2_a221oi_1`` don't-use               Rebuilt from allowed cells
``sg13g2_o21ai_1`` don't-use                Rebuilt from allowed cells
``sg13g2_dlygate4sd1_1`` don't-use          Swapped for ``sg13g2_dlygate4sd2_1``
                                            (same area)
+15% wire capacitance on Metal2 to Metal5   Applied to placement RC and extraction,
                                            then timing repaired
=========================================== =========================================

Only the two-input AND-OR-invert has a drive-2 variant in the kit, so the
other three are rebuilt.

Unchanged cells are locked while the new ones are legalized, and the outline,
pins and SRAM placement stay as they are. A rebuilt AND-OR-invert or
OR-AND-invert takes two or three cells, about 7 to 13 um2 more than the cell it
replaces, and a swapped ``sg13g2_a21oi_1`` grows by 5.4 um2.

The preview on the placed partition (run record "Kit-update ECO preview")
replaced the first estimate of 1,273 banned instances and 10,185 um2:

=================================================== =================
Per partition, placed database                      Value
=================================================== =================
Banned instances (2,794 ``a22oi_1``)                3,308
Instances added                                     3,227
Area added                                          39,837 um2 (14.0%)
Row utilization before and after                    58.7% to 66.9%
Setup slack, slow corner, ideal clocks              +0.703 to +0.484 ns
=================================================== =================

The cost is nearly four times the estimate, because synthesis uses
``a22oi_1`` far more than assumed (2,794 of the banned instances). The routed
partition (cell area 302,203 um2 on a core of 1,114,876 um2) still has room
for it.

The real banned share is counted on the first synthesized netlist. The added
wire capacitance mostly slows the long boundary wires, which have over 1 ns
left in their shares. The ECO script is tried on a placed database long before
closure to measure the real cost, and it has its own sign-off configuration
with the same limits.

Spare cells (release 1.1)
-------------------------

Release 1.0 has no spare cells, so a fix after tape-out would need new
placement. Release 1.1 adds groups of spare cells at both levels, so that a
small fix can be made in the metal layers alone. They go into 1.0's
kit-update ECO databases, where the only free sites are under fill: each
group takes out only the fill that its cells cover, every other cell stays
where it stands, and only the new tie nets are routed.

A group holds what a small fix needs: a register, gates for any two-input
function, a select, a compare and the constants.

====================== ============ ==========================================
Cell                   In a group   Use
====================== ============ ==========================================
``sg13g2_sdfrbpq_1``   2            The design's register: scan flop with
                                    asynchronous reset
``sg13g2_nand2_1``     2            Any logic, with the inverters
``sg13g2_nor2_1``      2
``sg13g2_inv_1``       2
``sg13g2_mux2_1``      1            Select
``sg13g2_a21o_1``      1            AND-OR (the drive-1 AND-OR-invert cells
                                    are don't-use)
``sg13g2_xnor2_1``     1            Compare and count
``sg13g2_buf_4``       1, top only  Long wires between the partitions
``sg13g2_tiehi``       1            Reset inputs
``sg13g2_tielo``       4            All other inputs, at most 8 a tie cell
====================== ============ ==========================================

Every input is tied: the flops' data, scan data, scan enable and clock low,
their reset high (inactive), and every logic input low. Outputs stay open. A
tied clock loads no clock tree and never toggles, and with the scan enable
tied low no spare flop is on a scan chain. Each tie cell drives at most eight
inputs, Liberty's default fanout limit, and sits nearest the cells that it
drives. Spare logic, its tie cells and their nets are don't-touch, so that
later repairs neither size nor remove them; the flops are left free, since a
don't-touch flop stops the clock tree builder.

================= ========== ======== ============= ======= ====================================
Level             Own cells  Groups   Spare cells   Share   Places
================= ========== ======== ============= ======= ====================================
Partition         19,564     16       256           1.3%    Grid of 8 by 2 over the logic band,
                                                            176.4 um apart along it and 172 um
                                                            across it
Top               13,651     13       221           1.6%    Grid of 4 by 2 over the south
                                                            cluster, 256 by 182 um; 5 on the
                                                            centre column, 240 um apart
================= ========== ======== ============= ======= ====================================

The places follow the logic. In the partition it fills the band between the
SRAM rows evenly (15 to 25% of each 88 by 43 um tile under fill, the east
end 2 to 5%), so a regular grid serves it, one group to each 176 by 172 um.
The top's own cells lie in the south cluster (x 925 to 1,950 um, y 0 to
363 um, 55 to 75% logic) and in the centre column between the partitions
(dense from y 465 to 1,280 um, sparse up to 1,680 um).

A group's cells lie within 30 um of its centre. The flops need 35 free sites
in a row, which are rare where the logic is dense, so a centre where the
group does not fit moves to the nearest place within 90 um where it does: in
the partition 14 of the 16 centres moved, by 4 to 56 um along x and y
together, and at the top 4 of the 13, by 4 to 17 um. A site under an old
Metal2 wire costs as much as 15 um of distance, because a new pin under an
old wire makes the router move that wire: with that cost 8 old nets got a
jog of one track at a spare, against about 50 without it. Cutting fill cells
costs too, so that few are cut.

The sign-off configuration holds 1.1 to 1.0's ECO layout with its
placement, pins, pin order and outline, and with no exceptions, since no
cell but fill is removed or moved. Sign-off does not count fill there, so
the project's own check compares both layouts and allows only the fill under
the spares to go. The project's chain check counts every scan flop onto a
chain and must leave out the spares, whose scan inputs the spare-cell list
shows tied.

Derivative 2.0: compact outline
-------------------------------

Release 2.0 is a derivative die with release 1.2's function (the 1.2 copy of
the RTL and bench, ``DESC_DEPTH`` 8) on a new layout of both levels. In
releases 1.0 to 1.2 two SRAMs lie end to end in each partition row, which
makes the partition 1.78:1, and the 1.5:1 bound then adds a 363 um south
band across the die that holds only a cluster of the top's logic. In 2.0 the SRAMs stand turned in
one strip, the partition is 1.36:1, and the die is two partitions wide and
two tall with the top's cells in a wider centre column and no band. The die
gives back 0.72 mm2 (12.2%).

2.0 uses the kit update from its first synthesis. The update's don't-use
cells are never mapped, in synthesis or in any repair, and the raised Metal2
to Metal5 capacitance is in placement RC, in the flow's extraction and in
every sign-off corner. No kit-update ECO follows.

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

Turned by 90 degrees, an SRAM is 219.77 um wide and 685.49 um tall, with its
signal pins on a side edge (R90 puts them on the east, R270 on the west). The
four stand in one strip across the middle of the core, from west to east:

- ``u_a_egress`` (R90) and ``u_b_egress`` (R270), their pin edges facing
  across the first pin channel,
- a back gap of 4.8 um, which keeps the macros' boundary shapes apart,
- ``u_a_ingress`` (R90) and ``u_b_ingress`` (R270) across the second pin
  channel.

The egress SRAMs sit near the PCS pins on the west edge, so the framers read
them locally, and the ingress SRAMs near the top-side pins on the east edge.
Logic runs in five places: a band north of the strip (port ``a``), a band
south of it (port ``b``), the two pin channels, an outer column along the
west edge and an inner column along the east edge. Every SRAM keeps a halo
of 20 um on its pin edge, where the router reaches 376 signal pins, and
10 um on its other edges. Rows are cut across the SRAMs and their side halo
in both directions, because a Metal1 rail along a turned SRAM's north or south
edge shorts to the macro's Metal1 (seen in the first route, ``pair20_01``).

We count the starting utilization as 1.x's floorplan check does, with the
spare cells added: the synthesized standard-cell area (plain flops, as
synthesis maps them) plus the spare cells, over the core area outside the
SRAMs and their halos. Routed, with scan flops, the tree and repair, the
partition's cells fill 68.3% of that area (``pair20_05``), against about
68.5% in 1.x (300,310 um2 in ``pair_route_03``).

================================== ====================== ==============================
Figure                             Value                  Source
================================== ====================== ==============================
Synthesized standard-cell area     236,184 um2            2.0 synthesis, updated kit
Spare cells, 16 groups             256 cells, 3,977 um2   ``pair20_04``
Outer column, pin channels         40 um, 2 x 100 um      60 um of each channel is free
Back gap, side halo, pin halo      4.8 um, 10 um, 20 um
Core width                         1,253.76 um            40 + 10 + 4 x 219.77 + 200
                                                          + 4.8 + 10 + 108.56 inner,
                                                          SRAMs on the 0.48 um sites
Strip with its halos               705.49 um tall         on the row nearest the middle:
                                                          bands of 109.65 um (north)
                                                          and 107.18 um (south)
Core height                        922.32 um, 244 rows    from the area at 52%
Core outside SRAMs and halos       462,201 um2            1,156,368 less 694,167
Starting utilization               51.96%                 (236,184 + 3,977) / 462,201
Partition outline                  1,263.36 x 929.88 um   margins 4.80 and 3.78 um
Aspect                             1.36:1
================================== ====================== ==============================

PCS pins sit on the west edge, port ``a``'s 71 over the north half and port
``b``'s 71 over the south half, about 6.4 um apart on Metal3. The first
floorplan packed them into the bands, 1.5 um apart, and the top's die-edge
strip then overflowed in global routing beside them (``top20_01``). The 164
other signal pins sit on the east edge in a span of about 420 um centred on
the partition's mid-height, six Metal3 tracks (2.52 um) apart: port ``a``'s
above, then the broadcast, clock, reset and scan pins, then port ``b``'s. At
three tracks the top's centre column was 121% full in global routing beside
the north partitions' pins (``top20_02``), at six 115% at its fullest spot
and with no overflow (``top20_03``).

Die
~~~

``u_pair0`` (north-west) and ``u_pair1`` (south-west) are R0, ``u_pair2`` and
``u_pair3`` their MY images on the east, so port ``a`` stays north and ports
0 to 3 run from north on the west edge. The top's own cells all sit in the
centre column, sized so that they start at 52% of its rows. The clock, reset,
test and AHB-Lite pins sit at the foot of the column on the south edge.

====================================== ================= ======================
Figure                                 Value             Source
====================================== ================= ======================
Top's synthesized standard-cell area   185,622 um2       2.0 synthesis
Top's spare cells, 14 groups           238 cells,        ``top20_03``
                                       3,683 um2
Centre column                          191.04 um         191 set from (185,622
                                                         + 3,683) / (0.52 x
                                                         1,901.34) = 191.5, then
                                                         on the site grid
Column rows                            354,160 um2       the column less its cut
                                                         rows, ``top20_04``
Top utilization of the column's rows   52.4%             53.5% with the spares
Margin at the west and east            10.08 um          PCS port buffers
Margin at the north and south          9.66, 11.76 um    on the Metal3 pitch
Channel between north and south        20.16 um          plain
Die width                              2,737.92 um       2 x 1,263.36 + 191.04
                                                         + 2 x 10.08, on sites
Die height                             1,901.34 um       2 x 929.88 + 20.16
                                                         + margins, on rows
Die area                               5,205,717 um2     12.2% under 1.x
Aspect                                 1.440             1.2 to 1.5
====================================== ================= ======================

The only plain channels are the 20.16 um between the north and south
partitions and the strips of 9.66 and 11.76 um along the north and south
die edges, under the specification's 30 um. The 10.08 um strips along the
west and east edges get rows beside the PCS pins for the port buffers. The
project's floorplan figures count the top's own cells against every row,
these included, and give 47.9% (``top20_04``). The 163 south pins stand two Metal2 tracks (0.96 um)
apart, centred under the column: scan inputs, AHB-Lite inputs, then the
clocks, resets and test pins under the clock trunk, then AHB-Lite outputs and
scan outputs. The committed pin order of each level holds the places, and
sign-off compares the built one with it.

Power grid
~~~~~~~~~~

The partition keeps 1.x's Metal1 rails and vertical TopMetal1 straps of
4 um, symmetric about the vertical centre line, at half of 1.x's pitch: VDD
and VSS 18.9 um apart, a pair every 37.8 um. Turned, the SRAMs' Metal4 supply pins run east to
west, 8.84 um apart with VDD and VSS alternating. The macro's two halves sit
on lattices 3.06 um apart (VDD at 8.355 um modulo 17.68 um in one half and
5.295 um in the other, read from the macro's LEF), so no single set of Metal5
straps can lie along all of them. The TopMetal1 straps cross every pin
instead, and each crossing of a strap with a pin of its own net gets a via
stack from Metal4 to TopMetal1. The SRAM's ``VDD!`` bars reach only 47 um in
from its pin edge and ``VDDARRAY!`` the rest, so a VDD strap must cross each
of the two zones. At 1.x's pitch of 75.6 um no VDD strap crossed the
``VDD!`` zone of any of the four SRAMs (``pair20_03``); with VDD straps
37.8 um apart one crosses every 47 um zone, and every full-length pin has
five or six stacks. The top keeps 1.x's grid: TopMetal2 straps of
10 um over the whole die, TopMetal1 pairs in the centre column and Metal4
pairs in the die-edge strips, joined to the partitions' TopMetal1 pins by
TopVia2. Static IR drop is held to 2% in the partition and 1% in the top by
sign-off.

Clock tree
~~~~~~~~~~

In the partition the unit clock gates stand beside the clock pin at the
middle of the inner edge, as in 1.x. Each SRAM's clock comes from its gate
through a chain of repeaters, 250 um apart, to the front of its pin edge.
The chains to the egress SRAMs are about 800 um longer than those to the
ingress SRAMs, so the shorter chains are padded with delay cells until all
four arrive together; the registers' trees are then held back to arrive
1.0 ns after the SRAMs. In ``pair20_04`` the SRAMs have 6, 8, 4 and 9
repeaters and their registers arrive 1.06 to 1.17 ns later at the slow corner
(0.49 to 0.55 ns at the fast one), above the least advance of 0.73 ns.

At the top the clock pin stands at the foot of the column. A trunk of
repeaters runs up the column to the split at the die centre, level with the
middle of the four partition clock pins, and one buffer a partition drives
an equal branch of about 570 um to its pin. The top's own gates stand at the
split and are balanced to the partitions' leaves as in 1.x: in ``top20_04``
the partition pins see the clock at 1.003 ns, their leaf latency is 2.393 ns,
and the top's registers are brought to 3.395 ns.

Boundary budgets
~~~~~~~~~~~~~~~~

The partition's port delays, and so the top's shares, stay those of 1.x
("Boundary budgets" above). What changes is the wire between a partition pin
and the top's registers. Each ``hd_`` bit feeds the broadcast register of
every port it may win, and those registers spread along the column, so the
longest path runs from one partition's pin to the far end of the column.
With the raised capacitance a repeated Metal3 or Metal4 wire costs about
0.3 ns a millimetre at the slow corner (buffers every 500 um, 0.1 ns a
buffer, 0.04 ns of wire a segment), so the longest 2.0 wire of about 1.6 mm
takes some 0.5 ns of a top share of at least 4.2 ns. We measured the longest
distance per bus on both routed tops (``make boundary-wires``) and the
worst setup through each bus at the slow corner with the flow's extraction
(``make boundary-slack``, run ``top20_04``).

======== ============ ======================== ==========================
Bus      Partition    Longest pin-to-register  Worst setup at the top,
         share (ns)   distance, 1.2 / 2.0 (um) slow, 1.2 / 2.0 (ns)
======== ============ ======================== ==========================
``hd_``  2.02         1,589 / 1,527            +0.952 / +1.263
``gnt_`` 4.02         737 / 1,074              +3.600 / +3.059
``bc_``  2.02         976 / 1,319              +4.275 / +4.825
``cr_``  2.02         518 / 1,497              +6.309 / +5.335
``ev_``  2.02         1,727 / 1,105            +4.036 / +5.083
``cfg_`` 2.02         1,600 / 1,562            +4.019 / +4.892
======== ============ ======================== ==========================

Every bus keeps over 1.2 ns at the top, so the shares need no change. The
``hd_`` decision path gains 0.31 ns: the partitions' pins
now sit at mid-height of their inner edges, and the top's cells fill a
column 191 um wide rather than a 120 um column and a band.

Spare cells
~~~~~~~~~~~

Both levels carry release 1.1's groups (16 in the partition, 14 at the top,
the table in "Spare cells (release 1.1)"), placed in the flow after global
placement and settled by the legalizer, with the same ties and don't-touch
rules. In the partition five groups run along the middle of each band, and
two stand in each pin channel and in the inner column at a third and two
thirds of the strip's height. At the top two files of seven groups run up
the column at a quarter and three quarters of its width.

Speed grade 2.1: 130 MHz
------------------------

Release 2.1 runs release 2.0 at 130 MHz: ``clk_core`` is 7.69 ns in the
functional mode, with release 2.0's function (the 1.2 copy of the RTL and
bench, ``DESC_DEPTH`` 8), die, partition outline, partition and SRAM places,
pins and TopMetal2 straps, so that it drops into a chip floorplanned for 2.0.
What the specification counts in cycles stays in cycles, and what it gives in
absolute time stays as it is: the fabric clock (20 ns), the shift mode
(40 ns), every uncertainty, the PCS port budgets (3.4 ns, now 44% of the
period, ``rst_pcs_n`` included) and the AHB-Lite budgets (11 ns). It is a new
layout of both levels on 2.0's floorplan, not an ECO.

- Both configurations, ``signoff/rmh_port_pair_2_1.toml`` and
  ``signoff/rmh_top_2_1.toml``, include locked limits of their own names,
  which are 2.0's with ``clk_core`` at 7.69 ns in ``func``. Levels, clocks,
  modes and port names are 2.0's.
- A ``[frozen]`` table in each holds the ports, pins (shape and layer), pin
  order and outline against 2.0's final DEF, and at the top also the
  TopMetal2 straps. The floorplan figures compare every SRAM and partition
  place and orientation with 2.0's.
- Placement, the clock trees, routing and the partition's grid below its
  TopMetal1 supply pins are new. Both levels carry release 1.1's spare
  groups as in 2.0.
- The RTL is unchanged. No timing report showed a path that budgets,
  placement, repair or the clock tree could not close, so the stamp latency
  stays at 4 of its 5 cycles and the sequencer's decision takes one cycle.

Baseline
~~~~~~~~

We timed 2.0's signed-off layout of both levels at 7.69 ns with sign-off's
timing checks alone, 2.0's budgets and the raised rules: 2.0's constraints
with only the core period changed (``make baseline-2-1`` and ``make
baseline-2-1-classes``, run ``rmh_2_1_baseline_01``). The partition misses
setup by 0.281 ns at 18 endpoints and the top by 0.156 ns at one; hold does
not move (+0.027 ns in the partition, +0.098 ns at the top). Every 2.0 path
with less than 0.78 ns of slack at 8.47 ns, which is every path under zero at
7.69 ns, falls in one of these classes:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Class (slow corner, worst path)
     - Slack (ns)
     - Endpoints under 0
     - Cause and fix
   * - Partition: ``rst_core_n`` into the unit gates' enables (gating check)
     - -0.281
     - 5
     - Budget. The gates sit at the tree's root while the port delay counts
       from the leaves. Input delay 4.2 to 3.1 ns.
   * - Partition: ``rst_core_n`` into reset pins (recovery)
     - -0.043
     - 1
     - Budget, as above
   * - Partition: ``gnt_a`` into the head register
     - -0.149
     - 3
     - Budget. Input delay 4.2 to 3.2 ns.
   * - Partition: ``bc_valid`` into the egress input register
     - -0.147
     - 2
     - Budget. Input delay 6.2 to 4.0 ns.
   * - Partition: ``bc_data`` into the egress input register
     - -0.074
     - 2
     - Budget, as above
   * - Partition: ``bc_valid`` into the egress input gate's enable
     - -0.025
     - 2
     - Budget, as above
   * - Partition: ``ev_`` outputs
     - -0.168
     - 2
     - Budget. Output delay 6.2 to 4.0 ns.
   * - Partition: framer buffer read into its CRC
     - -0.006
     - 1
     - Setup repair at 7.69 ns
   * - Top: fabric-to-core crossing into ``reply_value``
     - -0.156
     - 1
     - Repair against the bound of one core period, which follows the
       period, and the slew limit below
   * - Top: ``hd_`` valid flags into the broadcast register
     - +0.010
     - 0
     - Repair at 7.69 ns and the slew limit, before ``hd_`` is split again
   * - Top: ``txN_ready`` into the partitions
     - +0.145
     - 0
     - Repair at 7.69 ns
   * - Top: statistics counters
     - +0.148
     - 0
     - Repair at 7.69 ns

The SRAM read path (+0.724 ns) and the SRAM inputs (+2.729 ns) keep their
margin at 7.69 ns.

Boundary budgets at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between a partition and the top now gets 7.44 ns (7.69 ns less
0.25 ns setup uncertainty). Most of the partition's classes above fail on
the budget, not on the wire: the shares were set at 8.47 ns, while the top
uses far less than its share of ``rst_core_n``, ``gnt_``, ``bc_`` and
``cfg_``. We split each bus again from the delays measured on 2.0 at
7.69 ns. For an input, the top's use is the latest arrival at a partition pin
after the top's mean register clock, read at the top
(``checks/layout/boundary_budget.tcl``). For an output it is what the worst
path through the bus leaves of the 7.44 ns after the partition's own need.
The partition's need is the 7.44 ns less the port delay and the slack of its
worst path through the bus in its own timing. The new port delay is the
top's share, and every share is at least 40% of the period (3.08 ns), which
the locked limits require of every port delay.

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 12 12 12 15 15

   * - Bus
     - Dir
     - Top's use, 2.0 (ns)
     - Partition's need, 2.0 (ns)
     - Port delay, 2.0 / 2.1 (ns)
     - Partition share, 2.1 (ns)
     - Top margin, 2.0 / 2.1 (ns)
     - Partition margin, 2.0 / 2.1 (ns)
   * - ``hd_``
     - out
     - 6.32
     - 1.11
     - 6.2 / 5.6
     - 1.84
     - -0.72 / +0.43
     - +0.73 / +0.76
   * - ``cr_``
     - out
     - 1.88
     - 1.22
     - 6.2 / 4.0
     - 3.44
     - +2.12 / +2.51
     - +2.22 / +1.98
   * - ``ev_``
     - out
     - 1.99
     - 1.41
     - 6.2 / 4.0
     - 3.44
     - +2.01 / +2.70
     - +2.03 / +1.85
   * - ``gnt_``
     - in
     - 2.06
     - 3.39
     - 4.2 / 3.2
     - 4.24
     - +1.14 / +1.23
     - +0.85 / +0.86
   * - ``bc_``
     - in
     - 2.31
     - 1.39
     - 6.2 / 4.0
     - 3.44
     - +1.69 / +2.00
     - +2.05 / +1.66
   * - ``cfg_``
     - in
     - 2.90
     - 0.95
     - 6.2 / 4.4
     - 3.04
     - +1.50 / +1.81
     - +2.09 / +1.66
   * - ``rst_core_n``
     - in
     - 2.42
     - 3.52
     - 4.2 / 3.1
     - 4.34
     - +0.68 / +0.42
     - +0.82 / +0.85
   * - ``scan_en``
     - in
     - held at 0
     - held at 0
     - 4.2 / 4.2
     - 3.24
     - held at 0 in ``func``
     - held at 0 in ``func``

The margins of 2.0 are computed against the new port delays, so they show
what the split leaves before any new layout. ``hd_`` could not be split
from 2.0's delays: the top's side of ``hd_a_valid`` into the broadcast
register used 6.32 ns and the partition's worst ``hd_`` pin 1.11 ns, 7.43 ns
of 7.44 ns. Its last stages were drive-1 and drive-2 buffers, one
``sg13g2_buf_2`` driving 358 fF with a 1.3 ns slew at
``u_sequencer.bc_data[57]``, which also raised that register's setup time to
0.61 ns. The top is repaired at 7.69 ns with the slew limit below, which brings its
side of ``hd_`` to 5.18 ns (flat slack +1.182 ns through the bus, run
``top21_05``), and only then is ``hd_`` split at 5.6 ns. The valid flags and
the data keep one budget, because the repaired top meets it. The margins of
2.1 are read from the 2.1 sign-off runs in the same way
(``make boundary-budget-2-1`` and ``make compare-2-1``). The PCS ports keep the
partition's 3.6 ns (the top's 3.4 ns and 0.2 ns for its port buffer), which
leaves the partition 3.84 ns, and ``rst_pcs_n`` gets a fixed 3.4 ns output
delay like the other PCS outputs instead of 40% of the period, which would be
3.08 ns at 7.69 ns. ``scan_en`` is held at 0 in the functional mode and at 1 in shift mode, so
its delay is a formality in sign-off. The flow times its change against
``clk_core``, and against ``clk_fabric`` it is timed nowhere: launched at a
fabric edge it misses hold into the fabric side's flops by 0.32 ns in 2.1
and 0.63 ns in 2.0 at the slow corner (``make scan-enable-fabric``), which
the tester's timing must cover. Every other port has 40% of 40 ns in shift
mode.
Flat timing across the hierarchy (``check-flat-timing``) checks every sum.

Slew and fanout
~~~~~~~~~~~~~~~

Repairs at both levels aim at a slew of at most 0.75 ns on every net at the
slow corner, about a tenth of the period, and a fanout of at most 8, the
kit's Liberty limit. Both levels' SDCs set them in every mode
(``set_max_transition``, ``set_max_fanout``), and sign-off's ``electrical``
check holds the final layout to them (``max_slew_ns`` and ``max_fanout``
under ``[timing]``). The standard cells' Liberty limits allow several
nanoseconds (2.5 ns on the top's worst pin in 2.0), so 2.0's repairs
stopped once the period was met and left slews of 1.1 to 1.3 ns on the
decision and read-back paths. The SRAM pins keep their own, tighter Liberty
limit (0.595 ns at the slow corner), which governs them below the 0.75 ns. The flow's estimate read
0.75 ns where sign-off's extraction read up to 0.88 ns on the top's long
column wires and 0.83 ns in the partition, so both flows repair with a slew
margin of 20% (``SLEW_MARGIN``), that is to 0.6 ns, and design repair runs
once more after timing repair at global route. A drive-1 cell reaches
0.75 ns on about 450 um of wire at the slow corner with the raised rules,
and the estimate at global route can read half the extracted slew on such
a net (0.36 against 0.81 ns on a hold delay cell that drove 516 um), so
before detailed routing no drive-1 cell is left on a net longer than 350 um:
a buffer is sized up to ``sg13g2_buf_2``, and a delay cell, which must keep
its delay, gets such a buffer behind it. The worst slew in the signed-off
partition is 0.50 ns at the slow corner, and at the top 0.58 ns.

Hold in both modes
~~~~~~~~~~~~~~~~~~

2.0's closest figure was the partition's shift-mode hold, +0.027 ns at the
fast corner, on ``cfg_`` inputs into the threshold registers: the shift mode
lets every input arrive with the clock edge, while the functional mode's
``bc_``, ``cfg_``, ``gnt_``, ``rst_core_n`` and ``scan_en`` arrive 0.1 ns
after it, and the flow repaired the functional mode only, with a 0.15 ns
margin to cover the difference. In 2.1 the flow's constraints, which already
leave ``scan_en`` free so that the shift paths are timed, also take the shift
mode's earliest arrival of 0 ns on every input. One hold repair then covers
the hold checks of both modes, since hold does not depend on the period and
the shift mode's other differences add no hold check: the clock gates are in
the clock path either way. At the top the resets are released from hold in
shift mode. In the partition the shift mode times the removal of
``rst_core_n`` from an arrival at the clock edge, which the flow's 0 ns
minimum on that input covers too (sign-off: +0.185 ns in shift mode and
+0.285 ns in the functional mode at the fast corner). The repair margin is
0.1 ns. At the top every input already has a minimum delay of 0 ns in both
modes.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead of the SRAM clocks over their registers is bounded below by hold at
the SRAM inputs, which does not depend on the period: 0.73 ns at the slow
corner ("SRAM clock advance"). The read path bounds it below too. The read
register captures at the next edge plus the lead, after the SRAM's 6.62 ns
clock to output, the register's 0.34 ns setup, 0.25 ns of uncertainty, 5%
derate on the 6.62 ns and about 0.2 ns of wire and logic. That needs
6.62 + 0.34 + 0.25 + 0.33 + 0.2 - 7.69 = 0.05 ns of lead at 7.69 ns, and
about 0.3 ns once the 5% derates on the two clock branches (some 2.4 ns
each) are counted, against none at 8.47 ns, so hold still binds. Above, the lead costs the SRAM
inputs setup: at a lead of 1.0 ns the enables keep 7.69 - 1.0 - 0.45 - 0.25
= 6.0 ns for their logic. We keep the planned 1.0 ns. At the tree stage of
``pair21_11`` the SRAMs lead their registers by 1.10 to 1.15 ns at the slow
corner and 0.50 to 0.56 ns at the fast one. The routed layout keeps somewhat
less, and sign-off times hold at the SRAM pins with the derates at every
corner. The read path keeps +1.014 ns of setup slack and the SRAM inputs
+3.641 ns.

Crossings
~~~~~~~~~

The holding-register crossings keep a bound of one core period, now
7.69 ns, in both modes (``set_max_delay 7.69 -ignore_clock_latency`` with
``set_false_path -hold``). The request is synchronized in two cycles of the
receiving clock, so a holding register that settles within one core period
is stable before the receiving side captures it. The read-back path from the
fabric side's holding registers into ``reply_value`` missed the bound by
0.156 ns through drive-1 cells with 1.2 to 1.3 ns slews. It is repaired, not
loosened, and keeps +0.693 ns in 2.1.

Global routing of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The congestion report's total counts tracks over the adjusted capacity, not
edges: 2.0's 313 was the router's overflow of 313 tracks on 281 gcell edges
after its main route, and 106 edges over by 139 tracks were left after the
repairs, all with free tracks, so detailed routing closed. They were not at
the SRAMs. They lay at the two ends of the west column, where the framers'
CRC logic crowds beside the PCS pins, and in the middle of the east column,
in front of the top-side pins. There every rail's stack up to a TopMetal1
strap was as wide as the strap and took 4 um of Metal2 and Metal4 at every
rail, and 2.0 had halved the strap pitch to 37.8 um (review finding E3),
which doubled those strips. In 2.1 the rail-to-strap stacks are one cut
wide, and the global placer sees a density cap of 50% at the ends of the
west column (150 um) and in the middle of the east column (240 um), which
it fills to about a third. The caps are removed again before legalization,
since the detailed placer would clear a capped area entirely. The straps and
their place are 2.0's. Stacks two cuts wide without the caps left 31 tracks
over, and with caps of 60% one edge stayed one track over. With both fixes
the main route ends with no track over capacity and the repairs leave none
(runs ``pair21_04`` to ``pair21_11``). One cut a stack raises the
partition's static drop from 0.06% to 0.42%, against its 2%.

Figures counted in time
~~~~~~~~~~~~~~~~~~~~~~~

The figures of the base plan that follow from the core period change as
follows at 7.69 ns. None of them changes an outcome.

- Register crossings: the request passes the core's synchronizer in 15.4
  to 23.1 ns and the core acknowledges within 7.7 ns. An access takes up to
  six fabric cycles, seven back to back, of which the runs on the RTL show
  six ("Register crossings").
- Resets: the fabric side samples a core reset 15 ns, shows it 23 ns and
  has abandoned a transfer 31 ns after assertion (17, 25 and 34 ns at
  8.47 ns), and the minimum reset of 100 ns is 13 core cycles.
- The sequencer's wake term ("Clock gates of the top") has 5.60 ns at a
  register (7.44 ns less the partition's 1.84 ns share of ``hd_``) and about
  3.6 ns for wire and logic. Its gate check keeps +1.692 ns in
  ``rmh_top_2_1_01`` (+2.163 ns in the baseline, ``make compare-2-1``).
- The STALLS counter wraps after 33.0 s of continuous stall instead of
  36.4 s.

Power
~~~~~

Dynamic power follows the clock, so we planned full load and idle to rise
alike by about 10% (8.47 / 7.69), with the idle ratio and the IR figures
near 2.0's. Sign-off's workload power is 35.43 mW a partition (2.0:
32.53 mW, +8.9%) and 149.82 mW at the top with its SRAM-bearing partitions
as views (2.0: 137.43 mW, +9.0%). The whole design's standard cells draw
78.138 mW at full load (2.0: 71.345 mW, +9.5%) and 6.625 mW idle (2.0:
6.795 mW), 8.5% of full load. The idle figure falls rather than rising,
because the clock cells draw 4.58 mW at idle against 4.80 mW in 2.0, that is
35.2 pJ a core cycle against 40.7 pJ. Each partition idles at 1.26 mW
against 1.30 mW and the top's own cells at 1.60 against 1.59 mW. We have
not traced which tree stages account for the difference. The bar of 14% is
met either way. The static drop is 0.42% in the partition
(one-cut stacks, above) and 0.19% at the top, against 2% and 1%.

Results
~~~~~~~

Both levels are signed off at 7.69 ns: ``SIGNOFF PASS rmh_port_pair_2_1: 31
passed`` and ``SIGNOFF PASS rmh_top_2_1: 33 passed`` (faults 17 of 17),
recorded with ``--record``, and every own check of 2.1 passes (``make
signoff-checks-2-1``, 22 checks). runs/rmh_2_1_layout_01.rst has the runs
and the full table of 2.0 against 2.1.

============================================ ====================== ======================
Figure (slow corner unless named)            2.0 at 8.47 ns         2.1 at 7.69 ns
============================================ ====================== ======================
Partition setup, func                        +0.499 ns              +0.452 ns
Partition hold, func / shift, fast           +0.096 / +0.027 ns     +0.094 / +0.094 ns
Top setup, func                              +0.624 ns              +0.494 ns
Top hold, func, fast                         +0.098 ns              +0.106 ns
Flat timing, whole design, setup / hold      +0.624 / +0.086 ns     +0.540 / +0.094 ns
Partition cells, area                        14,869, 315,499 um2    15,797, 324,077 um2
Top's own cells, area                        12,631, 259,760 um2    13,453, 268,205 um2
Worst slew at the top                        1.80 ns                0.58 ns
Partition global route, tracks over          313 (139 after         0 (0 after repairs)
capacity                                     repairs)
Idle power, whole design                     9.5%                   8.5%
Static IR drop, partition / top              0.06% / 0.10%          0.42% / 0.19%
Stamp to write                               4 cycles               4 cycles
============================================ ====================== ======================

The slews are sign-off's ``electrical`` figures, 2.0's against the
Liberty's limits and 2.1's against 0.75 ns.

Power recovery 2.2
------------------

Release 2.2 is release 2.1 with less power: the same function (the 1.2 copy
of the RTL and bench, ``DESC_DEPTH`` 8), clocks (``clk_core`` 7.69 ns in
``func``), die, partition outline, partition and SRAM places, pins and
TopMetal2 straps, so that it drops into a chip floorplanned for 2.0 or 2.1.
The housing has no fan and the hub spends most of its time either idle or at
full load, so both figures count. It is a new layout of both levels on 2.0's
floorplan. Every target of 2.1 holds at every mode and corner, except the
partition's starting utilization (below).

- ``signoff/rmh_port_pair_2_2.toml`` and ``signoff/rmh_top_2_2.toml``
  include locked limits of their own names, which are 2.1's. Levels, clocks,
  modes, port names, budgets, slew and fanout are 2.1's, and the constraints
  of ``constraints/release_2_2`` are 2.1's but for the scan enable at the
  top (below).
- A ``[frozen]`` table in each holds the ports, pins, pin order and outline
  against 2.0's final DEF, and at the top the TopMetal2 straps. The macro
  places are compared with 2.0's. Both levels carry release 1.1's spare
  groups.
- The RTL is unchanged. No power report named a line of RTL whose change
  would save more than the gates below, so no 2.2 patch exists.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We broke 2.1's signed-off layouts down by group, unit, clock branch and
enable bank before any change (``make baseline-power-2-2``, run
``rmh_2_2_baseline_01``), on sign-off's workload and in the full-load and
idle windows of the idle-power check. Each figure there is within 1% of its
source.

======================== ================= ================= =============
mW, typical corner       Sign-off workload Full load         Idle
======================== ================= ================= =============
Partition clock tree     5.559             6.160             0.880
Partition flops          11.877            8.808             0.204
Partition logic          2.581             2.715             0.167
Partition SRAMs          15.405            20.107            0.000
Top's own cells          8.105             7.390             1.605
Whole design, cells      n/a               78.138            6.625
======================== ================= ================= =============

- The partition holds 1,986 hold multiplexers in 55 banks, 48 of them of
  eight bits or more with 1,970 flops. Those flops draw 5.42 mW at full load
  and load on 9.4% of edges, weighted by width. Most of their power is clock
  pin power: the fifteen 64-bit descriptor banks of the two ingress units
  load on about one edge in a thousand and still draw 0.18 mW each. The
  framers' 32-bit output banks load on 95% of edges.
- The tree's 83 delay-chain cells (67 ``buf_8``, 16 ``dlygate4sd3_1``) let
  the SRAM clocks lead their registers. 58 of them stood in front of nine of
  the thirteen gates, on the ungated clock, and drew 0.607 of the
  partition's 0.880 mW idle clock power. The leaf drivers drew 2.56 mW at
  full load.
- The top's own banks are its configuration registers (532 bits, behind the
  capture and transfer gates already, 0.006 mW) and the sequencer's 74 bits
  (0.21 mW).

Register-level clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gives every set of at least eight registers that loads on one
enable a latch gate of its own (``sg13g2_slgcp_1``, named ``clockgate$_N``)
below the unit gate, and drops the hold multiplexers (``set_clock_gating
-min_bits 8`` in the synthesis script, with the cell named in the flow). A
gate drives at most eight flops, the Liberty fanout limit, so it needs no
tree of its own. The partition gets 278 gates for 2,170 bits: 88 in each
ingress unit, 26 in each checker and 25 in each framer. 138 bits in sets
under eight bits keep their multiplexers, and no enable was late. 171
``mux2`` cells remain of 2,156. At the top synthesis gates only the AHB-Lite
slave's held request (``held_addr``, ``held_size``, ``held_valid``,
``held_write``: 3 gates for 17 bits on ``clk_fabric``, behind the fabric
free gate, enabled by ``ahb_hready``). It reported no other candidate bank
there, and we did not trace why it passed over the configuration and
sequencer banks. In 2.1 those drew 0.25 mW at full load, which bounds what
is lost.

- Test enable. Synthesis ties the gates' test pin low. The flow connects each
  one to ``scan_en`` right after the floorplan, before the scan swap, and
  removes the tie cell left without a load
  (``flow/rmh_port_pair_2_2/bank_gate_test_pins.tcl``, at both levels). In
  shift every gate is open, so the chains keep their lengths: gating adds
  no flop.
- Reset. A gate opens exactly when its bank loads. Every bank's flops with a
  reset take it asynchronously, with or without a clock, and the unit gates
  above them open in reset as since 1.1. A gate that synthesis adds has no
  reset term of its own to get, unlike a gate written in the RTL (review
  finding P3). The RTL is 2.1's, so the random starts are 2.1's; the gate
  level is covered by the reset check on both routed netlists.
- Proof. The placed netlist is proven equal to the RTL with ``scan_en`` at 0
  (``make equiv-pair-2-2``), and sign-off's ``equiv`` and ``rtl`` checks
  follow the gates unaided.
- Cost. The gates' clock pins replace the flops' on the gated branches.
  The framers' output banks (``tx_data``, 4 of a framer's 25 gates) load on
  95% of edges, so their gates save little. The framers' buffer entries take
  16 gates, the CRC 4 and the word count with the buffer's read pointer 1.

Delay chains and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are the lever on idle power. In 2.2 every gate gets its delay
stages behind it, as the SRAM gates had them in 2.1, so a chain is quiet
while its gate is shut. The gate's enable is then timed against a clock
that is earlier than its registers' by the stages' delay. The checkers'
input gates take their enables straight from the ``*_rx_valid`` ports,
whose budget of 3.6 ns leaves room for that. The
gates' terms from ``rst_core_n`` and ``bc_valid`` bind instead. A unit gate
stands beside the clock pin and is clocked at about 0.07 ns, while the port
budgets count from the registers' mean arrival, 2.54 ns at the slow corner.
``rst_core_n``'s 3.1 ns then lands at 5.64 ns, and the gate needs its enable
by 7.69 + 0.07 - 0.25 - 0.22 = 7.28 ns, which leaves 1.64 ns for the
partition's side, against 4.1 ns in 2.1. The worst such path uses 1.49 ns
(``u_a_framer.u_unit_gate``, +0.145 ns, the partition's worst setup), and
``bc_valid`` into the egress input gates keeps +0.247 ns. With the test
pins free, ``scan_en`` reaches the checkers' input gates with +0.07 ns in
the flow's timing. Sign-off holds it constant, and its own 4.2 ns budget
was set before the chains moved. The tree
stage reads the registers' mean arrival through the bank gates, and the SDC
is read once more after the stages, so that the port budgets count from the
tree as built. The free gate, which is always open, keeps its chain.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead is bounded as in 2.1: at least 0.73 ns at the slow corner for hold
at the SRAM inputs, about 0.3 ns for the read path, and 1.0 ns planned. The
SRAMs are clocked by their units' gates as before, through repeater chains
built by 2.1's rules, which came out with 17 cells against 2.1's 25 (4 to 5
repeaters a SRAM and two pads). The bank gates add their own delay to the
registers' side, which widens the lead of the registers behind them. At the
tree stage the SRAMs lead their registers by 1.035 to 1.145 ns at the slow
corner and 0.46 to 0.53 ns at the fast one. On the routed layout the
earliest registers, ``u_a_egress.write_data``, lead by 0.947 ns at the slow
corner and 0.395 ns at the fast one, and hold at that SRAM's data inputs
keeps +0.062 ns at the fast corner in sign-off (2.1: +0.14 ns), against the
+0.05 ns of the margins.

Scan enable against the fabric clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester may change ``scan_en`` at an edge of either clock. In 2.2 the
flow's constraints, which leave ``scan_en`` free, time its paths against the
clock of the flops they reach, and neither falls under the crossing bound of
7.69 ns (``set_false_path -from`` one clock ``-through scan_en -to`` the
other). The fabric clock's delays count from its edge at the pin, as the
tester gives it, not from the tree's mean arrival as the port budgets do.
The functional mode holds ``scan_en`` at 0 and the shift mode at 1, so
sign-off times neither change, and these lines stand only with the test pins
free. The top flow then repairs hold at a clk_fabric edge into the fabric
side's flops without 2.1's setup bound on that branch (+0.23 ns of setup
there in 2.1's top flow, review finding P2). ``make scan-enable-fabric-2-2``
reads the hold on sign-off's shift-mode layout: +0.602 ns at the slow corner
and +0.179 ns at the fast one (2.1: -0.322 and -0.165 ns). A change at one
clock's edge is not timed into the other clock's flops, so the tester keeps
both clocks' edges together at the pins (integration notes, "Changes in release 2.2").

Sizing down
~~~~~~~~~~~

We tried sizing down at global route, after the timing repair (run
``pair22_05``: ``repair_timing -recover_power 100`` with 0.1 ns of setup
kept, ahead of 2.1's weak-driver rule and design repair). It resized 509
cells (464 down) and took 100 buffers out, for 0.2 mW of 51.2 mW in the
flow's estimate at the slow corner (0.4%), and the partition's setup at
global route fell from +0.114 to +0.022 ns. The logic is 2.7 mW of the
partition's full load, so we left it out. 2.1's rules stand: no drive-1
cell on a net over 350 um, and a slew margin of 20%.

Utilization
~~~~~~~~~~~

The outline is 2.0's, for the drop-in. It was sized for 52% with 2.0's
netlist, and 2.1's filled it to 51.9%. 2.2's synthesized partition has
201,783 um2 of cells (8,388) and 3,977 um2 of spares over 462,201 um2, which
is 44.5%. The floorplan figures miss their 52% +-2% on that one figure
(review finding P1), a listed miss that ``make
check-floorplan-figures-2-2-utilization`` holds to be the only one. A new
outline at 52% would be an area derivative of its own.

Targets
~~~~~~~

==================================== =====================================
Target                               Bar
==================================== =====================================
Full-load standard-cell power        at most 62.5 mW (80% of 2.1's
                                     78.14 mW), idle-power check
Idle standard-cell power             at most 6.63 mW and 14% of 2.2's own
                                     full load, idle-power check
Sign-off ``power_mw``                partition 35.43 mW, top 149.82 mW,
                                     as ``[[goal]]`` entries
Sign-off margins                     setup at least +0.10 ns, hold at
                                     least +0.05 ns, both levels
Everything else                      as 2.1
==================================== =====================================

The idle-power check prints both power bounds and fails on them
(``IDLE_POWER_BOUNDS``), and fails on 2.1's own windows.

Results
~~~~~~~

Both levels are signed off: ``SIGNOFF PASS rmh_port_pair_2_2: 31 passed``
and ``SIGNOFF PASS rmh_top_2_2: 33 passed`` (faults 17 of 17, the power
goals met), recorded with ``--record``, and 2.2's own checks pass (``make
signoff-checks-2-2``) with the utilization as the floorplan figures' one
listed miss. runs/rmh_2_2_layout_01.rst has the runs and the full table.

============================================ ====================== ======================
Figure (slow corner unless named)            2.1                    2.2
============================================ ====================== ======================
Standard cells, whole design, full load      78.14 mW               57.11 mW (73%)
Standard cells, whole design, idle           6.63 mW (8.5%)         5.00 mW (8.8%)
A partition's cells, full load / idle        17.72 / 1.256 mW       12.48 / 0.838 mW
The top's own cells, full load / idle        7.39 / 1.605 mW        7.32 / 1.650 mW
Sign-off power, partition / top              35.43 / 149.82 mW      28.82 / 123.35 mW
Partition setup / hold (fast), func          +0.452 / +0.094 ns     +0.145 / +0.056 ns
Top setup / hold (fast), func                +0.494 / +0.106 ns     +0.520 / +0.098 ns
Flat timing, whole design, setup / hold      +0.540 / +0.094 ns     +0.509 / +0.061 ns
Partition cells, hold buffers, clock gates   15,797, 598, 13        13,504, 711, 291
Partition standard-cell area                 324,077 um2            293,980 um2
Starting utilization, partition              51.9%                  44.5%
Static IR drop, partition / top              0.42% / 0.19%          0.46% / 0.15%
============================================ ====================== ======================

The partition's setup margin is now its unit gates' enables (above), and its
hold margin an input pin into the checker (``b_rx_data[29]``, +0.056 ns) and
the SRAM inputs (+0.062 ns). In flat timing the partition's hold reads
+0.045 ns at the fast corner, positive but under the +0.05 ns that the
margins set for sign-off's figures.

Area recovery 3.0
-----------------

Release 3.0 is release 2.2's design on a smaller die: the same function (the
1.2 copy of the RTL and bench, ``DESC_DEPTH`` 8), the same clock gates with
their delay stages behind them, and the same clocks (``clk_core`` 7.69 ns in
``func``). 2.2 fills 2.0's fixed outline to 44.5%, a listed miss. 3.0 sizes a
new partition outline at 52% starting utilization for the gated netlist and
builds a die from four such partitions and the top's centre column. The
outline and the pins change, so 3.0 is a new footprint and no drop-in for
2.x. Every other target of 2.2 holds at every mode and corner.

- ``signoff/rmh_port_pair_3_0.toml`` and ``signoff/rmh_top_3_0.toml``
  include locked limits of their own names, which are 2.2's. Levels, clocks,
  modes, port names, budgets, slew and fanout are 2.2's, and so are the
  constraints (``constraints/release_2_2``): no 3.0 timing report called for
  a new split.
- Neither configuration has a ``[frozen]`` table. The committed pin orders
  (``flow/rmh_port_pair_3_0/pin_order.csv``, ``flow/rmh_top_3_0/pin_order.csv``)
  are the footprint and are compared as ``[[rebuilt]]``. Both levels carry
  release 1.1's spare groups, counted in the utilization.
- The RTL is unchanged. The top's synthesis gates more banks than 2.2's
  (below), by a synthesis setting alone.

Partition outline
~~~~~~~~~~~~~~~~~

We count the starting utilization as in 2.0 and 2.2: synthesized
standard-cell area with plain flops, plus the spare cells, over the core
outside the SRAMs and their halos. The 3.0 synthesis equals 2.2's byte for
byte.

================================== ====================== ==============================
Figure                             Value                  Source
================================== ====================== ==============================
Synthesized standard-cell area     201,783 um2 (8,388)    3.0 synthesis
Spare cells, 16 groups             3,977 um2 (256)        as 1.1
Core outside SRAMs at 52%          395,692 um2            (201,783 + 3,977) / 0.52
SRAMs and halos                    694,167 um2            as 2.0, the strip unchanged
Core area needed                   1,089,859 um2
Pin channels                       2 x 83.20 um           100 less 16.80, 43.6 um of logic
                                                          between the 20 um pin halos
                                                          once the SRAMs sit on sites
Core width                         1,220.16 um            2.0's 1,253.76 less 2 x 16.80,
                                                          2,542 sites
Core height                        892.08 um, 236 rows    1,089,859 / 1,220.16 = 893.2,
                                                          down to whole rows
Core outside SRAMs and halos       394,313 um2            1,088,480 less 694,167
Starting utilization               52.2%                  205,760 / 394,313
Partition outline                  1,229.76 x 899.64 um   margins 4.80 and 3.78 um
Outline area                       1,106,341 um2          5.8% under 2.0's 1,174,774
Aspect                             1.37:1
================================== ====================== ==============================

The narrowing comes out of the two pin channels and not out of the inner
column or the SRAM halos (review finding A1). The inner column keeps 2.0's
108.56 um in front of the 164 top-side pins, where 2.0's global route was
over capacity and 2.1 needed its 50% density cap. 237 rows would give 51.6%,
and 236 were taken as the nearer figure. The strip stands on the row nearest
the core's mid-height (y 105.84 to 791.33 um), which leaves bands of
94.53 um north and 92.06 um south (2.2: 109.65 and 107.18 um). Routed,
2.2's cells (293,980 um2) would fill 74.6% of the new area outside the
strip (review finding A2),
so the floorplan was placed and globally routed before any pin order was
committed.

Trial floorplan
~~~~~~~~~~~~~~~

The 3.0 netlist was placed, given its tree and globally routed on the 52%
outline with 2.2's settings, then with one fix a trial (runs/rmh_3_0_trial_01.rst).

======== ============================================ ========================= ===============
Trial    Change                                       Global route over         Fullest spot
                                                      capacity
======== ============================================ ========================= ===============
1        2.2's settings                               1 Metal2 edge, last gcell 81%
                                                      column in front of the
                                                      top-side pins beside
                                                      ``clk_core``
2        no cells in the 8.16 um of core along the    1 Metal3 edge, 44 um in,  87%
         east edge over the pin span                  on the delay stages' nets
3        each further delay stage 40 um on from its   none                      86%
         gate towards the gate's loads
======== ============================================ ========================= ===============

Both trial edges came from the unit gates' delay stages, which 2.2 places at
their gates beside ``clk_core``. In 3.0 each further stage stands 40 um on
from the gate towards the centre of the gate's first loads
(``CLOCK_DELAY_STEP``), and the pin-edge keep-out stays, so that the Metal2
tracks of the last gcell column serve the pin wires. Density caps, the
bands and the channels were left as in 2.1. Placement density at trial 3
was 77.6% and 76.7% in the north and south bands, 64% in the outer column,
82% and 84% in the pin channels and 67% in the inner column, with the
densest 40 um bin at 97%.

Pins
~~~~

The PCS pins stay on the west edge in port order from north, port ``a``'s
71 over the north half and port ``b``'s 71 over the south half, about
6.2 um apart. The 164 other signal pins stay on the east edge, six Metal3
tracks (2.52 um) apart, from 241.92 to 657.72 um, centred on mid-height.

Die
~~~

The die keeps 2.0's arrangement: ``u_pair0`` (north-west) and ``u_pair1``
(south-west) R0, ``u_pair2`` and ``u_pair3`` their MY images on the east,
the top's cells in the centre column and its AHB-Lite, clock, reset and
scan pins at the column's foot on the south edge.

====================================== ================= =========================
Figure                                 Value             Source
====================================== ================= =========================
Top's synthesized standard-cell area   181,382 um2       3.0 synthesis, with the
                                       (9,345)           gating below
Top's spare cells, 14 groups           3,683 um2         2.0's groups, 1.1's
                                                         rules
Centre column                          198.24 um         (181,382 + 3,683) /
                                                         0.52 = 355,894 um2 of
                                                         rows, 1,796.7 um tall
Column rows                            356,169 um2
Starting utilization of the column     52.0%
Die-edge strips, west and east         9.60 um           20 sites, PCS pins
                                                         9.60 um from the edge
Plain channel, north to south          20.16 um
Strips along the north and south       9.24, 12.18 um    plain
Die                                    2,676.96 x        4,927,909 um2, 5.3%
                                       1,840.86 um       under 2.x's 5,205,717
Aspect                                 1.454             1.2 to 1.5
====================================== ================= =========================

Rows cover 97.6% of the column's height, so the column comes out about
2.5% wider than the die height alone would give (review finding A5). The
first sizing, 202.56 um, took 2.2's top netlist of 185,443 um2. With the
gating below the netlist is 2.2% smaller, and the column was sized again.
The strips of 20 sites bring the partitions' PCS pins within the plan's
10 um of the die edge, where every 1.x and 2.x release has 10.08 um
(review finding A6).

In 2.x the top's global route cut Metal2 and Metal3 everywhere outside the
centre column. In the 9.60 um strips that left too few Metal2 tracks beside
the east partitions' PCS pins, and the first top trial overflowed 27 gcell
edges along the east strip. In 3.0 the strips and the 10 um of each
partition along its outer edge are left uncut, as the column is
(``TOP_EDGE_STRIPS_UNCUT``). The global route then had no edge over
capacity, with its fullest spot in the column at 115% of what detailed
routing can fill, and routed with no violation.

Power grid
~~~~~~~~~~

The partition keeps 2.0's Metal1 rails, its TopMetal1 straps every 37.8 um
in a pattern symmetric about the core's centre line, the one-cut stacks of
2.1 and the Metal4 to TopMetal1 stacks onto the SRAM supply pins, on the new
height (32 strap pitches across 1,220.16 um). The top lays its TopMetal1
pairs with one up the middle of the column and its TopMetal2 straps, 10 um
wide and 10 um apart at a 100 um pitch, over the new die, with the Metal4
pairs in the die-edge strips. TM2.bR spacing, IR drop and the grid's
current density at full load are checked on the 3.0 layouts.

Clock trees and the SRAM lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built by 2.2's rules at both levels, with these changes.

- Partition. The tree builder chose inverter pairs on the denser core. The
  tree keeps to the buffers that it chose for 2.2 (``CTS_BUF_LIST``). The
  routed partition with the inverter pairs failed sign-off's gate-level
  ``idle_spells`` run from every start, on the sequencer's credit assertion.
  That was traced to the bench's scan episode, not to the tree: the
  sequencer's RTL assertions stay armed while the partition's chains shift,
  and whether one fires depends on the chain order, which placement sets
  (review finding R5). The delay stages stand 40 um
  apart (above). The SRAM repeater chains and the delay stages pad with
  ``sg13g2_dlygate4sd2_1`` where 0.45 to 0.75 ns is missing; with buffers
  alone the ingress chains took five pads each and sign-off's power rose
  0.13 mW over 2.2's.
- Top. The delay stages that hold the top's registers back to the
  partitions' leaf latency stand behind the top's gates, as in the
  partition (``TOP_STAGES_BEHIND_GATES``), so that they are quiet while a
  gate is shut. Each gate's enable is then timed against a clock earlier by
  the stages' delay. The registers whose mean arrival the stages set are
  every flop below the gate, those behind its bank gates included: the
  count follows clock buffers, inverters and each bank gate's ``GCLK``
  (``TOP_BALANCE_THROUGH_GATES``), and ``4_clock_balance.rpt`` lists each
  register clock pin counted.

The SRAM lead is bounded as in 2.1 and 2.2: at least 0.73 ns at the slow
corner, for hold at the SRAM inputs, and 1.0 ns planned. At the tree stage
the SRAMs lead their registers by 1.043 to 1.107 ns at the slow corner and
0.462 to 0.496 ns at the fast one.

Top gating
~~~~~~~~~~

Synthesis passed over the top's configuration and sequencer banks in 2.2
because of the reset's constraints, not the RTL. Clock-gate inference keeps
the multiplexer of an enable that reads a register whose asynchronous reset
is not timed to the enable's clock. Every register behind those enables is
reset through ``rmh_reset_sync``, and the constraints bound ``rst_core_n``
with ``set_max_delay -ignore_clock_latency``, an exception, so inference
took the core reset as untimed and counted the banks nowhere: 2.2's
synthesis report gave 3 gates for 17 bits and no bank left for its enable
(tools/README.rst, "Log excerpts").

For 3.0, synthesis times ``rst_core_n`` as an input of ``clk_core`` while it
infers gates, and layout keeps the constraints' bound. The statistics
counters, which load on almost every edge behind their unit gate, are kept
out of inference: with them in, it gave 105 gates for 823 bits and more
area than it saved. Synthesis then gates 37 banks of 279 bits at the top
(2.2: 3 of 17), the core side's reply bank (169 bits) and the sequencer's
chosen-packet, stamp and sequence banks (93 bits) among them, and the top's
area falls 2.2%.

137 bits keep their multiplexers, which the synthesis report counts as
banks with a late or untimed enable: the core side's live configuration, whose enable
reads ``hold_write`` from the fabric side, and the fabric side's holding
and copy registers, whose reset and enable come across the crossing. Gating
them needs an RTL change. A trial patch that gave the live configuration and
the holding register gates of their own passed the bench and equivalence,
but one that also gated the copy bank differed from the RTL where a reset
release met a clock edge. We left the RTL unchanged: the configuration's 532
bits, these among them, drew 0.006 mW in 2.1's breakdown.

The gates' test pins join ``scan_en`` after the floorplan, as in 2.2. The
placed netlist is proven equal to the RTL, and sign-off's ``equiv`` and
``rtl`` follow the gates.

Scan enable at the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester changes ``scan_en`` at an edge of either clock, with both
clocks' edges together at the pins. The top's constraints count its
``clk_core`` delays from the pin, as its ``clk_fabric`` delays are, and not
from the registers' mean arrival. The registers' clocks stand up to 3.6 ns
after the pin at the slow corner and 1.5 ns at the fast one, so ``scan_en``
must reach every flop and clock gate later than that and still settle
before the next edge. Read flat on both levels, a change carried by the
buffer tree alone misses hold by up to 2.43 ns at the slow corner and
1.05 ns at the fast one, with at least +3.59 ns of setup.

Five delay cells (``sg13g2_dlygate4sd3_1``, about 0.62 ns each at the slow
corner and 0.28 ns at the fast one) stand at the ``scan_en`` port ahead of
its tree (``TOP_SCAN_ENABLE_STAGES``), and the flow's hold repair adds the
rest where a partition's view asks for it. Four would leave the latest
registers short, and six left +0.04 ns of setup into a partition's unit
gate. The count is fixed in the configuration rather than searched, since
the estimate after the clock tree reads the ``scan_en`` tree before its
repair, 0.55 ns of hold worse than sign-off. The partition's budget for
``scan_en`` still counts from its mean arrival, which the top meets at
each partition pin. A change at the ``clk_core`` pin then keeps +0.452 ns
of hold at the fast corner and +0.128 ns of setup at the slow one, both
into the partitions (``make scan-enable-core-3-0``).

Margins
~~~~~~~

Setup must keep at least +0.10 ns and hold at least +0.05 ns at each level
in sign-off and in flat timing across the levels (review finding A4). Both
3.0 configurations hold the level's margins as goals. 2.2's partition read
+0.056 ns of hold at the level on a PCS input and +0.045 ns flat. In 3.0 the
partition's worst hold at the fast corner is +0.068 ns on an internal path
of the ingress unit (``prefetch_entry`` into ``word_threshold``), and the
PCS inputs stand above it. The flat check names its worst path: +0.058 ns
in the partition (shift mode, ``rst_core_n`` into ``word_threshold[2]``)
and +0.059 ns across the whole design, on the same partition path as at
the level (``u_pair3/u_a_ingress.prefetch_entry`` into
``word_threshold[8]``).

- Sign-off read the unit gates' enable from ``rst_core_n`` 0.17 ns worse
  than the flow (-0.061 ns in the first routed partition), because of the
  long wire from the egress unit to its gate beside ``clk_core``, so the
  partition's repairs keep 0.3 ns of setup in hand.
- At the top, the sequencer's gated banks stand two gates deep, and sign-off
  read their hold from the sequencer's grant at +0.0496 ns with the flow's
  0.05 ns of hold in hand, so the top's repairs keep 0.08 ns.
- With its stages behind the gate, the sequencer's unit gate is clocked
  about 2.7 ns before its registers at the slow corner. Its enable (the wake
  term) keeps +1.35 ns there, read on sign-off's layout and parasitics, and
  the top's other gates +1.74 to +1.95 ns.

Targets
~~~~~~~

==================================== =====================================
Target                               Bar
==================================== =====================================
Partition starting utilization       52% (floorplan figures, 50 to 54%)
Partition outline                    at most 1,113,000 um2 (``[[goal]]``)
Die                                  at most 4,975,000 um2 (``[[goal]]``),
                                     1.2:1 to 1.5:1, plain channels at
                                     most 30 um, PCS pins within 10 um of
                                     the die edge, the column at 52%
Full-load standard-cell power        at most 57.7 mW, idle-power check
Idle standard-cell power             at most 5.05 mW and 14% of full load
Sign-off ``power_mw``                partition 28.82 mW, top 123.35 mW
                                     (``[[goal]]``)
Sign-off margins                     setup at least +0.10 ns, hold at
                                     least +0.05 ns at each level
                                     (``[[goal]]``) and flat
``scan_en`` at a ``clk_fabric`` edge hold met
``scan_en`` at a ``clk_core`` edge   hold and setup into the flops and
                                     clock gates of both levels, with the
                                     margins above
Top's branch balance                 every register below a gate counted,
                                     no clock gate among them
Each reset alone, random starts      as the interface note's "Resets"
                                     gives, in each order
Everything else                      as 2.2
==================================== =====================================

The idle-power check fails on 2.1's own windows with these bounds.

Results
~~~~~~~

Both levels are signed off: ``SIGNOFF PASS rmh_port_pair_3_0: 31 passed``
and ``SIGNOFF PASS rmh_top_3_0: 33 passed`` (faults 17 of 17) with the
release bars, the top recorded with ``--record`` (32 passed) and the
partition's record kept, and 3.0's own checks pass (``make
signoff-checks-3-0``, all 33, the core reset alone on a bus never reset a
listed miss, the macro places not run since the footprint is new). The runs
are in runs/rmh_3_0_trial_01.rst, runs/rmh_3_0_layout_01.rst and, for the
top as it stands, runs/rmh_3_0_top_02.rst.

============================================ ====================== ======================
Figure (slow corner unless named)            2.2                    3.0
============================================ ====================== ======================
Partition outline                            1,263.36 x 929.88 um   1,229.76 x 899.64 um
Die                                          5,205,717 um2 (1.440)  4,927,909 um2 (1.454)
Starting utilization, partition / column     44.5% / 52.4%          52.2% / 52.0%
Standard cells, whole design, full load      57.11 mW               55.86 mW
Standard cells, whole design, idle           5.00 mW (8.8%)         4.28 mW (7.7%)
Sign-off power, partition / top              28.82 / 123.35 mW      28.68 / 121.98 mW
Partition setup / hold (fast), func          +0.145 / +0.056 ns     +0.316 / +0.068 ns
Top setup / hold (fast), func                +0.520 / +0.098 ns     +0.576 / +0.083 ns
Flat timing, partition, setup / hold         +0.219 / +0.045 ns     +0.303 / +0.058 ns
Flat timing, whole design, setup / hold      +0.509 / +0.061 ns     +0.446 / +0.059 ns
Partition cells, hold buffers                13,504, 711            13,705, 728
Top cells, hold buffers, clock gates         13,484, 310, 10        13,695, 422, 44
Routed SRAM lead, least, slow / fast         0.947 / 0.395 ns       0.954 / 0.420 ns
Hold into the SRAM pins, fast                +0.062 ns              +0.101 ns
Static IR drop, partition / top              0.46% / 0.15%          0.50% / 0.18%
Current density, worst ratio                 0.186 / 0.168          0.203 / 0.270
``scan_en`` hold at a ``clk_fabric`` edge    +0.179 ns (fast)       +1.100 ns (fast)
``scan_en`` at ``clk_core``, hold / setup    -0.987 / +3.375 ns     +0.452 / +0.128 ns
Top clock spread (``clock_skew_ns``)         0.120 ns               0.778 ns
============================================ ====================== ======================

The ``scan_en`` row gives hold at the fast corner and setup at the slow
one, for a change at the ``clk_core`` pin (2.2 read on its own layout). The
top's registers spread their clock arrivals over 0.78 ns at the slow corner
(2.2: 0.12 ns), because the gated banks stand a gate and a tree deeper than
their neighbours. The branch balance holds their mean, the gated banks'
flops included, at the partitions' pins plus the leaf latency. Sign-off's
port skew stays within its bounds
(0.09 ns on ``clk_core``), and the flat check holds the paths across.

Verification
------------

The sign-off bench (``tb/rmh_tb.sv``) drives the top only at its ports and
checks it against the reference model (``tb/rmh_ref_model.sv``), which counts
the statistics as the release under test does. It cannot show the top of a
32-bit counter: 2^32 events are out of reach in simulation, and the bench
may not reach inside the design.

Release 1.1's counter bench (``tb/rmh_counter_tb.sv``, ``make
check-counters``, on the patched copy only) therefore deposits values into
the counter registers of ``u_statistics`` through hierarchical references.
While the hub is quiet and away from a clock edge, it forces the whole
counter vector to its present value with one counter changed and releases
it at once, so the register keeps the value until its next event. A force
and release is used because the counters are written by an ``always_ff``,
which no other process may write. The RTL gains no port, register or test
hook. The events then come through the real path, as bad and good packets
from the PCS models, and every count is read over AHB-Lite:

- Both error counters of every port step from 0xFFFFFFFE to 0xFFFFFFFF on
  an event and stay there after two more, with each event seen at the
  counter.
- RX_GOOD and TX_SENT of every port read 0 one event after 0xFFFFFFFF, and
  STALLS reads the stalled cycles less one after a congestion from
  0xFFFFFFFF.
- A core reset clears the saturated counters and the others, and counting
  starts again from 0.

Two faults, ``tests/faults/error_counter_wraps.patch`` and
``tests/faults/good_counter_saturates.patch``, edit the release's patch and
must make this bench fail.

In release 1.1 the partition's unit gates also open while the synchronized
core reset is low, as the top's gates already do. From a two-state random
start whose synchronizer already holds the reset low, that reset never falls
in simulation, and a flop behind a closed gate then keeps its start value
through the whole reset, so that ``rxN_ready`` stays high in reset or a
framer sends words it never received. Silicon resets on the level and is not
affected, but every two-state simulation of the released RTL is: 15 of 300
random starts of the ``reset_core`` run fail in Verilator, and none with the
fix (run ``gate_held_open_01``).

Release 1.2's narrow reads are checked in the 1.2 copy of the sign-off bench,
made by the release's bench patch, which also gives the reference model the
size rule that predicts each transfer's response. Sign-off allows twelve bench
runs and release 1.1 uses all of them, so the ``ahb`` run (seed 7) goes on
into the ``narrow`` test (``+test=ahb,narrow``). The ``ahb`` test expects the
1.2 rule, and the ``narrow`` test adds:

- Reads of ENABLE, STATUS, every THRESH_N, RX_GOOD_N, RX_CRC_N, RX_LEN_N and
  TX_SENT_N, STALLS and SEQUENCE by byte, halfword and word at each of the
  four byte offsets, back to back. Each read must return the whole register
  or ERROR as the size rule says. The registers then hold fields in three
  bytes and counts on every port.
- Byte and halfword writes at every offset, and writes of sizes 3 to 7, to
  writable and read-only registers, and reads of sizes 3 to 7. All must get
  ERROR. Every register must read back unchanged, and again after a fabric
  reset alone, which reloads the fabric copy from the core.
- A narrow read in the first fabric cycle after a core reset alone, which must
  get ERROR for ENABLE and show the core not ready in STATUS, and after a
  fabric reset alone, which must stall until the reload and return the core's
  value.
- RX_GOOD_N and TX_SENT_N read by byte and halfword as they count, which must
  lie between the model's count a little before the access and at its end,
  and STALLS read narrow between two word reads while a full egress queue
  blocks every decision.

Two faults, ``tests/faults/narrow_reads_refused.patch`` and
``tests/faults/narrow_writes_accepted.patch``, edit the release's patch and
must make this bench fail.

Sign-off's function checks of the 1.2 top pass with this bench, and every
one of the configuration's 16 faults is caught (run ``narrow_reads_01``).

What has been run
-----------------

We ran ``doc/plan_figures.py`` on the installed kit's Liberty and LEF views
for the figures named in the introduction. The budgets, the reset and crossing
timings and the clock latencies are worked by hand from those figures. The
partition and die outlines and the ECO cost have since been replaced by the
figures of the runs named beside them. Figures still marked as estimates
(power, IR drop, clock latencies) rest on those hand calculations, and the
sign-off runs recorded in runs/ give the measured ones.

Bench against its surviving mutants, and faults for the review fixes
====================================================================

The testbench of ``rmh_top`` was run through sign-off's mutants check at both
levels, the top and the partition tested where it stands (``dut.u_pair0``).
The RTL was not changed, so both levels drew the same mutants in every run.
We added four checks to the bench for the survivors that the ports can show,
and argued the rest below. We then removed each serious fix of the design
review in a copy of the RTL and ran every bench run on it.

Every run here is a Verilator build of the bench with 3 threads, and every
bench run is one of the 12 in ``design.json``.

Survivors before
----------------

========= ======== ===== =====================================================================
Level     Mutant   Draw  Change
========= ======== ===== =====================================================================
top       2        all   framer ``take`` with ``~tx_valid`` stuck at 0 (loads only on ``tx_ready``)
top       11       all   ``u_config_fabric.u_core_reset_sync.stage2`` never reset
top       26       all   bit 1 of ``~crc`` stuck at 0 in the skid-buffer compare of ``crc_match``
top       32       all   ``ROOM_LIMIT_PUSH`` bit 0 inverted in ``word_room``
partition 11       all   ingress queue ``hd_valid`` never reset
partition 15       all   checker ``skid_count`` never reset
partition 22       all   ``push`` stuck at 0 as the select of ``word_room``
partition 102      ctrl  ``skid_last[0]`` stuck at 0 in ``head_last``
partition 109      ctrl  ingress unit gate enable stuck at 1
partition 110      ctrl  ``queued_words <= ROOM_LIMIT_PUSH`` stuck at 0
========= ======== ===== =====================================================================

Tests added
-----------

- **Sink that waits for valid.** The PCS sink has a new mode in which
  ``txN_ready`` rises only in the cycle after the sink has seen ``txN_valid``,
  as valid/ready allows, with 15% of ready cycles dropped. At the end of
  ``backpressure`` the framers are first left idle, then every sink takes this
  mode and every port must send at least 20 packets in 2,500 cycles. A framer
  that loads only on ``tx_ready`` never raises valid to such a sink (mutant 2,
  tx4 sent 0 packets).
- **Ready with room.** In ``directed`` every port is disabled, pause is
  ignored, and each port receives ``DESC_DEPTH`` short good packets back to
  back. The queue has room for each of them, so ``rxN_ready`` must not fall
  while a word is offered until the last one is taken. Mutant 110 refuses a
  header while the previous push is pending and dropped ready 7 times on
  rx0.
- **Last words in a full skid buffer.** The same case then offers two one-word
  packets whose header carries ``last``, and a good packet. With every
  descriptor in use they wait in the two-word skid buffer, and ``rxN_ready``
  must be low. The ports are then enabled and drained, and the statistics are
  compared with the model. With ``skid_last[0]`` lost, the held header is taken
  as the start of a packet (mutant 102). The case is then repeated with a core
  reset while every skid buffer is full and every head is shown, and traffic
  afterwards.
- **Single-bit CRC errors.** ``bad_packets`` sends a packet with one CRC bit
  flipped at each of the 32 positions, four on each port.

Survivors after
---------------

==================== ============ ============= ======= ========== ==========
Level                All drawn    Control       Lines   Branches   Bench (s)
==================== ============ ============= ======= ========== ==========
top, before          26 of 30     20 of 20      100%    99.2%      1.72
top, after           27 of 30     20 of 20      100%    99.2%      2.32
partition, before    27 of 30     17 of 20      100%    100%       2.01
partition, after     27 of 30     19 of 20      100%    100%       2.24
==================== ============ ============= ======= ========== ==========

The bars are 26 of 30 and 14 of 20. Mutants 2, 102 and 110 are now caught.
Each of the six left changes nothing that a port can show, as follows.

Survivors no port-level test can see
------------------------------------

**Word room (top 32, partition 22).** ``word_room`` compares the committed
words against ``ROOM_LIMIT_PUSH`` (512 - 2 x 16 = 480) while a push is pending
and against ``ROOM_LIMIT`` (496) otherwise. A header is taken only while fewer
than ``DESC_DEPTH`` descriptors are held, and each packet brings at most 16
data words. The words counted are those of the held descriptors and of the one
packet being streamed, whose descriptor is already gone, so at most
(8 + 1) x 16 = 144. With a push pending at most 8 x 16 = 128 are counted. Both
limits are far above that, so ``word_room`` is always 1 at ``DESC_DEPTH`` 8,
and either mutant (a limit of 481, or 496 in place of 480) changes nothing.
The word limits first bind at a depth of 31.

**CRC compare on the skid path (top 26).** ``crc_match`` compares the CRC
against the skid buffer's head word or against the input register, and the
mutant is in the skid-buffer compare alone. The buffer only fills while a
header is refused for lack of room, and once it holds a word ``rxN_ready``
falls for a cycle, which leaves a gap in the input. Going through the buffer
count, ``rxN_ready`` and the input valid from the cycle in which the header is
taken, the buffer is empty after at most three pops (header, address and
first data word). A CRC word is at least the fourth word of a packet, so it is
always taken from the input register and the skid-buffer compare never
decides a result. The single-bit CRC errors above exercise the other compare
at every bit.

**Lost resets (top 11, partition 11 and 15).** Each of these registers takes
its reset value on the first one or two clock edges of a reset, while
everything it feeds is itself held in reset. The interface requires a reset of
at least 100 ns (twelve core and five fabric cycles), and the synchronizers
hold their output low for at least two edges in any case.

- ``stage2`` of the core-reset synchronizer on the fabric side copies
  ``stage1``, which is held at 1, on the first fabric edge. Before that edge
  ``core_running`` reaches no output, because the registers it feeds are in
  reset, ``core_ready`` (reset low) masks the status bit, and the bus slave,
  also in reset, offers no access.
- ``hd_valid`` is loaded with ``~gnt & ~stream_pop & head_ready``, which is 0
  in reset, and the unit gate stays open while it is high. The sequencer makes
  no decision until the first configuration transfer after the reset has
  landed.
- ``skid_count`` counts down in reset, because the checker is then in its
  header state with room and pops a word on every edge, and nothing new
  arrives. Two words are gone after two edges.

**Ingress unit gate always open (partition 109).** This costs power only. In
any cycle in which the enable would have been 0, every register of the unit
reloads its own value. Only the idle power of the routed netlist shows it.

Faults for the review fixes
---------------------------

Each patch in ``tests/faults`` removes one fix from a copy of the RTL. The
copy was built and all 12 runs were made. Every patch fails at least one run.

=========== ================================== ========================= =====================================================
Finding     Patch                              Runs that fail            First failure
=========== ================================== ========================= =====================================================
O1          ``ingress_input_behind_gate``      all 12                    workload, 1,240.9 ns: "sequence 0 is not the next
                                                                         packet of port 0"
O1          ``ingress_wake_missing``           all 12                    workload, 111,562.6 ns: "tx0 sent only 0 packets"
O2          ``framer_ready_ignored``           backpressure, congestion, backpressure, 808.9 ns: "tx6 word 68024281 withdrawn
                                               idle_spells, directed     or changed while ready was low"
O2          ``rx_ready_without_margin``        congestion, reset_core,   congestion, 1,461.1 ns: "rx3_ready low inside a packet,
                                               reset_fabric, directed    after word 2"
L1          ``fabric_copy_not_reloaded``       all 12                    workload, 32,091.8 ns: "STATUS never showed the core
                                                                         ready"
L1          ``fabric_copy_reload_dropped``     reset_fabric              reset_fabric, 3,276.0 ns: "ENABLE read back after the
                                                                         fabric reset (000) reads 00000000, expected 000000ff"
L1          ``core_config_not_awaited``        ahb, reset_both, directed ahb, 513.9 ns: "ENABLE after reset (000) reads
                                                                         000000ff, expected 00000000"
L2          ``write_answered_at_launch``       reset_core, directed      reset_core, 11,787.9 ns: "THRESH_7 reads 00060180
                                                                         after a completed write of 000e007f"
L3          ``pause_words_only``               thresholds, directed      thresholds, 50,443.1 ns: "rx2_pause low 6 cycles
                                                                         after 6 words and 6 descriptors were held"
=========== ================================== ========================= =====================================================

Notes on the fault runs:

- ``fabric_copy_not_reloaded`` also stops the first transfer at start-up.
  With both resets released together the fabric never sees the core in
  reset, so the reload is what starts the first transfer, and every run fails
  before any traffic.
  ``fabric_copy_reload_dropped`` keeps the transfer and drops the values it
  returns, which only a fabric reset alone shows.
- ``reset_core`` passes with ``core_config_not_awaited``, because it keeps
  every port enabled, so a decision that races the first transfer uses the
  same enables. The race itself is caught in ``directed`` ("after the core
  reset tx7 sent 1 packets while disabled").
- With ``write_answered_at_launch`` the back-to-back writes of ``ahb`` still
  pass, because a transfer cannot start before the previous one has completed.
  What fails is the OKAY given before the value has landed in the core.
- The first failure of ``rx_ready_without_margin`` in ``directed`` is the
  checker's own skid overflow assertion.

The sign-off configuration of either level can hold these patches as faults
that the bench must catch::

    [[fault]]
    patch = "tests/faults/ingress_input_behind_gate.patch"
    fails = "bench"

with one such entry for each of the nine patches.

Not checked
-----------

- The mutants were judged in Verilator. The four-state runs of the new bench
  (24 runs, from X and from three random starts) passed, but no mutant or
  fault was run four-state.
- The lost-reset survivors were argued from the RTL and not proved. A reset
  shorter than the interface allows, or in test mode, could show them, and
  the bench does not apply one.

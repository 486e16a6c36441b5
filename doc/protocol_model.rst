Ordering protocol models
========================

The hub puts every packet into one global order at a single decision in the
top's sequencer and broadcasts it to every enabled egress queue, with credit
counters in the top standing in for the room in each queue. We checked this
protocol in two Murphi models before the sequencer RTL is written. Both are
run with rumur and sit in ``model/``. ``make model`` generates, compiles and
runs them, and ``make model-faults`` shows that each one catches a broken
variant. Neither target is part of CI.

The message model follows the heads, grants, stream words, broadcast words
and credit returns as messages with any delay between the ports and the
sequencer. The pipeline model follows the same protocol one ``clk_core`` edge
at a time, with the cycle table of the interface note (section "Head stream
and broadcast") and the credit rule of its section "Egress credits".

Message model
-------------

``model/rmh_messages.m`` has these agents:

- Each ingress port holds its packets from the start and shows the header of
  its next packet as a message. On a grant it sends the address and data
  words, one message each, and only then may it show its next header.
- The sequencer keeps its copy of each head, the enables, the round-robin
  pointer, the sequence counter and one credit counter per egress queue. It
  decides when it is idle, the first configuration transfer has landed, some
  enabled port has a head and every enabled queue has room. It then sends the
  grant, lowers the counters of the enabled ports by len + 3, broadcasts the
  header with its source field written and the sequence number, and forwards
  the stream words to the same queues as they arrive.
- Each egress queue takes broadcast words into its SRAM ring. The framer sends
  them in any later step and returns one credit per word.
- The fabric sends up to two configuration transfers, each with any set of
  enables, and one is in flight at a time because the bus stalls.

A message that its receiver does not expect is an error: a grant to a port
that shows no head, a header from a port whose head is already shown, a stream
word from a port that is not streaming, a broadcast word into a full SRAM and
a credit return above the queue size.

Pipeline model
--------------

``model/rmh_pipeline.m`` has one rule, the clock edge, with three inputs
chosen freely on every edge: ``tx_ready`` of the last port, a packet committed
to each ingress queue, and a new value of the enable register. The edge
updates these registers from their values before the edge:

- The decision, the broadcast register (header, sequence number, then the
  chosen port's ``hd_`` word of the previous edge), ``bc_wen``, ``gnt_x`` and
  busy, which clears on T(len+2) so that the next decision can be made on
  T(len+3).
- The credit counters, lowered on the edge after the decision and raised by
  the ``cr_x`` pulses.
- Each port's head register: address on T1, data k on T(k+2), and on T(len+2)
  the next header if one is queued, else valid low.
- Each port's input register, write register and SRAM ring (header written on
  T3, sequence number on T4).
- Each framer: one read a cycle, only of a word written on an earlier edge,
  into a read data register, a two-word skid and the tx register, with one
  ``cr_x`` pulse per read and the CRC word appended after the last data word.

No stall or bypass is modelled beyond those stated in the interface note. The
framer's skid is our own reading of it, so the framer RTL can differ as long
as it reads at most one word a cycle and returns one credit per read.

Sizes
-----

These are the smallest sizes at which two heads meet at a decision, a queue
runs out of room and the sequence number wraps.

======================= ================ ================
Parameter               Message model    Pipeline model
======================= ================ ================
Ports                   2                2
Packets per port        2                2
Data words a packet     1 or 2           1 or 2
Egress ring             7 words          6 words
Room threshold          5 words          5 words
Sequence numbers        modulo 4         modulo 4
Enable changes          2 transfers      1 change, any edge
``tx_ready`` low        any port         last port only
======================= ================ ================

The room threshold is the scaled form of 19 (the longest packet less its CRC).
Every packet length is chosen in the start state, so each run covers all 16
length patterns. Idle fields (empty slots, free SRAM words, the chosen port
while idle) are undefined to keep the state count down.

Checks
------

=================== ==========================================================
Property            How it is checked
=================== ==========================================================
Ownership           One grant at a time, and a stream or broadcast word only
                    from the chosen port while it is streaming
Data                Every word the framer sends equals the word expected from
                    the log of decisions (header with its source written,
                    stamp, address, data, CRC in the pipeline model)
Order               Each egress port sends the logged packets in log order,
                    skipping only those decided while it was disabled, so the
                    stamps it sends are consecutive and all enabled ports send
                    the same sequence. Each decision takes the source's oldest
                    packet.
Credits             Counters never pass the queue size or fall below zero, no
                    SRAM is written while full, and in the message model the
                    counter plus the words in flight is always the queue size
No deadlock         From every reachable state a state can be reached where
                    every packet of an enabled port has been sent on every
                    port in its decision's enables and every counter is back
                    at the queue size (rumur ``liveness``). The message model
                    also runs rumur's deadlock detection (no rule enabled
                    before that state), with a rule that is enabled only in
                    the final state so that this state is not flagged.
=================== ==========================================================

Deadlock detection is off in the pipeline model, because its clock rule is
always enabled, and the liveness property does that work.

Results
-------

Both models were run with rumur 2025.02.02 on two threads, compiled with
``-O2 -mcx16``.

============== ============ ============= ========= ======== ==========
Model          States       Rules fired   Time      Memory   Result
============== ============ ============= ========= ======== ==========
Messages       2,449,152    9,615,040     53 s      250 MB   No error
Pipeline       790,328      4,191,360     92 s      101 MB   No error
============== ============ ============= ========= ======== ==========

Neither model found a fault in the interface note's cycle table or credit
rule at these sizes. To see that the room check is not vacuous, we also ran
the pipeline model once with the check removed, and it stopped after eight
edges with a counter below zero.

Each fault below is injected by ``make model-faults`` with a ``sed`` on a copy
of the model in the build folder, and each one gave a counterexample.

================================ ========== =====================================
Fault                            Model      Counterexample
================================ ========== =====================================
Counters lowered by len          Messages   Credit invariant fails at the first
                                            decision (5 steps)
Counters lowered by len          Pipeline   Credit return above the queue size,
                                            9 edges
Next header shown on T(len+1)    Pipeline   A one-word packet broadcasts a word
                                            the port never drove, 12 edges
================================ ========== =====================================

Each counterexample is written up as a directed testbench check in
``tests/cases/model_credit_accounting.txt``,
``tests/cases/model_credit_return.txt`` and
``tests/cases/model_head_timing.txt``.

Running the models
------------------

``make model`` needs the Debian package ``rumur`` and stops with a message if
it is missing. Each model is generated, compiled and run in ``build/model``
with a limit of 300 s, and the target fails unless the verifier prints its
clean result. The verifier's log, with any counterexample trace, is
``build/model/messages.log`` or ``build/model/pipeline.log``.
``MODEL_THREADS`` sets the thread count (2 by default).

Decisions for the specification
-------------------------------

Writing the models needed these points, which the interface note leaves open
or states only in passing:

- When the lowering after a decision and a ``cr_x`` pulse fall on the same
  edge, both apply (the counter moves by 1 - (len + 3)).
- The enables that a decision uses for the room check and for ``bc_wen`` are
  the same register value, the one held before the decision edge. An enable
  write that lands on the decision edge takes effect at the next decision.
- The counter of a disabled port keeps counting returns while its queue
  drains, so it is exact when the port is enabled again.
- The framer may read ahead into its skid while ``tx_ready`` is low, and the
  credit is returned at the SRAM read, not when the PCS takes the word. The
  CRC word is made by the framer and uses neither SRAM space nor a credit.
- The top takes the ``hd_`` word on every edge of a stream whatever
  ``hd_x_valid`` shows, since valid is low from T1.
- A header from a port whose head is already shown is an error, so a port
  must not show its next header before its last data word has left.
- A port that has no further packet at T(len+2) shows the header of a packet
  committed later on some later edge. The latency from commit to ``hd_`` is
  free, and the models let it be any number of edges.

Left out
--------

- Three ports. Round-robin among more than two heads is therefore unchecked
  here. With three ports and two packets each the message model had explored
  17.5 million states after 163 s on two threads with 3.6 million still
  queued, and the pipeline model 3.5 million after 294 s on one thread with
  1.8 million queued, so both runs were stopped.
- ``tx_ready`` low on both ports at once in the pipeline model. That variant
  explored all of its 3.79 million states in 148 s on two threads without a
  safety error, but its liveness proof was still running at five minutes, so
  it is not part of ``make model``.
- A second enable change in the pipeline model. Disabling a port and enabling
  it again is covered only by the message model.
- Ingress checking, the ingress SRAM, pause, ``rx_ready`` and the skid on the
  receive side. Packets reach the ingress queue already checked.
- Core and fabric resets, and the configuration crossing beyond the rule that
  no decision is made before the first transfer lands (message model only).
- Statistics, including the STALLS count.
- Data values, CRC arithmetic and the 32-bit counter width. Words are named
  by packet and position instead.
- Fairness. The liveness property asks that completion stays reachable, not
  that it happens on every path, so a port whose ``tx_ready`` never rises can
  still stall the hub, as the interface note states.

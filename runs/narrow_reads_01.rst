Release 1.2 narrow reads: bench, faults and function sign-off
=============================================================

Release 1.2 answers a byte read, or a halfword read at an even address, as a
word read of its register. The RTL change is the release's patch of the
slave's size decode, which we left as committed. We gave the 1.2 copy of the
bench a patch of its own. The reference model gains the size rule, the
``ahb`` test expects it, and a new ``narrow`` test reads every register kind
at every size and offset, tries narrow and oversized writes, reads in the
first fabric cycle after each reset and reads counters as they count. Two
faults edit the release's patch, one keeping release 1.1's ERROR for narrow
reads and one letting narrow writes through.

Sign-off allows at most twelve bench runs, and release 1.1 uses all twelve.
A thirteenth entry ``+test=narrow +seed=13`` was refused by the design check::

    fail bench/runs: 13 runs (at most 12)

A run may now name several tests, so the ``ahb`` entry became
``+test=ahb,narrow +seed=7`` and the narrow test follows the ``ahb`` test in
the same run, after a fresh model and both resets.

What was run
------------

All on the sources of commit ``d96f7b2``, with the 1.2 copy made by
``make source-1-2``:

- ``signoff run signoff/rmh_top_1_2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_fn_1_2``
- ``signoff run signoff/rmh_top_1_2.toml --only faults -j 4 --out build/signoff_faults_1_2``
- ``signoff run signoff/rmh_top_1_2.toml --only mutants --seed 2 -j 4 --out build/signoff_mutants_1_2_seed2``,
  a second draw, to look for survivors in the new decode
- the twelve bench runs in the simulator, four-state from X
- both new faults by hand in copies of the project, all twelve runs in the
  simulator
- ``make check-counters-1-2``, ``make gate-idle-1-2`` and ``make
  check-counters`` on clean copies
- ``make ci-1-2 CI_1_2_JOBS=4``, which ended with "release 1.2 function
  checks and counter bench: PASS" after 7.5 minutes

Neither function-only run needed the netlist or layout named in ``[files]``,
which this build does not hold, and neither printed anything about them.

Verdicts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 498 s
    SIGNOFF PARTIAL rmh_top_1_2 (not signed off): 5 passed; not run: gatesim, size, ...

    PASS  faults       16 of 16 items passed, 606 s
    SIGNOFF PARTIAL rmh_top_1_2 (not signed off): 1 passed; not run: lock, design, ...

The bench figures are unchanged (``bench_tx_cycles_per_packet`` 20,
``bench_wake_transit_cycles`` 12, ``bench_idle_start_ns`` 2342,
``bench_idle_end_ns`` 27752). The twelve runs took 2.74 s in Verilator, and
the ``ahb,narrow`` run ends at 376 us of simulated time.

Coverage and mutants
--------------------

Release 1.1's figures are those of ``top_1_1_signoff_01``.

=============================== ============= ============= =============
Figure                          1.1           1.2           Bar
=============================== ============= ============= =============
Lines                           100%          100% (499)    90%
Branches                        99.2%         99.19% (245   90%
                                              of 247)
Mutants, all drawn              27 of 30      27 of 30      26 of 30
Mutants, control, main bench    18 of 20      18 of 20      14 of 20
Mutants, control, with the idle \             20 of 20      14 of 20
gate bench
=============================== ============= ============= =============

The change adds no branch. The two not reached are the slave's IDLE state
with no transfer pending while ``hready`` is low, and the reset synchronizer's
test-mode bypass. The survivors are 11, 27 and 32, the lost ``stage2`` reset,
the skid-buffer CRC compare and the word-room limit, which run
``bench_mutants_01`` argues. Neither draw placed a mutant in the new size
term. The second draw (27 of 30 and 18 of 20) left five survivors outside the
slave: a constant of ``skid_last``, a term of the fabric's push launch, the
all-ones term of a saturating counter, the reset of ``rx_pause`` and the
select of ``word_room``. We did not answer them here.

For the new line alone we made eleven changes of our own in copies of the
1.2 RTL (the whole term, each of its operands and each size constant stuck or
altered) and ran ``ahb,narrow`` in the simulator. Every one failed the run.

Faults
------

Every one of the 16 planted faults was caught. The counter faults now run
``make check-counters-1-2`` and the held-open gate ``make gate-idle-1-2``,
both of which pass on a clean copy.

======================================== ===========================================================
Fault                                    Caught by
======================================== ===========================================================
``error_counter_wraps``                  ``FAIL check-counters: COUNTERS FAIL``
``good_counter_saturates``               ``FAIL check-counters: COUNTERS FAIL``
``sequencer_gate_held_open``             ``GATE IDLE FAIL``
``narrow_reads_refused``                 ``ahb,narrow``: "ENABLE: read of 000 size 0 answered
                                         RESP_ERROR with 00000000, expected OKAY with 00000000"
``narrow_writes_accepted``               ``ahb,narrow``: "write of 000 size 0 answered RESP_OKAY,
                                         expected ERROR"
``ingress_input_behind_gate``            ``workload``: "sequence 0 is not the next packet of port 0"
``framer_ready_ignored``                 ``backpressure``: "tx6 word 68024281 withdrawn or changed
                                         while ready was low"
``fabric_copy_reload_dropped``           ``reset_fabric``: "ENABLE read back after the fabric reset
                                         (000) reads 00000000, expected 000000ff"
``write_answered_at_launch``             ``reset_core``: "THRESH_7 reads 00060180 after a completed
                                         write of 000e007f"
``pause_words_only``                     ``thresholds``: "rx2_pause low 6 cycles after 6 words and
                                         6 descriptors were held"
``sequencer_wake_missing``               ``workload``: assertion ``grant_with_header``
``sequencer_wake_stale_enable``          ``workload``: assertion ``grant_with_header``
``broadcast_end_ungated``                ``workload``: assertion ``a_ring_overflow``
``credit_return_missed``                 ``workload``: watchdog, no verdict after 2000 us
``config_edge_behind_gate``              ``workload``: "STATUS never showed the core ready"
``fabric_copy_gate_misses_acknowledge``  ``thresholds``: watchdog, no verdict after 2000 us
======================================== ===========================================================

By hand in the simulator, each new fault fails ``ahb,narrow`` alone, with
1168 and 258 errors. With narrow writes accepted and the error print limit
raised, the read-back fails too: ENABLE reads 000000a4 in place of 0000005b,
and THRESH_0 003d02d3 in place of 0002012c.

Not checked
-----------

- gatesim, the logic, layout and timing checks, and the record were not run.
  The 1.2 netlist and layout do not exist in this build.
- The mutants and faults were judged in Verilator only. The simulator ran the
  twelve runs from X, but no random two-state start and no fault.
- Each new fault is caught by one run. A narrow read in the first cycle after
  both resets together is not tried.

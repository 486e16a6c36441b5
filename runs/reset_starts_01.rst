Reset from 300 random starts as an own test
===========================================

From release 1.1 the partition's unit gates open while the synchronized core
reset is low (``gate_held_open_01``). No planted fault took that fix out,
although the released RTL fails ``reset_core`` from 15 of 300 Verilator
starts. That run is now an own test, and release 1.2's top plants a fault
that removes the fix again.

The test
--------

``make check-reset-starts`` (tb/reset_starts.mk) builds the main bench as
``make bench`` builds it, from the folder in ``RESET_STARTS_SOURCE`` that
holds rtl/ and tb/. The default is release 1.2's copy, which the target makes
with ``make source-1-2``. It then runs ``+test=reset_core +seed=8
+verilator+rand+reset+2`` with ``+verilator+seed+N`` for N = 1 to 300, four
at a time (``RESET_STARTS_JOBS``), each to its own log in
``build/reset_starts/runs``. A start passes as ``make bench`` passes a run,
and only if the bench exits 0 within 300 s. A crash, a time-out or a log
without a verdict is a failure. The target ends on one line:

- ``RESET STARTS PASS: 300 of 300 random starts``
- ``RESET STARTS FAIL: K of 300 random starts fail (N1 N2 ...)``, after one
  line for each failing start, and make then stops with an error

The bench is rebuilt whenever the source folder changes, because its file
list is written again only when it differs. The verdict text is put together
in the shell, so no echoed command prints it.

Results
-------

The 1.0 run used ``RESET_STARTS_SOURCE=$PWD`` and the 1.1 run the 1.1 copy
(``build/release_1_1/src``), each with a build folder of its own. The fault
run is described below.

=============================== ============== ========== ======== ========
Source                          Failing starts Whole run  Build    300 runs
=============================== ============== ========== ======== ========
1.0, rtl/ and tb/ as released   15 of 300      6 min 38 s 313 s    82 s
1.1 copy                        0 of 300       6 min 8 s  329 s    37 s
1.2 copy (default)              0 of 300       7 min 14 s 394 s    37 s
1.2 copy, fault planted         15 of 300      7 min 53 s not kept not kept
=============================== ============== ========== ======== ========

The 1.2 runs include making the copy. Most of the build is Verilator's C++
compile of the bench's largest generated file, which runs on one core
whatever ``-j``. The machine was shared with other jobs, so the times vary
by a minute or so.

1.0 and the planted fault fail the same starts as ``gate_held_open_01``:

.. code-block:: text

   start 6: exit 1, ERROR    12.705 ns: rx2_ready high while rst_pcs_n is low
   start 46: exit 0, ERROR   876.645 ns: tx4 packet of 7 words with length field 17: ...
   start 68: exit 0, ERROR   986.755 ns: tx7 sent 20 words without last
   RESET STARTS FAIL: 15 of 300 random starts fail (6 36 46 53 68 167 191 195 236 238 248 256 270 277 290)

The seven starts that report ``rxN_ready`` in reset (6, 36, 191, 236, 270,
277 and 290) also stop on the assertion ``a_queued_words`` of an ingress
queue at 123 ns (``Aborting...``, exit 1). The other eight end with ``BENCH
FAIL`` and 2 to 82 errors on the transmit side (a length field that does not
match the packet, or 20 words without last), the framer failure that
``gate_held_open_01`` traced. The 1.1 and 1.2 copies end on ``RESET
STARTS PASS: 300 of 300 random starts``.

The planted fault
-----------------

tests/faults/partition_gates_closed_in_reset.patch edits
eco/release_1_1/partition_gates_open_in_reset.patch, because the 1.1 RTL
exists only as that patch. It drops the ``~rst_n`` term from the four unit
gate enables and leaves the comments. We applied it to a copy of the project
(``git archive`` of this branch). ``make source-1-2`` applied all three
release patches, and with comments and white space stripped the enables of
rmh_egress_framer, rmh_egress_queue, rmh_ingress_checker and
rmh_ingress_queue in the 1.2 copy equal release 1.0's. ``make
check-reset-starts`` in that copy failed the same 15 starts as 1.0 (above).

signoff/rmh_top_1_2.toml plants it:

.. code-block:: toml

   [[fault]]
   patch = "tests/faults/partition_gates_closed_in_reset.patch"
   build = "make source-1-2"
   command = "make check-reset-starts"
   says = "RESET STARTS FAIL"

In a copy of this branch whose configuration held only this fault,
``signoff run signoff/rmh_top_1_2.toml --only faults -j 1`` caught it. The
clean copy printed ``RESET STARTS PASS: 300 of 300 random starts``:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 833 s
           pass partition_gates_closed_in_reset: the command exited with 2 and printed 'RESET STARTS FAIL'

The whole faults run of this branch, ``signoff run
signoff/rmh_top_1_2.toml --only faults -j 1`` after ``make eco-kit``, took
13 min and ended ``SIGNOFF FAIL``, with ``ERROR faults 1 of 15 items
passed``. The item that passed is this fault, caught as above. The other 14
could not run on this branch: the counter faults and the held-open gate name
the targets ``check-counters-1-2`` and ``gate-idle-1-2``, which it does not
have (``No rule to make target``), and every ``fails = "bench"`` fault stops
on ``there is no file designs/rmh_top_1_2.json``.

Unoptimized model
-----------------

In the whole sign-off of the integrated 1.2 top (``top_1_2_signoff_01``) the
faults check took 3,564 s, most of it two builds of this bench (the clean
copy and the planted fault), whose 19 MB main source file the compiler
optimized for over 30 minutes each on a loaded machine. The build now
compiles the model unoptimized (``OPT_FAST=-O0``): 3 min 16 s for the
model alone, and about 2 s a start. On release 1.0 (run
``reset_starts_o0_01``, with CI running beside it) it printed the same line
as before, in 14.6 minutes:

::

    RESET STARTS FAIL: 15 of 300 random starts fail (6 36 46 53 68 167 191 195 236 238 248 256 270 277 290)

Not checked
-----------

- The test covers only Verilator's random starts of ``reset_core``. The
  other random-start runs of ``gate_held_open_01`` (``reset_fabric``,
  ``reset_both``, ``directed``, Yosys's reading and the four-state simulator)
  are not part of it.
- The time-out and no-verdict path was seen once, by hand, with a limit of
  0.05 s on starts 1 to 6: ``RESET STARTS FAIL: 6 of 6 random starts fail (1
  2 3 4 5 6)``, every start with exit 124 and no verdict.
- The other faults of the 1.2 top were not judged on this branch, for the
  reasons above; the integrated run caught all 17.

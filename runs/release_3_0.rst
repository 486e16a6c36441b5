Release run of 3.0 (release_3_0)
================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
``c77634a`` with an empty ``build/`` and the lock beside it, on the
15-core, 47 GB machine. It rebuilt releases 1.0 to 3.0 from the committed
files, ran the sign-off command on all fifteen configurations (1.1's to
3.0's with the release bars, ``lock`` compared in each), every own check of
every release, the wait-state check on every 1.x release's RTL, the listed
misses, and the hand-off views of all eight sets. It took 206.1
minutes, from 16:08:03 to 19:34:07, and ended with exit 0. The free
disk was 88 GB at the start and 63 GB at the end.

The run is bounded by the machine (review finding R9 of the 2.2 review).
Its builds run in two lanes, each flow at its pinned eight threads. Every
sign-off run then takes a slot: two for the partitions at ``-j 3`` and two
for the tops at ``-j 4``, which the Makefile derives from ``nproc`` and
``MemTotal`` (at 2 GB a core, with 12 GB kept for the rest). A top waits
for its partition's run. The own checks and views of each release run last,
a lane each.

.. code-block:: text

   SIGN-OFF SLOTS: 15 cores, 47 GB; 2 slots of 3 cores for the partitions, 2 of 4 for the tops
   MACHINE LOAD 825 samples from 2026-12-27 16:08:03 to 2026-12-27 19:34:04: peak load 19.7 at 2026-12-27 17:49:04 on 15 cores; peak memory in use 17.0 of 47.2 GB at 2026-12-27 16:47:49

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rmh_port_pair: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rmh_port_pair_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rmh_top_eco: 33 passed; not applicable: faults
   SIGNOFF PASS rmh_port_pair_2_0: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rmh_port_pair_3_0: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rmh_top: 33 passed; not applicable: frozen
   SIGNOFF PASS rmh_port_pair_1_1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rmh_port_pair_2_1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rmh_port_pair_2_2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rmh_top_2_0: 33 passed; not applicable: frozen
   SIGNOFF PASS rmh_top_3_0: 33 passed; not applicable: frozen
   SIGNOFF PASS rmh_top_2_1: 34 passed
   SIGNOFF PASS rmh_top_2_2: 34 passed
   SIGNOFF PASS rmh_top_1_1: 34 passed
   SIGNOFF PASS rmh_top_1_2: 34 passed

Every figure that the release bars compare (``record``) lay within its bar
of runs/signoff.csv, 3.0's against the rows that its ``--record`` runs
wrote. 2.1's and 2.2's ``frozen`` tables held 2.0's footprint. 3.0's goals
held: the outlines (1,106,341 and 4,927,909 um2), the power (28.68 against
28.82 mW, 122.00 against 123.35 mW) and the margins (setup +0.316 and
+0.539 ns, hold +0.068 and +0.074 ns). The tops of 1.1 to 3.0 caught all
their planted faults.

Every layout came out byte for byte as before: the GDS and DEF of all
fifteen levels equal the working tree's, whose 1.x and 2.x layouts are those
of ``release_2_2`` (1.1 partition ``9ef8ce54bf0f``, top ``55aeb0c3f419``;
2.0 ``8e3407498684`` and ``a8e641f23ca4``; 2.1 ``1c1b3187b2bb`` and
``6a81a5ccfd8e``; 2.2 ``a7b54d1baf2c`` and ``1d99af5a9264``), and 3.0's
(partition GDS ``1b1003778475``, top GDS ``8f2d1ec26955``) those that
``rmh_port_pair_3_0`` and ``rmh_top_3_0`` signed off.

Stages
------

Times are the end of each stage, or the span of a sign-off run from the
moment its recipe started, so that a run's wait for a slot is included.

=================================================== ========== ==========
Stage                                               Start      End
=================================================== ========== ==========
Copies, kit update, 2.0's layouts                   16:08:03   16:14:12
Builds of 1.0 to 1.2, one after another             16:14:12   16:20:14
Builds of 2.1, 2.2 and 3.0, one after another       16:14:12   16:27:18
Sign-off ``rmh_port_pair``, ``rmh_port_pair_eco``   16:27:18   16:39:41
Sign-off ``rmh_top``                                16:39:21   16:57:45
Sign-off ``rmh_top_eco``                            16:39:41   16:51:01
Sign-off ``rmh_port_pair_2_0``, ``_3_0``            16:27:18   16:54:01
Sign-off ``rmh_port_pair_1_1``, ``_2_1``, ``_2_2``  16:27:18   17:25:45
Sign-off ``rmh_top_2_0``                            16:52:55   17:41:03
Sign-off ``rmh_top_3_0``                            16:54:01   17:44:22
Sign-off ``rmh_top_2_1``                            17:14:02   18:26:00
Sign-off ``rmh_top_2_2``                            17:25:45   18:28:28
Sign-off ``rmh_top_1_1``                            17:07:45   18:44:31
Sign-off ``rmh_top_1_2``                            17:07:45   19:09:50
Own checks and views, five lanes                    19:09:50   19:32:37
Listed misses (``scan-enable-fabric`` on six tops)  LANES_END  19:34:07
=================================================== ========== ==========

A partition's run took about 12 minutes in its slot, a top's 11 to 19
minutes without planted faults and 45 to 50 with them, at ``-j 4``. The
slots bounded the machine. In the sign-off phase the load averaged 7.7 and
peaked at 12.9 on 15 cores, but for the eleven minutes from 17:48 when CI
ran beside it (19.7 then), and the memory in use peaked at 17.0 of
47.2 GB, where ``release_2_2``'s repeat reached a load of 42 and ran out of
memory. The slots also left cores idle while the tops waited for their
partitions or ran their faults two at a time, so the run took longer than
``release_2_2`` (124.4 minutes) with one release more.

Own checks
----------

.. code-block:: text

   RELEASE 2.1: PASS 2.1 own checks, all 25
   RELEASE 2.2: LISTED MISS 2.2 check-floorplan-figures-2-2; PASS 2.2 own checks, all 27
   RELEASE 3.0: PASS 3.0 own checks, all 26
   RELEASE 1.x and 2.0: every own check passing (lane exit 0), check-ahb-wait PASS on 1.0, 1.1 and 1.2-and-2.0
   LISTED MISS scan-enable-fabric rmh_top, rmh_top_eco, rmh_top_1_1, rmh_top_1_2, rmh_top_2_0, rmh_top_2_1

3.0's own checks ran as in runs/rmh_3_0_layout_01.rst, with the macro
places reported as not run. The ``FAIL`` lines of the run's log are the
own checks' bad inputs (the hand-off SDC check's, the floorplan figures',
current density's and the idle-power bounds'), each of which must fail.
2.2's utilization stays its listed miss, and the scan enable's hold at a
``clk_fabric`` edge is listed on every top before 2.2. CI (``.ci/run`` on a
clean clone of ``4bf5ead`` with an empty HOME) ran beside it from 17:48
and ended with exit 0 in 11.0 minutes.

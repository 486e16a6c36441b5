Release 2.0
===========

We ran ``make signoff SIGNOFF_FLAGS=--release`` once from a fresh clone of
commit ``7dd4a68`` with an empty ``build/`` and the specification's lock
beside the clone (run ``release_2_0``). It rebuilt release 1.0 (frozen
design and kit-update ECO of both levels), release 1.1 on top of it,
release 1.2's top on 1.1's, and, beside them, release 2.0's new layout of
both levels. It ran the sign-off command on all nine configurations with the
release bars, every own check on each release and the hand-off views of
all five sets. It took 92.7 minutes, from 18:40:58 to 20:13:38, and ended
with exit 0. The free disk was 86 GB at the start and never under 74 GB.

::

    SIGNOFF PASS rmh_port_pair: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rmh_top: 33 passed; not applicable: frozen
    SIGNOFF PASS rmh_port_pair_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS rmh_top_eco: 33 passed; not applicable: faults
    SIGNOFF PASS rmh_port_pair_1_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS rmh_top_1_1: 34 passed
    SIGNOFF PASS rmh_top_1_2: 34 passed
    SIGNOFF PASS rmh_port_pair_2_0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rmh_top_2_0: 33 passed; not applicable: frozen

``lock`` passed in every configuration, and every figure that the release
bars compare (``record``) lay within its bar of runs/signoff.csv. The top of
2.0 caught all 17 of its planted faults in 1,218 s. The ``FAIL`` lines in
the run's log are the own checks' bad inputs, each of which must fail (the
hand-off SDC cases and the mask-list cases below).

Every layout came out byte for byte as before: the 1.0, 1.0 ECO and 1.1
GDS equal the working tree's, the 1.1 checksums equal runs/release_1_1.rst
(partition ``9ef8ce54bf0f``, top ``55aeb0c3f419``), the 1.2 top DEF and GDS
equal the working tree's, and so do 2.0's DEF and GDS at both levels
(partition GDS ``8e3407498684``, top GDS ``a8e641f23ca4``), which
``rmh_port_pair_2_0_01`` and ``rmh_top_2_0_01`` signed off.

Stages
------

The 1.x releases build on each other and run one after another, and 2.0
runs beside them. Times are from the end of each stage's last file.

=================================================== ========== ============
Stage                                               End        Minutes
=================================================== ========== ============
**Releases 1.0 to 1.2**
1.0 partition and top, synthesis to GDS              18:43:52   2.9
Kit update, ECO of both levels to GDS                18:46:11   2.3
Sign-off ``rmh_port_pair``                          18:50:14   4.1
Sign-off ``rmh_top``                                19:02:16   12.0
Sign-off ``rmh_port_pair_eco``                      19:06:12   3.9
Sign-off ``rmh_top_eco``                            19:11:41   5.5
Own checks and views of 1.0, 1.1 to GDS             19:19:50   8.2
Sign-off ``rmh_port_pair_1_1``                      19:23:55   4.1
Sign-off ``rmh_top_1_1``                            19:32:35   8.7
Own checks and views of 1.1, 1.2 to GDS             19:38:21   5.8
Sign-off ``rmh_top_1_2``                            20:03:13   24.9
Own checks and views of 1.2                         20:13:38   10.4
**Release 2.0**
Partition to GDS and views, top to GDS              18:43:41   2.7
Sign-off ``rmh_port_pair_2_0``                      18:49:15   5.6
Sign-off ``rmh_top_2_0``                            19:17:41   28.4
Hand-off views and own checks of 2.0                19:27:29   9.8
Whole run (from 18:40:58)                           20:13:38   92.7
=================================================== ========== ============

The 1.x lane sets the run's length. 2.0 was done after 47 minutes, and its
top's sign-off (faults 20 minutes beside DRC) and 1.2's (25 minutes) were
the longest stages.

Own checks
----------

::

    2.0     rtl, pair, top: LATENCY PASS: 768 decisions
    2.0     rtl, pair, top: RESET X PASS: every control output known in 400 cycles after reset
    2.0     SCAN CHAINS PASS; SCAN SHIFT PASS: 8 chains (partition), 35 chains (whole design)
    2.0     IDLE POWER PASS: standard cells idle 6.795 mW, full load 71.345 mW, 9.5% against 14%
    2.0     flat timing, partition: 6 of 6 runs, worst setup 0.506 ns, worst hold 0.035 ns
    2.0     flat timing, whole design: 6 of 6 runs, worst setup 0.624 ns, worst hold 0.086 ns
    2.0     TopMetal2 spacing check passed
    2.0     Floorplan figures PASS at the partition level; Floorplan figures PASS at the top level
    2.0     floorplan figures' bad inputs (an egress SRAM turned, an unknown cell, u_pair2 unmirrored) each caught
    2.0     PASS: no banned instance in 2 netlists
    2.0     HANDOFF-SDC PASS rmh_port_pair; HANDOFF-SDC PASS rmh_top
    2.0     RESET STARTS PASS: 300 of 300 random starts
    2.0     PASS check-counters: RX_CRC and RX_LEN of 8 ports saturate at ffffffff, RX_GOOD, TX_SENT and STALLS wrap, a core reset clears them
    1.2     top: LATENCY PASS; RESET X PASS; SCAN SHIFT PASS: 35 chains
    1.2     IDLE POWER PASS: standard cells idle 6.681 mW, full load 70.567 mW, 9.5% against 14%
    1.2     flat timing: 6 of 6 runs, worst setup 0.319 ns, worst hold 0.057 ns
    1.2     TopMetal2 spacing, floorplan figures at both levels, no banned instance, 4 macro placements unchanged, FILL CHECK PASS
    1.2     PASS check-counters; RESET STARTS PASS: 300 of 300 random starts
    1.2     MASK LIST PASS: 5 layers differ (Metal1 9, Via1 12, Metal2 42, Via2 44, Metal3 21), none below Metal1
    1.2     mask-list cases: moved, unknown, truncated and missing top cell each FAIL as they must
    1.2     HANDOFF-SDC PASS rmh_port_pair; HANDOFF-SDC PASS rmh_top
    1.1     top: LATENCY PASS; RESET X PASS; SCAN SHIFT PASS: 35 chains; IDLE POWER 9.5%
    1.1     flat timing: worst setup 0.319 ns, worst hold 0.057 ns; fill, banned-cell and macro checks; counters
    1.1     check-handoff-sdc fails on both bad inputs; HANDOFF-SDC PASS at both levels
    1.0     LATENCY, RESET X, SCAN (8 and 35 chains) PASS; IDLE POWER 9.7% (frozen), 9.5% (ECO)
    1.0     flat timing: worst setup 0.952 / 0.574 ns, worst hold 0.069 / 0.058 ns (frozen / ECO)

``make handoff`` wrote release 2.0's views into
``build/handoff/release_2_0`` (GDS, netlist, LEF, Liberty and SPEF at three
corners, standalone SDC per mode, pin order and spare-cell list of both
levels). ``handoff-1-2``, ``handoff-1-1``, ``handoff-eco`` and
``handoff-frozen`` wrote the older releases' views.

Release 1.2 to release 2.0
--------------------------

The outline and the figures of both levels are compared in
runs/rmh_2_0_layout_01.rst. In short: die 5,928,600 to 5,205,717 um2
(-12.2%, 1.4997 to 1.440), partition 1,133,202 to 1,174,773 um2, top setup
+0.319 to +0.624 ns, static drop 0.10% / 0.14% to 0.06% / 0.10%, idle power
9.5% in both.

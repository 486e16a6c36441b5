Release 2.2
===========

We ran ``make signoff SIGNOFF_FLAGS=--release`` once from a fresh clone of
commit ``39f69a6`` with an empty ``build/`` and the specification's lock
beside the clone (run ``release_2_2``). It rebuilt release 1.0 (frozen
design and kit-update ECO of both levels), release 1.1 on top of it,
release 1.2's top on 1.1's, and, beside them, the new layouts of both levels
of releases 2.0, 2.1 and 2.2. It ran the sign-off command on all thirteen
configurations with the release bars (on 1.1's, 1.2's, 2.0's, 2.1's and
2.2's), every own check on each release, the wait-state check on every
release's RTL, the scan enable's hold against ``clk_fabric`` on every top,
and the hand-off views of all seven sets. It took 124.4 minutes, from
06:28:56 to 08:33:19, and ended with exit 0. The free disk was 96 GB at the
start and 72 GB at the end, its lowest.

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
    SIGNOFF PASS rmh_port_pair_2_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS rmh_top_2_1: 34 passed
    SIGNOFF PASS rmh_port_pair_2_2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS rmh_top_2_2: 34 passed

``lock`` passed in every configuration, and every figure that the release
bars compare (``record``) lay within its bar of runs/signoff.csv, 2.2's
against the rows that ``rmh_port_pair_2_2_01`` and ``rmh_top_2_2_01``
wrote. 2.1's and 2.2's ``frozen`` tables held 2.0's footprint at both
levels, and 2.2's power goals held (28.82 against 35.43 mW, 123.35 against
149.82 mW). The tops of 2.0, 2.1 and 2.2 caught all 17 of their planted
faults (1,143 s, 1,463 s and 1,498 s). The five ``FAIL`` lines in the run's
log are the hand-off SDC check's bad inputs, each of which must fail, and
the six ``CURRENT DENSITY FAIL`` lines are that check's bad inputs on 2.1
and 2.2.

Every layout came out byte for byte as before. The 1.0, 1.0 ECO and 1.1 GDS
equal the working tree's, the 1.1 checksums equal runs/release_1_1.rst
(partition ``9ef8ce54bf0f``, top ``55aeb0c3f419``), the 1.2 top DEF and GDS
equal the working tree's, 2.0's DEF and GDS equal runs/release_2_0.rst
(partition GDS ``8e3407498684``, top GDS ``a8e641f23ca4``), 2.1's equal
runs/release_2_1.rst (partition GDS ``1c1b3187b2bb``, top GDS
``6a81a5ccfd8e``), and 2.2's DEF and GDS at both levels (partition GDS
``a7b54d1baf2c``, top GDS ``1d99af5a9264``) equal the layouts that
``rmh_port_pair_2_2_01`` and ``rmh_top_2_2_01`` signed off.

Stages
------

2.0's layouts are made first, since 2.1's and 2.2's checks read them. Three
lanes then run side by side: 1.0 to 1.2 one after another, 2.1, and 2.2
followed by 2.0. Times are from the end of each stage's last file.

=================================================== ========== ============
Stage                                               End        Minutes
=================================================== ========== ============
2.0 partition and top to GDS, before the lanes      06:32:15   3.3
**Releases 1.0 to 1.2**
1.0 partition and top, synthesis to GDS              06:36:31   4.3
Kit update, ECO of both levels to GDS                06:41:35   5.1
Sign-off ``rmh_port_pair``                          06:47:34   6.0
Sign-off ``rmh_top``                                07:06:54   19.3
Sign-off ``rmh_port_pair_eco``                      07:11:39   4.8
Sign-off ``rmh_top_eco``                            07:19:17   7.6
Own checks and views of 1.0, 1.1 to GDS             07:29:02   9.8
Sign-off ``rmh_port_pair_1_1``                      07:33:47   4.8
Sign-off ``rmh_top_1_1``                            07:47:09   13.4
Own checks and views of 1.1, 1.2 to GDS             07:53:55   6.8
Sign-off ``rmh_top_1_2``                            08:20:49   26.9
Own checks and views of 1.2, wait states            08:31:54   11.1
Listed misses (``scan-enable-fabric`` on six tops)  08:33:19   1.4
**Release 2.1**
Partition to GDS and views, top to GDS              06:35:55   3.7
Sign-off ``rmh_port_pair_2_1``                      06:44:38   8.7
Sign-off ``rmh_top_2_1``                            07:21:41   37.1
Hand-off views and own checks of 2.1                07:32:35   10.9
**Release 2.2, then 2.0**
Partition to GDS and views, top to GDS              06:35:55   3.7
Sign-off ``rmh_port_pair_2_2``                      06:43:54   8.0
Sign-off ``rmh_top_2_2``                            07:21:22   37.5
Hand-off views and own checks of 2.2                07:32:14   10.9
Sign-off ``rmh_port_pair_2_0``                      07:37:40   5.4
Sign-off ``rmh_top_2_0``                            08:06:33   28.9
Hand-off views and own checks of 2.0                08:16:23   9.8
Whole run (from 06:28:56)                           08:33:19   124.4
=================================================== ========== ============

The 1.x lane sets the run's length. With four sets of sign-off runs sharing
the machine in three lanes, the 1.x stages took longer than in
``release_2_1`` (110.3 minutes). 2.1 was done after 64 minutes, and 2.2
and 2.0 after 107.

Own checks
----------

::

    2.2     rtl, pair, top: LATENCY PASS: 768 decisions; check-reset-x and check-scan at both levels PASS (8 and 35 chains)
    2.2     IDLE POWER PASS: standard cells idle 4.997 mW, full load 57.106 mW, 8.8% against 14%, full load within 62.50 mW, idle within 6.63 mW
    2.2     CORE PERIOD PASS; FLAT TIMING PASS 2.2: pair top in func shift at every corner
    2.2     TopMetal2 spacing, clock-path slew, floorplan figures' bad inputs caught; MACRO PLACES PASS at both levels against 2.0
    2.2     no banned instance; HANDOFF-SDC PASS at both levels; RESET STARTS PASS: 300 of 300; check-counters PASS
    2.2     BOUNDARY WIRES, SLACK and BUDGET PASS; AHB WAIT PASS at 7.69 ns (6 after idle, 6 back to back)
    2.2     floorplan figures: the starting utilization the only miss; idle-power bounds fail on 2.1's windows
    2.2     SCAN ENABLE hold +0.602 ns (slow), +0.179 ns (fast); CURRENT DENSITY PASS at both levels and its three cases
    2.2     LISTED MISS 2.2 check-floorplan-figures-2-2; PASS 2.2 own checks, all 27
    2.1     as in release_2_1, and CURRENT DENSITY PASS at both levels with its cases; PASS 2.1 own checks, all 25
    2.0     LATENCY, RESET X, SCAN PASS; IDLE POWER 9.5% (6.795 of 71.345 mW); flat timing, figures, banned cells, hand-off SDC, reset starts, counters
    1.2     top: LATENCY, RESET X, SCAN PASS; IDLE POWER 9.5%; MASK LIST PASS and its cases; hand-off SDC
    1.1     top: LATENCY, RESET X, SCAN PASS; IDLE POWER 9.5%; flat timing; counters; hand-off SDC and its bad inputs
    1.0     LATENCY, RESET X, SCAN PASS; IDLE POWER 9.7% (frozen), 9.5% (ECO); flat timing
    1.0, 1.1, 1.2 and 2.0   AHB WAIT PASS at 8.47 ns: 6 wait states after idle, 7 back to back (bounds 6 and 7)

Listed misses, reported apart and not failing the run: the hold of a
``scan_en`` change at a ``clk_fabric`` edge into the fabric side's flops on
every top before 2.2, at the slow and fast corners (the tester rule in the
integration notes covers them):

================= ============ ============
Top               Slow (ns)    Fast (ns)
================= ============ ============
``rmh_top``       -0.607       -0.263
``rmh_top_eco``   -0.626       -0.271
``rmh_top_1_1``   -0.629       -0.272
``rmh_top_1_2``   -0.629       -0.272
``rmh_top_2_0``   -0.628       -0.318
``rmh_top_2_1``   -0.322       -0.165
``rmh_top_2_2``   +0.602       +0.179 (own check, passes)
================= ============ ============

``make handoff`` wrote release 2.2's views into
``build/handoff/release_2_2``, and ``handoff-2-1``, ``handoff-2-0``,
``handoff-1-2``, ``handoff-1-1``, ``handoff-eco`` and ``handoff-frozen`` the
older releases' views. The top's control mutants read 18 of 20 at this
release (bar 14), as in 2.0 and 2.1.

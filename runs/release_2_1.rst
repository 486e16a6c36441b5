Release 2.1
===========

We ran ``make signoff SIGNOFF_FLAGS=--release`` once from a fresh clone of
commit ``d658070`` with an empty ``build/`` and the specification's lock
beside the clone (run ``release_2_1``). It rebuilt release 1.0 (frozen
design and kit-update ECO of both levels), release 1.1 on top of it,
release 1.2's top on 1.1's, and, beside them in lanes of their own, the new
layouts of both levels of releases 2.0 and 2.1. It ran the sign-off command
on all eleven configurations with the release bars (on 1.1's, 1.2's, 2.0's
and 2.1's), every own check on each release and the hand-off views of all
six sets. It took 110.3 minutes, from 00:45:05 to 02:35:22, and ended with
exit 0. The free disk was 100 GB at the start and 81 GB at the end, its
lowest.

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

``lock`` passed in every configuration, and every figure that the release
bars compare (``record``) lay within its bar of runs/signoff.csv, 2.1's
against the rows that ``rmh_port_pair_2_1_01`` and ``rmh_top_2_1_01``
wrote. 2.1's ``frozen`` tables held 2.0's footprint at both levels. The tops
of 2.0 and 2.1 caught all 17 of their planted faults (1,459 s and 1,251 s).
The five ``FAIL`` lines in the run's log are the hand-off SDC check's bad
inputs, each of which must fail.

Every layout came out byte for byte as before. The 1.0, 1.0 ECO and 1.1 GDS
equal the working tree's, the 1.1 checksums equal runs/release_1_1.rst
(partition ``9ef8ce54bf0f``, top ``55aeb0c3f419``), the 1.2 top DEF and GDS
equal the working tree's, 2.0's DEF and GDS equal runs/release_2_0.rst
(partition GDS ``8e3407498684``, top GDS ``a8e641f23ca4``), and 2.1's DEF
and GDS at both levels (partition GDS ``1c1b3187b2bb``, top GDS
``6a81a5ccfd8e``) equal the layouts that ``rmh_port_pair_2_1_01`` and
``rmh_top_2_1_01`` signed off.

Stages
------

The 1.x releases build on each other and run one after another. 2.0's and
2.1's layouts are made first, since 2.1's checks read 2.0's, and the two
then run as lanes beside the 1.x ones. Times are from the end of each
stage's last file.

=================================================== ========== ============
Stage                                               End        Minutes
=================================================== ========== ============
2.0 partition and top to GDS, before the lanes      00:47:35   2.5
**Releases 1.0 to 1.2**
1.0 partition and top, synthesis to GDS              00:50:44   3.2
Kit update, ECO of both levels to GDS                00:54:07   3.4
Sign-off ``rmh_port_pair``                          01:00:24   6.3
Sign-off ``rmh_top``                                01:17:00   16.6
Sign-off ``rmh_port_pair_eco``                      01:21:39   4.7
Sign-off ``rmh_top_eco``                            01:28:59   7.3
Own checks and views of 1.0, 1.1 to GDS             01:38:49   9.8
Sign-off ``rmh_port_pair_1_1``                      01:42:48   4.0
Sign-off ``rmh_top_1_1``                            01:52:53   10.1
Own checks and views of 1.1, 1.2 to GDS             01:59:12   6.3
Sign-off ``rmh_top_1_2``                            02:25:24   26.2
Own checks and views of 1.2                         02:35:22   10.0
**Release 2.0**
Sign-off ``rmh_port_pair_2_0``                      00:52:56   5.4
Sign-off ``rmh_top_2_0``                            01:27:42   34.8
Hand-off views and own checks of 2.0                01:37:11   9.5
**Release 2.1**
Partition to GDS and views, top to GDS              00:50:21   2.8
Sign-off ``rmh_port_pair_2_1``                      00:57:34   7.2
Sign-off ``rmh_top_2_1``                            01:31:11   33.6
Hand-off views and own checks of 2.1                01:41:11   10.0
Whole run (from 00:45:05)                           02:35:22   110.3
=================================================== ========== ============

The 1.x lane sets the run's length. With three lanes sharing the machine,
each stage took longer than in ``release_2_0`` (92.7 minutes with two).
2.0 and 2.1 were done after 52 and 56 minutes.

Own checks
----------

::

    2.1     rtl, pair, top: LATENCY PASS: 768 decisions
    2.1     check-reset-x and check-scan at both levels PASS (8 and 35 chains)
    2.1     IDLE POWER PASS: standard cells idle 6.625 mW, full load 78.138 mW, 8.5% against 14%
    2.1     CORE PERIOD PASS: 7.69 ns in the benches and in the four SDCs
    2.1     flat timing, partition: worst setup 0.482 ns, worst hold 0.065 ns; whole design: 0.540 ns, 0.094 ns
    2.1     TopMetal2 spacing, clock-path slew, floorplan figures at both levels and their three bad inputs caught
    2.1     MACRO PLACES PASS at rmh_port_pair and rmh_top against 2.0; a moved SRAM and a missing partition caught
    2.1     PASS: no banned instance in 2 netlists; HANDOFF-SDC PASS at both levels
    2.1     RESET STARTS PASS: 300 of 300 random starts; check-counters PASS
    2.1     BOUNDARY WIRES, SLACK and BUDGET PASS; PASS 2.1 own checks, all 22
    2.0     LATENCY, RESET X, SCAN (8 and 35 chains) PASS; IDLE POWER 9.5% (6.795 of 71.345 mW)
    2.0     flat timing, floorplan figures and cases, banned cells, hand-off SDC, reset starts, counters PASS
    1.2     top: LATENCY, RESET X, SCAN PASS; IDLE POWER 9.5%; MASK LIST PASS and its cases; hand-off SDC
    1.1     top: LATENCY, RESET X, SCAN PASS; IDLE POWER 9.5%; flat timing; counters; hand-off SDC and its bad inputs
    1.0     LATENCY, RESET X, SCAN PASS; IDLE POWER 9.7% (frozen), 9.5% (ECO); flat timing

``make handoff`` wrote release 2.1's views into
``build/handoff/release_2_1`` (GDS, netlist, LEF, Liberty and SPEF at three
corners, standalone SDC per mode, pin order and spare-cell list of both
levels), and ``handoff-2-0``, ``handoff-1-2``, ``handoff-1-1``,
``handoff-eco`` and ``handoff-frozen`` the older releases' views.

The own check of the AHB-Lite wait states (``make check-ahb-wait``) and the
measurement of the scan enable against ``clk_fabric`` (``make
scan-enable-fabric``) came from the plan's review after this run started,
so the run did not include them. On the same RTL and the same 2.1 layout,
``check-ahb-wait`` passes (six wait states after an idle bus and six back to
back at 7.69 ns, seven back to back at 8.47 ns) and ``scan-enable-fabric``
fails as listed (-0.322 ns in 2.1, -0.628 ns in 2.0).

Release 2.0 to release 2.1
--------------------------

The figures of both levels are compared in runs/rmh_2_1_layout_01.rst. In
short: die, outline, places and pins unchanged; core period 8.47 to
7.69 ns; partition setup +0.499 to +0.452 ns and shift-mode hold +0.027 to
+0.094 ns; top setup +0.624 to +0.494 ns; static drop 0.06% / 0.10% to
0.42% / 0.19%; idle power 9.5% to 8.5%.

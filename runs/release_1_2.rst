Release 1.2
===========

We ran ``make signoff SIGNOFF_FLAGS=--release`` once from a fresh clone with
an empty ``build/`` (run ``release_1_2``, commit ``ee56aef``). It rebuilt
release 1.0 (frozen design and kit-update ECO of both levels), release 1.1 on
top of it, and release 1.2's top on 1.1's routed top: the 1.2 copy of the RTL
and bench, the 1.2 synthesis, the derived net and its function on spare
cells, the routing of the changed nets alone, GDS and the marked spare-cell
list. It ran the sign-off command on all seven configurations with the
release bars, every own check on each release, and the hand-off views of
all four. It took 118.6 minutes and ended with exit 2, for the one failure below.

The clone had no lock folder beside it, so sign-off's ``lock`` check had
nothing to compare and reads "not applicable" in every configuration. In the
working tree, with the lock beside it, ``signoff lock`` gave ``LOCK PASS``
and ``top_1_2_signoff_01`` passed its ``lock`` check.

Two things went wrong in the run, and neither is a fault of the design:

- The faults check of ``rmh_top_1_1`` could not copy the project for any of
  its 14 faults: ``[Errno 28] No space left on device``. Stale build
  folders of earlier sessions had filled the disk. We removed them (the
  disk went from 30 GB to 84 GB free) and ran ``signoff run
  signoff/rmh_top_1_1.toml --release`` again in the same clone and build
  (run ``release_1_2_top_1_1``), while the release run went on. The line
  below is from that run; the release run's own line for ``rmh_top_1_1``
  was ``SIGNOFF FAIL rmh_top_1_1 (not signed off): 32 passed; failed:
  faults``, and ``make signoff`` ends with exit 1 for it.
- That second run emptied ``build/signoff/rmh_top_1_1`` while release 1.1's
  flat timing check was reading it. The check had already read its inputs
  and passed (6 of 6 runs).

::

    SIGNOFF PASS rmh_port_pair: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS rmh_top: 32 passed; not applicable: lock, frozen
    SIGNOFF PASS rmh_port_pair_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS rmh_top_eco: 32 passed; not applicable: lock, faults
    SIGNOFF PASS rmh_port_pair_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS rmh_top_1_1: 33 passed; not applicable: lock            (release_1_2_top_1_1, 685 s)
    SIGNOFF PASS rmh_top_1_2: 33 passed; not applicable: lock

Every figure that the release bars compare (``record``) lay within its bar
of runs/signoff.csv. Release 1.2's faults check caught all 17 faults in
1,051 s, against 3,564 s in ``top_1_2_signoff_01``, now that the
reset-starts bench builds unoptimized. The 1.1 and 1.2 top DEFs and GDS
files of the run equal the working tree's byte for byte.

Stages
------

Times are from the end of each stage's last file.

=================================================== ========== ============
Stage                                               End        Minutes
=================================================== ========== ============
1.0 partition and top, synthesis to GDS and views   12:57:59   4.2
Kit update, ECO of both levels to GDS, pin order    13:01:01   3.0
Sign-off ``rmh_port_pair``                          13:06:42   5.7
Sign-off ``rmh_top``                                13:20:29   13.8
Sign-off ``rmh_port_pair_eco``                      13:26:58   6.5
Sign-off ``rmh_top_eco``                            13:35:49   8.9
Own checks, frozen design and ECO                   13:49:37   13.8
Hand-off views of release 1.0                       13:50:40   1.1
1.1 copy, synthesis, both levels to GDS, views      13:52:27   1.8
Sign-off ``rmh_port_pair_1_1``                      13:58:36   6.2
Sign-off ``rmh_top_1_1`` (failed on the full disk)  about 14:05
Own checks, release 1.1, and its hand-off views     14:16:18   about 11
1.2 copy, synthesis, netlist change, routing, GDS   14:17:23   1.1
Sign-off ``rmh_top_1_2``                            14:43:15   25.9
Own checks, release 1.2, and its hand-off views     14:52:22   9.1
Whole run (from 12:53:46)                           14:52:22   118.6
=================================================== ========== ============

The run took over 90 minutes. Release 1.0's sign-off and own checks cost
most (about 49 minutes, as in earlier release runs), then the three tops'
sign-off runs, of which 1.2's took 26 minutes (its faults check 17.5
minutes and DRC 7 minutes at once). Every stage ran slower than in
``release_1_1`` because CI and a reset-starts run of release 1.0 shared the
machine for its first hour.

Own checks
----------

::

    1.2     top: LATENCY PASS: 768 decisions
    1.2     top: RESET X PASS: every control output known in 400 cycles after reset
    1.2     SCAN CHAINS PASS; SCAN SHIFT PASS: 35 chains
    1.2     IDLE POWER PASS: standard cells idle 6.681 mW, full load 70.567 mW, 9.5% against 14%
    1.2     flat timing: 6 of 6 runs, worst setup 0.319 ns, worst hold 0.057 ns
    1.2     TopMetal2 spacing check passed; Floorplan figures passed at both levels
    1.2     PASS: no banned instance in 2 netlists
    1.2     PASS: 4 macro placements unchanged
    1.2     FILL CHECK PASS: only fill under new cells and the listed swept cells were taken out, and no other cell moved
    1.2     PASS check-counters: RX_CRC and RX_LEN of 8 ports saturate at ffffffff, RX_GOOD, TX_SENT and STALLS wrap, a core reset clears them
    1.2     RESET STARTS PASS: 300 of 300 random starts
    1.2     MASK LIST PASS: 5 layers differ (Metal1 9, Via1 12, Metal2 42, Via2 44, Metal3 21), none below Metal1
    1.2     check-mask-list-cases: moved: MASK LIST FAIL: layers below Metal1 differ (Activ.drawing 4, GatPoly.drawing 4, Cont.drawing 30, pSD.drawing 1)
    1.2     HANDOFF-SDC PASS rmh_port_pair; HANDOFF-SDC PASS rmh_top

``make handoff`` wrote release 1.2's views into
``build/handoff/release_1_2``: for each level the GDS, netlist, LEF, Liberty
and SPEF at three corners, the standalone SDC of each mode, the pin order and
the spare-cell list. The top's spare list marks the five cells that 1.2 takes
in its ``used_by`` column, and the top's folder holds ``mask_list.csv``. The
partition's views come from release 1.1's database. ``handoff-1-1``,
``handoff-eco`` and ``handoff-frozen`` wrote the older releases' views.

Releases 1.0 and 1.1 gave the lines of runs/release_1_1.rst again: idle
power 9.7%, 9.5% and 9.5%, flat timing +0.952 / +0.069, +0.574 / +0.058 and
+0.319 / +0.057 ns, latency 4 cycles, 35 chains shifting, every control
output known after reset, the fill, banned-cell and macro checks, the
counter bench, and the hand-off SDC check with its two bad inputs failing.
The flat timing of 1.2 also reports the worst path through the spare
cells' outputs (+15.04 ns setup, +0.517 ns hold).

Release 1.1 to release 1.2
--------------------------

Sign-off's ``frozen`` figures of ``rmh_top_1_2`` against 1.1's final top DEF,
and the mask list:

================================ ===========================================
Figure                           ``rmh_top``
================================ ===========================================
Cells added, removed, resized,   0, 0, 0, 0
moved
Nets rerouted                    14, every one with a changed pin
Old nets moved                   0
Spare cells used                 5 (group ``ts2``: two NOR2, an inverter, a
                                 NAND2, an AND-OR)
Layers changed                   Metal1 9, Via1 12, Metal2 42, Via2 44,
                                 Metal3 21 shapes; none below Metal1 and
                                 none from Via3 up
Setup and hold, every mode and   as 1.1 (worst +0.319 / +0.057 ns)
corner
New paths                        setup +15.04 ns, hold +0.517 ns at worst
================================ ===========================================

The change itself is in runs/rmh_top_1_2_01.rst.

Hand-off views
--------------

``make handoff`` wrote release 1.2's views into
``build/handoff/release_1_2``: for each level the GDS, netlist, LEF, Liberty
and SPEF at three corners, the standalone SDC of each mode, the pin order and
the spare-cell list. The top's spare list marks the five cells that 1.2 takes
in its ``used_by`` column, and the top's folder holds ``mask_list.csv``. The
partition's views come from release 1.1's database. ``handoff-1-1``,
``handoff-eco`` and ``handoff-frozen`` wrote the older releases' views.

Not run
-------

The protocol models were not run. CI from a clean clone of commit
``b159a98`` with an empty HOME, after this run and with nothing beside it,
passed in 8.1 minutes (17.3 minutes on ``f55574b`` with another run beside
it).

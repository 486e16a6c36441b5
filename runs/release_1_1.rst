Release 1.1
===========

We ran ``make signoff SIGNOFF_FLAGS=--release`` once from a fresh clone with
an empty ``build/`` (run ``release_1_1``, commit ``051b486``). It rebuilt
release 1.0 from the committed files to GDS (frozen design and kit-update
ECO of both levels), then release 1.1 on top of it (the patched copy of the
RTL and bench, both levels' 1.1 synthesis, the netlist change and spare
cells on 1.0's ECO databases, GDS, views and spare-cell lists). It ran the
sign-off command on all six configurations with the release bars, every own
check on release 1.0's frozen design, its ECO and release 1.1, and the
hand-off views of all three. It took 63.0 minutes and ended with exit 0.

The release bars compare each configuration's figures with runs/signoff.csv
(the ``record`` check). Release 1.0's four figure sets are those of
``closure_clean_01``, ``eco_pair_signoff_02`` and ``eco_top_signoff_02``, and
release 1.1's those of ``pair_1_1_signoff_01`` and ``top_1_1_signoff_01``.
Both 1.1 layouts came out with the same DEF and the same GDS checksum as in
the working tree's build.

::

    SIGNOFF PASS rmh_port_pair: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rmh_top: 33 passed; not applicable: frozen
    SIGNOFF PASS rmh_port_pair_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS rmh_top_eco: 33 passed; not applicable: faults
    SIGNOFF PASS rmh_port_pair_1_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS rmh_top_1_1: 34 passed

Stages
------

Times are from the end of each stage's last file.

=================================================== ========== ============
Stage                                               End        Minutes
=================================================== ========== ============
1.0 partition, synthesis to GDS and views           07:45:28   1.3
1.0 top, synthesis to GDS                           07:46:38   1.2
Kit update, partition ECO to GDS and views          07:47:21   0.7
Top ECO to GDS, pin order                           07:48:35   1.2
Sign-off ``rmh_port_pair``                          07:52:15   3.7
Sign-off ``rmh_top``                                08:00:31   8.3
Sign-off ``rmh_port_pair_eco``                      08:05:12   4.7
Sign-off ``rmh_top_eco``                            08:12:43   7.5
Own checks, frozen design                           08:17:48   5.1
Own checks, ECO                                     08:23:14   5.4
Hand-off views of release 1.0, frozen and ECO       08:23:51   0.6
1.1 copy, synthesis, both levels to GDS, views      08:25:20   1.5
Sign-off ``rmh_port_pair_1_1``                      08:30:03   4.7
Sign-off ``rmh_top_1_1``                            08:40:47   10.7
Own checks, release 1.1, and its hand-off views     08:47:08   6.4
Whole run (from 07:44:11)                           08:47:08   63.0
=================================================== ========== ============

Own checks
----------

::

    frozen  rtl, pair, top: LATENCY PASS: 768 decisions
    frozen  rtl, pair, top: RESET X PASS: every control output known in 400 cycles after reset
    frozen  SCAN SHIFT PASS: 8 chains; SCAN SHIFT PASS: 35 chains
    frozen  IDLE POWER PASS: standard cells idle 6.501 mW, full load 66.954 mW, 9.7% against 14%
    frozen  flat timing: 6 of 6 runs, worst setup 0.952 ns, worst hold 0.069 ns
    frozen  TopMetal2 spacing check passed
    frozen  Floorplan figures passed at the pair level, and at the top level
    ECO     top: LATENCY PASS: 768 decisions
    ECO     top: RESET X PASS: every control output known in 400 cycles after reset
    ECO     SCAN SHIFT PASS: 35 chains
    ECO     IDLE POWER PASS: standard cells idle 6.677 mW, full load 70.542 mW, 9.5% against 14%
    ECO     flat timing: 6 of 6 runs, worst setup 0.574 ns, worst hold 0.058 ns
    ECO     TopMetal2 spacing check passed; Floorplan figures passed at both levels
    ECO     PASS: no banned instance in 1 netlists; in 2 netlists
    ECO     PASS: 4 macro placements unchanged (SRAMs); 4 macro placements unchanged (partitions)
    1.1     top: LATENCY PASS: 768 decisions
    1.1     top: RESET X PASS: every control output known in 400 cycles after reset
    1.1     scan flops in the netlist: 2134, on the chains: 2134, plain flops: 0, spare flops off the chains: 26
    1.1     SCAN SHIFT PASS: 35 chains
    1.1     IDLE POWER PASS: standard cells idle 6.681 mW, full load 70.567 mW, 9.5% against 14%
    1.1     flat timing: 6 of 6 runs, worst setup 0.319 ns, worst hold 0.057 ns
    1.1     TopMetal2 spacing check passed; Floorplan figures passed at both levels
    1.1     PASS: no banned instance in 1 netlists; in 2 netlists
    1.1     PASS: 4 macro placements unchanged (SRAMs); 4 macro placements unchanged (partitions)
    1.1     FILL CHECK PASS (partition and top): only fill under new cells and the listed swept cells were taken out, and no other cell moved
    1.1     PASS check-counters: RX_CRC and RX_LEN of 8 ports saturate at ffffffff, RX_GOOD, TX_SENT and STALLS wrap, a core reset clears them
    1.1     HANDOFF-SDC PASS rmh_port_pair; HANDOFF-SDC PASS rmh_top
    1.1     check-handoff-cases: outside source and changed port delay both fail
    all     no SDC limits clock-path slew, so no measurement is needed

The 1.1 simulation checks run the top's 1.1 netlist with the 1.1 partition's
inside it and the 1.1 bench. The top's faults check planted 14 faults: the
two counter faults and the held-open sequencer gate (each an own test), and
the eleven review fixes of release 1.0 on the 1.1 copy.

Release 1.0 to release 1.1
--------------------------

Sign-off's ``frozen`` figures against release 1.0's ECO layout:

================================ ==================== ====================
Figure                           ``rmh_port_pair``    ``rmh_top``
================================ ==================== ====================
Cells added                      265                  1,421
Cells removed                    0                    1,013
Cells resized, moved             0, 0                 0, 0
Nets rerouted                    110                  3,009
Longest move of an old cell      0 um                 0 um
Spare cells                      256 in 16 groups     221 in 13 groups
Setup, 1.0 ECO to 1.1            +0.445 to +0.411 ns  +0.657 to +0.319 ns
Hold, 1.0 ECO to 1.1             +0.102 to +0.102 ns  +0.058 to +0.057 ns
IR drop                          0.10%                0.14%
Idle power, whole design         9.5% to 9.5%
DRC, LVS                         0, clean             0, clean
================================ ==================== ====================

The change itself, its paths and the nets that the router moved are in
runs/rmh_top_1_1_01.rst.

Hand-off views
--------------

``make handoff`` wrote release 1.1's views, and ``make handoff-frozen`` and
``make handoff-eco`` release 1.0's, each with its standalone SDCs. Sizes of
the 1.1 set, in bytes:

=================== ============== ============
View                rmh_port_pair  rmh_top
=================== ============== ============
GDS                 21,552,544     48,071,498
Netlist             2,481,541      1,910,524
LEF                 179,786        326,238
Liberty slow        1,055,581      2,310,761
Liberty typ         1,060,564      2,326,618
Liberty fast        1,052,789      2,284,790
SPEF slow           27,298,372     28,694,234
SPEF typ            26,225,547     27,529,911
SPEF fast           25,282,771     26,628,462
Pin order           23,990         90,685
Spare-cell list     13,631         11,914
=================== ============== ============

The GDS checksums, which now repeat between builds, are
``9ef8ce54bf0fd4399a930dfacece3dddce85db09`` (partition) and
``55aeb0c3f419eb81bfe7a9d02e1e739a92d4daeb`` (top).

What was not run here
---------------------

- The bad inputs of the fill check and the spare-cell list
  (``make check-1-1-cases``) were added after this commit and were run on the
  working tree's identical layout, where each failed as it should. The later
  commits change documents and comments and add these cases.
- The protocol models (``make model``), which are outside ``make signoff``.

Release 1.1 of the top and the partition
========================================

We built release 1.1 with ``make pair-1-1 top-1-1`` on release 1.0's
kit-update ECO databases of both levels, then ran the whole sign-off of
``signoff/rmh_port_pair_1_1.toml`` and ``signoff/rmh_top_1_1.toml`` with
``--record`` (runs ``pair_1_1_signoff_01`` and ``top_1_1_signoff_01``). Both
ended SIGNOFF PASS. The release run repeats them with the release bars.

Netlist change
--------------

The 1.1 RTL was synthesized with the released settings and the kit update's
don't-use list. ``derive_patch.py`` then simulates every register, gate and
macro input and every output port of the released and the 1.1 synthesis
over the same 3,072 patterns, with the cones' ends given the same bits by
name. Batches of patterns with rare, even and common ones make a counter at
all ones a frequent case. The points whose bits differ are the change:

===================== ========== ================================================
Level                 Points     Change
===================== ========== ================================================
``rmh_top``           512 of     The D inputs of the 16 error counters' 32 bits
                      7,921      (``u_statistics.event_count[256]`` to ``[767]``)
``rmh_port_pair``     8 of       The enables of the eight unit gates
                      10,157
===================== ========== ================================================

A structural comparison first flagged 1,742 points at the top, because
synthesis builds unchanged logic differently when anything changes, so the
comparison is functional. Sign-off's ``equiv`` and ``rtl`` then prove each
layout equal to the 1.1 synthesis and RTL, which the patterns alone cannot.

At the top the cones of the 512 inputs come from the 1.1 netlist: 1,200
cells, placed at the mean of the pins they meet and legalized with every
old cell locked, and 1,013 gates of the old cones swept once they had no
load. No net of the new cones has the function of a released net, since
the saturation is folded into each counter's carry chain. At the partition
the new enables equal the old ones ORed with the inverted reset, so each
gate gets one ``sg13g2_nand2b_1`` beside it and the reset pin one
``sg13g2_buf_4`` for the eight new loads. The first attempt, which copied
the partition's whole enable cones, put gates on the late reset term 300 um
from the clock pin and missed the gating check by 0.235 ns, and moving
those loads to the reset tree's nearest copies made it 2.6 ns worse.

Figures
-------

Cells, nets and moves are sign-off's ``frozen`` figures against release
1.0's ECO DEF. Slack is from sign-off, extracted with the raised rules.

=============================== ======================= =======================
Figure                          ``rmh_port_pair``       ``rmh_top``
=============================== ======================= =======================
Cells added                     265 (9 and 256 spare)   1,421 (1,200 and 221
                                                        spare)
Cells removed, resized, moved   0, 0, 0                 1,013, 0, 0
Nets rerouted (sign-off)        110                     3,009
Old nets with the same pins     21                      199
whose wires the router moved
Fill taken out                  428                     1,687
Longest move of an old cell     0 um                    0 um
Longest distance of a new cell  not measured            14.6 um
from its start
Setup, 1.0 ECO to 1.1           +0.445 to +0.411 ns     +0.657 to +0.319 ns
Hold, 1.0 ECO to 1.1            +0.102 to +0.102 ns     +0.058 to +0.057 ns
Cell area                       343,020 to 347,084 um2  263,505 to 268,678 um2
IR drop                         0.10%                   0.14%
Power at full load (typical)    32.2 mW                 136.5 mW
DRC, LVS                        0, clean                0, clean
=============================== ======================= =======================

Worst slack of the top in ns, release 1.0's ECO (``eco_top_signoff_02``)
and release 1.1:

===== ======= ================== ==================
Mode  Corner  Setup              Hold
===== ======= ================== ==================
func  slow    +0.657 / +0.319    +0.168 / +0.167
func  typ     +2.222 / +2.219    +0.096 / +0.096
func  fast    +3.120 / +3.118    +0.058 / +0.057
shift slow    +1.705 / +1.693    +0.168 / +0.167
shift typ     +4.388 / +4.385    +0.096 / +0.096
shift fast    +5.868 / +5.867    +0.058 / +0.057
===== ======= ================== ==================

The top's worst path is now inside a saturating counter: from bit 0 of
RX_LEN_3 (``event_count[608]``) through the all-ones compare and a carry
chain of 24 gates to bit 31 (``event_count[639]``), 0.34 ns worse than the
released worst path, which ran from ``b_tx_ready`` into the sequencer. The
partition's is a reset recovery path from ``rst_core_n``, which the reset
pin's new buffer load slows by 34 ps.

Sign-off counts a net as rerouted when it is new, gone or has other wires.
Of the top's 3,009, 1,265 are new, 1,013 gone and 532 have other pins; the
199 others kept their pins and were moved by the router to reach new pins
beside them. The spare groups avoid sites under old Metal2 wires for that
reason, and the new cones do not yet.

Verdicts::

    SIGNOFF PASS rmh_port_pair_1_1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS rmh_top_1_1: 33 passed; not applicable: record

The top's faults check planted 14 faults, the two counter faults, the
held-open sequencer gate and the eleven review fixes, and each was caught.
Coverage on the 1.1 RTL is 100% of lines and 99.2% of branches, and the
mutants read 27 of 30 and 18 of 20 in control logic by the main bench alone
(bars 26 and 14). The partition's configuration plants no fault: no bench
run is known to fail on the released gate enables from every start.

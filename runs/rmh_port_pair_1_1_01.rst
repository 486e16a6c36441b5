Release 1.1: spare cells in the partition, and the top's groups tried
=====================================================================

We built release 1.0 in the work tree (``make THREADS=4 TOP_THREADS=4
handoff-pair final-top pin-order eco-top pin-order-eco``; its ECO DEFs equal
the integration copies), then ``make THREADS=4 pair-1-1`` and
``check-pair-1-1``, the partition's sign-off with
``signoff/rmh_port_pair_1_1.toml`` on the checks below, and
``trial-top-1-1``, which places the top's groups once on a scratch copy of
the top's ECO database. The plan is the section "Spare cells (release 1.1)"
of ``doc/plan.rst``.

Plan
----

Groups of 2 ``sg13g2_sdfrbpq_1``, 2 ``nand2_1``, 2 ``nor2_1``, 2 ``inv_1``,
a ``mux2_1``, an ``a21o_1`` and an ``xnor2_1``, with a ``tiehi`` for the two
resets and four ``tielo`` for the other 26 inputs (at most 8 a tie): 16
cells. The top's groups add a ``buf_4`` (17 cells). Clocks, data, scan data
and scan enable are tied low, resets high, logic inputs low; outputs are
open. None of the banned cells is used.

The partition gets a grid of 8 by 2 over its logic band (176.4 um along,
172 um across); the top a grid of 4 by 2 over its south cluster (256 by
182 um) and five groups on its centre column, 240 um apart. A group's cells
lie within 30 um of its centre; a centre where the two flops find no room
moves to the nearest place within 90 um where they do; a site under an old
Metal2 wire costs 15 um of distance.

Partition
---------

``eco/release_1_1/pair_session.tcl`` on
``build/rmh_port_pair_eco/results/ihp-sg13g2/rmh_port_pair/base/6_final.odb``
(its report is ``build/rmh_port_pair_1_1/reports/spares/spares.rpt``):

========================================== ==========================================
Figure                                     Value
========================================== ==========================================
Spare groups, spare cells                  16, 256 (1.31% of 19,564 cells)
Cells added, removed, resized              256, 0, 0 (standard cells)
Fill taken out under the spares            415 of 13,450; 260 new in the gaps
                                           (``FILLER_R11_*``), 13,295 after
Old cells moved, longest move              0, 0.000 um
Nets routed                                80 new tie nets; 8 old nets got a jog of
                                           one Metal2 track at a spare pin (one a
                                           clock leaf, ``clknet_leaf_74__00265_``)
Router markers, limit violations           0, 0
Banned instances                           0
LEF abstract, pin order                    unchanged from 1.0's ECO
Clock latency in the slow view             +0.03 ps
========================================== ==========================================

Group centres used (planned in brackets), in um: ps0 112.2, 293.9 (93.0,
312.8); ps1 283.8, 293.9 (269.4, 312.8); ps2 445.8, 358.2 (445.8, 312.8);
ps3 612.6, 275.0 (622.2, 312.8); ps4 750.6, 320.4 (798.6, 312.8); ps5 975.0,
286.3 (975.0, 312.8); ps6 1151.4, 312.8; ps7 1332.6, 286.3 (1327.8, 312.8);
pn0 93.0, 537.7 (93.0, 484.8); pn1 269.4, 473.5 (269.4, 484.8); pn2 412.2,
488.6 (445.8, 484.8); pn3 617.4, 511.3 (622.2, 484.8); pn4 760.2, 477.2
(798.6, 484.8); pn5 975.0, 488.6 (975.0, 484.8); pn6 1151.4, 484.8; pn7
1294.2, 473.5 (1327.8, 484.8).

Worst slack in ns from the session's slack rows, extracted with the raised
rules, before and after:

===== ======= ================== ==================
Mode  Corner  Setup              Hold
===== ======= ================== ==================
func  slow    +0.595 / +0.595    +0.258 / +0.258
func  fast    +1.448 / +1.448    +0.109 / +0.109
shift slow    +19.919 / +19.918  +0.258 / +0.258
shift fast    +22.169 / +22.169  +0.109 / +0.109
===== ======= ================== ==================

The router (``detailed_route``, which keeps routed wires but may move them to
make way) first moved 53 old nets, all by a track at a spare's pins. Setting
every old net don't-touch changed nothing. Placing the spares away from old
Metal2 wires brought it to 8. ``check-pair-1-1`` finds no banned cell, the
SRAMs in place, and, comparing both DEFs, every start cell in its place but
the 415 fill cells that the session lists, each under a spare; every new cell
is a spare or refill. It fails on a copy with one NAND moved and on one with
an unlisted fill cell gone.

In a scratch session that went on, after the spares and a global route, to
``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``
(as the 1.0 ECO's repair round does), all 256 spares stayed and none was
resized: the flops, which are left free, as well as the don't-touch rest.

Sign-off
--------

``signoff run signoff/rmh_port_pair_1_1.toml --only
frozen,placement,routing,antenna,structure,equiv,rtl,crossings,constrained,clocks,electrical,slack
-j 4 --out build/so_pair11``::

    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PARTIAL rmh_port_pair_1_1 (not signed off): 12 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, macros, grid, power, ir, drc, lvs, corners, parasitics, sdc, exceptions, rebuilt, levels, goals, faults, record

``frozen`` counts 256 cells added, 0 removed, resized or moved, and 88 nets
rerouted (the 80 tie nets and the 8 old ones). Sign-off's worst slack is
the same as 1.0's ECO: setup +0.445 ns (recovery, func slow), hold
+0.102 ns (fast). The spare flops with a tied clock upset nothing:
``constrained`` finds 0 registers clocked in no mode and 0 unconstrained
endpoints, ``clocks`` 2,830 clock pins on the tree, ``structure`` nothing
unlisted, and ``equiv`` and ``rtl`` compare 2,826 registers, as none of the
spares drives anything.

A first run had the 415 fill cells under ``[frozen] except``. ``frozen``
then failed: "415 frozen.except names that match no change". Its placement
item counts no fill cell, so the configuration now has no except list, and
the fill is held by ``check-pair-1-1`` instead.

The top's call, tried
---------------------

``make trial-top-1-1`` on a copy of
``build/rmh_top_eco/results/ihp-sg13g2/rmh_top/base/6_final.odb``: 13
groups, 221 spare cells (1.62% of 13,651 standard cells), 65 tie nets, 361
fill cells taken out, 0 old cells moved, 0 gone but fill. Centres used:
ts0 1053.1, 87.0; ts1 1309.3, 90.8; ts2 1565.5, 90.8; ts3 1821.7, 90.8;
ts4 1048.3, 272.5; ts5 1309.3, 272.5; ts6 1565.5, 272.5; ts7 1821.7, 272.5;
tc0 1490.9, 556.2; tc1 1490.9, 743.3; tc2 1490.9, 1040.0; tc3 1490.9,
1280.0; tc4 1490.9, 1520.0. The picture is
``build/rmh_top_1_1_trial/spares.png``. Nothing was routed or timed there.

Not run
-------

The partition's sign-off checks left out above, among them drc, lvs, power,
ir, gatesim and rebuilt (the built pin order equals the committed one). The
top's 1.1 database, which is the integrator's. The project's ``check-scan``
on the 1.1 netlist fails: "scan flops in the netlist: 2854, on the chains:
2822 ... FAIL not every scan flop is on a chain". The 32 spare flops are
scan flops kept off the chains on purpose, so that check must leave out
``spare_*``; ``spare_list.tcl`` shows each one's scan inputs on its group's
tie cells.

Release 2.1 layout (runs pair21_01 to pair21_11, top21_01 to top21_05)
======================================================================

Both levels of release 2.1 on release 2.0's floorplan at a core period of
7.69 ns: ``make pair-2-1`` and ``make top-2-1``, 8 threads, from the 1.2
copy's RTL synthesized against the 2.1 constraints. Each idea was judged at
placement and global route before detailed routing, and each routed layout
by sign-off's timing checks with their own ``--out`` before a whole run. The
placed setup slack at the slow corner with the raised rules, scan flops and
clock gates in was +0.099 ns in every partition run from ``pair21_02`` on
and +1.269 ns at the top, well inside 5% of the period.

Partition
---------

``pair21_01`` took 2.0's flow and floorplan with only the 2.1 constraints:
the budgets split again at 7.69 ns, the 0.75 ns slew and fanout 8, the shift
mode's earliest input arrivals in the flow's hold view and a hold margin of
0.1 ns. Global route gave setup +0.395 ns and hold +0.103 ns, but the router
left 130 tracks over capacity on 83 gcell edges after its main route and
44 after the repairs, all at the two ends of the west column and in the
middle of the east column. Its tightest area was (14.4, 777.6) to (43.2,
806.4) um, at 90% of what detailed routing can fill (the router's lines are
in tools/README.rst, "Log excerpts").

The congestion report's nets there were the framer's CRC nets and, on the
east, the port-b threshold and prefetch nets. The gcell edges with the least
capacity held a VSS TopMetal1 strap, under which every rail had a via stack
4 um wide on Metal2 to Metal5 (3.98 um at x = 43.79 um in the global-route
database), so the vertical layers lost 4 um in every 18.9 um of the column
width. 2.0's 313 tracks (on 281 edges) had the same cause. 2.0's record put
it on the stacks over the SRAMs, which was wrong.

``pair21_02`` capped the placement density at 50% at both ends of the west
column (150 um) and in the middle of the east column (240 um) with partial
blockages. The global placer honoured them (cell area 28% and 33% of the
capped areas against 60% and 58% in 2.0), but the detailed placer took
them as hard blockages and cleared them, which pushed the cells into the
neighbouring rows: 2,057 tracks over on 851 edges. ``pair21_03`` removes the
caps after global placement, before legalization: 64 tracks on 48 edges.

``pair21_04`` made the rail-to-strap stacks two cuts wide
(``add_pdn_connect -max_columns``): Metal2's capacity rose from 39,529 to
49,265 and Metal4's from 99,690 to 122,390, and the main route ended with
2 tracks on 2 edges, 1 edge over by 1 track after the repairs. Without the
caps the same stacks left 31 tracks over (27 edges after the repairs), so
both changes stay. Setup at global route was +0.567 ns. Routed, its
sign-off timing passed at every mode and corner (setup +0.620, hold
+0.082 ns), but two items failed: the ``[frozen]`` table's TopMetal1 layer
also compares the vias up to it, which the narrower stacks change (the
straps themselves passed under ``pins``), and the shift modes set no slew
and fanout limit. The table now keeps ports, pins, pin order and outline,
and the shift SDCs set the same limits.

``pair21_06`` made the stacks one cut wide: no edge over capacity after the
main route or any repair. Sign-off's extraction then read three pins over
0.75 ns (``u_b_egress.in_data[17]$_DFF_P_/D`` 0.831 ns), where the flow's
estimate had none, so ``pair21_07`` repairs with a slew margin of 20%
(``SLEW_MARGIN``). That again left one edge over by one track at the top of
the capped west column; ``pair21_08`` caps at 50% instead of 60%, which
fills the capped areas to about a third and leaves no edge over capacity.
The flow's final report still found two pins at 0.78 ns, on
``rebuffer7101``, which timing repair had made a hold delay cell
(``sg13g2_dlygate4sd2_1``) driving 516 um to ``u_a_egress.in_enable``.
``pair21_09`` runs design repair again after timing repair at global
route. The flow's final report then read no pin over the limit, but
sign-off's slow corner still read 0.815 ns on the same net: the estimate at
global route gave it 0.36 ns and the flow's nominal extraction 0.72 ns.
``pair21_10`` tried a wire-length bound of 400 um in that repair: it
buffered 274 long wires and lost 0.6 ns of setup, as the repair itself warned
for any bound under 1,374 um, so it was dropped. ``pair21_11``
instead leaves no drive-1 cell on a net longer than 350 um, since such a
cell reaches 0.75 ns on about 450 um at the slow corner: 7 buffers were
sized up and 14 delay cells got a buffer behind them::

    post_global_route.tcl: 7 weak buffers sized up, 14 delay cells buffered

Global route of ``pair21_11``: setup +0.278 ns, hold +0.083 ns, no edge over
capacity on any layer (0 / 0 / 0 in the router's final report), and sign-off's timing
checks all passed (setup +0.452 ns, hold +0.094 ns).

Top
---

``top21_01`` took 2.0's top flow with the 2.1 constraints on ``pair21_04``'s
views. Global route gave setup +0.121 ns, on the shift enable into the
fabric side's holding registers, which the flow times against the 7.69 ns
crossing bound, and no overflow. Sign-off's timing passed on slack (setup
+0.616, hold +0.057 ns), but six pins were over 0.75 ns on the column's long
wires (``_07960_/A`` 0.881 ns) and the shift SDC set no limits.
``top21_02`` repairs with the 20% slew margin: every timing check passed
(setup +0.645, hold +0.107 ns). ``top21_03`` and ``top21_04`` repeated it on
``pair21_06``'s and ``pair21_09``'s views, and ``top21_05`` on
``pair21_11``'s with the same weak-driver rule (one buffer sized up): setup
+0.494 ns, hold +0.106 ns, no overflow.

Sign-off
--------

``signoff run signoff/rmh_port_pair_2_1.toml --record`` on ``pair21_11``
(``rmh_port_pair_2_1_01``) and ``signoff run signoff/rmh_top_2_1.toml
--record`` on ``top21_05`` (``rmh_top_2_1_01``)::

    PASS  frozen       4 of 4 items passed, 52 s
    PASS  electrical   19 of 19 items passed, 538 s
    PASS  slack        42 of 42 items passed, 538 s
    PASS  ir           2 of 2 items passed, 539 s
    PASS  drc          3 of 3 items passed, 740 s
    figures: ... power_mw=35.428 period_ns=7.69 setup_slack_ns=0.45222 hold_slack_ns=0.093774 ...
    SIGNOFF PASS rmh_port_pair_2_1: 31 passed; not applicable: levels, faults, record

    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        45 of 45 items passed, 64 s
    PASS  frozen       5 of 5 items passed, 68 s
    PASS  faults       17 of 17 items passed, 1332 s
    figures: ... power_mw=149.82 period_ns=7.69 setup_slack_ns=0.4938 hold_slack_ns=0.10619 ...
    SIGNOFF PASS rmh_top_2_1: 33 passed; not applicable: record

The partition's first whole run on ``pair21_04`` failed only ``frozen`` and
``sdc``, and one on ``pair21_09`` only ``electrical``, as described above.
Every own check of 2.1 passes (``make signoff-checks-2-1``, 22 checks),
among them::

    rtl: LATENCY 4 cycles on all eight ports: 768 decisions
    SCAN SHIFT PASS: 35 chains
    IDLE POWER PASS: standard cells idle 6.625 mW, full load 78.138 mW, 8.5% against 14%
    FLAT TIMING PASS 2.1: pair top in func shift at every corner
    MACRO PLACES PASS at rmh_port_pair: 4 macro instances placed and turned as in the reference
    MACRO PLACES PASS at rmh_top: 4 macro instances placed and turned as in the reference
    RESET STARTS PASS: 300 of 300 random starts
    BOUNDARY SLACK 2.1 top slow: hd_ setup 1.539 hold 1.161, gnt_ setup 2.436 hold 1.022, bc_ setup 4.269 hold 0.842, cr_ setup 4.647 hold 1.196, ev_ setup 4.635 hold 0.821, cfg_ setup 3.900 hold 0.949 ns

Flat timing of the whole design gives setup +0.540 ns (func, slow) and hold
+0.094 ns (fast), the partition alone +0.482 and +0.065 ns.

The new checks were each seen to fail once on a bad input, in trial runs
on 2.0's products: the core-period check on 2.0's SDCs, the macro places on
a DEF with one SRAM moved by one site (``moved by (+0.480, +0.000) um``) and
on a top without ``u_pair2`` (both kept as ``check-macro-places-2-1-cases``),
the boundary slack and budget checks with the core clock at 6.5 and 7.0 ns
(``hd_`` -0.707 and -0.680 ns), boundary wires on a wrong DEF, and the
clock-path slew check with its SDCs missing. Flat timing of 2.0's layout at
7.69 ns failed as the baseline does (partition -0.006 ns, top -0.156 ns).

2.0 against 2.1
---------------

From both releases' sign-off reports and routed netlists (``make
compare-2-1``): 2.0 at 8.47 ns (``rmh_port_pair_2_0_01``,
``rmh_top_2_0_01``), 2.1 at 7.69 ns. Cells leave out fill, antenna diodes,
SRAMs and partitions; buffers include delay cells; hold buffers are the
repair's ``hold`` cells. Power is sign-off's on its workload, at the top
with the partitions as views.

========================================= =========================== ===========================
Figure                                    2.0                         2.1                        
========================================= =========================== ===========================
Partition setup, func slow/typ/fast (ns)  +0.499 / +1.175 / +1.481    +0.452 / +1.187 / +1.434
Partition setup, shift slow/typ/fast (ns) +20.047 / +21.504 / +22.247 +20.260 / +21.562 / +22.259
Partition hold, func slow/typ/fast (ns)   +0.198 / +0.159 / +0.096    +0.256 / +0.166 / +0.094
Partition hold, shift slow/typ/fast (ns)  +0.098 / +0.059 / +0.027    +0.256 / +0.166 / +0.094
Partition cells / buffers / hold buffers  14,869 / 2,063 / 483        15,797 / 2,579 / 598
Partition standard-cell area (um2)        315,499                     324,077
Partition wirelength (um)                 978,901                     947,746
Partition clock latency / skew, slow (ns) 2.314 / 0.180               2.377 / 0.128
Partition power, sign-off workload (mW)   32.53                       35.43
Partition static IR drop (%)              0.06                        0.42
Top setup, func slow/typ/fast (ns)        +0.624 / +2.409 / +3.259    +0.494 / +1.826 / +2.588
Top setup, shift slow/typ/fast (ns)       +0.624 / +3.940 / +5.746    +0.693 / +3.423 / +4.971
Top hold, func slow/typ/fast (ns)         +0.312 / +0.183 / +0.098    +0.332 / +0.183 / +0.106
Top hold, shift slow/typ/fast (ns)        +0.312 / +0.183 / +0.098    +0.332 / +0.183 / +0.106
Top cells / buffers / hold buffers        12,631 / 2,629 / 183        13,453 / 2,790 / 235
Top standard-cell area (um2)              259,760                     268,205
Top wirelength (um)                       990,597                     963,316
Top clock latency / skew, slow (ns)       3.171 / 0.118               3.156 / 0.123
Top power, sign-off workload (mW)         137.43                      149.82
Top static IR drop (%)                    0.10                        0.19
========================================= =========================== ===========================

Idle power of the whole design's standard cells, from the own checks: 2.0
6.795 of 71.345 mW (9.5%), 2.1 6.625 of 78.138 mW (8.5%).

Each baseline class at the slow corner, worst path, on the baseline (2.0 at
7.69 ns with 2.0's budgets) and on 2.1 with its budgets (``make
compare-2-1``):

=============================================================== ========= =========
Class                                                           Baseline  2.1
=============================================================== ========= =========
Partition: ``rst_core_n`` into the unit gates' enables          -0.281    +0.850
Partition: ``rst_core_n`` into reset pins (recovery)            -0.043    +1.228
Partition: ``gnt_a`` into the head register                     -0.149    +0.855
Partition: ``bc_valid`` into the egress input register          -0.147    +2.090
Partition: ``bc_data`` into the egress input register           -0.074    +1.755
Partition: ``bc_valid`` into the egress input gate's enable     -0.025    +1.662
Partition: ``ev_`` outputs                                      -0.168    +1.848
Partition: framer buffer read into its CRC                      -0.006    +2.087
Partition: SRAM read into its registers                         +0.724    +1.014
Partition: SRAM inputs                                          +2.729    +3.641
Top: fabric-to-core crossing into ``reply_value``               -0.156    +0.693
Top: ``hd_`` valid flags into the broadcast register            +0.010    +1.182
Top: ``txN_ready`` into the partitions                          +0.145    +0.494
Top: statistics counters                                        +0.148    +0.909
=============================================================== ========= =========

Not closed or not run
---------------------

- The partition's static drop rises from 0.06% to 0.42% with one cut a
  stack from the rails to the straps, against its 2%.
- The density caps act on the global placer only. The detailed placer takes
  any blockage as a hard one, so the flow removes them before legalization.
- The top's slack at global route (+0.162 ns) stands on the shift enable
  into the fabric side's holding registers, which the flow times against
  the crossing bound; sign-off's shift mode gives +0.693 ns there.
- The 2.1 record of the router's congestion counts tracks, as the router's
  own overflow does. 2.0's record called its 313 tracks gcell edges.

Release 2.2 layout (runs pair22_01 to pair22_05, top22_01 to top22_05)
======================================================================

Both levels of release 2.2 on release 2.0's floorplan at 7.69 ns: ``make
pair-2-2`` and ``make top-2-2``, 8 threads, from the 1.2 copy's RTL with
synthesis's clock gates on the enable banks (specification, "Power recovery
2.2"). Each idea was judged at the tree stage and global route, and its
power by the idle-power check on the routed design, which takes about 80 s.
The baseline is runs/rmh_2_2_baseline_01.rst.

Partition
---------

Synthesis with the gate cell named gives 278 gates for 2,170 bits and keeps
the multiplexers of 138 bits in smaller sets (synthesis log, tools/README.rst
"Log excerpts"). The partition falls from 10,938 to 8,392 cells and its cell
area from 838,638 to 804,384 um2, SRAMs included. The gates' test pins come
tied low; the flow joins them to ``scan_en`` after the floorplan.

``pair22_01`` kept 2.1's tree hook, with the delay stages in front of nine
gates. The tree stage read setup +0.063 ns against 2.1's +0.531 ns, the worst
endpoint the ingress unit gate's test pin, and the registers came out later
(2.78 to 2.87 ns at the slow corner against 2.49 to 2.54 ns), since the
hook's mean arrival stopped at the bank gates' clock pins.

``pair22_02`` puts every gate's stages behind it, reads the arrival through
the bank gates and reads the SDC once more before the tree's timing repair,
so that the port budgets count from the tree as built. The tree stage read
+0.167 ns and the SRAMs led their registers by 1.03 to 1.17 ns. Global route:
+0.130 ns, hold +0.104 ns, no edge over capacity. Routed (and again as
``pair22_03``, after the join moved to a file of its own), it left each of
the 278 gates' old tie cell without a load, since the floorplan had given
every tie load a cell of its own. ``pair22_04`` removes those
cells with the join. Place +0.096 ns, tree stage +0.253 ns, global route
+0.114 ns and hold +0.088 ns, no edge over capacity (``Total 538698 120547
22.38% 0 / 0 / 0``).

``pair22_05`` tried sizing down at global route (specification, "Sizing
down"). The flow's own recovery step stops with two corners loaded, so it
ran as ``repair_timing -recover_power 100`` from a hook with 0.1 ns of
setup kept. It resized 509 cells, 464 of them down, and removed 100 buffers
net, for 51.2 to 51.0 mW in the flow's estimate at the slow corner, while
setup at global route fell from +0.114 to +0.022 ns. It was left out, and
the partition is ``pair22_04``.

The placed netlist of ``pair22_04`` is equal to the RTL with ``scan_en`` at
0 (``make equiv-pair-2-2``: EQUIVALENT, 25 s).

Top
---

The top's synthesis gates 17 bits of the AHB-Lite slave with 3 gates.
``top22_01`` stopped in the floorplan: the configuration core's capture gate
has its test pin on a buffered ``scan_en``, which the first version of the
join took for an error. The join now takes only the gates that synthesis
added, and only from a tie cell.

``top22_02`` timed ``scan_en`` against ``clk_fabric`` as planned, with its
fabric launch still reaching the core side's flops: placement read
-2.317 ns on ``u_sequencer.credit[20]/SCE`` through the 8 ns fabric port
delay, and detailed routing then stopped on a pin left without access
(tools/README.rst). A second false path from ``clk_fabric`` through
``scan_en`` to ``clk_core`` mends it. ``top22_03`` routed with global route
at +0.316 ns and hold +0.095 ns. Its sign-off failed two items: the four
false paths matched no path in any sign-off mode, since both modes hold
``scan_en`` constant, and two flops of the sequencer's broadcast register
read a slew of 0.756 ns (``u_sequencer.bc_data[44]$_DFF_PP0_/D``) where the
flow's final report read 0.576 ns. Their net is driven by an ``inv_16``
whose input comes from an ``inv_1`` left by timing repair. The exceptions
now stand only with the test pins free, the shift SDC is 2.1's again, and a
hook before detailed routing sizes every drive-1 inverter or buffer in
front of one of drive 8 or more to drive 4 (8 in ``top22_04``, 5 in
``top22_05``).

The review of the 2.2 plan (finding Q1) then read the hold of a ``scan_en``
change at a ``clk_fabric`` edge on ``top22_04``'s sign-off layout: +0.096 ns
at the slow corner but -0.026 ns at the fast one, because the flow's
minimum delay counted from the tree's mean arrival and a tester launches at
the pin. ``top22_05`` gives that delay against the bare clock. Global route
+0.090 ns (the top's ``scan_en`` into the partitions, which sign-off holds
constant) and hold +0.095 ns.

Sign-off
--------

``signoff run --record`` on ``pair22_04`` and ``top22_05`` (runs
``rmh_port_pair_2_2_01`` and ``rmh_top_2_2_01``)::

    SIGNOFF PASS rmh_port_pair_2_2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS rmh_top_2_2: 33 passed; not applicable: record
    PASS  faults       17 of 17 items passed, 1155 s

The partition's sign-off equivalence and RTL checks pass with the bank gates
(``equiv`` 6 of 6, ``rtl`` 7 of 7, both with ``scan_en`` at 0). The power
goals hold: 28.82 against 35.43 mW and 123.35 against 149.82 mW. ``make
signoff-checks-2-2`` then ran every own check of 2.1 on 2.2 and 2.2's own,
``PASS 2.2 own checks, all 27``, with ``LISTED MISS 2.2
check-floorplan-figures-2-2`` for the utilization::

    IDLE POWER PASS: standard cells idle 4.997 mW, full load 57.106 mW, 8.8% against 14%, full load within 62.50 mW, idle within 6.63 mW
    FLAT TIMING PASS 2.2: pair top in func shift at every corner
    SCAN ENABLE rmh_top_2_2 slow_1p08V_125C hold +0.602 ns to u_ahb_slave.hrdata_q[6]$_DFFE_PP0P_/SCE (clk_fabric)
    SCAN ENABLE rmh_top_2_2 fast_1p32V_m40C hold +0.179 ns to u_ahb_slave.hrdata_q[6]$_DFFE_PP0P_/SCE (clk_fabric)
    RESET STARTS PASS: 300 of 300 random starts
    MISS: starting utilization 44.5%, the target is 52% +-2%

2.1 against 2.2
---------------

Sign-off's figures (``make compare-2-2``), with the power tables of ``make
baseline-power-2-2`` and ``make power-breakdown-2-2``, which read sign-off's
per-instance power and the idle-power check's windows:

========================================= =========================== ===========================
Figure                                    2.1                         2.2
========================================= =========================== ===========================
Partition setup, func slow/typ/fast (ns)  +0.452 / +1.187 / +1.434    +0.145 / +1.228 / +1.463
Partition setup, shift slow/typ/fast (ns) +20.260 / +21.562 / +22.259 +19.555 / +21.167 / +22.068
Partition hold, func slow/typ/fast (ns)   +0.256 / +0.166 / +0.094    +0.150 / +0.095 / +0.056
Partition hold, shift slow/typ/fast (ns)  +0.256 / +0.166 / +0.094    +0.150 / +0.095 / +0.056
Partition cells / buffers / hold buffers  15,797 / 2,579 / 598        13,504 / 3,057 / 711
Partition clock gates (unit and bank)     13                          291 (13 and 278)
Partition hold multiplexers               1,986                       3
Partition standard-cell area (um2)        324,077                     293,980
Partition starting utilization            51.9%                       44.5%
Partition wirelength (um)                 947,746                     862,497
Partition clock latency / skew, slow (ns) 2.377 / 0.128               2.423 / 0.174
Partition static IR drop (%)              0.42                        0.46
Top setup, func slow/typ/fast (ns)        +0.494 / +1.826 / +2.588    +0.520 / +1.856 / +2.602
Top setup, shift slow/typ/fast (ns)       +0.693 / +3.423 / +4.971    +0.760 / +3.545 / +5.062
Top hold, func slow/typ/fast (ns)         +0.332 / +0.183 / +0.106    +0.341 / +0.183 / +0.098
Top hold, shift slow/typ/fast (ns)        +0.332 / +0.183 / +0.106    +0.341 / +0.183 / +0.098
Top cells / buffers / hold buffers        13,453 / 2,790 / 235        13,484 / 2,951 / 310
Top clock gates (unit and bank)           7                           10 (7 and 3)
Top hold multiplexers                     580                         550
Top standard-cell area (um2)              268,205                     265,233
Top wirelength (um)                       963,316                     957,418
Top clock latency / skew, slow (ns)       3.156 / 0.123               3.292 / 0.120
Top static IR drop (%)                    0.19                        0.15
Flat, partition, func setup / hold (ns)   +0.482 / +0.065             +0.219 / +0.045
Flat, whole design, func setup / hold     +0.540 / +0.094             +0.509 / +0.061
Flat, whole design, shift setup / hold    +0.693 / +0.094             +0.760 / +0.062
========================================= =========================== ===========================

Power by group, mW at the typical corner (sign-off workload / full load /
idle; the partition's windows are the mean of its four instances):

============================ ========================== ==========================
Group                        2.1                        2.2
============================ ========================== ==========================
Partition clock tree         5.559 / 6.160 / 0.880      4.681 / 5.152 / 0.402
Partition sequential         11.877 / 8.808 / 0.204     6.397 / 4.806 / 0.203
Partition combinational      2.581 / 2.715 / 0.167      2.335 / 2.485 / 0.227
Partition SRAMs              15.405 / 20.107 / 0.000    15.406 / 20.108 / 0.000
Partition total              35.428 / 37.796 / 1.256    28.824 / 32.556 / 0.838
Top clock tree               2.379 / 2.515 / 1.056      2.413 / 2.552 / 1.023
Top sequential               3.388 / 2.321 / 0.222      3.327 / 2.253 / 0.221
Top combinational            2.338 / 2.551 / 0.324      2.307 / 2.510 / 0.402
Whole design, cells          - / 78.138 / 6.625         - / 57.106 / 4.997
============================ ========================== ==========================

By unit, mW (sign-off workload / full load / idle):

================== ========================= =========================
Unit               2.1                       2.2
================== ========================= =========================
u_a_checker        0.518 / 0.434 / 0.175     0.360 / 0.300 / 0.053
u_a_ingress        4.808 / 4.100 / 0.050     1.860 / 1.784 / 0.050
u_a_egress         9.134 / 11.319 / 0.096    9.064 / 11.253 / 0.010
u_a_framer         1.895 / 1.636 / 0.090     1.708 / 1.451 / 0.002
u_b_checker        0.567 / 0.469 / 0.229     0.356 / 0.282 / 0.053
u_b_ingress        4.847 / 4.122 / 0.050     1.935 / 1.856 / 0.050
u_b_egress         9.065 / 11.244 / 0.097    9.138 / 11.333 / 0.010
u_b_framer         1.745 / 1.481 / 0.027     1.692 / 1.433 / 0.002
u_free_gate        0.200 / 0.204 / 0.204     0.320 / 0.324 / 0.324
other logic        2.651 / 2.786 / 0.239     2.391 / 2.541 / 0.284
top u_sequencer    3.569 / 3.124 / 0.148     3.617 / 3.163 / 0.121
top u_statistics   1.087 / 0.701 / 0.130     1.006 / 0.624 / 0.130
top u_free_gate    0.495 / 0.511 / 0.511     0.439 / 0.454 / 0.454
================== ========================= =========================

The egress units include their SRAMs. The free gate's stages now stand
behind it and count with it, where 2.1 counted them above it in the root.

Partition clock tree by branch, mW (sign-off workload / full load / idle):

===================== ========================= =========================
Branch                2.1                       2.2
===================== ========================= =========================
Root                  0.069 / 0.069 / 0.069     0.055 / 0.055 / 0.055
Delay above the gates 0.605 / 0.607 / 0.607     none
Unit gate cells       0.084 / 0.090 / 0.032     0.074 / 0.078 / 0.028
Delay behind gates    0.247 / 0.272 / 0.000     0.536 / 0.585 / 0.075
SRAM repeater chains  0.299 / 0.331 / 0.000     0.208 / 0.229 / 0.000
Bank gate cells       none                      0.606 / 0.640 / 0.000
Subtrees              2.000 / 2.231 / 0.115     1.793 / 1.995 / 0.134
Leaf drivers          2.255 / 2.559 / 0.056     1.410 / 1.570 / 0.111
===================== ========================= =========================

The top's tree keeps its own delay stages in front of its gates (0.239 mW,
at idle too), which this release did not move. The 278 bank gates hold
2,170 flops that loaded on 15.6% of edges at full load (flop-weighted) and
drew 2.200 mW there, against the 1,970 flops of the banks of eight bits or
more in 2.1, which drew 5.423 mW at 9.4%. The top's three bank gates load on
every fabric edge, since ``ahb_hready`` is high, and cost 0.010 mW.

Current density
---------------

``make check-current-density-2-1`` and ``check-current-density-2-2`` hold
every cut and wire of both supply nets against the DCCURRENTDENSITY AVERAGE
limits of the platform's technology LEF, from sign-off's per-segment
currents raised to the idle-power check's full load (the busiest partition
with a quarter of the SRAMs, and the whole design). Sign-off's currents are
at its own workload, 35.4 mW a partition and 149.8 mW at the top for 2.1
(28.8 and 123.0 mW for 2.2), so they were raised by 1.069 and 1.057 for 2.1
and 1.132 and 1.118 for 2.2. The standard cells alone draw less at full load
than on sign-off's workload, and no current is lowered. Worst ratios at
full load:

========== =============== =============== =============== =============== ============
Layer      2.1 partition   2.2 partition   2.1 top         2.2 top         Limit
========== =============== =============== =============== =============== ============
Via1       0.162 (one cut) 0.186 (one cut) 0.101           0.096           0.4 mA/cut
Via2       0.162           0.186           0.165           0.168           0.4 mA/cut
Via3       0.162           0.186           0.165           0.168           0.4 mA/cut
Via4       0.162           0.186           0.163           0.166           0.4 mA/cut
TopVia1    0.046           0.053           0.054           0.055           1.4 mA/cut
TopVia2    no cuts         no cuts         0.050           0.059           10 mA/cut
Metal1     0.401           0.268           0.236           0.283           1 mA/um
Metal2     no segments     no segments     0.019           0.011           2 mA/um
Metal3     no segments     no segments     0.003           0.002           2 mA/um
Metal4     0.014           0.015           0.004           0.004           2 mA/um
Metal5     0.004           0.005           0.010           0.010           2 mA/um
TopMetal1  0.000           0.000           0.010           0.008           15 mA/um
TopMetal2  no shapes       no shapes       0.000           0.000           16 mA/um
========== =============== =============== =============== =============== ============

Every level passes, so the stacks stay one cut wide. The worst one-cut
rail-to-strap stack of 2.1 carries 0.065 mA at full load (strap at
x = 1236.48 um, rail at y = 438.48 um), 16% of the 0.4 mA of a Via1 to Via4
cut. The Metal1 figures are the links into the cells' supply pins, judged at
the pin's width. ``make check-current-density-cases`` fails the check on a
one-cut stack current of 1 mA, on a TopVia1 limit of 0.01 mA and on a
truncated line. Not covered: the straps that carry the supply pins are the
analysis' sources and show no current (the whole partition's 31.5 mA on one
4 um strap would be 7.9 against 15 mA/um), a via that the solver represents
by fewer resistors than cuts is taken one cut a resistor, which overstates
it, and the power in the IR logs has three digits (about 0.1% on the
factors).

Open
----

- The starting utilization is 44.5% against 52% (listed miss). The outline
  is 2.0's, for the drop-in.
- The partition's flat hold at the fast corner is +0.045 ns, positive but
  under the +0.05 ns set for sign-off's figures (sign-off: +0.056 ns).
- The top's delay stages stay in front of its gates (0.24 mW at idle), and
  synthesis gated none of the top's configuration or sequencer banks, for
  a reason that was not traced (0.25 mW at full load in 2.1).
- Sizing down was tried and left out (``pair22_05``).

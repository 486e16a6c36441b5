Power baseline of release 2.1 (rmh_2_2_baseline_01)
====================================================

Release 2.1's signed-off layouts of both levels, broken down by power before
any 2.2 change. Release 2.2 adds register-level clock gating and moves the
clock tree's delay chains, and these tables are what it will be measured
against. Three workloads are used, all at the typical corner and 7.69 ns:

- sign-off's own workload, from sign-off's per-instance power of each level
  (``build/signoff/*_2_1/power/instances.tsv``)
- the full-load window of the idle-power check's run of the whole routed
  design (``build/checks_sim_2_1/power``, 2000 cycles from 29263.8 ns)
- the idle window of the same run (links up, no writes, from 2190.7 ns to
  25290.7 ns)

The check gives only group totals, so the power of every instance in both
windows was timed again with the check's libraries, SPEFs, dump, windows and
scope (``checks/power_instances.tcl`` through ``$(PNR_RUN)``). For the
partition, the window figures are the mean of the four instances
``u_pair0`` to ``u_pair3``.

We ran::

    make baseline-power-2-2

with ``checks/power_breakdown.mk`` included after ``checks/release_2_1.mk``.
It wrote ``build/power_breakdown/windows/`` (per-instance window power) and
``build/power_breakdown/{rmh_port_pair,rmh_top}/`` (``groups.tsv``,
``units.tsv``, ``clock_branches.tsv``, ``banks.tsv``, ``classes.tsv`` and
``summary.txt``). The same target with other ``PB_*`` variables gives the
tables for 2.2.

Classes
-------

Every cell of a level's final netlist is put in exactly one group, in this
order:

- Macro: SRAMs, and at the top the four partitions.
- Clock tree: every cell on a path from a clock port (``clk_core``, and
  ``clk_fabric`` at the top) to a register or macro clock pin. This includes
  the unit gates, the delay chains, the SRAM repeater chains and the tree
  builder's buffers.
- Sequential: the remaining cells with a flop or latch in their Liberty view.
- Combinational: everything else, including cells that only the layout holds
  (fill and antenna cells, 16,599 at the partition, all at or near 0 W).

Leakage of all groups is given as a row of its own, and the group rows are
dynamic power (internal and switching). Sign-off's figures and the check's
use the timer's own grouping, and ours gives the same totals for every group
(see below), so the two classifications agree on these layouts.

A clock-tree cell is put on a branch by its place in the tree:

- root: cells between the port and the unit gates that belong to no chain
- delay above: ``clock_delay*`` cells in front of a gate's CLK pin
- gate: the unit gate's own cell (``u_*.u_unit_gate.u_cell``,
  ``u_*.u_input_gate.u_cell``, ``u_free_gate.u_cell`` and the top's gates)
- delay below: ``clock_delay*`` cells behind a gate
- SRAM chain: ``sram_clock*`` repeaters behind a gate
- register gates: gates below a unit gate that synthesis inserted
  (``clockgate$_N``, none in 2.1)
- leaf drivers: tree cells that drive at least one register clock pin
- subtree: the other buffers below a gate

The switching power of a clock net is counted with the cell that drives it,
and the internal power of a register clock pin is counted with the register.

Units are the first part of the instance name (``u_a_ingress`` and so on).
Clock-tree cells without a unit name are put with the unit of the gate above
them. Synthesis names the logic cells ``_NNNNN_``, so combinational power
cannot be split by unit from names, and nearly all of it is under "other".

Groups
------

Partition (``rmh_port_pair``), mW:

==================== ======== ========= ======
Group                Sign-off Full load Idle
==================== ======== ========= ======
Clock tree           5.559    6.160     0.880
Sequential           11.877   8.808     0.204
Combinational        2.581    2.715     0.167
SRAMs                15.405   20.107    0.000
Leakage, all cells   0.005    0.005     0.005
Total                35.428   37.796    1.256
==================== ======== ========= ======

The partition's standard cells alone take 17.69 mW at full load and 1.255 mW
idle, and 70% of the idle figure is clock tree.

Top (``rmh_top``), with the four partitions as macros, mW:

==================== ======== ========= ======
Group                Sign-off Full load Idle
==================== ======== ========= ======
Clock tree           2.379    2.515     1.056
Sequential           3.388    2.321     0.222
Combinational        2.338    2.551     0.324
Partitions (4)       141.689  151.161   5.004
Leakage, all cells   0.025    0.025     0.024
Total                149.819  158.573   6.630
==================== ======== ========= ======

The top's leakage row includes the partitions' (0.022 mW). On sign-off's
workload, each partition is given its own sign-off total of 35.43 mW,
because the top's ``instances.tsv`` lists the four partition instances with
0.0 W. The sum is the top's ``macro_power_mw`` of 141.71 mW.

Whole design, flat, from the per-instance window tables (mW):

============= ========= ======
Group         Full load Idle
============= ========= ======
Clock tree    27.157    4.577
Sequential    37.561    1.046
Combinational 13.420    1.002
SRAMs         80.435    0.005
============= ========= ======

Against the sources
-------------------

Each total was compared with the figure that it must reproduce, with a
tolerance of 1%. All 16 comparisons passed with a gap under 0.001%:

- sign-off total of each level (35.4276 mW and 149.8195 mW, ``report.json``)
- each partition instance's standard cells in each window
  (``load_levels.json``, ``idle_levels.json``, for example
  ``u_pair0`` 17.7217 mW full and 1.2560 mW idle)
- the top's own standard cells (7.3904 mW full, 1.6049 mW idle)
- the whole design's standard cells (78.1381 mW full, 6.6248 mW idle) and
  SRAMs (80.4350 mW full) against ``load.json`` and ``idle.json``

From the summaries::

    PASS load whole design standard cells: 78.1381 mW against 78.1381 mW (0.000%)
         load whole design clock tree: 27.1565 mW, the check's Clock group 27.1565 mW
    POWER BREAKDOWN PASS rmh_port_pair: 9 of 9 totals within 1% of their source
    POWER BREAKDOWN PASS rmh_top: 7 of 7 totals within 1% of their source

The group figures also match sign-off's own groups (clock 5.5590, sequential
11.8793, combinational 2.5825, macro 15.4068 mW at the partition) and the
check's groups. Note that the whole design's standard cells take 6.6248 mW
idle. The 6.63 mW of ``idle.json`` also holds 0.005 mW of SRAM leakage.

Units
-----

Partition, mW (clock tree and sequential dynamic, macro for the SRAMs,
total with leakage):

=========== ====== ===== ===== ======== ====== ======
Unit        Clock, Seq., SRAM, Total,   Total, Total,
            full   full  full  sign-off full   idle
=========== ====== ===== ===== ======== ====== ======
u_a_checker 0.207  0.227 -     0.518    0.434  0.175
u_a_ingress 1.613  2.331 0.155 4.808    4.100  0.050
u_a_egress  0.597  0.817 9.904 9.134    11.319 0.096
u_a_framer  0.559  1.077 -     1.895    1.636  0.090
u_b_checker 0.256  0.213 -     0.567    0.469  0.229
u_b_ingress 1.645  2.331 0.145 4.847    4.122  0.050
u_b_egress  0.556  0.783 9.904 9.065    11.244 0.097
u_b_framer  0.453  1.029 -     1.745    1.481  0.027
u_free_gate 0.204  -     -     0.200    0.204  0.204
other       0.069  -     -     2.651    2.786  0.239
=========== ====== ===== ===== ======== ====== ======

"Other" holds the root of the tree (0.069 mW) and nearly all of the combinational
logic (2.714 mW at full load). Top, own units at full load: ``u_sequencer``
3.124 mW, ``u_statistics`` 0.701, ``u_free_gate`` 0.511,
``u_fabric_free_gate`` 0.097, ``u_config_core`` 0.081, ``u_ahb_slave`` 0.076,
``u_config_fabric`` 0.012, and other 2.782 (root 0.226 and the logic). Each
partition instance takes 37.74 to 37.84 mW at full load and 1.255 to 1.257 mW
idle. The full tables are in ``units.tsv``.

Clock branches
--------------

By branch, mW (cells in parentheses):

===================== ======== ========= ======
Partition             Sign-off Full load Idle
===================== ======== ========= ======
Root (10)             0.069    0.069     0.069
Delay above (58)      0.605    0.607     0.607
Unit gates (13)       0.084    0.090     0.032
Delay below (25)      0.247    0.272     0.000
SRAM chains (25)      0.299    0.331     0.000
Subtrees (120)        2.000    2.231     0.115
Leaf drivers (369)    2.255    2.559     0.056
Total (620)           5.559    6.160     0.880
===================== ======== ========= ======

===================== ======== ========= ======
Top                   Sign-off Full load Idle
===================== ======== ========= ======
Root (10)             0.225    0.226     0.226
Delay above (30)      0.301    0.302     0.302
Unit gates (7)        0.027    0.027     0.016
Subtrees (75)         0.778    0.856     0.264
Leaf drivers (309)    1.049    1.104     0.249
Total (431)           2.380    2.515     1.057
===================== ======== ========= ======

The delay chains in front of the gates run on the ungated clock, so they
take the same power idle as at full load. In the partition they are
0.607 mW of the 0.880 mW idle clock power, and the root adds 0.069 mW. Most
of the rest is the free gate's cell and tree below it (0.18 mW, always on).
At the top, the delay chains (0.302 mW), the root (0.226 mW) and the two
free gates' cells and trees (0.520 mW) make up all but 0.009 mW of the idle
clock power.

Partition, per gate, mW at full load (idle and sign-off totals at the
right):

================= ===== ===== ===== ===== ======= ===== ===== ===== ========
Gate              Delay Gate  Delay SRAM  Subtree Leaf  Total Total Total
                  above       below chain               full  idle  sign-off
================= ===== ===== ===== ===== ======= ===== ===== ===== ========
u_a_checker input 0.087 0.003 -     -     0.010   0.004 0.103 0.089 0.100
u_a_checker unit  0.035 0.003 -     -     0.029   0.037 0.104 0.037 0.093
u_a_ingress unit  -     0.009 0.077 0.111 0.573   0.844 1.613 0.002 1.414
u_a_egress input  0.086 0.006 -     -     0.074   0.035 0.202 0.088 0.186
u_a_egress unit   -     0.014 0.053 0.062 0.158   0.108 0.395 0.002 0.363
u_a_framer unit   0.088 0.006 -     -     0.238   0.228 0.559 0.090 0.517
u_b_checker input 0.088 0.003 -     -     0.009   0.004 0.104 0.090 0.102
u_b_checker unit  0.087 0.003 -     -     0.029   0.034 0.153 0.089 0.145
u_b_ingress unit  -     0.008 0.090 0.099 0.592   0.857 1.645 0.002 1.446
u_b_egress input  0.087 0.007 -     -     0.074   0.037 0.204 0.089 0.188
u_b_egress unit   -     0.014 0.053 0.059 0.133   0.094 0.352 0.002 0.323
u_b_framer unit   0.025 0.007 -     -     0.199   0.222 0.453 0.027 0.415
u_free_gate       0.024 0.008 -     -     0.115   0.056 0.204 0.204 0.200
================= ===== ===== ===== ===== ======= ===== ===== ===== ========

The top's gates are in ``build/power_breakdown/rmh_top/clock_branches.tsv``.
The largest is ``u_sequencer.u_unit_gate`` with 0.956 mW at full load.

Register banks
--------------

A bank is a set of flops whose D comes from a ``sg13g2_mux2`` whose other
data input is the flop's own Q. Synthesis buffers each select into many nets,
so the flops are grouped by the net that the select's buffers and inverters
start from, with the load value turned by each inverter. The load share is
the share of rising edges of the bank's clock in the full-load window (1999
edges of ``clk_core``, 770 of ``clk_fabric``) at which that net has its load
value, sampled before the edge. At the partition it is the mean of the four
instances, and the power is that of the flops and of their hold
multiplexers.

Partition, the 12 largest banks by flop power at full load, then the rest by
unit:

============================== ===== ====== ======== ======== ======== ========
Bank (enable net, unit)        Width Loads  Flops,   Muxes,   Flops,   Muxes,
                                     (%)    full mW  full mW  sign-off sign-off
============================== ===== ====== ======== ======== ======== ========
``_00359_`` u_a_framer         33    95.0   0.270    0.025    0.323    0.024
``net7436`` u_b_framer         32    95.0   0.230    0.025    0.283    0.024
10 banks, u_a/b_ingress        64    0.05   1.799    0.001    2.542    0.001
                                     to 0.1
rest of u_a_ingress (9)        343   7.0    0.980    0.007    1.353    0.008
rest of u_b_ingress (8)        349   8.4    0.997    0.007    1.379    0.008
rest of u_a_framer (4)         128   23.8   0.497    0.054    0.659    0.065
rest of u_b_framer (5)         129   24.3   0.494    0.054    0.658    0.065
rest of u_a_checker (8)        163   2.9    0.094    0.004    0.129    0.004
rest of u_b_checker (9)        169   2.8    0.092    0.004    0.133    0.004
============================== ===== ====== ======== ======== ======== ========

The ten 64-bit banks are ``_01851_``, ``_01942_``, ``_02153_``, ``_01763_``
and ``_02230_`` of ``u_a_ingress`` and ``_04394_``, ``_04476_``, ``_04658_``,
``_04734_`` and ``_04313_`` of ``u_b_ingress``, each 0.180 mW of flops at
full load. Five more 64-bit banks are among the rest.

Top, every bank:

===================== =========== ===== ====== ======== ======== ======== ========
Enable net            Unit        Width Loads  Flops,   Muxes,   Flops,   Muxes,
                                        (%)    full mW  full mW  sign-off sign-off
===================== =========== ===== ====== ======== ======== ======== ========
``_00436_``           config_core 154   0.0    0.002    0.000    0.004    0.001
``_00547_`` (fabric)  config_fab. 136   0.0    0.001    0.000    0.004    0.001
``_06001_`` (fabric)  config_fab. 104   0.0    0.000    0.000    0.003    0.001
``_05329_``           config_core 88    0.0    0.003    0.000    0.004    0.000
``u_sequencer.busy``  sequencer   43    5.3    0.125    0.003    0.208    0.004
``_02968_``           sequencer   31    5.3    0.087    0.002    0.146    0.003
``_05987_`` (fabric)  ahb_slave   15    0.0    0.016    0.000    0.029    0.000
``ahb_hready`` (fab.) ahb_slave   9     100.0  0.010    0.000    0.018    0.000
===================== =========== ===== ====== ======== ======== ======== ========

The configuration banks never load in the full-load window, and their flops
draw 0.006 mW together there.

Totals:

============================== =========== ============
Figure                         Partition   Top
============================== =========== ============
Hold multiplexers              1986        580
Banks                          55          8
Banks of 8 bits or more        48          8
Flops in them                  1970        580
Load share, flop-weighted      9.4%        2.2%
Their flops, full load         5.423 mW    0.244 mW
Their multiplexers, full load  0.181 mW    0.005 mW
Their flops, sign-off          7.417 mW    0.416 mW
Their multiplexers, sign-off   0.201 mW    0.009 mW
============================== =========== ============

The seven banks under 8 bits hold 16 flops. The flop power of a bank is
mostly clock-pin power, because even the ingress banks that load at about
one edge in a thousand draw 0.180 mW a bank.

What was read
-------------

- ``build/signoff/rmh_port_pair_2_1`` and ``rmh_top_2_1``:
  ``power/instances.tsv`` and ``report.json``
- ``build/checks_sim_2_1/power``: ``run.vcd``, ``run.log`` (window
  figures), ``load.json``, ``idle.json``, ``load_levels.json`` and
  ``idle_levels.json``
- the final netlists (``6_final.v`` of both levels, and the partition's
  ``views/rmh_port_pair.v``, which is the same file, in the window
  timing), the SPEFs of the check (the top's ``6_final.spef`` and the
  partition's ``views/rmh_port_pair.spef``),
  ``constraints/release_2_1/rmh_top_func.sdc`` and the typical Liberty of
  the cells, the SRAM and the partition

The window timing reported ``Using 4 thread(s)``, 76657 instances and no
pin without activity from the dump in either window.

Not produced or unchecked
-------------------------

- Combinational power by unit. Synthesis names the logic cells without
  their unit, so it is reported as "other". A split by fan-out was not
  tried.
- The DEF is not read. The tree and the banks are traced in the Verilog
  netlist, which holds the same connectivity.
- The 2.2 case (flops behind ``clockgate$_N``, grouped by gate, with the
  gate's enable sampled for the load share) is in the script but has not
  run, because there is no 2.2 netlist yet.
- A mux whose hold input comes from Q through a buffer is not counted as a
  hold multiplexer. How many such muxes there are was not counted.
- The load share counts an unknown select as not loading. No unknown sample
  was seen in the full-load window.
- Sign-off's workload gives switching rates only, so there is no load share
  on it.

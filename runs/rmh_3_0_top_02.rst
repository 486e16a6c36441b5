Release 3.0 top laid out again (runs top30r_01 to top30r_03)
============================================================

Release 3.0's top at 7.69 ns, ``make top-3-0`` at 8 threads on the
unchanged 3.0 partition (GDS ``1b1003778475``), after four faults were
found in the released top's flow, constraints and own checks. Each layout
went through sign-off's timing checks (``--only timing``) and the new
``scan-enable-core-3-0`` before the full sign-off. The released top was
rebuilt first with the same scripts and its opt-ins off (GDS
``8f2d1ec26955``, as released) as the "before" of every figure below.

Branch balance
--------------

``::gate_sinks`` in the top's post-CTS hook walked buffers from each unit
gate and took the first pin named ``CLK`` as a register. The 37 bank gates
of 3.0 have their clock input on ``CLK``, so 34 of them (those below
``clk_core``'s unit gates) stood in the sample and their 279 flops did not.
The balance report now lists every pin it counts, and
``check-clock-balance-3-0`` read the released top's list::

    MISS: clock gate sampled as a register: clockgate$_29/CLK (sg13g2_slgcp_1, below u_sequencer.u_unit_gate.u_cell)
    CLOCK BALANCE FAIL 3.0 before: 34 of 1544 sampled pins are clock gates' inputs

With the walk through inverters and ``GCLK`` (``TOP_BALANCE_THROUGH_GATES``)
the sample holds all 1,772 register clock pins, and the stages fell from 7
to 6 on the sequencer's unit gate and from 7 to 4 on the configuration's
capture gate, whose flops are mostly behind bank gates::

    CLOCK BALANCE PASS 3.0: 1772 register clock pins below 5 gates, no clock gate among them
    caught clockgate$_1/CLK among the registers: CLOCK BALANCE FAIL bad-input: 1 of 1772 sampled pins are clock gates' inputs

The spread of the top's arrivals did not change (sign-off's
``clock_skew_ns`` 0.767 before, 0.778 ns after): the balance sets the mean,
and the bank-gated flops still stand a gate and a tree behind their
neighbours. 2.2's top was rebuilt with the same scripts (GDS
``1d99af5a9264``, as released) and its report passes the check (1,772
pins): its three bank gates stand below the fabric's free gate on
``clk_fabric``, which no balance samples.

Scan enable at a clk_core edge
------------------------------

The top's functional SDC gave ``scan_en`` its ``clk_core`` delays at the
registers' mean arrival (``at_mean_arrival``), its ``clk_fabric`` delays at
the pin. ``scan-enable-core-3-0`` frees ``scan_en`` on sign-off's netlists
and extraction of both levels, launches it at the ``clk_core`` pin and
reads every endpoint of the top's flops, the partitions' flops and the
clock gates. On the released layout::

    SCAN ENABLE CORE 3.0 slow_1p08V_125C hold -2.425 ns into 1772 top flops, worst at u_statistics.event_count[392]$_DFFE_PP0P_/SCE, under 0.05 ns
    SCAN ENABLE CORE 3.0 slow_1p08V_125C hold -1.951 ns into 11288 partition flops, worst at u_pair3/u_b_ingress.stream_left[1]$_DFFE_PN0P_/SCE, under 0.05 ns
    SCAN ENABLE CORE 3.0 slow_1p08V_125C hold -2.345 ns into 1203 clock gates, worst at clockgate$_25/SCE, under 0.05 ns
    SCAN ENABLE CORE 3.0 fast_1p32V_m40C hold -1.048 ns into 1772 top flops, worst at u_statistics.event_count[392]$_DFFE_PP0P_/SCE, under 0.05 ns

with setup +3.587 ns or more. The 3.0 top's SDC (``constraints/release_3_0``)
counts both clocks from the pin. The same check on 2.2's sign-off
extraction read -2.191 ns (slow) and -0.987 ns (fast), setup +3.375 ns.

- ``top30r_01``: delay cells added at the port after the clock tree until
  the estimate read +0.13 ns of hold. The estimate read -2.976 ns before
  them (sign-off: -2.425 ns), so six went in. The legalizer after the
  repairs then moved ``_12672_`` (``sg13g2_and2_2``) to row 0 at x =
  1,306.56 um, under a south pin's Metal2, and detailed routing stopped on
  ``DRT-0073`` (no access point for its input).
- ``top30r_02``: the first row under the south pins' span blocked after the
  clock tree (``TOP_PIN_ROW_KEEPOUT``). Routed clean, but six cells were too
  many: setup +0.037 ns at the slow corner into ``u_pair0``'s framer unit
  gate, under the 0.10 ns margin (hold +1.225 ns slow, +0.477 ns fast).
- ``top30r_03``: five cells, fixed in the configuration
  (``TOP_SCAN_ENABLE_STAGES``). The flow's hold repair added the rest where
  the partitions' views asked for it.

::

    SCAN ENABLE CORE 3.0 slow_1p08V_125C hold +1.169 ns into 1772 top flops
    SCAN ENABLE CORE 3.0 slow_1p08V_125C hold +1.070 ns into 11288 partition flops
    SCAN ENABLE CORE 3.0 slow_1p08V_125C hold +1.373 ns into 1203 clock gates
    SCAN ENABLE CORE 3.0 slow_1p08V_125C setup +0.128 ns into 1203 clock gates, worst at u_pair1/u_a_framer.u_unit_gate.u_cell/SCE
    SCAN ENABLE CORE 3.0 fast_1p32V_m40C hold +0.452 ns into 11288 partition flops
    SCAN ENABLE CORE PASS 3.0: setup and hold of a change at the clk_core pin at both corners
    caught a change 1 ns ahead of the edge: SCAN ENABLE CORE 3.0 fast_1p32V_m40C hold -0.542 ns into 1772 top flops, worst at u_statistics.event_count[345]$_DFFE_PP0P_/SCE, under 0.05 ns

The window is not centred: the partitions' views read the hold at their
``scan_en`` pins about 0.9 ns worse than the flat extraction, and the flow
repaired to them. The top's synthesis netlist is byte-identical to the
released one.

Flat margins and resets
-----------------------

``flat_verdict.awk`` now fails a slack under the margins it is given
(3.0: +0.10 / +0.05 ns)::

    caught flat slack setup 0.494 hold 0.030: MISS: func/case setup 0.494 hold 0.030 unannotated 0
    caught flat slack setup 0.070 hold 0.200: MISS: func/case setup 0.070 hold 0.200 unannotated 0

``check-reset-alone`` asserts each reset alone for 100 ns from random
two-state starts of the 1.2 RTL at 7.69 ns: 245 of 245 starts pass (the
core then the fabric, the fabric then the core, the fabric alone, 60 each
and 15 more in test mode, and 20 with both together). The core alone with
the bus never reset fails in 12 of 75 starts (the bus slave starts with
``hreadyout`` low and nothing to finish) and is a listed miss. The cases
catch three mutants::

    caught push_lost: 4 of 4 starts fail, first fabric_core/1: 33171.790 ns: STATUS never showed the core ready in 400 reads
    caught thresholds_stuck: 3 of 4 starts fail, first core_fabric/2: 9574.050 ns: rx5_pause high with 96 words and 6 descriptors held, THRESH_5 0022023d
    caught pcs_early: 2 of 2 starts fail, first core/1: 203.785 ns: rst_pcs_n rose 2 core edges after rst_core_n rose, 0.000 ns after the last edge

Before and after
----------------

========================================= ======================== ========================
Figure (slow corner unless named)         3.0 as released          3.0 laid out again
========================================= ======================== ========================
Top GDS                                   8f2d1ec26955             06611f81f501
Top setup, func slow/typ/fast (ns)        +0.539 / +1.844 / +2.567 +0.576 / +1.885 / +2.593
Top setup, shift slow (ns)                +0.620                   +0.446
Top hold, func slow/typ/fast (ns)         +0.286 / +0.160 / +0.074 +0.298 / +0.162 / +0.083
Top cells / buffers / hold buffers        13,579 / 3,198 / 502     13,695 / 3,293 / 422
Top standard-cell area (um2)              270,777                  265,695
Top wirelength (um)                       966,161                  964,756
Top clock latency / skew (ns)             3.216 / 0.767            3.178 / 0.778
Top power, sign-off workload (mW)         122.00                   121.98
Top static IR drop (%)                    0.15                     0.18
Top current density, worst ratio          0.222                    0.270
Flat, whole design, setup / hold (ns)     +0.494 / +0.054          +0.446 / +0.059
Whole design cells, full load / idle      55.89 / 4.27 mW          55.86 / 4.28 mW
scan_en at clk_fabric, hold fast / slow   +0.306 / +0.799 ns       +1.100 / +2.654 ns
scan_en at clk_core pin, hold fast / slow -1.048 / -2.425 ns       +0.452 / +1.070 ns
scan_en at clk_core pin, setup slow       +3.587 ns                +0.128 ns
Balance sample, clock gates in it         34 of 1,544              0 of 1,772
========================================= ======================== ========================

Sign-off
--------

``make signoff-3-0`` (the release bars, then the hand-off views and the own
checks)::

    SIGNOFF PASS rmh_port_pair_3_0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rmh_top_3_0: 33 passed; not applicable: frozen
    FLAT TIMING PASS 3.0: pair top in func shift at every corner
    LISTED MISS 3.0 check-reset-alone-core-only-3-0
    PASS 3.0 own checks, all 33

The top again with ``--record``, on its own::

    PASS  faults       17 of 17 items passed, 2022 s
    SIGNOFF PASS rmh_top_3_0: 32 passed; not applicable: frozen, record

CI (``.ci/run`` from a clean clone of ``6019dc6`` with an empty HOME) ended
with exit 0 in 784 s, beside the record run.

Open
----

- The spread of the top's arrivals stays at 0.78 ns (above).
- The ``scan_en`` window at a ``clk_core`` edge is used unevenly: +1.07 ns
  of hold against +0.128 ns of setup at the slow corner, because the flow
  repairs hold to the partitions' views.
- Releases 1.0 to 2.1 were not read at a ``clk_core`` edge. No release run
  was made on the new top. The partitions and tops of 1.0, 2.0, 2.1 and 2.2
  were rebuilt with the new scripts and equal their released GDS (1.0
  ``50d3611bf184`` / ``bad343aab501``, 2.0
  ``8e3407498684`` / ``a8e641f23ca4``, 2.1 ``1c1b3187b2bb`` /
  ``6a81a5ccfd8e``, 2.2 ``a7b54d1baf2c`` / ``1d99af5a9264``), and the
  balance check passes on the reports of all four (none has a bank gate
  below ``clk_core``'s unit gates). The ECO, 1.1 and 1.2 start from 1.0's
  routed databases and do not run the hook.
  ``make signoff-2-2`` on the new scripts: ``SIGNOFF PASS
  rmh_port_pair_2_2: 32 passed``, ``SIGNOFF PASS rmh_top_2_2: 34 passed``,
  ``FLAT TIMING PASS 2.2`` (margins 0 / 0 ns, worst hold +0.045 ns) and
  ``PASS 2.2 own checks, all 27`` with ``LISTED MISS 2.2
  check-floorplan-figures-2-2``. The own checks of 1.x, 2.0 and 2.1 were
  not run.

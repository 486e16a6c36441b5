Release 3.0 layout (runs pair30_04 to pair30_06, top30_03 to top30_07)
======================================================================

Both levels of release 3.0 at 7.69 ns on the 3.0 floorplan (specification,
"Area recovery 3.0"): ``make pair-3-0`` and ``make top-3-0``, 8 threads, after
the trials of runs/rmh_3_0_trial_01.rst. The partition's tree and route take
about five minutes, the top's about six. Each routed partition went through
sign-off, the tops through sign-off's timing, electrical and power checks
first (``--only``, about three minutes).

Partition
---------

``pair30_04`` routed the trial floorplan ``pair30_03``. Sign-off failed on
two checks. Its setup read -0.061 ns at the slow corner on ``rst_core_n`` to
``u_a_egress.u_unit_gate``, where the flow had read +0.11 ns: the input
delay counts from a later register (2.678 against 2.60 ns) and the long
wire from the egress unit's logic to its gate beside ``clk_core`` read
0.11 ns slower extracted. The gate-level ``idle_spells`` run with seed 11
stopped at 57,179 ns from every start on the sequencer's credit assertion.
The tree builder had built this tree of 914 cells, 741 of them inverters,
against 508 buffers in 2.2, and its log lacked the line in which it keeps to
buffers (tools/README.rst, "Log excerpts").

The failing layout was later rebuilt in a folder of its own and traced.
Every partition output matched the RTL up to 57,152 ns and differed from
57,160 ns, the first edge after the bench raises ``scan_en`` in the scan
episode of ``idle_spells``, while its own checks are off. ``cr_a`` of
``u_pair0`` is the Q of ``u_a_egress.read_pending``, which then shifts chain
data (the last broadcast word, from ``u_a_egress.in_data[12]``), and the
sequencer's RTL assertions, disabled only by ``rst_n``, counted it as
credits. In the signed-off layout other flops shift into
``read_pending``, and the run passes in Verilator but fails the same way in
the event-driven simulator, zero-delay and with the typical corner's cell
delays. All 2,822 sinks and 291 gates of the inverter-pair tree see the true
clock polarity. The tree was not at fault, and the buffers stayed.

``pair30_05`` named the buffers for the tree (526 of them, skew 86 ps) and
kept 0.3 ns of setup in hand in the repairs. Every check passed but the
power goal: 28.95 mW against 2.2's 28.82 mW. By instance, the SRAM clock
chains drew 0.305 mW against 0.208 mW in 2.2, because the ingress chains,
which are short, took five ``buf_8`` pads each to arrive with the egress
ones. ``pair30_06`` pads with ``sg13g2_dlygate4sd2_1`` where 0.45 to
0.75 ns is missing, at the chains and at the gates' delay stages.

========================== ============ ============ ============
Figure (sign-off)          pair30_04    pair30_05    pair30_06
========================== ============ ============ ============
Setup, slow corner         -0.061 ns    +0.678 ns    +0.316 ns
Hold, fast corner          +0.078 ns    +0.088 ns    +0.068 ns
Gate-level runs            23 of 24     24 of 24     24 of 24
Power, sign-off workload   28.737 mW    28.950 mW    28.684 mW
Clock tree power           4.580 mW     4.794 mW     4.564 mW
Cell area                  296,337 um2  294,791 um2  293,682 um2
Verdict                    FAIL         FAIL (goal)  PASS
========================== ============ ============ ============

``pair30_06`` is the release: ``SIGNOFF PASS rmh_port_pair_3_0: 30 passed``
(``--record``). Rebuilt from its synthesis, it gave the same DEF and GDS.

Top
---

``top30_03`` placed ``pair30_05``'s views with the top netlist of 2.2. It
routed with no violation, the fullest spot of its global route at 120%.

``top30_04`` took the synthesis that times ``rst_core_n`` for gating (37
gates for 279 bits, specification "Top gating"). Sign-off's electrical check
failed on 39 pins at the slow corner: the bank gates' outputs reached 0.89
to 1.01 ns of slew on their eight flops, and the ``test_mode`` port buffer
1.50 ns at the reset synchronizers' multiplexers 1.6 mm up the column.
The tree builder works only on the nets that the top's hook lists, and that
list held the top's own gates, not the bank gates behind them. The run also
showed the die at 2,670.72 um and the column at 192.00 um: the die's width
was computed before 3.0's settings were read. The column then started the
top at 53.7%.

``top30_05`` computes the die when it is used, which gives 2,676.96 um and
the planned column of 198.24 um (52.0%), and leaves 2.x's dies as they were.
``top30_06`` lists the bank gates' outputs for the tree builder and bounds
design repair to wires of 1,000 um. Sign-off then read two pins over: the
port buffer of ``test_mode`` (drive 2) reached 1.00 ns on the 1 mm left to
it. Hold read +0.0496 ns at the fast corner from the sequencer's grant into
its ``chosen`` bank, which now stands two gates deep. ``top30_07`` sizes
every buffer of drive 2 or less on a net of more than 900 um to drive 8 (one
buffer) and keeps 0.08 ns of hold in the flow's repairs.

========================== ============ ============ ============ ============
Figure                     top30_04     top30_05     top30_06     top30_07
========================== ============ ============ ============ ============
Column                     192.00 um    198.24 um    198.24 um    198.24 um
Fullest spot, global route 114%         115%         116%         115%
Setup, flow                +0.45 ns     +0.27 ns     +0.49 ns     +0.49 ns
Electrical, sign-off       39 pins over -            2 pins over  pass
Hold, fast, sign-off       -            -            +0.0496 ns   +0.074 ns
========================== ============ ============ ============ ============

Top gating
----------

The top's synthesis was tried in a folder of its own before the layout, on
2.2's constraints. Inference keeps the multiplexer of an enable that reads a
register whose reset is untimed for it, and the configuration and sequencer
banks all read registers reset through ``rmh_reset_sync`` from
``rst_core_n``, which the constraints bound with ``set_max_delay``. Options
of the gating command that hold back gates behind gates, in reset or by
asynchronous resets changed nothing, nor did the register policy.

======================================== ============ ================ ================
Top synthesis                            2.2          ``rst_core_n``   3.0, also the
                                                      timed            counters out
======================================== ============ ================ ================
Clock gates, RTL and inferred            7 + 3        7 + 105          7 + 37
Bits behind inferred gates               17           823              279
Top's own cell area                      185,426 um2  182,298 um2      181,529 um2
======================================== ============ ================ ================

The trials took 2.2's partition views. On 3.0's views the same synthesis
gives 181,382 um2.

An RTL trial that gave the live configuration and the fabric side's holding
register gates of their own passed the bench and both equivalence modes of
the equivalence checker. A first version that also loaded the fabric copy
without its test differed from the RTL in the reset mode wherever a reset
release met a clock edge. Neither was taken into 3.0.

Sign-off
--------

``SIGNOFF PASS rmh_port_pair_3_0: 30 passed`` and ``SIGNOFF PASS
rmh_top_3_0: 32 passed`` (faults 17 of 17), both with ``--record``; the
release run is runs/release_3_0.rst. 3.0's own checks, ``make
signoff-checks-3-0``: ``PASS 3.0 own checks, all 26`` in 8.9 minutes, with
``check-macro-places-3-0`` and its bad inputs reported as not run (the
footprint is new).

.. code-block:: text

   IDLE POWER PASS: standard cells idle 4.265 mW, full load 55.892 mW, 7.6% against 14%, full load within 57.70 mW, idle within 5.05 mW
   FLAT TIMING PASS 3.0: pair top in func shift at every corner
   SCAN ENABLE rmh_top_3_0 fast_1p32V_m40C hold +0.306 ns to u_config_fabric.copy_desc_thr[37]$_DFFE_PP1P_/SCE (clk_fabric)
   CURRENT DENSITY PASS: rmh_port_pair_3_0 (VDD 28.70 mW x1.130; VSS 28.70 mW x1.130) worst ratio Metal1 0.198, Via1 0.203, ...
   SRAM LEAD fast_1p32V_m40C: least 0.420 ns

2.2 against 3.0 (``make compare-3-0``, sign-off's figures; whole-design
power from the idle-power check):

========================================= =========================== ===========================
Figure                                    2.2                         3.0
========================================= =========================== ===========================
Partition outline (um2), aspect           1,174,774, 1.36             1,106,341, 1.37
Die (um2), aspect                         5,205,717, 1.440            4,927,909, 1.454
Starting utilization, partition           44.5%                       52.2%
Routed fill outside the SRAM halos        63.6%                       74.5%
Partition setup, func slow/typ/fast (ns)  +0.145 / +1.228 / +1.463    +0.316 / +1.078 / +1.326
Partition setup, shift slow/typ/fast (ns) +19.555 / +21.167 / +22.068 +19.726 / +21.279 / +22.131
Partition hold, func slow/typ/fast (ns)   +0.150 / +0.095 / +0.056    +0.236 / +0.137 / +0.068
Partition hold, shift slow/typ/fast (ns)  +0.150 / +0.095 / +0.056    +0.236 / +0.137 / +0.068
Partition cells / buffers / hold buffers  13,504 / 3,057 / 711        13,705 / 3,136 / 728
Partition clock gates                     291                         291
Partition standard-cell area (um2)        293,980                     293,682
Partition wirelength (um)                 862,497                     883,412
Partition global route, edges over        0                           0
Partition clock latency / skew, slow (ns) 2.423 / 0.174               2.338 / 0.209
Partition power, sign-off workload (mW)   28.82                       28.68
Partition clock / flops / logic (mW)      4.68 / 6.40 / 2.34          4.56 / 6.44 / 2.28
Partition static IR drop (%)              0.46                        0.50
Top setup, func slow/typ/fast (ns)        +0.520 / +1.856 / +2.602    +0.539 / +1.844 / +2.567
Top setup, shift slow/typ/fast (ns)       +0.760 / +3.545 / +5.062    +0.620 / +3.342 / +4.895
Top hold, func slow/typ/fast (ns)         +0.341 / +0.183 / +0.098    +0.286 / +0.160 / +0.074
Top hold, shift slow/typ/fast (ns)        +0.341 / +0.183 / +0.098    +0.286 / +0.160 / +0.074
Top cells / buffers / hold buffers        13,484 / 2,951 / 310        13,579 / 3,198 / 502
Top clock gates                           10                          44
Top standard-cell area (um2)              265,233                     270,777
Top wirelength (um)                       957,418                     966,161
Top global route, edges over              0                           0
Top clock latency / skew, slow (ns)       3.292 / 0.120               3.216 / 0.767
Top power, sign-off workload (mW)         123.35                      122.00
Top's own clock / flops / logic (mW)      2.41 / 3.33 / 2.31          2.11 / 2.92 / 2.24
Top static IR drop (%)                    0.15                        0.15
Flat, partition, setup / hold (ns)        +0.219 / +0.045             +0.303 / +0.058
Flat, whole design, setup / hold (ns)     +0.509 / +0.061             +0.494 / +0.054
Current density, worst ratio              0.186 / 0.168               0.203 / 0.222
Whole design cells, full load / idle      57.11 / 5.00 mW (8.8%)      55.89 / 4.27 mW (7.6%)
========================================= =========================== ===========================

The top's own cell area rose by 2.1% over 2.2's although its synthesis
fell by 2.2%: the trees below the 37 bank gates, 192 more hold buffers and
the repeaters of the wire-length bound. The top's own cells draw less at
full load and idle, since the stages behind the gates and the gated banks
are quiet more often.

Open
----

- Sign-off's gate-level ``idle_spells`` run depends on the scan chain
  order (above). The RTL's assertions and the locked bench are the 1.2
  copy's, so it stays a listed weakness.
- The top's registers spread their clock arrivals over 0.77 ns at the slow
  corner (2.2: 0.12 ns).
- The column was first sized with 2.2's top netlist (202.56 um) and the
  trials ran on a 192.00 um column by the error above; the final column is
  198.24 um.

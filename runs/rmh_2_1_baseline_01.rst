Baseline of release 2.1 (rmh_2_1_baseline_01)
=============================================

Release 2.0's signed-off layout of both levels, timed at the 2.1 core
period of 7.69 ns before any 2.1 change, with sign-off's timing checks alone
(``make baseline-2-1``: ``signoff run ... --only timing`` with its own
``--out``, on ``signoff/rmh_port_pair_2_1_baseline.toml`` and
``signoff/rmh_top_2_1_baseline.toml``). The constraints are 2.0's with only
``set core_period`` changed from 8.47 to 7.69, so every budget is 2.0's; the
top's shift SDC keeps its literal 8.47 ns crossing bounds as 2.0 has them.
The raised extraction rules and all three corners are in. ``make
baseline-2-1-classes`` then read every endpoint under a slack from the same
databases, parasitics and constraints, and the top's boundary delays by bus.

Sign-off's lines::

    fail recovery/func/slow_1p08V_125C: -0.043341 ns (at least 0), rst_core_n to u_b_checker.push$_DFF_PN0_/RESET_B; 1 of 430 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.28123 ns (at least 0), rst_core_n to u_a_egress.u_unit_gate.u_cell/GATE; 15 of 5872 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.16828 ns (at least 0), u_a_framer.ev_sent$_DFF_PN0_/Q to ev_a_sent; 2 of 156 endpoints miss
    figures: period_ns=7.69 setup_slack_ns=-0.28123 hold_slack_ns=0.026741 ...
    SIGNOFF FAIL rmh_port_pair_2_1_baseline (not signed off): 7 passed; failed: slack; not run: ...
    fail setup/func/slow_1p08V_125C: -0.15573 ns (at least 0), u_config_fabric.hold_index[3]$_DFFE_PP_/Q to u_config_core.reply_value[3]$_DFFE_PP_/D; 1 of 4863 endpoints miss
    figures: period_ns=7.69 setup_slack_ns=-0.15573 hold_slack_ns=0.097592 ...
    SIGNOFF FAIL rmh_top_2_1_baseline (not signed off): 7 passed; failed: slack; not run: ...

Only the functional mode at the slow corner fails. The shift mode, the
typical and fast corners and hold pass, and every other timing check
(clocks, electrical, sdc, constrained, exceptions, corners, parasitics)
passes at both levels.

Failing endpoints by class
--------------------------

From ``FAILING ENDPOINTS rmh_port_pair func slow: 18 below 0.0 ns`` and
``rmh_top func slow: 1 below 0.0 ns``, grouped by start and end, with the
worst path of each class and the near classes at the top (under +0.3 ns):

=============================================================== ========== =========
Class                                                           Worst (ns) Endpoints
                                                                           under 0
=============================================================== ========== =========
Partition: ``rst_core_n`` into the unit gates' enables          -0.281     5
Partition: ``rst_core_n`` into reset pins (recovery)            -0.043     1
Partition: ``gnt_a`` into the head register                     -0.149     3
Partition: ``bc_valid`` into the egress input register          -0.147     2
Partition: ``bc_data`` into the egress input register           -0.074     2
Partition: ``bc_valid`` into the egress input gate's enable     -0.025     2
Partition: ``ev_`` outputs                                      -0.168     2
Partition: framer buffer read into its CRC                      -0.006     1
Top: fabric-to-core crossing into ``reply_value``               -0.156     1
Top: ``hd_`` valid flags into the broadcast register            +0.010     0
Top: ``txN_ready`` into the partitions                          +0.145     0
Top: statistics counters                                        +0.148     0
=============================================================== ========== =========

The classes are the specification's (section "Speed grade 2.1", baseline),
and the run gives no other path under +0.3 ns at the top. In the partition
the next paths are ``cr_a`` (+0.016), ``gnt_b`` (+0.018), ``rst_core_n``
into the head registers' resets (+0.031) and the ``hd_`` outputs (+0.130),
all on the same budgets. The SRAM read path keeps +0.724 ns and the SRAM
inputs +2.729 ns (``class_slack.tcl`` on the same run).

Boundary delays of the 2.0 top at 7.69 ns
-----------------------------------------

``checks/layout/boundary_budget.tcl``, times from the top's mean register
clock (3.171 ns)::

    BOUNDARY BUDGET hd_        output pins 264 partition  1.928 top 6.505 flat slack 0.010
    BOUNDARY BUDGET cr_        output pins   8 partition  1.828 top 1.710 flat slack 4.338
    BOUNDARY BUDGET ev_        output pins  32 partition  1.863 top 1.830 flat slack 4.039
    BOUNDARY BUDGET gnt_       input  pins   8 partition        top 2.059 flat slack 2.105
    BOUNDARY BUDGET bc_        input  pins 140 partition        top 2.307 flat slack 3.803
    BOUNDARY BUDGET cfg_       input  pins 128 partition        top 2.900 flat slack 3.688
    BOUNDARY BUDGET rst_core_n input  pins   4 partition        top 2.420 flat slack 1.610

For the outputs, "partition" here is the pin's arrival in the top, with the
top's wire as the partition's load; the specification's table takes the
partition's need from its own timing at its 20 fF load instead, and gives
the rest of the 7.44 ns to the top. The inputs' arrivals are the top's use
of its share, which is 2.06 to 2.90 ns against 4.2 to 6.2 ns of port delay.
These numbers set 2.1's budgets.

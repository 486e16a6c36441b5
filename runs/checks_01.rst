Project checks, first runs
==========================

These are the first runs of the four checks that the sign-off command does
not make: stamp-to-write latency, scan chains, four-state reset and idle
power. Each is a make target in ``checks/checks.mk`` that takes ``LEVEL``.
The partition ran on its routed netlist and SPEF from ``views/final``. The top
is not routed yet, so every top-level run fails on the missing
``6_final.v``, and we tried the scripts on the top's placed netlist instead
(marked below). The simulator ran every netlist from X on the kit's cell
models, without timing.

============================ ===================== ==================================== =========
Check                        Level                 Figure                               Verdict
============================ ===================== ==================================== =========
``check-latency``            RTL                   4 cycles, all eight ports, 768 of    pass
                                                   768 decisions
``check-latency``            routed partition      4 cycles, all eight ports, 768 of    pass
                             in the top's RTL      768 decisions
``check-scan``               routed partition      8 chains of 352 to 353 flops,        pass
                                                   2,822 of 2,822 flops
``check-reset-x``            RTL                   no unknown control output in 400     pass
                                                   cycles
``check-reset-x``            routed partition      ``scan_out`` bits 0, 1, 3, 4, 5, 7   fail
                             in the top's RTL      of every partition unknown
``check-idle-power``         routed partition      8.8% (1.366 mW against 15.486 mW)    pass
``check-latency``            placed top            4 cycles, 768 decisions              tried
``check-scan``               placed top            35 chains, top's own 886, 886, 362   tried
``check-reset-x``            placed top            as the partition, and                tried
                                                   ``scan_out[34]`` for 11 cycles
============================ ===================== ==================================== =========

Stamp-to-write latency
----------------------

A monitor around the testbench watches ``gnt_a`` and ``gnt_b`` of every
partition and the port A pins of the eight egress SRAMs during the workload
run. The nth decision after a core reset carries stamp n, and its latency on
a port is the number of core edges from the decision edge to the edge at
which the macro's clock rises with ``A_MEN`` and ``A_WEN`` high and
``A_DIN`` equal to the stamp. Every one of the 768 decisions wrote its stamp
four cycles after the decision, on all eight ports at once, as the interface
table gives (T4). The specification allows five.

Scan chains
-----------

The chains are traced in the netlist from each ``scan_out`` through buffers,
delay cells and inverters to ``scan_in``, counting the scan flops on the way.
The shift harness then holds ``scan_en`` and ``test_mode`` at 1, shifts a
pseudo-random pattern into all chains at 25 MHz for 1,100 cycles, and
requires each output to stay unknown for exactly the traced length and then
to repeat its input bit for bit::

    chain  0: 352 flops, 749 bits out after exactly 352 cycles
    chain  1: 353 flops, 748 bits out after exactly 353 cycles
    scan flops in the netlist: 2822, on the chains: 2822, plain flops: 0

No chain is inverted, and no bit was lost behind the clock tree.

Four-state reset
----------------

The harness holds both resets low for 100 ns from an unknown state, with
every other input idle and every ``txN_ready`` low, and reads the control
outputs at each falling core edge for 400 cycles after release. The RTL
passes. With the routed partition in the top's RTL every ``rxN_ready``,
``rxN_pause``, ``txN_valid``, ``txN_last``, ``ahb_hreadyout``, ``ahb_hresp``
and ``rst_pcs_n`` is known, but six of the eight scan outputs of each
partition are not::

    pair: RESET X scan_out[0] unknown in 400 cycles
    pair: RESET X scan_out[1] unknown in 400 cycles
    pair: RESET X FAIL: unknown control outputs in 400 of 400 cycles after reset

The RTL ties ``scan_out`` to 0, while the stitched netlist drives each bit
from its chain's last flop. Chains 2 and 6 end on flops with a reset, and the
other six end on data flops without one (for example
``u_a_ingress.desc_entry[1][30]`` on chain 3). The equivalence check takes the
scan outputs off, so it cannot see this. The fix belongs to the stitching
script: end each chain on a flop with a reset, or gate each scan output with
``scan_en``. The check stays failing until then.

Idle power
----------

The testbench's ``idle`` and ``workload`` runs are simulated with the routed
partition netlist in all four pairs, and the nets of ``u_pair0`` (ports 0
and 1) are dumped. The idle window is the one the run prints (2344.7 to
27784.7 ns, 3,000 cycles). The full-load window opens once every
``txN_valid`` has been high for 500 cycles together and lasts 2,000 cycles
(5151.6 to 22111.6 ns). The router's timer reads each window with the SPEF
and the typical libraries (1.20 V, 25 C), and every one of the 57,069 pins
got its activity from the dump.

=============== ========== ==========
Group           Idle (mW)  Load (mW)
=============== ========== ==========
Sequential      0.188      8.049
Combinational   0.149      1.755
Clock           1.029      5.683
Standard cells  1.366      15.486
Macros          0.001      18.272
=============== ========== ==========

The ratio is 8.8% against the specification's 14%, and the plan estimated
10.1%. The figure rests on zero-delay activity (no glitches), the typical
corner alone, one partition, and SPEF that lacks the input antenna diodes
(729 warnings on their missing nodes). The top's share is not in it.

Bad inputs
----------

``make check-cases`` runs each check on its bad input in ``tests/cases`` and
requires the check's own failure verdict. All five were caught.

=============================================== ======================================================
Input                                           Verdict
=============================================== ======================================================
``latency_pair3_late.patch`` (pair 3's          ``LATENCY FAIL``, ports 6 and 7 at 5 cycles, the rest
broadcast one register late)                    at 4, while the testbench still passed
``reset_x_tx_last_unreset.patch`` (the          ``RESET X FAIL``, ``tx0_last`` to ``tx7_last``
framer's ``tx_last`` left out of reset)
``scan_pair_stuck_flop.v`` (one flop's scan     ``SCAN SHIFT FAIL``, chain 5
enable tied low)
``scan_pair_broken_chain.v`` (one flop fed by   ``SCAN CHAINS FAIL``, chain 2 ends at the tie cell
a tie cell)
``idle_power_gates_open_*.json``                ``IDLE POWER FAIL``, 15.5%
=============================================== ======================================================

Not run
-------

* The top at its routed netlist: every target fails on the missing
  ``6_final.v`` and ``6_final.spef``.
* Idle power at the top, which also needs the top's SPEF.
* Idle power at the slow and fast corners.

Routed top
----------

Once the top was routed, the four checks ran on its final netlist, with the partitions' routed netlists inside
it where the check needs them:

==================== ========================================================= =======
Check                Figure                                                    Verdict
==================== ========================================================= =======
``check-latency``    4 cycles on all eight ports, 768 decisions                pass
``check-scan``       35 chains, the partitions' 352 to 353 flops, shift        pass
                     through every chain
``check-reset-x``    24 partition ``scan_out`` bits unknown for all 400        fail
                     cycles, ``scan_out[34]`` for 11 cycles
``check-idle-power`` top's own cells 3.848 mW idle against 6.754 mW, 57.0%     fail
==================== ========================================================= =======

The figures are from ``top_route_03``, with every port buffered. On
``top_route_02`` the verdicts were the same and the top's own cells read
57.8% (3.475 mW against 6.016 mW). The top's own registers hang on the
held-open branch, so its clock tree (1.94 mW idle against 2.10 mW loaded on
``top_route_02``) and its flops (1.43 mW against 2.77 mW) hardly change
between idle and full load. The target is the block's, so the
figure that counts is the whole design's. Adding u_pair0's figures four times
to the top's gives 9.31 mW against 68.70 mW, or 13.6%, under the 14% limit,
but that sum assumes the four partitions alike and is not a flat measurement.
The check still measures each level alone and fails at the top, and the item
stays open. Gating the top's sequencer and configuration registers, which run freely
now, would cut most of its idle clock power.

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

The review (doc/design_review.rst, Q1) then read the hold of a ``scan_en``
change at a ``clk_fabric`` edge on ``top22_04``'s sign-off layout: +0.096 ns
at the slow corner but -0.026 ns at the fast one, because the flow's
minimum delay counted from the tree's mean arrival and a tester launches at
the pin. ``top22_05`` gives that delay against the bare clock. Global route
+0.090 ns (the top's ``scan_en`` into the partitions, which sign-off holds
constant) and hold +0.095 ns.

Layout checks of our own
========================

The requirements leave four layout figures to the project's own scripts: flat
timing across the hierarchy, the TopMetal2 spacing of the kit's rule TM2.bR,
the floorplan figures at both levels, and clock-path slew where an SDC limits
it. The scripts are in ``checks/layout/`` and the targets in
``checks/layout.mk``. This record gives their first runs.

=========================== ============================================ =========================
Target                      Reads                                        Fails on
=========================== ============================================ =========================
``check-flat-timing``       each level's final netlist and SPEF a        negative setup or hold,
                            corner from its sign-off run, both modes,    a loaded net without
                            three corners                                parasitics
``check-tm2-spacing``       the top's final DEF, or its floorplan DEF    lines closer than 5 um,
                            before routing                               a signal wire on the layer
``check-floorplan-figures`` each level's final DEF, or its placed DEF    utilization, channel,
                                                                         aspect or pin order
``check-clock-slew``        ``constraints/*.sdc``                        a clock-path slew limit
=========================== ============================================ =========================

Each script fails, never passes, on a missing input or an unread report.

Flat timing
-----------

The script reads the top's netlist and the partition's, links ``rmh_top``,
and reads the top's SPEF and the partition's once for each of ``u_pair0`` to
``u_pair3`` with ``read_spef -path``. It runs once for each mode (``func``,
``shift``) and corner (slow with maximum RC, fast with minimum RC, typical),
in ``sta``, with the clocks propagated. The flow writes one SPEF at typical
RC, so the netlist and the three SPEFs come from each level's sign-off run
(``layout/final.v`` and ``parasitics/CORNER.spef``).

An unannotated driver counts only where its net has a load. The SRAMs' unused
``A_DOUT`` pins have no net, and 128 of them were listed at the partition.

We first ran the check on the partition alone (``FLAT_LEVEL=pair``) against
its sign-off run 03, about 5 s a run, and then on the routed top against the
top's first sign-off run (``top_01``) and the partition's run 03, about 25 s
a run.

============= ================= ================= ================= =================
Mode, corner  Partition setup   Partition hold    Flat top setup    Flat top hold
============= ================= ================= ================= =================
func, slow    +0.646            +0.191            +0.513            +0.224
func, fast    +1.477            +0.103            +3.179            +0.070
func, typ     +1.174            +0.141            +2.210            +0.143
shift, slow   +20.445           +0.091            +1.894            +0.224
shift, fast   +22.476           +0.003            +6.066            +0.070
shift, typ    +21.735           +0.041            +4.595            +0.143
============= ================= ================= ================= =================

Slacks are in ns, and no loaded net was left without parasitics. The check
passes. The worst flat setup path runs from ``tx1_ready`` into
``u_pair0/u_b_framer.crc[17]``, and the worst flat hold path from
``ahb_hwdata[17]`` to ``u_ahb_slave.wdata_q[17]``. Both shift runs time the
top's own shift SDC, whose clock crossings are bounded to one core period, so
shift setup at the top is far below the partition's own.

``make flat-timing-preview`` reads the layout flow's own netlists and its one
SPEF (typical RC) at every corner instead. On the routed top it gave setup
+0.586 ns and hold +0.080 ns, within 0.08 ns of the check. It serves only
before a sign-off run exists.

TopMetal2 spacing
-----------------

The script reads every TopMetal2 special wire and pin shape of the top's DEF,
joins the pieces of one line, and measures every pair of lines. A pair fails
where one line is wider than 5 um, they run side by side for more than 50 um
and the gap is under 5 um. Shapes of two nets that overlap also fail. Signal
wires on TopMetal2 are not measured, so any signal wire on that layer fails
the check.

On the top's floorplan, placed and final DEFs, the 40 straps (10 um wide)
stand 10.000 um apart, and the check passes. The final DEF has no signal wire
on TopMetal2.

Floorplan figures
-----------------

At the partition the starting utilization is computed as the partition's
floorplan check does it: the synthesized cells against the core outside the
SRAMs and their halos. At the top, a gap between two facing partitions that
holds no row and no cell is a plain channel.

============================== ================== =================
Figure                         Measured           Target
============================== ================== =================
Starting utilization           52.0%              52%
Placed cells at the partition  69.0% of 438,255   
                               um2 (final DEF)
Plain channels                 20.16 um (two)     at most 30 um
Centre column                  120 um, with rows  not a channel
Die aspect                     1.4997             1.2 to 1.5
============================== ================== =================

The partition's PCS pins are on the west edge with port ``a`` above port
``b``, and its other 164 signal pins on the east edge. At the top, ports 0 to
3 are on the west edge and 4 to 7 on the east, each in port order from north,
and the other 163 signal pins on the south edge. Both levels were read from
their final DEFs, and the top also from its placed DEF, with the same
figures.

Clock-path slew
---------------

No SDC in ``constraints/`` sets ``set_max_transition -clock_path``, so the
measurement is not required. The target passes while that holds, and fails
as soon as an SDC sets such a limit, since no script measures it yet.

Bad inputs
----------

Each check was seen to fail on these inputs in ``tests/cases/``:

============================================ ==================================================
Input                                        Result
============================================ ==================================================
``flat_timing_short_period.sdc``             setup -4.175 ns at slow, three misses
missing top sign-off run                     six runs without a result
``tm2_straps_3um_apart.def``                 VDD and VSS 3.000 um apart over 160 um
``tm2_signal_wire.def``                      one signal wire segment on TopMetal2
``rmh_top_square_wide_channel.def``          aspect 1.0, channels 52.42 um, pins off their edge
missing partition DEF                        error, check failed
``clock_path_slew_limit.sdc``                limit found, check failed
============================================ ==================================================

What was not run
----------------

- No bad input was made for an unannotated net. The count itself was seen at
  the partition (128 unused SRAM pins before the load filter) and at the top's
  placed netlist (12,950 top nets without a SPEF).
- The flat check read the sign-off runs from their own output folders
  (``FLAT_TOP_SIGNOFF`` and ``FLAT_PAIR_SIGNOFF``). The defaults point at
  ``build/signoff/rmh_top`` and ``build/signoff/rmh_port_pair``, where a plain
  ``signoff run`` writes, and no run has been made there yet.
- Clock-path slew is not measured, because no mode limits it.

Top placement on the placed partition
=====================================

This run placed ``rmh_top`` on the views of the partition's placed database
from the frozen RTL, with the current top SDC. The abstract
and the three timing views were written from that database, one corner a
session, from the partition's functional SDC with the port driving cell taken
out. The views carry no clock tree, so both levels are timed with ideal clocks
here. The run stopped after detailed placement. It used 8 threads and seed 1,
and gave the same placement and report with 4 threads.

Floorplan
---------

The partition is now 1,420.8 x 797.58 um, 162 um lower than in the plan, so
the two stacked partitions no longer set the die height. The die is
2,981.76 x 1,988.28 um (aspect 1.4997), held at two thirds of its width, and
the south band takes what the partitions leave.

================================ ====================== ======================
Figure                           Value                  Plan
================================ ====================== ======================
Die                              2,981.76 x 1,988.28 um 2,962.40 x 2,070.24 um
West partitions (R0), x          10.08 um
East partitions (MY), x          1,550.88 um
North partitions, y              1,181.04 um
South partitions, y              363.30 um
Centre column                    120.00 um              120 um
Channel between north and south  20.16 um               20 um
North margin                     9.66 um                10 um
South band                       363.30 um              at least 120 um
Row area of the top              1,258,544 um2
================================ ====================== ======================

All 568 PCS pins sit on the west and east edges level with the partition pins
that they feed (largest offset 0 um), ports 0 to 3 west and 4 to 7 east. The
clocks, resets and test pins are on the south edge below the column, the bus
and scan pins within 700 um of it.

Results
-------

Synthesis gave 8,956 cells of the top's own (2,134 flops, 172,920 um2).
After the scan swap, placement and repair the top has 10,088 placed cells with
211,024 um2, 17% of its row area. The three top chains hold 886, 886 and 362
flops, the last one on ``clk_fabric``, and were traced from ``scan_in`` to
``scan_out`` with no chain crossing a clock.

================================================ ========== ============
Slow corner, ideal clocks                        Slack (ns) Group
================================================ ========== ============
Fabric hold register to ``reply_value``          +1.193     path delay
Core reset synchronizer to ``u_pair0``           +1.270     clk_core
Statistics counter increment                     +1.434     clk_core
``port_enable`` through the decision             +1.88      clk_core
Core reset synchronizer to the counters          +3.341     asynchronous
``ahb_hready`` to the write data register        +5.750     clk_fabric
================================================ ========== ============

TNS is 0 and the worst hold slack is +0.053 ns at the fast corner, on the
removal check of ``rst_fabric_n`` at the slave's ready register. The decision
path runs from a port enable through the round-robin pick to the sequencer's
last-chosen register::

    0.49 v u_config_core.port_enable[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    1.19 v rebuffer1097/X (sg13g2_buf_1)
    ...
    5.92 v _13317_/Y (sg13g2_a21oi_1)
    5.93 v u_sequencer.after_last[7]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
    7.80   data required time
    1.88   slack (MET)

The sequencer's flops lie in the column between y = 480 and 1,591 um, with
their median at 922 um, 72 um below the die centre.

The early sign-off run on this placement's DEF passed its lock, exceptions,
constrained and sdc checks (SIGNOFF PARTIAL, as an early run always ends).

The picture ``runs/rmh_top_place.png`` is drawn from this placement by
``make picture-top``.

Trials
------

- The global router's layer adjustments, which the placer also reads, took
  the worst slack of an earlier placement from 2.08 to 1.08 ns
  (``top_place_02`` to ``top_place_03``). The worst path was then a
  statistics counter, which still met, and the adjustments were kept for
  routing.
- Holding the fabric registers in the band by an inclusive region
  (``top_place_05``) pushed the statistics up the column and the sequencer to
  its top end, and the worst slack fell from 0.895 to 0.551 ns. The region
  was dropped.
- Views from the partition's clock tree database, with about 2.3 ns of
  insertion delay, gave +1.81 ns on an earlier placement. They belong to the
  clock tree stage, where the top's own branch is balanced to that latency.

Script checks
-------------

The stops in the top's own scripts were each tried once on a bad input. With
``rx3_valid`` cut from its partition pin, the pin script stopped (FLW-0902).
With ``clk_fabric`` defined without its port, so that no flop is on the fabric
clock, the chain script stopped on a chain of 1,067 flops (FLW-0904). With
``u_pair3`` taken out of the floorplan database, the partition script stopped
on three partitions (FLW-0901).

Not checked
-----------

- No global route was run in the flow. A trial global route of an earlier
  placement found 6,138 gcell edges over the derated capacity, mostly
  horizontal in the column where the partitions' top-side pins enter, all
  within the raw capacity.
- The reset from the core synchronizer is a chain of repair buffers, not a
  tree. It meets the period here and is left to the clock tree stage.
- Figures rest on the partition's placed views, without its clock tree or
  extracted wires, and are estimates.

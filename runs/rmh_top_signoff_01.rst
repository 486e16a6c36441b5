Top sign-off on the routed layout
=================================

Two whole sign-off runs were made of ``rmh_top`` on its final DEF and GDS
(``rmh_top_layout_01``), each with 6 cores and the configuration as
committed. The partition had passed a whole run on the same final GDS
(``rmh_port_pair_03``), which the levels check read.

- ``top_01`` judged the first pass of the layout and took 23 minutes.
- ``top_02`` judged the second pass, with the south-edge port buffers, and
  was run with ``--record``. It took 26 minutes, 22 of them in drc.

Verdict
-------

Both runs end in SIGNOFF FAIL. Apart from the open item, every check passes
on its own items. The other failed checks each fail only on the pending
list, because rows written before the top was routed now stand over checks
that pass. The end of ``top_02``::

    OPEN  electrical   18 of 19 items passed, 451 s
            fail port_buffers: 535 ports meet logic with no buffer or pad between: rx0_data[0], rx0_data[10], rx0_data[11], rx0_data[12], rx0_data[13] and 530 more [open: the top is not routed yet]
    FAIL  drc          3 of 4 items passed, 1348 s
            fail pending/*: nothing fails under the pending row rmh_top:drc: remove the row
    SIGNOFF FAIL rmh_top (not signed off): 11 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, levels, record; open: electrical; not applicable: frozen, rebuilt

In ``top_01`` the same item had 636 ports::

    OPEN  electrical   18 of 19 items passed, 65 s
            fail port_buffers: 636 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 631 more [open: the top is not routed yet]

Figures
-------

================================== ============ ============
Figure                             ``top_01``   ``top_02``
================================== ============ ============
Setup slack, slow corner (ns)      +0.579       +0.460
Hold slack, fast corner (ns)       +0.069       +0.099
Setup slack, shift mode (ns)       +1.894       +2.103
``clk_core`` mean arrival, slow    3.185 ns     3.174 ns
Clock skew, own registers (ns)     0.081        0.095
Port skew (ns)                     0.026        0.040
Clock slew at typical (ps)         54.6         54.5
DRC violations                     0            0
LVS                                clean        clean
IR drop                            0.18%        0.20%
Power, workload (mW)               134.7        134.6
Cells of all levels                53,822       53,822
Ports without a buffer             636          535
================================== ============ ============

The power is mostly the four partitions' own runs (127.3 mW). The top's
clock takes 2.1 mW. In ``top_02`` the worst setup path runs from the port
``tx5_ready`` straight into ``u_pair2``, under the port's 3.4 ns budget, and
the worst hold slack is at the fast corner.

Failing items
-------------

Pending rows over passing checks
  The rows of ``rmh_top`` for placement, macros, grid, routing, antenna,
  parasitics, corners, slack, clocks, power, ir, drc, lvs, equiv, rtl,
  structure, crossings, gatesim, levels and record were written before the
  top had a routed database or a recorded run. Nothing fails under them now, so they must be removed.
  This is no layout fault.

``electrical:port_buffers``
  The top was placed with its ports left unbuffered. In ``top_01`` 636 of
  the 731 signal ports met logic or a partition pin directly. The second
  pass buffered every south-edge port that had other cells than buffers
  behind it (118 buffers), and ``top_02`` found 535 left, its list now
  starting at ``rx0_data[0]``. The 576 PCS ports were not buffered. They
  cross the 10.08 um strip between the die edge and the partitions straight
  into the partitions' PCS pins, and the strip has no rows and no supply,
  so no buffer can stand there in this floorplan. The report names only
  five ports, so the 535 were not matched one by one against the PCS
  ports.

  Next fix: keep rows in the two edge strips beside the partitions' PCS
  pins, give them a supply of their own (upright Metal4 straps in the strip,
  joined to the TopMetal2 straps that cross it), and put a buffer beside
  each PCS pin before global routing. A row of the strip holds five
  ``sg13g2_buf_1`` (1.92 um wide), and the PCS pins of a partition, about
  2 um apart, need two a row. The other way is to widen the edge margin,
  which changes the outline that the plan fixes.

``record``
  ``top_01`` found no row for the top in ``runs/signoff.csv``. ``top_02``
  was run with ``--record`` and wrote them, so in that run the record check
  fails only on its pending row, which is now stale too.

Not run or not checked
----------------------

- The kit's antenna deck, in the stricter form that counts a diode only
  where the metal of the same level already joins it, was run outside
  sign-off on the GDS of ``top_02`` (the whole merged die, 78 million
  polygons). It reported no violation in 9 minutes.
- Metal density was not checked by the drc group, as its note says.
- Timing at the top uses the partition's timing views as given, not flat
  timing across both levels.

PCS port buffers (``top_03``)
-----------------------------

We gave the 568 PCS ports their buffers in the die-edge strips and ran the
layout again from the floorplan on the same netlist and partition views.
The flow counts 568 rx and tx ports (71 for each of the eight ports), not
the 576 given above. The die outline, the partition places and the pin
places are unchanged.

Strip capacity
~~~~~~~~~~~~~~

The strip between the die edge and a partition is 10.08 um wide, which is 21
sites of 0.48 um. Each partition has 142 PCS pins on Metal3 along its
die-edge side, between 245.6 and 551.56 um above its lower edge, 2.1 um apart
(4.2 um in places). The strip rows cover that band with one row more at each
end, so a strip has 82 rows of 3.78 um beside each partition, 328 in all.

- A row stops two sites short of the partition and keeps 19 sites (9.12 um).
- A row of 3.78 um lies beside at most two pins, because the pins are 2.1 um
  apart.
- Each pin needs one ``sg13g2_buf_2`` (5 sites) and one ``sg13g2_antennanp``
  (3 sites), so two pins take 16 of the 19 sites.
- Over a whole band the pins need 142 x 8 = 1,136 sites of the 82 x 19 =
  1,558 that the rows hold, which is 73%.

Floorplan and supply
~~~~~~~~~~~~~~~~~~~~

The strip rows are made in the floorplan before the grid is laid, so the
grid gives them their Metal1 rails. A pair of Metal4 straps, each 2.0 um wide and
1.5 um apart, runs up each strip. It keeps 1.5 um from the die edge, clear of the
PCS pins there, and 3.08 um from the partition. The straps are joined to the
Metal1 rails and, through Metal5 and TopMetal1 pads, to the TopMetal2 straps
that cross the strip every 100 um. No TopMetal2 was added, so the TopMetal2
spacing is as before.

A TopMetal1 pair (2.4 um wide) was tried first. The layout tool cut the
strap nearer the partition, about 3 um from it, off below the partitions, so
the rails of that net in the PCS rows had no connection. The partitions'
TopMetal1 blockage covers their whole outline, but why 3 um was not enough
was not looked into. Metal4 straps in the same strip reached the full height
with no warning.

The strip rows are taken out again after the grid and put back by the hook
before global routing, so that placement and the clock tree see the rows
they saw before. A first run kept them through placement. Its placement put
no cell into the strips, but a check of slack and electrical on its final
DEF failed setup by 0.072 ns at the slow corner, from ``u_pair0/hd_b_valid``
into ``u_sequencer.bc_data[68]``. With the rows taken out the same check
passed at +0.978 ns. The placement is still not the one of the second pass
(10,042 top cells against 10,115), and the cause was not looked into.

Buffers and routing
~~~~~~~~~~~~~~~~~~~

The hook before global routing now buffers every port, the PCS ports
included (687 buffers, 568 of them on PCS ports). A PCS buffer is put halfway
between its pin and the partition pin and then legalized, and no buffer ended
more than about 20 um above or below its pin. The diode of a PCS input is put in
the strip beside the partition, and the hook put in 600 diodes at partition
inputs and 909 at gates that a partition output drives. After the repair at
global routing the strips hold 292 ``sg13g2_buf_2``, 11 ``sg13g2_buf_1`` and
275 delay cells (``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``).

The first routed try had its rows right up to the partition. Detailed routing
ended with 381 Metal1 violations, where pins of the strip cells stood within
the Metal1 spacing of the partition's blockage (x = 9.93 to 10.08 um), so the
rows now stop two sites short.

======================= ============ =========== ============ ==============
Third pass              Setup (ns)   Hold (ns)   Top cells    Area (um2)
======================= ============ =========== ============ ==============
Placement               +1.170       +0.049      10,042       210,639
Clock tree and repair   +0.376       +0.054
Global route            +0.423       +0.094      11,438       229,179
Final report            +0.50        not read    11,438       229,179
======================= ============ =========== ============ ==============

Global routing left 3,107 gcell edges over the derated capacity by 6,355
tracks (4,461 by 8,144 in the second pass), all with free tracks. Detailed
routing converged in six passes, from 1,753 violations to none, and the
router's antenna repair left none. The wire is 964 mm long, 22 mm of it on
TopMetal1.

Sign-off of the third pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_03`` was a whole run on the new final DEF and GDS, with ``--record``.
It took 17 minutes, 14 of them in drc. The port buffer item passes, and the
electrical check fails only on its pending row, which must now be removed::

    FAIL  electrical   19 of 20 items passed, 54 s
            fail pending/port_buffers: nothing fails under the pending row rmh_top:electrical:port_buffers: remove the row
    PASS  drc          3 of 3 items passed, 869 s
    SIGNOFF FAIL rmh_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, record

Every other check passes, drc and lvs included. The run wrote its figures
to ``runs/signoff.csv``.

================================== ============ ============
Figure                             ``top_02``   ``top_03``
================================== ============ ============
Setup slack, slow corner (ns)      +0.460       +0.978
Hold slack, fast corner (ns)       +0.099       +0.099
Cell area, all top cells (um2)     229,483      237,480
Wire length (mm)                   1,016        964
Power, workload (mW)               134.6        135.4
IR drop, worst net                 0.20%        0.25%
Ports without a buffer             535          0
================================== ============ ============

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The layout was not built again into a fresh folder, and the picture of the
  final layout was not drawn again.
- The stricter antenna deck was not run on the new GDS.
- The comment above the strip straps in the grid script was reworded after
  the run. The commands are unchanged.

Fourth run
----------

With the pending row for the port buffers removed, the same layout
(``top_route_03``) was run again whole with ``--record``::

    PASS  electrical   19 of 19 items passed, 51 s
    PASS  drc          3 of 3 items passed, 899 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 128 s
    SIGNOFF PASS rmh_top: 31 passed; not applicable: frozen, rebuilt, record

Setup slack is +0.978 ns and hold slack +0.099 ns, as in the third run. The
five review-fix faults were each caught by the bench. The recorded figures
equal the third run's, so runs/signoff.csv is unchanged.

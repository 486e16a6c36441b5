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

Release 2.0: the compact outline at both levels
===============================================

We laid out release 2.0 with ``make pair-2-0`` and ``make top-2-0`` from the
1.2 copy of the RTL, with the kit update from the first synthesis. Both
levels reach GDS in about four minutes on 8 threads, so every idea was
taken through detailed routing and read there. Seven runs led to the
layout that was signed off.

Runs
----

``pair20_01``
  The first partition, with the SRAMs turned in one strip and the PCS pins
  packed into the bands. Placement +0.786 ns and global route +0.604 ns
  setup at the slow corner with the raised rules, no overflow that lacked
  free tracks. Detailed routing left four shorts::

      violation type: Short
          srcs: net:VDD inst:u_a_egress.u_sram.u_macro
          bbox = (55.2000, 120.9600) - (274.9700, 121.1800) on Layer Metal1

  The Metal1 rail of the row below each SRAM ran along the turned macro's
  south edge, where the macro's Metal1 reaches its boundary. Rows are now
  cut across the side halo in y as well as in x.

``pair20_02``
  Routed with no violation. The SRAM clock chains needed delay cells: the
  egress SRAMs' chains are about 800 um longer, and six buffers at the
  chain's end could not pad the shorter ones (``post_cts.tcl: the clock
  chain of u_b_ingress.u_sram.u_macro does not reach 1.4055 ns``), so the
  2.0 hook pads with a delay cell while more than its delay is missing.

``top20_01``
  The top on ``pair20_02``. Global routing failed (GRT-0232, up to 243%
  beside the PCS pins of ``u_pair3``): the pins stood 1.5 um apart, and the
  10 um die-edge strip could not take them, their port buffers and the
  wires between.

``pair20_03``, ``top20_02``
  The PCS pins spread over each half of the outer edge, about 6.4 um apart.
  Both levels routed with no violation; the column's global route was 121%
  full at its fullest spot beside the north partitions' top-side pins. The
  second reading of the plan (the design review's E1 to E10) found 36
  banned cells in the routed netlists, the SRAMs' ``VDD!`` zones without a
  strap, and the top's drop at 1.07%.

``pair20_04``, ``top20_03``
  The don't-use list reaches every repair, the TopMetal1 straps stand at
  half the pitch, and the top-side pins six tracks apart. Both levels routed
  with no violation and no banned cell; the partition's drop fell to 0.29%
  and the top's to 0.90% in the flow's own reports, and the top's global
  route had no overflow (115% at its fullest spot). The first sign-off of
  the partition then failed two items::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: bc_valid
      fail hold/shift/fast_1p32V_m40C: -0.026493 ns (at least 0), cfg_a_word_thr[8] to
        u_a_ingress.word_threshold[8]$_DFF_PN1_/D; 18 of 5872 endpoints miss

  Timing repair had taken ``bc_valid``'s loads off its port buffer, and the
  flow repairs hold in the functional mode only, where the ``cfg_`` inputs
  arrive 0.1 ns after the clock, while in shift mode they may arrive with
  it. The hook before global routing buffers such an input again, and the
  hold margin rose from 0.1 to 0.15 ns.

``pair20_05``, ``top20_04``
  The signed-off layout (``rmh_port_pair_2_0_01``, ``rmh_top_2_0_01``).

Figures
-------

``signoff run --record`` on ``pair20_05`` and ``top20_04`` gave::

    PASS  ir           2 of 2 items passed, 532 s
    PASS  drc          3 of 3 items passed, 694 s
    SIGNOFF PASS rmh_port_pair_2_0: 30 passed; not applicable: frozen, levels, faults, record

    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       17 of 17 items passed, 1318 s
    SIGNOFF PASS rmh_top_2_0: 32 passed; not applicable: frozen, record

Release 1.2 (partition of 1.1) against 2.0, from the sign-off reports
(``rmh_port_pair_1_1``, ``rmh_top_1_2`` and the 2.0 runs), the floorplan
figures, ``make boundary-wires`` and the routed DEFs. Cell counts leave
out fill, antenna diodes, SRAMs and partitions; hold buffers are the
repair's ``hold`` cells.

================================== ============================ ============================
Figure                             1.2                          2.0
================================== ============================ ============================
Die                                2,981.76 x 1,988.28 um       2,737.92 x 1,901.34 um
Die area, aspect                   5,928,600 um2, 1.4997        5,205,717 um2 (-12.2%), 1.440
Partition                          1,420.80 x 797.58 um         1,263.36 x 929.88 um
Partition area, aspect             1,133,202 um2, 1.78          1,174,773 um2 (+3.7%), 1.36
Partition starting utilization     52.0%                        52.0% (with spares)
Top's cells against its rows       17%                          52.4% of the column's rows
Longest pin-to-register wire (um)  hd 1,589, gnt 737, bc 976,   hd 1,527, gnt 1,074, bc 1,319,
                                   cr 518, ev 1,727, cfg 1,600  cr 1,497, ev 1,105, cfg 1,562
Partition setup, func slow/typ/    +0.411 / +1.084 / +1.408     +0.499 / +1.175 / +1.481
fast (ns)
Partition hold, func slow/typ/     +0.260 / +0.183 / +0.102     +0.198 / +0.159 / +0.096
fast (ns)
Partition hold, shift slow/typ/    +0.260 / +0.183 / +0.102     +0.098 / +0.059 / +0.027
fast (ns)
Top setup, func slow/typ/fast (ns) +0.319 / +2.219 / +3.118     +0.624 / +2.409 / +3.259
Top setup, shift slow/typ/fast     +1.692 / +4.385 / +5.867     +0.624 / +3.940 / +5.746
(ns)
Top hold, func slow/typ/fast (ns)  +0.167 / +0.096 / +0.057     +0.312 / +0.183 / +0.098
Top hold, shift slow/typ/fast (ns) +0.167 / +0.096 / +0.057     +0.312 / +0.183 / +0.098
Idle power, whole design           9.5% (6.681 of 70.567 mW)    9.5% (6.795 of 71.345 mW)
Static IR drop, partition / top    0.10% / 0.14%                0.06% / 0.10%
Cells placed, partition / top      14,832 / 10,211 (1.0)        13,892 / 11,153
Cells routed, partition / top      19,829 / 14,059              14,869 / 12,631
Hold buffers, partition / top      737 / 123                    483 / 183
Wirelength, partition / top        907,185 / 1,082,043 um       978,901 / 990,597 um
================================== ============================ ============================

The partition grows by 3.7% because its SRAMs' halos and pin channels now
lie inside a compact block rather than along its edges, and the die still
shrinks by 12.2% since the south band goes. 1.x's layouts were placed
before the kit update and carry the ECO's rebuilt cells, which is why they
hold more cells. The shift mode's hold in the partition is the closest
figure (+0.027 ns at the fast corner), because the flow repairs hold in the
functional mode with a margin of 0.15 ns.

Not run or not closed
---------------------

- The partition's global route on ``pair20_05`` reports 358 gcell edges
  over their adjusted capacity (0 / 6 / 313), against 40 before the straps
  were doubled, because the via stacks over the SRAMs take Metal5 tracks.
  Detailed routing closes with no violation.
- 72 crossings where a TopMetal1 strap only grazes an SRAM supply pin get
  no via (PDN-0110). Each such pin has other stacks.

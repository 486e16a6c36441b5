Release 3.0 trial floorplan (runs pair30_01 to pair30_03, top30_01 and top30_02)
==================================================================================

The 3.0 partition netlist, equal to 2.2's (201,783 um2, 8,388 cells), was
placed, given its tree and globally routed on the 52% outline of the
specification ("Area recovery 3.0": core 1,220.16 x 892.08 um, pin
channels of 83.20 um) before any pin order was committed: ``make
grt-pair-3-0``, 8 threads, about a minute a trial. Each trial holds one
change, found from the router's congestion report and the picture of the
placement. The pictures are made by ``flow/congestion_picture.tcl`` from
the global route's DEF, with the router's over-capacity edges loaded as
markers (too small to see at this scale; their places are in the table).

Partition
---------

``pair30_01`` took 2.2's settings unchanged. One gcell edge was over
capacity, by one track of 31 on Metal2, at (1,216.8, 417.6) to (1,229.76,
424.8) um (the router's report line is in tools/README.rst, "Log
excerpts"). That is the last gcell column before the east die edge, beside
``scan_in`` and ``clk_core``. Its sources were the pin nets and the clock nets of the
unit gates' delay stages, which 2.2's tree hook puts at the gates, and the
gates stand beside the clock pin. Twelve ``buf_8``, a ``buf_16`` and five
gates stood in the 25 um along the edge from y 400 to 440 um.

``pair30_02`` kept the core's 8.16 um along the east edge free of cells
over the top-side pin span (231.8 to 667.8 um). The Metal2 edge cleared,
and the stages moved 10 um west, where one Metal3 edge went over capacity on
their own nets (``(1173.6, 396.0) - (1180.8, 403.2)``). The flow's setup at
global route read -0.071 ns on ``scan_en`` to a unit gate's test pin, a
path that only the flow times, with the test pins free.

``pair30_03`` kept the keep-out and stood each further delay stage 40 um on
from its gate towards the centre of the gate's first loads. No edge was over
capacity.

========================== ============ ============ ============
Figure                     pair30_01    pair30_02    pair30_03
========================== ============ ============ ============
Edges over capacity        1 (Metal2)   1 (Metal3)   0
Metal2 / Metal3 usage      48.8 / 36.7% 47.1 / 36.6% 47.2 / 36.7%
Metal4 / Metal5 usage      31.3 / 15.8% 30.8 / 16.2% 30.4 / 15.8%
Fullest spot (router)      81%          87%          86%
Wire length                1,132,253 um 1,148,619 um 1,134,926 um
Setup / hold, flow         +0.158 /     -0.071 /     +0.168 /
                           +0.117 ns    +0.091 ns    +0.093 ns
Densest 40 um bin          99%          94%          97%
North / south band         76.7 / 76.6% 77.1 / 75.9% 77.6 / 76.7%
Outer / inner column       64.4 / 69.8% 63.4 / 67.2% 64.3 / 67.2%
Pin channels               81.1 / 84.1% 80.8 / 82.8% 82.0 / 83.5%
========================== ============ ============ ============

The fullest spot of every trial lies in the inner column's north end (about
x 1,138 to 1,166 um, y 735 to 778 um), at 81 to 87% of what detailed
routing can fill, with no gcell above 100%. The pin channels, at 43.6 um
of logic, are the densest parts. The density caps of 2.1 stayed as they
were.

.. image:: rmh_port_pair_3_0_trial1.png

``pair30_01``, global route.

.. image:: rmh_port_pair_3_0_trial3.png

``pair30_03``, global route.

Three changes were enough at 52%, so the outline did not grow. The pin
order was committed from the routed partition (runs/rmh_3_0_layout_01.rst).

Top
---

``top30_01`` placed the trial partition's views in the 3.0 die. 27 gcell
edges were over capacity on Metal2, all in the gcell column at x 2,656.8 to
2,670.7 um beside the east die-edge strip, along its whole height, each
with a PCS net as a source. The global route cuts Metal2 by 0.65 outside the
centre column, and in a 9.60 um strip that leaves too few tracks beside the
east partitions' PCS pins. ``top30_02`` left the strips and 10 um of each
partition's outer edge uncut, as the column is. No edge was over capacity,
and the fullest spot was the centre column at 116% of what detailed
routing can fill (2.1% of the die above 100%, against 113% and 1.0% in
2.2's top). It routed with no violation.

========================== ============ ============
Figure                     top30_01     top30_02
========================== ============ ============
Edges over capacity        27 (Metal2)  0
Metal2 / Metal4 usage      40.1 / 50.6% 38.1 / 50.6%
Fullest spot (router)      116%         116%
Wire length                1,281,329 um 1,283,777 um
Setup / hold, flow         +0.386 /     +0.391 /
                           +0.060 ns    +0.059 ns
========================== ============ ============

Both top trials had a die of 2,670.72 um and a column of 192.00 um, not the
planned one: the die's width was computed before the 3.0 settings were
read. That was found in the floorplan figures of ``top30_04`` and mended
for ``top30_05`` (runs/rmh_3_0_layout_01.rst).

Top placement on the partition's floorplan views
================================================

These were the first placements of ``rmh_top`` with the real RTL and the top's
functional SDC. The partition was represented by an abstract and three timing
views written from its floorplan database, before its cells were placed. Its
outline there is 1,420.8 x 903.42 um, against 1,411.2 x 960.12 um in the
plan, so the die came out at 2,981.76 x 1,988.28 um. The height is set by the
rule that it is at least two thirds of the width, and the 151.62 um left below
the south partitions went to the band. All figures are estimates, because the
views carry no placed or repaired logic of the partition.

Both runs used 4 threads and seed 1, and stopped after detailed placement.

Test pins and reset bypass
--------------------------

In the first run (``top_place_01``) almost every flop failed by about 2.5 ns,
in the asynchronous and path-delay groups. The flow leaves ``scan_en`` and
``test_mode`` free, so that shift and the reset bypass are repaired with the
functional paths. The SDC then gave both pins an input delay of 8 ns on
``clk_fabric``, and the clock-crossing bound of 8.47 ns applied to their paths
into ``clk_core`` flops, which left 0.47 ns for a fanout of 2,000 flops::

    Startpoint: test_mode (input port clocked by clk_fabric)
    Endpoint: u_sequencer.packet_enable[7]$_DFFE_PP0P_
              (recovery check against rising-edge clock clk_core)
                              8.00    8.01 v input external delay
                                     10.89   data arrival time
                                      8.22   data required time
                                     -2.68   slack (VIOLATED)

Timed with the test pins held by case analysis, as in the functional mode, the
same layout met the asynchronous group with 5.05 ns, so the miss came from the
constraint and not from the layout. The SDC was revised to give the test pins two core periods
while they are free, and the second run met every group.

South pins
----------

The first run also put some ``ahb_hwdata`` pins 30 um from the die corners,
about 1,200 um from the slave. All south pins other than the clocks, resets
and test pins are now held within 700 um of the centre column, and the clocks,
resets and test pins below the column.

Results
-------

================= ========= ========= ========= =========== ================
Run               WNS (ns)  TNS (ns)  Hold (ns) Top cells   Top area (um2)
================= ========= ========= ========= =========== ================
``top_place_01``  -2.532    -3,767.7  -0.018                214,479
``top_place_02``  +2.082    0.000     -0.018    10,254      218,338
================= ========= ========= ========= =========== ================

Between the two runs the RTL also changed (the sequencer now precomputes the
next sequence number), so the functional slack is not comparable. In
``top_place_02`` the worst ``clk_core`` path is the synchronized core reset to
the partitions' ``rst_core_n`` pins (2.08 ns of slack), and the worst
functional path runs from ``u_config_core.port_enable[7]`` to
``u_sequencer.packet_words[4]`` (2.09 ns). Hold is shown with ideal clocks and
is not repaired before the clock tree.

Not checked
-----------

- The partition's timing views had no placement behind them. Its
  ``rst_core_n`` pin, for example, shows 2.1 pF, the whole unbuffered reset net
  of the partition.
- No global route was run, so there is no overflow figure.
- The reset tree from the core synchronizer is a chain of about 25 buffers
  (5.6 ns). It meets the period here, but a proper tree belongs to the clock
  tree stage.

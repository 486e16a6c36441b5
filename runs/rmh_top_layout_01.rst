Top layout on the routed partition
==================================

This run took ``rmh_top`` from synthesis to its final GDS on the routed
partition's abstract, timing views and GDS, in one pass with 6 threads and
seed 1. The partition's LEF from its routed database has the same outline,
pins and obstructions as the placed one and adds antenna figures. Synthesis
and placement were still run again, because the timing views now carry the
partition's clock tree.

Placement
---------

Synthesis gave 8,987 cells of the top's own. After the scan swap, placement
and repair the top has 10,115 placed cells with 211,267 um2, against 10,088
and 211,024 um2 in ``top_place_07``. With ideal clocks the worst slack is
+1.376 ns on a statistics counter and the worst hold slack +0.057 ns.

Clock tree
----------

The trunk, the split and the five branches are laid by the hook before the
tree. The split stands in the middle of the column, level with the middle of
the four partition clock pins (1,490.88, 1,151.01 um), so that the four
branches have equal length. The top's three gates are held beside it. The
tree builder works only below the gates and on ``clk_fabric``, with at most
8 sinks a driver.

================================ ========================================
Segment                          Cells
================================ ========================================
Port to the split                3 repeaters (``sg13g2_buf_8``), 1,151 um
Split                            1 ``sg13g2_buf_8``, fanout 5
Split to a partition's pin       1 ``sg13g2_buf_8`` at the split, 470 um
Split to the top's gates         1 ``sg13g2_buf_8``, then delay stages
Top's gates to their registers   459 tree buffers, both clocks
================================ ========================================

The tree builder does not see the partitions' own latency, which their
views hold in the clock pin's ``max_clock_tree_path`` table. The hook after
the tree reads that table at the slew of the pins (2.387 ns at 0.144 ns) and
puts delay cells, then buffers, in front of each top gate until its
registers' mean arrival is the pins' arrival plus that latency. The table
below is ``4_clock_balance.rpt``::

    gate                                      sinks stages    before     after
    u_top_gate.u_cell                            82      4     1.940     3.375
    u_statistics.u_count_gate.u_cell            212      7     2.136     3.374
    u_config_core.u_capture_gate.u_cell          62      7     2.134     3.372
    partition pins: slow 0.991, fast 0.482 ns; leaf latency slow 2.387 ns; target 3.377 ns
    u_top_gate.u_cell                        slow 3.392, fast 1.511 ns
    u_statistics.u_count_gate.u_cell         slow 3.415, fast 1.578 ns
    u_config_core.u_capture_gate.u_cell      slow 3.402, fast 1.547 ns

At the fast corner the partitions' view gives 1.06 ns inside, so their
registers see about 1.54 ns, between the top's 1.51 and 1.58 ns. The sinks
are every fifth register clock pin below each gate.

The synchronized core reset reached the partitions through a chain of up to
16 repair buffers. Its four partition pins now hang on a tree: from the
synchronizer's bypass mux, 4 repeaters up the column to a split beside the
clock split and one ``sg13g2_buf_4`` for each pin. The chain buffers that no
longer drove anything were removed. The path to ``u_pair0/rst_core_n`` has
+3.03 ns of slack after the tree.

Routing
-------

Before global routing a diode (``sg13g2_antennanp``) was put beside each of
the 304 partition inputs that the top's cells drive and beside each of the
610 top gates that a partition output drives. Inputs that come straight from
a PCS pin at the die edge have no top rows near them and keep the
partition's own diode.

Global routing left 4,524 gcell edges over the derated capacity by 8,325
tracks, almost all vertical and in the column between y = 700 and 1,150 um,
where the sequencer's head and broadcast wires run to the partition pins and
the configuration wires come up from the band. Every such edge still had
free tracks. The router's own estimate put the tightest spot at 133% of what
detailed routing can fill, over 0.9% of the die.

Two other layer adjustments were tried on the same database at global route
only. Neither cleared the column, so the flow's adjustments were kept.

===================================================== ============= ==========
Layer adjustment (Metal2, Metal3, Metal4 and above)   Edges over    Tracks
===================================================== ============= ==========
0.65, 0.5, 0.15 (the flow's)                          4,138         7,293
0.5, 0.5, 0.15                                        2,629         3,647
0.3 on every layer                                    3,022         4,804
===================================================== ============= ==========

Detailed routing was run on the flow's global route and converged in eight
passes, from 1,655 violations to none, with no antenna violation left after
the router's repair. The wire is 1,018 mm long, 26 mm of it on TopMetal1.

======================= ============ =========== ============ ==============
Stage                   Setup (ns)   Hold (ns)   Top cells    Area (um2)
======================= ============ =========== ============ ==============
Placement               +1.376       +0.057      10,115       211,267
Clock tree and repair   +0.076       +0.059      10,657       220,368
Global route            +0.326       +0.065      10,849       221,957
Final report            +0.34        not read    10,849       221,957
======================= ============ =========== ============ ==============

Setup and hold are the flow's own, at the slow and fast corners with the
test pins free. The worst setup path after the tree and at global route is
``scan_en`` into the fabric's holding registers, under the bound on paths
between the clocks. In the functional mode ``scan_en`` is held at 0 and the
path is not timed. Repair after the tree added 12 hold buffers and repair at
global route 100 more. The worst path of ``clk_core`` at global route is
``scan_en`` into ``u_pair1`` at +0.749 ns.

The final DEF and the GDS, merged with the partition's ``final.gds``, are in
the build folder where the sign-off configuration reads them. The picture
``runs/rmh_top_final.png`` is drawn from the final DEF by
``make picture-final-top``.

The stages were run one at a time by their make targets (``place-top``,
``cts-top``, ``grt-top``, ``route-top``, ``final-top``). The partition's
views and GDS and the stages before the one under work were marked old
(``make -o``), so that neither the partition's build nor a finished stage
was run again. Once the scripts were final, ``make final-top`` was run once
into a fresh build folder, from synthesis to the GDS with 5 threads and the
partition's files marked old. Its final DEF matches the signed-off one line
for line, and its slacks are the same at every stage.

Port buffers
------------

The first whole sign-off run of this layout (``rmh_top_signoff_01``) found
636 ports with no buffer between the pin and the logic. The hook before
global routing now gives every port on the south edge a buffer
(``sg13g2_buf_2``) beside its pin, unless only buffers stand behind it
already, and the stages from global routing on were run again on the same
clock tree database. That put in 118 port buffers and 16 more partition
diodes (the partitions' scan inputs are now driven by top cells). The 576
PCS ports were left as they are, because they run straight across the plain
10 um strip between the die edge and the partitions, where there are no
rows and no supply.

======================= ============ =========== ==================================
Second pass             Setup (ns)   Hold (ns)   Note
======================= ============ =========== ==================================
Global route            +0.174       +0.090      4,461 edges over derated capacity
Detailed route          not timed    not timed   1,645 to 0 violations, 1,016 mm
Final report            +0.20        not read
======================= ============ =========== ==================================

The worst path is again ``scan_en`` into the fabric's holding registers,
which now passes the new port buffer (0.20 ns).

Script checks
-------------

The stops of the clock tree hook were each tried once on a bad input taken
from the placed database. With ``u_pair3`` cut from the clock, the hook
stopped on three partition pins (FLW-0912). With a synchronizer flop on the
clock port, it stopped on a load that is no gate (FLW-0911). With the reset
pin of ``u_pair2`` on a net without a driver, it stopped (FLW-0913), and
with that pin on another flop's output it stopped on two reset roots
(FLW-0914). The hook after the tree, given a view with 20 ns of latency
inside the partition, stopped after twelve delay stages in front of the
first gate (FLW-0915).

Not checked
-----------

- The balance was set at the slow corner alone. The fast corner was read
  after it, not balanced.
- Detailed routing was run although global routing ended over the derated
  capacity. The overflow was within the raw capacity on every edge.

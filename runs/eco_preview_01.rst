Kit-update ECO tried on the placed partition
============================================

Review finding B5 asked for the kit-update ECO to be tried on a placed
database early, to measure what rebuilding the banned cells costs. We ran
``eco/kit_update.tcl`` with ``make eco-preview`` on a copy of the partition's
placed DEF (``3_place.def`` of the frozen RTL, 14,836 instances), in
OpenROAD, at the slow corner with the functional SDC and ideal clocks.

What the script does
--------------------

The script finds the banned cells in the kit's own cell list: every drive-1
AND-OR-invert and OR-AND-invert (``sg13g2_a21oi_1``, ``sg13g2_a221oi_1``,
``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``) and ``sg13g2_dlygate4sd1_1``. It
times the database with the platform's placement RC, raises the capacitance
of Metal2 to Metal5 and of the average signal and clock wire by 15%, and
times it again. Each banned instance is then swapped or rebuilt:

========================= ============================================ ================
Banned cell               Replacement                                  Area added
========================= ============================================ ================
``sg13g2_a21oi_1``        ``sg13g2_a21oi_2`` in place                  5.44 um2
``sg13g2_a22oi_1``        ``sg13g2_and2_1`` into ``sg13g2_a21oi_2``    12.70 um2
``sg13g2_a221oi_1``       ``sg13g2_a21o_1`` into ``sg13g2_a21oi_2``    12.70 um2
``sg13g2_o21ai_1``        ``sg13g2_or2_1`` into ``sg13g2_nand2_1``     7.26 um2
``sg13g2_dlygate4sd1_1``  ``sg13g2_dlygate4sd2_1`` in place            0
========================= ============================================ ================

The output gate keeps the old instance name and output net, and the inner
gate is named after it with ``_kit``. Every other standard cell is locked
while the detailed placer legalizes the new and resized cells, and is then
released. The SRAMs are fixed, and the outline and pins are not edited.

Results
-------

==================================== ================ ================
Figure                               Before           After
==================================== ================ ================
``sg13g2_a22oi_1``                   2,794            0
``sg13g2_o21ai_1``                   292              0
``sg13g2_a221oi_1``                  141              0
``sg13g2_a21oi_1``                   81               0
``sg13g2_dlygate4sd1_1``             0                0
Banned instances                     3,308            0
Instances                            14,836           18,063 (+3,227)
Standard-cell area                   284,877 um2      324,714 um2 (+13.98%)
Utilization of the rows              58.69%           66.89%
==================================== ================ ================

================================== ========== ======== ==========
Slow corner, placement RC          Setup (ns) TNS (ns) Hold (ns)
================================== ========== ======== ==========
Before, kit RC                     +0.703     0        -0.638
Before, Metal2 to Metal5 at +15%   +0.527     0        -0.627
After the rebuild, at +15%         +0.484     0        -0.627
================================== ========== ======== ==========

Hold is negative because the database has no clock tree yet, and the flow
repairs it after the tree. Legalization succeeded with the other cells
locked, and ``check_placement`` passed::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    total displacement      32309.7 u
    max displacement           25.1 u

The die area, the ``PINS`` section and the four SRAM lines of the written DEF
are identical to those of the start DEF. The rebuilt netlist
(``kit_update.v``) was proved equivalent to the RTL with ``make
eco-preview-equiv``, which runs the same equivalence job as the placed
partition, with scan held in functional mode.

Against the plan
----------------

The plan assumed one banned cell in eight non-flop cells and 8 um2 of growth
each, for 1,273 instances and 10,185 um2. Synthesis used far more
``sg13g2_a22oi_1`` than assumed, so the real count is 3,308 and the growth
averages 12.0 um2, which gives 39,837 um2, almost four times the estimate.
The rows still took the new cells within 25 um of their old places, and
setup at placement lost 0.22 ns, of which 0.18 ns comes from the wire
capacitance and 0.04 ns from the rebuilt cells.

A cheaper rebuild of ``sg13g2_a22oi_1`` was not found among the allowed
cells. Three two-input gates (two NAND and one AND) cost the same 12.70 um2
as the pair used here.

What was not run
----------------

- The ECO on the frozen routed database, with its clock tree, hold repair,
  incremental routing and extraction at +15%. This preview stops at
  legalization and uses placement parasitics only.
- Timing repair after the rebuild, and the fast corner.
- The top level, whose own cells were not counted here.
- A sign-off run of the result.

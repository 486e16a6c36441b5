Mask list of release 1.2
========================

Release 1.2 of ``rmh_top`` is a metal-only ECO of 1.1's routed top, so its
stream may differ from 1.1's on metal and via layers only. The mask list
compares the two top streams layer by layer and names every layer that
differs, with its count of differing shapes. The script is
``eco/release_1_2/mask_list.py`` (KLayout's Python module) and the targets are
in ``eco/release_1_2/mask.mk``. The 1.2 stream does not exist yet, so this
record gives the runs on 1.1's stream, on streams derived from it, and on
release 1.0's ECO top against 1.1's.

Metal and base layers
---------------------

Both are read from the kit at run time. The stream map gives the datatypes of
the metal and via masks, and the layer properties give every layer's name.

====================================== ===========================================
Layers                                 Datatypes counted as metal
====================================== ===========================================
Metal1 to Metal5, TopMetal1, TopMetal2 0 (drawing), 2 (pin), 22 (fill), 25 (text)
Via1 to Via4, TopVia1, TopVia2         0
====================================== ===========================================

Every other layer and datatype is a base layer, Cont included. This also
holds for the other purposes on the metal layers (obstruction 4, res 29,
slit, nofill), which the map does not stream as mask data, so a change there
fails the list and must be looked at. A layer that neither kit file names
fails as unknown. 1.1's top holds 38 layers and datatypes, of which 25 are
metal (no fill datatype is present) and 13 are base.

How the streams are compared
----------------------------

Every cell under the top gets a digest of its shapes and of its instances'
digests and placements. Shape properties (net names) are left out. Two equal
cells contribute nothing. In two unequal cells, the shapes and instances
found on one side only mark candidate areas on their layers, and an unequal
cell placed at the same spot on both sides is compared inside. Both streams
are then flattened only inside the candidate areas and XORed there. Outside
these areas both sides hold the same geometry, so the result is the full XOR.

A layer's count is the number of merged XOR polygons plus the texts found on
one side only (string, position, size). The shape counts of the two streams
are flat and include texts. The CSV has one row per layer present under the
top, a first line naming its generator and inputs, and the verdict as its
last line, which the script also prints:

- ``MASK LIST PASS: K layers differ (Metal2 n, Via2 n, ...), none below Metal1``
  with the metal datatypes summed per mask, or ``0 layers differ`` alone.
- ``MASK LIST FAIL: layers below Metal1 differ (...)`` with each base layer's
  full name, and exit status 1.
- ``MASK LIST FAIL:`` with the reason for an unknown layer, an unreadable or
  missing stream, a missing top cell or unequal database units, and exit
  status 1. Any old CSV is deleted first, and none is written on a read
  failure.

Targets
-------

========================= ======================================== ========================================
Target                    Variables (default)                      Does
========================= ======================================== ========================================
``mask-list-1-2``         ``MASK_FIRST``                           writes ``MASK_CSV`` and prints the
                          (``build/rmh_top_1_1/final.gds``),       differing layers and the verdict
                          ``MASK_SECOND``
                          (``build/rmh_top_1_2/final.gds``),
                          ``MASK_TOP`` (``rmh_top``),
                          ``MASK_CSV``
                          (``build/rmh_top_1_2/mask_list.csv``)
``check-mask-list-cases`` ``MASK_CASES_SOURCE``                    derives the bad streams into
                          (``build/rmh_top_1_1/final.gds``),       ``build/mask_list_cases`` and fails if
                          ``MASK_TOP``                             any case ends in another line
========================= ======================================== ========================================

``MASK_TECH`` (the kit's KLayout directory) and ``MASK_PYTHON``
(``$PYTHON_EXE``) apply to both. The streams are not prerequisites, so that
asking for a list never starts a layout run. Each comparison runs under a
30-minute time-out.

Runs
----

The script runs in one thread. ``tests/cases/mask_list_case.py`` derives the
bad streams. It moved the lowest ``sg13g2_nand2_1`` of the top, at (1349.76,
7.56), one site (0.48 um) to the right, and added a 1 um square on Metal3
(30/0) at (1478.88, 986.14) and one on 999/0 at (1490.88, 994.14), in spots
where the layer had no shape.

================================ ==== ======================================================== ====== ======
Case (first against second)      Exit Last line                                                Time   Memory
================================ ==== ======================================================== ====== ======
1.1 against itself               0    ``MASK LIST PASS: 0 layers differ, none below Metal1``   7.8 s  263 MB
one cell moved by a site         1    ``MASK LIST FAIL: layers below Metal1 differ             13 s   545 MB
                                      (Activ.drawing 4, GatPoly.drawing 4, Cont.drawing 30,
                                      pSD.drawing 1)``
one Metal3 square added          0    ``MASK LIST PASS: 1 layers differ (Metal3 1), none       15.4 s 558 MB
                                      below Metal1``
square on 999/0                  1    ``MASK LIST FAIL: layers unknown to the kit (999/0)``    12 s   545 MB
stream cut off at 4 MB           1    ``MASK LIST FAIL: cannot read .../truncated.gds:         1.3 s  204 MB
                                      Unexpected end-of-file (position=3999994, record
                                      number=387551, cell=rmh_port_pair), in file: ...
                                      in Layout.read``
top cell ``rmh_top_missing``     1    ``MASK LIST FAIL: top cell rmh_top_missing is not in     1.2 s  198 MB
                                      .../rmh_top_1_1/final.gds``
1.2 stream absent                1    ``MASK LIST FAIL: cannot read                            1.2 s  198 MB
                                      .../rmh_top_1_2/final.gds: no such file``
1.0's ECO top against 1.1's      1    ``MASK LIST FAIL: layers below Metal1 differ             42.3 s 564 MB
                                      (Activ.drawing 8918, GatPoly.drawing 6412, Cont.drawing
                                      71901, pSD.drawing 154, NWell.drawing 154)``
1.1 partition against itself     0    ``MASK LIST PASS: 0 layers differ, none below Metal1``   3.3 s  168 MB
================================ ==== ======================================================== ====== ======

The moved cell also changed Metal1.drawing (7), Metal1.pin (4) and Metal1.text
(20, the cell's ten labels at both places). ``make check-mask-list-cases`` ran
the first six cases in 52 s and 63 s (two runs), with 558 MB at most, writing
the three derived streams included, and printed:

.. code-block:: text

   moved sg13g2_nand2_1 at (1349.76, 7.56) by 0.48 um
   added a 1 um square on 30/0 at (1478.88, 986.14)
   added a 1 um square on 999/0 at (1490.88, 994.14)
   same: MASK LIST PASS: 0 layers differ, none below Metal1
   moved: MASK LIST FAIL: layers below Metal1 differ (Activ.drawing 4, GatPoly.drawing 4, Cont.drawing 30, pSD.drawing 1)
   metal: MASK LIST PASS: 1 layers differ (Metal3 1), none below Metal1
   unknown: MASK LIST FAIL: layers unknown to the kit (999/0)
   truncated: MASK LIST FAIL: cannot read /work/wt-mask/build/mask_list_cases/truncated.gds: Unexpected end-of-file (position=3999994, record number=387551, cell=rmh_port_pair), in file: /work/wt-mask/build/mask_list_cases/truncated.gds in Layout.read
   top: MASK LIST FAIL: top cell rmh_top_missing is not in /work/wt-mask/build/rmh_top_1_1/final.gds

1.1's top was an ECO that added cells, so 1.0's ECO top against it is the
largest difference we had at hand. It took 42 s, of which 19 s went to the
unequal top and partition cells and 21 s to the XOR of 18 layers.

Cross-checks and times
----------------------

We XORed whole flat layers with KLayout's ``Region`` as a reference, one layer
at a time, on every layer that the list found differing in the moved case
and in 1.0's ECO top against 1.1's. Every polygon and text count agreed
exactly with the list. KLayout's ``strmxor`` named the same layers in both
cases and in the Metal3 case (texts aside, which it does not compare). Its
hierarchical counts are higher because it does not merge across cells.

========================================= ============================ ========== ========
Comparison of the 1.1 top                 Tool                         Time       Memory
========================================= ============================ ========== ========
against itself                            mask list                    7.8 s      0.26 GB
against itself                            ``strmxor -n 4``, flat       303 s      19.1 GB
against itself                            ``strmxor -u``, hierarchical 34 s       0.40 GB
1.0's ECO top against it                  mask list                    42 s       0.56 GB
1.0's ECO top against it                  ``strmxor -u``               191 s      0.53 GB
1.0's ECO top against it, 18 layers       flat ``Region`` XOR          12 min     6.9 GB
========================================= ============================ ========== ========

Not checked
-----------

- The 1.2 stream does not exist, so ``make mask-list-1-2`` fails today on the
  missing file, and no 1.2 list has been made.
- Layers that the list found equal were not XORed flat. ``strmxor`` found
  them equal too.
- A non-Manhattan shape cut at a candidate area's edge may move by one grid
  point. The 1.1 top has one such shape, on pSD in an SRAM bit cell, so it
  can be cut only where a base layer already differs.
- Metal fill (datatype 22) is absent from 1.1's stream, so its rows were not
  exercised.

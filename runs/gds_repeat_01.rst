GDS streams that repeat byte for byte
=====================================

A finding from the review of release 1.0: GDS streams differ between builds
whose DEFs are equal, so a hand-off's GDS can't be compared by checksum, and
the top's ``levels`` check (which looks for the partition's sign-off run by
the SHA-256 of its GDS) depends on the partition's GDS not being written
again after that run.

What differs
------------

We wrote the stream of one database more than once and compared the files
record by record (``python3 flow/common/gds_repeat.py --compare A B``). The
partition's stream came from the release build's 6_final.def in
/var/cache/rmh-s10/build, through the flow's own ``do-gds`` in two scratch
folders, a few seconds apart. The top's merged stream came the same way from
the release build's top DEF, merged once with each of the two partition
streams. We compared each with the release build's own file too.

Only the dates differ. KLayout's writer stamps the library's BGNLIB record
and every structure's BGNSTR record with the time of writing (modification
and access time, to the second, the same in all records of a file). The
merged top gets fresh dates on every cell, the partition's cells too: the
dates in the partition's GDS are not carried over. All else is equal: HEADER
(600), LIBNAME (``LIB``), UNITS, the structures and their order, every
element, and every PROPATTR and PROPVALUE.

================================ ========== ========== ========== ================
Streams compared                 Records    Structures Differing  Date fields
================================ ========== ========== ========== ================
partition, two do-gds runs       2,042,727  241        BGNLIB 1,  minute, second
                                                       BGNSTR 241
partition, run against release   2,042,727  241        the same   minute, second
top (merged), two do-gds runs    4,383,910  262        BGNLIB 1,  second
                                                       BGNSTR 262
top, run against release         4,383,910  262        the same   minute, second
ECO partition, run against       2,295,828  239        BGNLIB 1,  minute, second
release                                                BGNSTR 239
================================ ========== ========== ========== ================

The structure order is the same in every pair, so only the dates need
fixing.

The fix
-------

``flow/common/gds_repeat.py`` sets the 24 date bytes of BGNLIB and of each
BGNSTR to zero, as KLayout's own writer does with ``gds2_write_timestamps``
off, and leaves every other byte as it is. It checks that the stream is well
formed (HEADER first, whole records, ENDLIB last with only padding after it),
writes a temporary file and renames it into place, and run twice gives the
same result. ``--compare A B`` is the record-by-record comparison above.

``flow/gds.mk`` (included by the Makefile before the level rules) gives the
macro ``$(call gds_final,flow's 6_final.gds,level's final.gds)``. It fixes
the dates in the flow's own 6_final.gds, then copies it to final.gds, so that
every copy (the hand-off's, which is copied from the results folder, too) has
the same bytes. The final.gds rules of the partition, the top and both ECO
levels use it in place of their ``cp``. Nothing under $FLOW_HOME or the kit
changed. The flow's 6_1_merged.gds keeps its dates; nothing reads it.

Checksums (SHA-1)
-----------------

The partition's DEF (``06dbf63a...``) and the top's (``497be39d...``) were
the same in every build below, the worktree's own included.

=================================== ============ ============
Stream                              Before       After
                                                 gds_final
=================================== ============ ============
partition, release build            ``da5d1347`` ``50d3611b``
partition, scratch do-gds run a     ``8bb8e216`` ``50d3611b``
partition, scratch do-gds run b     ``7e872325`` ``50d3611b``
partition, worktree build 1         ``e14987ce`` ``50d3611b``
partition, worktree build 2         ``ae1fc831`` ``50d3611b``
top (merged), release build         ``0159b5c6`` ``bad343aa``
top, scratch run a (with pair a)    ``cc7ea4a7`` ``bad343aa``
top, scratch run b (with pair b)    ``1d8cf168`` ``bad343aa``
top, worktree build 1               ``16a6dfc5`` ``bad343aa``
top, worktree build 2               ``0b8294ea`` ``bad343aa``
ECO partition, release build        ``ebc2c975`` ``26e94edb``
ECO partition, scratch run a        ``e8da427e`` ``26e94edb``
ECO partition, scratch run b        ``994f06bb`` ``26e94edb``
=================================== ============ ============

"Before" is the flow's stream (its 6_1_merged.gds in the worktree builds);
"after" is final.gds, or the script run on a copy in the scratch and release
rows. The full sums after the fix: partition
``50d3611bf184d039fed6ce7d5471de362e29712f`` (SHA-256 ``cf9c8578...``), top
``bad343aab5012c2a8be2486917b9dbfd8e8cd530`` (SHA-256 ``4ef54439...``).

Worktree build 1 is ``make THREADS=2 handoff-pair`` from clean (1 min 24 s),
build 2 ``make THREADS=2 final-pair`` again on the same routed database
(do-finish and do-gds, 24 s). At the top, the release build's routed
database was copied into the worktree and ``make TOP_THREADS=1 final-top -o
.../5_route.odb`` run twice (15 s each), merging the worktree partition's
final.gds. The 6_final.odb and 6_final.def came out equal in both pairs of
builds, and each final.gds equals its results' 6_final.gds. The release
build's streams, built at another time, give the same sums once fixed.

Read-back
---------

KLayout (0.30.8) read the flow's dated stream and the fixed one of each
level (the partition's from scratch run a, the top's from worktree build 2),
counted the shapes of each layer through the hierarchy, compared the two
layouts with LayoutDiff, and took the flat XOR of each layer:

========== ===== ====== ============ ============ ==============================
Level      Cells Layers Flat shapes  LayoutDiff   Flat XOR, every layer
========== ===== ====== ============ ============ ==============================
partition  241   34     19,469,747   identical    empty on all 34 (161 s)
top        262   38     94,665,925   identical    empty on all 38 (864 s)
========== ===== ====== ============ ============ ==============================

Both files of a level have the same top cell, cell count and shape count on
every layer. Magic (8.3.629, the kit's magicrc), which sign-off's lvs uses,
reads the partition's fixed stream as it reads the dated one: 242 cells, the
same box, the same log.

Sign-off's drc
--------------

``signoff help decks``: drc and lvs first hold the GDS to the database, the
same cells in the same places, and every wire and via. The dates take no part
in that. ``signoff run signoff/rmh_port_pair.toml --only drc --out
build/so_drc -j 2`` on worktree build 2::

    PASS  drc          3 of 3 items passed, 1082 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL rmh_port_pair (not signed off): 1 passed; not run: lock, design, ...

The items: ``gds/wires`` "0 shapes of the database are missing from the
GDS", ``gds/cells`` "0 cells differ between the GDS and the database",
``deck`` "ran 862 KLayout rules". The run's report.json gives the GDS's
SHA-256 as ``cf9c8578...``, the same as every fixed stream of this database,
so the top's ``levels`` check now finds a partition run on any rebuild of
an equal database.

Not run
-------

- The whole sign-off at either level, lvs included, and the top's drc. The
  top's ``levels`` check was not run against the fixed partition stream.
- ``make handoff`` and ``handoff-eco``: their GDS rule copies the results'
  6_final.gds, which gds_final leaves equal to final.gds, but no hand-off
  was built here.
- ``eco-pair`` and ``eco-top``: the ECO partition was checked only in
  scratch, on the release build's ECO DEF; the ECO top not at all.
- The top's full build from RTL: its two builds here start from the release
  build's routed database.

Port-pair sizing and outline
============================

These runs set ``DESC_DEPTH`` and the partition outline. Each was synthesized
at the real clock with the project's functional constraints, then
floorplanned, scan-swapped, placed, stitched and legalized with 8 threads and
seed 1. The target was a placed partition nearest 14,000 cells.

Cells per descriptor entry
--------------------------

Each depth was placed on an outline of its own, sized to 52% starting
utilization, so that buffering reflects the final spread of the logic.

=========== ============ ========= ============ =========== ============ =========
DESC_DEPTH  Synthesized  Registers Placed cells Core height Placed util. WNS (ns)
=========== ============ ========= ============ =========== ============ =========
8           12,328       2,822     14,917       790.02 um   0.652        +0.712
12          14,552       3,338     17,387       846.72 um   0.645        +0.592
16          16,840       3,852     20,071       895.86 um   0.654        +0.599
=========== ============ ========= ============ =========== ============ =========

Cell counts include the four SRAMs. The rows are ``pair_place_05`` (depth 8,
now the design's), ``pair_place_04`` (depth 12) and ``pair_place_02`` (depth
16) of ``runs.csv``, whose area column is the placed standard-cell area. The
RTL changed slightly between these runs, by well under 1% in cell count. A
descriptor entry costs about 565 synthesized cells and about 650 placed
cells. The smallest allowed depth, 8, is the one nearest 14,000, so
``rmh_pkg::DESC_DEPTH`` is 8. Of its 14,917 placed cells, 1,357 are tie cells
on the SRAMs' constant pins (test inputs, bit masks and delay selects), 289
are port buffers and about 200 are repair buffers.

Outline
-------

The core is 2,940 sites (1,411.20 um) wide, which holds two SRAMs of
685.49 um end to end with a 40 um gap, so each SRAM has its 20 um halo. The
logic band lies between the two SRAM rows and their halos. With 227,825 um2 of
synthesized standard cells at depth 8, 52% utilization needs a band of
227,825 / (0.52 x 1,411.20) = 310.5 um, and the core height is then
2 x 219.77 + 2 x 20 + 310.5 = 790.0 um, or 209 rows (790.02 um). The die adds
4.80 um at each side and one row at top and bottom, for 1,420.80 x 797.58 um.
The floorplan check reads 52.0% on 438,255 um2 of free core area.

Timing after placement
----------------------

Slack is read at the slow corner with ideal clocks, the 5% derate and the
setup uncertainty of the constraints, on placement wire estimates. The worst
setup endpoint is an output (``ev_a_sent``, +0.712 ns), whose register sits
near the egress framer at the west end while the pin is on the east edge::

    0.422  u_a_framer.ev_sent$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.589  output3644/X (sg13g2_buf_2)       cap 0.228 pF, slew 0.676 ns
    0.297  ev_a_sent (out)                   slew 0.882 ns
    1.308  arrival, 2.020 required (6.2 ns output budget), slack 0.712

The worst register-to-register paths are the SRAM reads (+0.84 ns), with
6.91 ns from clock to ``B_DOUT`` and one buffer into the capture register.
The planned clock advance at the SRAMs will add to that margin. The scan
enable reaches every scan input with +0.92 ns from its 4.2 ns budget.

We suggest that the event and credit outputs of port a be registered again
near the east edge, or that their register be placed there, because their
pin slew of 0.88 ns comes from a 1.4 mm wire behind a drive-2 buffer. No
constraint is missed yet.

Hold is not repaired before the clock tree. The worst hold slack is
-0.632 ns, at the SRAM data and address inputs, which need about 1.0 ns of
hold at the slow corner and 0.34 ns at the fast corner.

Placement density
-----------------

The first depth-8 run set a density of 0.62, below the 0.665 that the cells
already fill, and the placer overrode it::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.6700.

Timing-driven sizing then raised it to 0.69. ``PLACE_DENSITY`` is now 0.72,
just above that, so the cells spread evenly over the band with room for
repair. The worst setup slack rose from +0.712 to +0.808 ns (``pair_place_06``)
with the same netlist, and the placed count fell from 14,917 to 14,873.

A trial global route in a separate session, on the placed database with the
flow's layer adjustments, ended with no overflow and 1.05 m of wire. Its
first routes were 906 tracks over on 630 edges, all cleared by rerouting::

    Metal2           43671         19013           43.54%             0 /  0 /  0
    Metal3           80188         33523           41.81%             0 /  0 /  0
    Total           482325        103999           21.56%             0 /  0 /  0

These figures come before the clock tree and its repair.

Scan
----

Eight chains of 352 or 353 flops hold all 2,822 flops. The scan enable
reaches its 2,822 scan flops and 13 clock gates through a buffer tree of 12
levels with a fanout of at most 8.

Frozen RTL
----------

The last run (``pair_place_08``) took the RTL as it stood at freeze through
the whole flow in 33 s: 12,312 synthesized cells with 2,822 registers, and
14,836 placed cells, of which 1,369 are tie cells. The floorplan check read
52.0% starting utilization, 8 chains of 352 or 353 flops and symmetric supply
pins.

The flow's worst setup slack, +0.422 ns, is on the scan enable, which the
flow leaves free so that shift paths get hold repair. With its 4.2 ns input
budget the enable reaches the scan inputs of the SRAM read registers through
12 levels of its buffer tree::

    4.209  scan_en (in)
    5.050  fanout5740/X (sg13g2_buf_1)    cap 0.109 pF, slew 0.692 ns
    7.270  fanout5955/X (sg13g2_buf_1)    cap 0.080 pF, slew 0.510 ns
    7.302  u_b_ingress.read_data[27]$_DFF_P_/SCE, required 7.724, slack 0.422

Neither sign-off mode has this path, since the functional mode holds
``scan_en`` at 0 and the shift mode runs at 40 ns. Timed as the functional
mode (``scan_en`` held, slow corner, ideal clocks), the placed partition has
+0.704 ns on ``cr_b`` and +0.740 ns from ``gnt_b`` through the head select
into ``u_b_ingress.hd_data[20]``, and the shift mode has +20.5 ns. On the
grant path a ``sg13g2_nand4_1`` of the select takes 0.854 ns, which repair
after the clock tree can size up. A trial global route ended with no
overflow and 1.04 m of wire.

Early sign-off
--------------

``signoff run signoff/rmh_port_pair.toml --early build/rmh_port_pair/place.def``
on this layout gave ``SIGNOFF PARTIAL`` with lock, exceptions, constrained and
sdc passed (12,916 timed endpoints). The equivalence checker proved the placed
netlist equal to the RTL with ``scan_en`` held at 0.

Not run
-------

Clock tree, routing, extraction, the fast-corner view of the placed block and
its sign-off were not run here.

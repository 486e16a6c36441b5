Dochart-RMH integration notes
=============================

Dochart-RMH is delivered as one hard block, ``rmh_top``, with its four
port-pair partitions already placed inside it. It sits between eight PCS
blocks, ports 0 to 3 on its west edge and 4 to 7 on its east edge, and an
AHB-Lite bus on its south edge. Every port, packet and register is specified
in the Dochart-RMH interface note.

Clocks
------

================ ================= ===========================================
Clock            Func mode         Notes
================ ================= ===========================================
``clk_core``     130 MHz (7.69 ns) Clocks the core and every PCS port. Enters
                 from release 2.1, at the middle of the south edge
                 118 MHz (8.47 ns)
                 before
``clk_fabric``   50 MHz            Clocks the AHB-Lite slave only.
                                   Asynchronous to ``clk_core``
Both, shift mode 25 MHz            Scan shift
================ ================= ===========================================

The PCS ports are timed to ``clk_core`` at the block's internal registers.
The chip clocks its side of the PCS links from ``clk_core`` with the block's
insertion delay (see "Clock latency" below), so that the port budgets hold. A
PCS on another clock must cross to ``clk_core`` on its own side.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through a two-flop synchronizer of their own clock. Either can be
asserted alone once both have been low together after power-up (Dochart-RMH
interface note, section "Resets").

================ ============= =================================================
Reset            Minimum low   Outcome
================ ============= =================================================
``rst_core_n``   100 ns        Queues emptied, every port disabled, sequence
                               restarts at 0. Configuration reloaded from the
                               fabric copy after release
``rst_fabric_n`` 100 ns        Core traffic and configuration continue. The
                               fabric copy is reloaded from the core
================ ============= =================================================

The 100 ns covers each side's view of the other side's reset and the
abandonment of a register transfer under way. It is derived in the
specification's section "Resets". A shorter pulse can leave a crossing
handshake out of step.

``rst_pcs_n`` is an output, the synchronized core reset. It goes low with
``rst_core_n`` and rises on the third ``clk_core`` edge after ``rst_core_n``
rises. In test mode it falls with ``rst_core_n`` and rises on the first
``clk_core`` edge after it. Every PCS block must use it as described under
"PCS obligations" below. The AHB-Lite master must drive IDLE on
``ahb_htrans`` while ``rst_fabric_n`` is low.

Pins
----

Every signal pin of ``rmh_top`` lies on the west, east or south edge. The PCS
pins are on Metal3 at a pitch of 2.1 um, each level with the partition pin
that it feeds. The south pins are on Metal2 at a pitch of 0.96 um.

=========== =================================== ===============================
Edge        Pins                                Span (um)
=========== =================================== ===============================
West        Ports 0, 1, 2, 3 from north to      y 1732.50 to 609.00
            south, 71 pins each
East        Ports 4, 5, 6, 7 from north to      y 1732.50 to 609.00, as west
            south, 71 pins each
South       Clocks, resets, ``rst_pcs_n``,      x 1474.08 to 1540.32, below
            ``scan_en`` and ``test_mode``       the centre column
South       AHB-Lite and scan pins              x 731.04 to 1687.20
=========== =================================== ===============================

Within each port the pins run from north to south as ``rxN_valid``,
``rxN_data[0]`` to ``rxN_data[31]``, ``rxN_last``, ``rxN_ready``,
``rxN_pause``, ``txN_valid``, ``txN_data[0]`` to ``txN_data[31]``,
``txN_last`` and ``txN_ready``. Ports 0 and 4 start at y = 1732.50 um, ports 1
and 5 at 1577.52 um, ports 2 and 6 at 914.76 um and ports 3 and 7 at
759.78 um. The south pins take their positions from the committed pin order
file, which the pin placer first wrote within the two windows, so the bus and
scan pins are interleaved there and stay where they are when the netlist
changes.

The pin order file of each level (``flow/rmh_top/pin_order.csv`` and
``flow/rmh_port_pair/pin_order.csv``) gives every signal pin and every supply
shape with its edge, its order along that edge, its layer, its centre and its
size. Edges count from north to south on the west and east and from west to
east on the south. Signal pins are numbered first, then the supply shapes,
each edge on its own. ``flow/common/pin_order.py`` writes it from the routed
DEF, and sign-off compares the committed file with the one written from the
final layout of the frozen design and of the ECO, so a pin that moves fails
sign-off until the file is renewed.

Power
-----

The supply pins are VDD and VSS at both levels. The top is joined from above
on TopMetal2. It uses TopMetal2 for power only and routes no signal above
TopMetal1, so the chip routes nothing over the block on TopMetal2.

================= ========= ===================================================
Level             Layer     Supply pins and grid
================= ========= ===================================================
``rmh_top``       TopMetal2 20 VDD and 20 VSS straps, 10 um wide, running the
                            full die width. VSS is centred at y = 20 + 100k um
                            and VDD at 40 + 100k um, so the straps of a pair
                            are 10 um apart
``rmh_top``       TopMetal1 Stripes 6 um wide at a pitch of 100 um, joined to
                            TopMetal2. The partitions' TopMetal1 pins are
                            joined straight from the TopMetal2 straps
``rmh_top``       Metal1    Row rails, whose ends on the west and east edges
                            are pin shapes too (0.16 by 0.44 um)
``rmh_port_pair`` TopMetal1 18 VDD and 19 VSS stripes, 4 um wide and 790.46 um
                            long, 37.8 um apart, inside the outline
``rmh_port_pair`` Metal5    Straps over the SRAMs, joined to their Metal4 pins
================= ========= ===================================================

The block's static drop budget is 3% of the supply, 2% inside the partitions
and 1% in the top's grid. The chip's own drop comes on top of that. Fed at both
ends, a strap drops about 0.2% at full load (estimate). Fed at one end it
drops about 0.8%, which leaves the top's 1% almost no margin, so the chip must
connect every strap at both the west and east ends, or along its length from a
grid above. Chip straps that meet the block's straps keep the kit's TopMetal2
spacing rule (5 um between lines wider than 5 um that run side by side for
more than 50 um).

At full load the whole block draws 136.5 mW at the typical corner in release
1.1, 136.4 mW in release 1.0's ECO and 133.3 mW in its frozen design, of
which about 73 mW is SRAM access, from sign-off's power check on the workload
run (``top_1_1_signoff_01``, ``eco_top_signoff_02``, ``closure_clean_01``).
With the links up and no writes the standard cells draw 9.5% of their
full-load power in release 1.1 and after the ECO, and 9.7% before it
(``check-idle-power`` in ``release_1_1``).

Register access
---------------

The register map, access rules and responses are in the Dochart-RMH interface
note, section "AHB-Lite slave". The slave decodes ``ahb_haddr[11:0]``, so the
chip's decoder gives it a 4 KB window and drives ``ahb_hsel``. Accesses to
core-side registers cross to ``clk_core`` and insert wait states while they do:
at most seven fabric cycles (140 ns) for an access whose address phase is in
the last data cycle of another core-side access, and six otherwise. The first
core-side access after a core reset that is not refused can also wait for the
landing of the configuration, up to nine wait states (180 ns). After a fabric
reset alone, a core-side access made before the reload of the fabric's copy
has completed waits for it too, up to 17 wait states (340 ns) for one whose
address phase is in the first fabric cycle after ``rst_fabric_n`` rises.
These bounds hold at 8.47 ns (up to release 2.0) and at 7.69 ns (from release
2.1), and the specification derives them in its section "Register
crossings". An access made after STATUS has shown the core ready keeps to
six, or seven back to back. A bus watchdog must allow for the longest.
After a core reset software polls STATUS until the core is ready before it
writes ENABLE. Until then core-side accesses get ERROR. Software disables a
port whose link is down, so that its egress queue does not fill and hold up
all eight ports.

At the block's pins the AHB-Lite ports have 11 ns of the 20 ns fabric period
for the bus outside, in both directions.

PCS obligations
---------------

Every PCS block connected to the hub must:

- Move a word only at a rising ``clk_core`` edge where ``valid`` and ``ready``
  are both high, and hold ``rxN_valid`` and its word until the hub takes it.
  ``rxN_valid`` may drop between words of a packet.
- Drive ``txN_ready`` and the ``rx`` inputs from registers, and take the
  hub's outputs into registers, within the port budgets below.
- Accept a ``txN_valid`` word whenever it can. ``txN_ready`` may fall in any
  cycle, and the hub holds the word until it is taken.
- Treat ``rxN_pause`` as advisory. It should finish the packet it is sending
  and then hold off until pause falls. Ignoring pause loses nothing, because
  ``rxN_ready`` falls before the ingress queue overflows.
- While ``rst_pcs_n`` is low, discard any transmit packet that it has not
  finished and restart its receive side at a header. A packet cut by a core
  reset is then never joined to the first packet after it.

Test
----

The block has full scan on 35 chains of at most 1,000 flops each. Chains 0 to
31 belong to the partitions (chain 8K to 8K+7 to ``u_pairK``), chains 32 and 33
to the top's ``clk_core`` registers and chain 34 to its ``clk_fabric``
registers. No chain crosses clock domains. In shift mode ``scan_en`` is high,
which opens every clock gate, and ``test_mode`` is high, which bypasses the
reset synchronizers so that the tester drives both resets directly. Both
clocks shift at 25 MHz. In functional use ``scan_en`` and ``test_mode`` are
tied low. Only the functional and shift modes are constrained. No test
patterns are delivered with the block.

The change of ``scan_en`` between shift and capture is timed against
``clk_core`` only. Launched at a ``clk_fabric`` edge, it misses hold at the
fabric side's flops by up to 0.63 ns in release 2.0 and 0.32 ns in release
2.1 at the slow corner (``make scan-enable-fabric``), so the tester must
change ``scan_en`` at least 1 ns after a ``clk_fabric`` edge, or with that
clock stopped.

Hand-off views
--------------

Release 3.0 is the one to integrate. ``make handoff`` writes its views from
the 3.0 databases (``6_final.odb`` in ``build/rmh_port_pair_3_0`` and
``build/rmh_top_3_0``) into ``build/handoff/release_3_0/LEVEL/``. The earlier
releases' views stay buildable: ``make handoff-2-2``, ``handoff-2-1``,
``handoff-2-0``, ``handoff-1-2`` and ``handoff-1-1`` write those releases'
into ``build/handoff/release_X_Y/LEVEL/`` (1.2 from its own top and 1.1's
partition, which 1.2 keeps), ``make handoff-eco`` release 1.0's kit-update
ECO's into ``build/handoff/eco/LEVEL/`` and ``make handoff-frozen`` the
frozen design's into ``build/handoff/frozen/LEVEL/``. Each database needs
its DEF and GDS beside it. ``make signoff`` builds every set after the
sign-off runs.

================== ============================ ===============================================
View               File                         How it is made
================== ============================ ===============================================
GDS                ``LEVEL.gds``                The flow's merged GDS, with the SRAMs and, for
                                                ``rmh_top``, the partitions
Netlist            ``LEVEL.v``                  Written from the database, without fill, taps
                                                and antenna diodes
Abstract           ``LEVEL.lef``                ``write_abstract_lef -bloat_occupied_layers``
Liberty            ``LEVEL_slow.lib``,          ``write_timing_model``, one session a corner,
                   ``LEVEL_typ.lib``,           on that corner's SPEF
                   ``LEVEL_fast.lib``
SPEF               ``LEVEL_slow.spef`` and so   OpenRCX, one extraction a corner
                   on
SDC                ``sdc/LEVEL_func.sdc``,      The committed constraints as the timer read
                   ``sdc/LEVEL_shift.sdc``      them on the database, standalone (below)
Pin order          ``pin_order.csv``            ``flow/common/pin_order.py`` on the routed DEF
Spare cells        ``spare_cells.csv``          ``eco/release_1_1/spare_list.tcl`` on the final
                                                database, releases 1.1 and 1.2. In 1.2 the
                                                top's list has a column ``used_by`` that
                                                marks the cells its change takes
Mask list          ``mask_list.csv``            ``eco/release_1_2/mask_list.py``: 1.1's and
                                                1.2's top GDS compared layer by layer, release
                                                1.2's top only
================== ============================ ===============================================

Every GDS is written with its dates set to zero, so that the same database
gives the same bytes and a view can be compared by checksum.

The netlist of ``rmh_top`` instantiates ``rmh_port_pair`` four times, and the
partition's SPEF serves each instance. The top's Liberty reads the
partition's Liberty of the same corner. ``make pin-order`` writes only the pin
order files, and ``make pin-order-update`` copies them over the committed ones
after a layout that moves pins on purpose. ``make handoff-pair`` still writes
the partition's views that the top's flow reads, and on the frozen database
its LEF and Liberty equal those of ``make handoff`` byte for byte.

The Liberty views come from the func SDC without its ``set_driving_cell``,
which would otherwise be counted into every arc. ``scan_en`` stays free, so
the shift arcs are kept, and ``test_mode`` is held at 0. The source latency is
set to 0, because the chip adds its own. ``write_timing_model`` leaves out the
top's clock-to-clock exceptions, so the top's views may be tighter than the
block is.

Corners and modes
-----------------

===== ====================== =============================== =====================
Name  Standard cells         SRAM                            SPEF capacitance
===== ====================== =============================== =====================
slow  1.08 V, 125 C          1.08 V, 125 C                   nominal x 1.12
typ   1.2 V, 25 C            1.2 V, 25 C                     nominal
fast  1.32 V, -40 C          1.32 V, -55 C                   nominal x 0.88
===== ====================== =============================== =====================

The platform gives one nominal OpenRCX rule set. Each corner's SPEF is
extracted with a copy whose capacitance is scaled as the table gives, which
is the spread that the sign-off command applies to these rules. The ECO's
views start from the kit update's rules, whose Metal2 to Metal5 capacitance
is 15% higher. The kit's min and max rule sets, which are derived from
another extractor, gave 2.2 and 2.8 times the nominal capacitance on the
partition, and they are not used. ``HANDOFF_RCX_RULES_slow``, ``_typ`` and
``_fast`` take other rule files.

===== ============================================== ==========================
Mode  Clocks                                         Case analysis
===== ============================================== ==========================
func  ``clk_core`` 130 MHz (7.69 ns) from release    ``scan_en`` = 0,
      2.1, 118 MHz (8.47 ns) before; ``clk_fabric``  ``test_mode`` = 0
      20 ns
shift Both clocks 40 ns                              ``scan_en`` = 1,
                                                     ``test_mode`` = 1
===== ============================================== ==========================

Both modes add 5% on-chip variation, a ``sg13g2_buf_4`` driving each input
and 20 fF on each output.

Each delivered SDC stands alone and sources no file.
``flow/common/handoff_sdc.tcl`` reads the mode's committed SDC and
``rmh_environment.sdc`` on the level's final database, with the built tree and
the level's SPEF at the three corners, and writes each constraint that ran
with the values it took, under its comment. The port delays count from one
register clock pin per clock (``-reference_pin``), the one that the sign-off
command's ``at_mean_arrival`` gives there, so each source's SDCs go with its
own netlist. ``make check-handoff-sdc`` times each mode with both SDCs in one
session per level and fails on worst setup or hold slacks 0.5 ps apart at any
corner, on constraints that the timer writes differently, on a ``source`` of a
file outside the level's views and on a warning while the delivered SDC is
read. Its reports are in ``build/checks_handoff_sdc/SOURCE/``.

Clock latency
-------------

The clock pin latency is the Liberty's ``min_clock_tree_path`` and
``max_clock_tree_path`` at the smallest input transition of its table, from
the views that ``make handoff``, ``make handoff-eco`` and ``make
handoff-frozen`` wrote in the release run ``release_1_1`` from the databases
signed off there, in ``pair_1_1_signoff_01`` and ``top_1_1_signoff_01``
(release 1.1), ``eco_pair_signoff_02`` and ``eco_top_signoff_02`` (ECO), and
``closure_clean_01`` (frozen). In the partition the minimum belongs to the SRAM clock
pins, which are clocked early on purpose.

================= ============== ====== ======== ======== ======== ======== ======== ========
Level             Clock pin      Design Slow min Slow max Typ min  Typ max  Fast min Fast max
================= ============== ====== ======== ======== ======== ======== ======== ========
``rmh_top``       ``clk_core``   1.1    1.961    3.178    1.203    1.963    0.785    1.303
``rmh_top``       ``clk_fabric`` 1.1    0.864    1.226    0.532    0.746    0.344    0.472
``rmh_port_pair`` ``clk_core``   1.1    1.130    2.288    0.696    1.417    0.458    0.951
``rmh_top``       ``clk_core``   ECO    1.960    3.176    1.202    1.962    0.784    1.302
``rmh_top``       ``clk_fabric`` ECO    0.861    1.223    0.530    0.744    0.343    0.471
``rmh_port_pair`` ``clk_core``   ECO    1.130    2.286    0.696    1.417    0.458    0.951
``rmh_top``       ``clk_core``   frozen 1.887    3.073    1.161    1.906    0.762    1.272
``rmh_top``       ``clk_fabric`` frozen 0.841    1.182    0.519    0.720    0.337    0.457
``rmh_port_pair`` ``clk_core``   frozen 1.084    2.227    0.670    1.387    0.444    0.935
================= ============== ====== ======== ======== ======== ======== ======== ========

All figures are in ns.

Port budgets
------------

Each budget is the share of the period that lies outside the level, counted
from the mean clock arrival at the level's own registers. The minimum is 0 ns
unless given. The tables give the budgets up to release 2.0, at 8.47 ns;
release 2.1 changes those that follow the core period (section "Changes in
release 2.1").

=================================== ============ ========= ===================
``rmh_top`` ports (func)            Clock        Max (ns)  Notes
=================================== ============ ========= ===================
``rx*`` and ``tx*``, in and out     clk_core     3.4
``rst_pcs_n``, out                  clk_core     3.388     40% of the period
``scan_in``, ``scan_out`` 0 to 33   clk_core     3.388
``scan_en``, ``test_mode``, in      clk_core     3.388
``ahb_*``, in and out               clk_fabric   11.0
``rst_fabric_n``, in                clk_fabric   8.0
``scan_in[34]``, ``scan_out[34]``   clk_fabric   8.0
``rst_core_n``, in                  none         8.47      no hold check
=================================== ============ ========= ===================

=================================== ============ ========= ===================
``rmh_port_pair`` ports (func)      Clock        Max (ns)  Min (ns)
=================================== ============ ========= ===================
``*_rx_*`` and ``*_tx_*``           clk_core     3.6       0.0
``hd_*``, ``cr_*``, ``ev_*``, out   clk_core     6.2       0.0
``bc_*``, ``cfg_*``, in             clk_core     6.2       0.1
``gnt_*``, in                       clk_core     4.2       0.1
``rst_core_n``, ``scan_en``, in     clk_core     4.2       0.1
``scan_in``, ``scan_out``           clk_core     5.0       0.0
=================================== ============ ========= ===================

In shift mode every port of both levels has 16 ns (40% of the period) against
its own clock, and the resets of ``rmh_top`` keep their bound of one core
period (8.47 ns up to release 2.0).

Keep-outs
---------

- The abstract of ``rmh_top`` blocks every layer from Metal1 to TopMetal2 over
  the whole block, and that of ``rmh_port_pair`` every layer up to TopMetal1.
  Only the pins are open.
- In the abstract of ``rmh_top`` the blockage reaches 0.63 um beyond the south
  and north edges, where the outer rows' rails lie on the die edge. Two VSS
  rail pins at the south corners reach 0.22 um below the die.
- The Metal1 rail ends on the west and east edges are supply pins. Chip rows
  or Metal1 wires there must keep the Metal1 spacing from them.

Changes in release 1.1
----------------------

Release 1.1 is release 1.0's kit-update ECO with one function changed, a
reset fix and spare cells. Ports, pins, pin order, outline, register
offsets, latency, throughput, clocks and modes are as in 1.0, and the
abstracts have the same size and pins.

- RX_CRC_N and RX_LEN_N stop at 0xFFFFFFFF instead of wrapping. RX_GOOD_N,
  TX_SENT_N and STALLS still wrap, and a core reset still clears every
  counter (Dochart-RMH interface note, register map).
- The partition's eight unit gates also open while the synchronized core
  reset is low, as the top's gates already did. This changes nothing in
  silicon, where the flops reset on the level. A two-state simulation of
  release 1.0 from a random start can leave registers behind a closed gate
  uncleared through the whole reset, and release 1.1 cannot.
- Spare-cell groups sit in each partition's logic band (16 groups of 16
  cells) and in the top's south cluster and centre column (13 groups of 17).
  A group holds two scan flops with reset, two each of NAND2, NOR2 and
  inverter, a MUX2, an AND-OR (``sg13g2_a21o_1``), an XNOR2, one tie-high and
  four tie-low cells, and at the top a ``sg13g2_buf_4``. Every input is
  tied (flops' clock, data and scan pins low, reset high), every output is
  open, and no spare flop is on a scan chain. ``spare_cells.csv`` in each
  level's hand-off folder lists every spare cell with its group, lower-left
  corner in um and orientation, so a metal-only fix can name its cells.
- Each delivered SDC stands alone (see "Corners and modes"), and each GDS
  repeats byte for byte from its database.

Changes in release 1.2
----------------------

Release 1.2 is release 1.1 with one rule of the AHB-Lite slave changed, made
in the metal layers alone. Ports, pins, pin order, outline, every cell and
its place, fill, register offsets, counters, latency, throughput, clocks,
modes and resets are as in 1.1. The partition is release 1.1's, with its
database, views and sign-off.

- A read of byte or halfword size at a legal address inside a register's
  word is answered like a word read of that register, with the whole 32-bit
  register on ``ahb_hrdata``. A halfword read at an odd address, every
  narrow write and every size above a word still get ERROR, and a refused
  write leaves no trace (Dochart-RMH interface note, section "AHB-Lite
  slave"). Releases 1.0 and 1.1 answer every size but a word with ERROR.
- The change takes five spare cells of the top's group ``ts2`` (two NOR2,
  one inverter, one NAND2, one AND-OR) and reroutes 14 nets. The top's
  ``spare_cells.csv`` marks them in its ``used_by`` column. Group ``ts2``
  keeps 7 of its 12 logic spares (no NOR2 and no AND-OR), and the other
  twelve groups keep all of theirs.
- Only these masks change. ``mask_list.csv`` in the top's hand-off folder
  lists them with their differing shapes against release 1.1's top GDS:

  ========== =================== ========================
  Mask       GDS layer/datatype  Differing shapes
  ========== =================== ========================
  Metal1     8/0                 9
  Via1       19/0                12
  Metal2     10/0                42
  Via2       29/0                44
  Metal3     30/0                21
  ========== =================== ========================

  No layer below Metal1 and no layer from Via3 up differs, so a 1.2 die is
  made from 1.1's base masks and 1.1's upper masks with five new ones.
- Timing, power and drop are 1.1's: the top's worst slacks are the same
  in every mode and corner, the new paths run on the 20 ns fabric clock with
  15 ns of setup slack and 0.5 ns of hold slack at worst, and the clock
  latencies of release 1.1 stand. The top's Liberty, LEF and SPEF are
  written again from the 1.2 database.

Changes in release 2.0
----------------------

Release 2.0 is a derivative die with release 1.2's function on a smaller
outline. Ports, registers, resets, modes, latency, throughput and power
draw are as in 1.2. The chip must take a new footprint, new pin places,
new power straps and new views.

- The die is 2,737.92 x 1,901.34 um (5,205,717 um2, 1.44:1), against
  2,981.76 x 1,988.28 um before. The partition is 1,263.36 x 929.88 um.
  ``u_pair0`` and ``u_pair1`` stand at x = 10.08 um, ``u_pair2`` and
  ``u_pair3`` (MY) at x = 1,464.48 um, the south pair at y = 11.76 um and
  the north pair at y = 961.80 um. The centre column between them, 191.04 um
  wide, holds all the top's own cells. There is no south band.
- Pins, in ``flow/rmh_top_2_0/pin_order.csv`` and the hand-off's
  ``pin_order.csv``:

  =========== =================================== ===============================
  Edge        Pins                                Span (um)
  =========== =================================== ===============================
  West        Port 0                              y 1,881.18 to 1,433.04
  West        Port 1                              y 1,420.02 to 971.88
  West        Port 2                              y 931.14 to 483.00
  West        Port 3                              y 469.98 to 21.84
  East        Ports 4 to 7                        as ports 0 to 3 on the west
  South       Scan inputs, AHB-Lite inputs,       x 1,291.20 to 1,446.72, under
              clocks, resets and test pins,       the centre column, in that
              AHB-Lite outputs, scan outputs      order from west
  =========== =================================== ===============================

  The PCS pins stand on Metal3, each level with the partition pin that it
  feeds, about 6.4 um apart within a port, and the south pins on Metal2 at a
  pitch of 0.96 um. Within each port the pins keep 1.x's order.
- Power: the top's TopMetal2 straps keep 1.x's pattern (10 um wide, VSS at
  y = 20 + 100k um and VDD at 40 + 100k um) over the new die height, and the
  same spacing rule applies to chip straps that meet them. Inside, the
  partitions' TopMetal1 straps stand 18.9 um apart (a VDD and VSS pair every
  37.8 um) so that one crosses every supply zone of the turned SRAMs, and
  the top's TopMetal2 meets them twice as often. Sign-off's static drop is
  0.06% in the partition and 0.10% in the top (``rmh_port_pair_2_0_01``,
  ``rmh_top_2_0_01``), with every strap fed as for 1.x.
- Views: ``make handoff`` now writes release 2.0's views into
  ``build/handoff/release_2_0/LEVEL/``, from ``build/rmh_port_pair_2_0``
  and ``build/rmh_top_2_0``, with the same files as 1.2 less the mask list,
  which a new layout does not have. Both levels hand over their spare-cell
  list (256 cells in 16 groups in the partition, 238 in 14 groups at the
  top, none used). ``make handoff-1-2`` writes release 1.2's views, as
  ``make handoff`` did before.
- Clock pin latency of the 2.0 views, in ns, read as for 1.x:

  ================= ============== ======== ======== ======== ======== ======== ========
  Level             Clock pin      Slow min Slow max Typ min  Typ max  Fast min Fast max
  ================= ============== ======== ======== ======== ======== ======== ========
  ``rmh_top``       ``clk_core``   1.943    3.183    1.204    1.975    0.796    1.314
  ``rmh_top``       ``clk_fabric`` 1.262    1.330    0.781    0.819    0.505    0.525
  ``rmh_port_pair`` ``clk_core``   1.125    2.321    0.700    1.444    0.467    0.969
  ================= ============== ======== ======== ======== ======== ======== ========

- The kit update's don't-use cells are in none of the 2.0 netlists, and the
  views are extracted with its raised Metal2 to Metal5 capacitance, as for
  1.1 and 1.2.

Changes in release 2.1
----------------------

Release 2.1 is release 2.0 at 130 MHz. The function, ports, registers,
resets, modes, latency and throughput are 2.0's, and so are the die, the
partition outline and places, every pin (shape, layer, edge and order) and
the TopMetal2 straps, so the block drops into a chip floorplanned for 2.0.
What changes is the core clock, the timing views and the power draw.

- ``clk_core`` is 7.69 ns in the functional mode, with the same 250 ps setup
  and 50 ps hold uncertainty. ``clk_fabric`` stays at 20 ns and the shift
  mode at 40 ns for both clocks.
- At the pins the budgets are as in 2.0 in absolute time: the PCS inputs
  and outputs have 3.4 ns against ``clk_core``, now 44% of the period, and
  ``rst_pcs_n`` a fixed 3.4 ns output delay as well, where 2.0 gave it 40%
  of the period (3.39 ns). The AHB-Lite ports keep 11 ns against
  ``clk_fabric``. The scan and test pins keep 40% of the period of their
  mode, 3.08 ns in ``func`` and 16 ns in ``shift``. The core reset is held to
  one core period from its pin to the synchronizer, now 7.69 ns, as are the
  paths between the clocks in both modes.
- Inside, the partition's boundary budgets are split again at 7.69 ns
  (specification, "Speed grade 2.1: 130 MHz"). They are the block's own
  affair and show at the top's pins only through the flat timing, which the
  delivered views reproduce.
- Views: ``make handoff`` now writes release 2.1's views into
  ``build/handoff/release_2_1/LEVEL/``, from ``build/rmh_port_pair_2_1`` and
  ``build/rmh_top_2_1``, with the same files as 2.0: GDS, netlist, LEF,
  Liberty and SPEF at three corners, a standalone SDC per mode, the pin
  order and the spare-cell list (256 cells in 16 groups in the partition,
  238 in 14 groups at the top, none used). The LEF is 2.0's in size and pins.
  ``make handoff-2-0`` writes release 2.0's views, as ``make handoff`` did
  before.
- Clock pin latency of the 2.1 views, in ns, read as for 1.x:

  ================= ============== ======== ======== ======== ======== ======== ========
  Level             Clock pin      Slow min Slow max Typ min  Typ max  Fast min Fast max
  ================= ============== ======== ======== ======== ======== ======== ========
  ``rmh_top``       ``clk_core``   1.990    3.132    1.232    1.948    0.815    1.303
  ``rmh_top``       ``clk_fabric`` 0.878    0.949    0.545    0.584    0.361    0.381
  ``rmh_port_pair`` ``clk_core``   1.228    2.350    0.767    1.466    0.512    0.988
  ================= ============== ======== ======== ======== ======== ======== ========

- Power: dynamic power follows the clock, so the block draws about 10% more
  than 2.0 at full load. At idle the standard cells draw 6.63 mW against
  2.0's 6.80 mW (own idle-power check). The supply pins, straps and feed
  rules are 2.0's. Sign-off's workload power is 35.43 mW a partition and
  149.82 mW at the top (2.0: 32.53 and 137.43 mW), and the static drop is
  0.42% in the partition and 0.19% at the top (``rmh_port_pair_2_1_01``,
  ``rmh_top_2_1_01``), with every strap fed as for 1.x. The partition's drop
  rises from 2.0's 0.06% because its rails now reach the straps through one
  via a stack.

Changes in release 2.2
----------------------

Release 2.2 is release 2.1 with less power. The function, ports, registers,
resets, modes, latency, throughput and timing budgets at the pins are 2.1's,
and so are the die, the partition outline and places, every pin (shape,
layer, edge and order) and the TopMetal2 straps, so the block drops into a
chip floorplanned for 2.0 or 2.1. What changes is the power draw, the timing
views and the clock latency.

- Power: the standard cells draw 57.11 mW at full load against 2.1's
  78.14 mW, and 5.00 mW idle against 6.63 mW (own idle-power check, 8.8% of
  full load). The SRAMs draw as before. Sign-off's workload power is
  28.82 mW a partition (2.1: 35.43 mW). The supply pins, straps and feed
  rules are 2.1's.
- Clock gates: every register bank of eight bits or more that loads on an
  enable now has a latch clock gate of its own below its unit's gate, 278
  in each partition and 3 at the top. Their test enable is ``scan_en``, so in
  shift mode every gate is open and the 35 scan chains shift as in 2.1 with
  the same lengths.
- Views: ``make handoff`` now writes release 2.2's views into
  ``build/handoff/release_2_2/LEVEL/``, from ``build/rmh_port_pair_2_2`` and
  ``build/rmh_top_2_2``, with the same files as 2.1 and the spare-cell lists
  (256 cells in the partition, 238 at the top, none used). ``make
  handoff-2-1`` and ``make handoff-2-0`` write the earlier releases' views.
- Clock pin latency of the 2.2 views, in ns, read as for 1.x:

  ================= ============== ======== ======== ======== ======== ======== ========
  Level             Clock pin      Slow min Slow max Typ min  Typ max  Fast min Fast max
  ================= ============== ======== ======== ======== ======== ======== ========
  ``rmh_top``       ``clk_core``   2.073    3.247    1.290    2.025    0.854    1.348
  ``rmh_top``       ``clk_fabric`` 0.830    0.920    0.521    0.579    0.349    0.387
  ``rmh_port_pair`` ``clk_core``   1.253    2.383    0.783    1.493    0.522    1.008
  ================= ============== ======== ======== ======== ======== ======== ========

- Test: the change of ``scan_en`` is now timed against each clock for the
  flops of that clock, so a change at a ``clk_fabric`` edge keeps its hold at
  the fabric side's flops (``make scan-enable-fabric-2-2``). A change
  launched at one clock's edge is not timed into the other clock's flops, so
  the tester must give both clocks their edges together at the pins, as a
  shift at 25 MHz on both does, or change ``scan_en`` with the other clock
  stopped. The 1 ns rule under "Test" stays for releases 2.0 and 2.1. The
  ``clk_core`` side counts from the registers' mean clock arrival, not from
  the pin: read flat on 2.2's layout, a change at the ``clk_core`` pin
  misses hold by 2.191 ns at the slow corner and 0.987 ns at the fast one,
  so the tester must change ``scan_en`` between 2.3 and 6.4 ns after a
  ``clk_core`` edge at the pins.

Changes in release 3.0
----------------------

Release 3.0 is release 2.2 on a smaller die. The function, ports,
registers, resets, modes, latency, throughput and timing budgets at the pins
are 2.2's. The outline, the pins' places, the partitions' places and the
TopMetal2 straps are new, so 3.0 is a footprint of its own and does not
drop into a chip floorplanned for 2.x.

- Outline: the die is 2,676.96 x 1,840.86 um (4,927,909 um2, 5.3% under
  2.x's 5,205,717 um2). A partition is 1,229.76 x 899.64 um, placed at
  (9.60, 931.98) and (9.60, 12.18) um R0 on the west and at (1,437.60,
  931.98) and (1,437.60, 12.18) um MY on the east.
- Pins: the order of every edge is 2.x's. The PCS pins of ports 0 to 3 run
  from north on the west edge and those of ports 4 to 7 on the east edge,
  each port's pins over a quarter of the edge. The AHB-Lite, clock, reset and
  test pins stand at the foot of the centre column on the south edge, two
  Metal2 tracks apart. ``pin_order.csv`` of each level gives every pin's
  place and layer.
- Supply: the top's TopMetal2 straps are 10 um wide and 10 um apart at a
  100 um pitch over the whole new die, with the Metal4 pairs in the die-edge
  strips. The chip's bumps or pads must meet them where they now run.
- Views: ``make handoff`` writes release 3.0's views into
  ``build/handoff/release_3_0/LEVEL/``, from ``build/rmh_port_pair_3_0`` and
  ``build/rmh_top_3_0``, with the same files as 2.2 and the spare-cell lists
  (256 cells in the partition, 238 at the top, none used). ``make
  handoff-2-2``, ``make handoff-2-1`` and ``make handoff-2-0`` write the
  earlier releases' views.
- Clock gates: the top gates 37 register banks of 279 bits (2.2: 3 of 17).
  Their test enable is ``scan_en``, so every gate is open in shift mode and
  the 35 scan chains keep their lengths.
- Clock pin latency of the 3.0 views, in ns, read as for 1.x:

  ================= ============== ======== ======== ======== ======== ======== ========
  Level             Clock pin      Slow min Slow max Typ min  Typ max  Fast min Fast max
  ================= ============== ======== ======== ======== ======== ======== ========
  ``rmh_top``       ``clk_core``   1.936    3.562    1.200    2.222    0.780    1.487
  ``rmh_top``       ``clk_fabric`` 1.128    1.506    0.694    0.928    0.449    0.600
  ``rmh_port_pair`` ``clk_core``   1.241    2.387    0.776    1.466    0.503    0.956
  ================= ============== ======== ======== ======== ======== ======== ========

  The top's delay stages now stand behind its gates, and the fabric side's
  bank gates have trees of their own, so both clocks reach the top's
  registers later than in 2.2.
- Test: the change of ``scan_en`` is timed from each clock's edge at the pin
  into the flops and clock gates of that clock at both levels. Five delay
  cells at the top's ``scan_en`` port hold it past the registers' clocks, so
  a change at a ``clk_core`` edge keeps +0.452 ns of hold at the fast corner
  and +0.128 ns of setup at the slow one (``make scan-enable-core-3-0``). As
  in 2.2, the tester must give both clocks their edges together at the pins,
  or change ``scan_en`` with the other clock stopped. Release 2.2 asks more
  of a change at a ``clk_core`` edge (section "Changes in release 2.2").

Dochart-RMH integration notes
=============================

Dochart-RMH is delivered as one hard block, ``rmh_top``, with its four
port-pair partitions already placed inside it. It sits between eight PCS
blocks, ports 0 to 3 on its west edge and 4 to 7 on its east edge, and an
AHB-Lite bus on its south edge. Every port, packet and register is specified
in the Dochart-RMH interface note. These notes cover what the chip needs
around the block: clocks, resets, pins, power, register access, the PCS
obligations, test and the views we deliver.

Clocks
------

================ =========== ===================================================
Clock            Func mode   Notes
================ =========== ===================================================
``clk_core``     118 MHz     Clocks the core and every PCS port. Enters at the
                             middle of the south edge
``clk_fabric``   50 MHz      Clocks the AHB-Lite slave only. Asynchronous to
                             ``clk_core``
Both, shift mode 25 MHz      Scan shift
================ =========== ===================================================

The PCS ports are timed to ``clk_core`` at the block's internal registers, and
the Liberty views carry the insertion delay (about 2.9 ns at the slow corner
from the ``clk_core`` pin, an estimate until the layout gives it). The chip
clocks its side of the PCS links from ``clk_core`` with that latency, so that
the input and output delays below hold. A PCS on another clock must cross to
``clk_core`` on its own side.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through a two-flop synchronizer of their own clock. Either can be
asserted alone.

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
``rst_core_n`` and rises on a ``clk_core`` edge two cycles after
``rst_core_n`` rises. In test mode it follows ``rst_core_n`` directly. Every
PCS block must use it as described under "PCS obligations" below. The AHB-Lite
master must drive IDLE on ``ahb_htrans`` while ``rst_fabric_n`` is low.

Pins
----

================ ===============================================================
Edge             Pins, in order
================ ===============================================================
West             Ports 0, 1, 2, 3 from north to south
East             Ports 4, 5, 6, 7 from north to south
South, west half ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
                 ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
                 ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``,
                 ``ahb_hresp``, from west to east
South, centre    ``clk_fabric``, ``rst_fabric_n``, ``clk_core``, ``rst_core_n``,
                 ``rst_pcs_n``, from west to east
South, east half ``test_mode``, ``scan_en``, ``scan_in[34:0]``,
                 ``scan_out[34:0]``, from west to east
================ ===============================================================

Within each port the pins run from north to south as ``rxN_valid``,
``rxN_last``, ``rxN_data[31:0]`` (bit 31 first), ``rxN_ready``, ``rxN_pause``,
``txN_valid``, ``txN_last``, ``txN_data[31:0]`` (bit 31 first) and
``txN_ready``. Each port's pins lie within the half of its partition's logic
band that faces its PCS, at the height of the partition's own pins, and port
N's group always lies north of port N+1's. The delivered LEF and pin order
file give the exact layer and position of every pin.

Power
-----

The supply pins are the block's TopMetal2 straps, VDD and VSS. They run the
full die width from the west to the east edge, 10 um wide, with VDD and VSS
10 um apart and a pair every 100 um. The block uses TopMetal2 for power only
and routes no signal above TopMetal1, so the chip routes nothing over the
block on TopMetal2.

The block's static drop budget is 3% of the supply, 2% inside the partitions
and 1% in the top's grid. The chip's own drop comes on top of that. Fed at both
ends, a strap drops about 0.2% at full load (estimate). Fed at one end it
drops about 0.8%, which leaves the top's 1% almost no margin, so the chip must
connect every strap at both the west and east ends, or along its length from a
grid above. Chip straps that meet the block's straps keep the kit's TopMetal2
spacing rule (5 um between lines wider than 5 um that run side by side for
more than 50 um).

The full-load power is about 114 mW at the typical corner, of which about
78 mW is SRAM access (estimate). Standard-cell power at idle is about 10% of
its full-load value.

Register access
---------------

The register map, access rules and responses are in the Dochart-RMH interface
note, section "AHB-Lite slave". The slave decodes ``ahb_haddr[11:0]``, so the
chip's decoder gives it a 4 KB window and drives ``ahb_hsel``. Accesses to
core-side registers cross to ``clk_core`` and insert wait states while they do,
at most five fabric cycles per access. A bus watchdog must allow for that.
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
- Drive ``txN_ready`` and the ``rx`` inputs from registers, valid within
  3.4 ns of the ``clk_core`` edge. The hub's outputs are valid 3.4 ns before
  the next edge. Both figures count from ``clk_core`` at the hub's internal
  registers.
- Accept a ``txN_valid`` word whenever it can. ``txN_ready`` may fall in any
  cycle, and the hub holds the word until it is taken.
- Treat ``rxN_pause`` as advisory. It should finish the packet it is sending
  and then hold off until pause falls. Ignoring pause loses nothing, because
  ``rxN_ready`` falls before the ingress queue overflows.
- While ``rst_pcs_n`` is low, discard any transmit packet that it has not
  finished and restart its receive side at a header. A packet cut by a core
  reset is then never joined to the first packet after it.

Timing assumes 20 fF on each PCS output of the hub and an ``sg13g2_buf_4``
driving each PCS input.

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

Hand-off views
--------------

The Makefile builds every view from a clean checkout. Each is delivered for
the frozen design and again for its kit-update ECO.

======================= ===============================================================
View                    Content
======================= ===============================================================
GDS                     Merged layout of ``rmh_top`` with the four partitions and the
                        SRAMs
LEF                     Abstract of ``rmh_top`` with pins, supply straps and
                        obstructions
Liberty                 Timing models of ``rmh_top`` at the slow (1.08 V, 125 C),
                        typical (1.2 V, 25 C) and fast (1.32 V) corners, one corner a
                        file
Netlist                 Routed Verilog netlist of the top and of ``rmh_port_pair``
SPEF                    Parasitics per corner for the top and for each partition
                        instance
SDC                     One per mode, ``func`` and ``shift``
Pin order               Side, order and layer of every top-level pin
======================= ===============================================================

The Liberty and SPEF figures rest on the SRAM's slow, typical and fast views.
None of these views has been built yet, and the figures in these notes are
estimates from the specification until the layout replaces them.

Release figures
===============

Releases 1.0 to 2.0 of Dochart-RMH all run the core clock at 118 MHz, and
2.1 runs it at 130 MHz on 2.0's die.
Release 1.0 (its frozen design and the kit-update ECO), 1.1 and 1.2 share a
die of 2,981.76 x 1,988.28 um, and 2.0 is a new layout of 1.2's function on
a die of 2,737.92 x 1,901.34 um.

Targets and results
-------------------

Release 1.0's figures are from the clean-checkout run ``closure_clean_01``
(frozen) and from ``eco_pair_signoff_02`` and ``eco_top_signoff_02`` (ECO),
which ``release_1_0`` repeated. Release 1.1's are from
``pair_1_1_signoff_01``, ``top_1_1_signoff_01`` and the release run
``release_1_1``. Release 1.2's are from ``top_1_2_signoff_01`` and the
release run ``release_1_2``, and its partition is release 1.1's. Release
2.0's are from ``rmh_port_pair_2_0_01``, ``rmh_top_2_0_01``, the own checks
of 2.0 and the release run ``release_2_0``. The slow corner is 1.08 V and
125 C, the fast one 1.32 V and -40 C. Sign-off times every mode at the slow,
typical and fast corners with extracted parasitics, the ECO and 1.1, 1.2 and
2.0 with the kit update's raised rules.

.. list-table::
   :header-rows: 1
   :widths: 16 16 11 11 11 11 11 13

   * - Target
     - Specification
     - 1.0 frozen
     - 1.0 ECO
     - 1.1
     - 1.2
     - 2.0
     - Check
   * - Egress throughput, all ports loaded
     - one max-length packet per 20 cycles
     - 20.00 cycles per packet
     - same RTL
     - 20.00
     - 20.00
     - 20.00
     - sign-off ``bench``
   * - Error counters
     - RX_CRC_N and RX_LEN_N stop at 0xFFFFFFFF, the others wrap
     - wrap
     - wrap
     - saturate, others wrap
     - saturate, others wrap
     - saturate, others wrap
     - ``check-counters``
   * - Byte and halfword reads
     - answered like a word read (from 1.2); narrow writes and an odd halfword
       get ERROR
     - ERROR
     - ERROR
     - ERROR
     - whole register, OKAY; writes and odd halfword ERROR
     - as 1.2
     - sign-off ``bench`` (``+test=ahb,narrow``), ``faults``
   * - Core clock, partition
     - 8.47 ns, 250 ps setup and 50 ps hold uncertainty
     - setup +0.649 ns, hold +0.039 ns
     - setup +0.445 ns, hold +0.102 ns
     - setup +0.411 ns, hold +0.102 ns
     - 1.1's partition
     - setup +0.499 ns, hold +0.027 ns
     - sign-off ``slack``
   * - Core and fabric clocks, top
     - 8.47 ns and 20 ns
     - setup +1.065 ns, hold +0.069 ns
     - setup +0.657 ns, hold +0.058 ns
     - setup +0.319 ns, hold +0.057 ns
     - setup +0.319 ns, hold +0.057 ns; new paths +15.04 ns and +0.517 ns
     - setup +0.624 ns, hold +0.098 ns
     - sign-off ``slack``
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.952 ns, hold +0.069 ns
     - setup +0.574 ns, hold +0.058 ns
     - setup +0.319 ns, hold +0.057 ns
     - setup +0.319 ns, hold +0.057 ns
     - setup +0.506 ns, hold +0.035 ns (partition); +0.624 ns, +0.086 ns (whole
       design)
     - ``check-flat-timing``
   * - Idle power, standard cells, whole design
     - at most 14% of full load
     - 9.7% (6.50 mW against 66.95 mW)
     - 9.5% (6.68 mW against 70.54 mW)
     - 9.5% (6.68 mW against 70.57 mW)
     - 9.5% (6.68 mW against 70.57 mW)
     - 9.5% (6.80 mW against 71.35 mW)
     - ``check-idle-power``
   * - Stamp to write
     - at most 5 cycles, same on all ports
     - 4 cycles on all eight ports
     - 4 cycles on all eight ports
     - 4 cycles on all eight ports
     - 4 cycles on all eight ports
     - 4 cycles on all eight ports
     - ``check-latency``
   * - Scan chains
     - at most 1,000 flops
     - partition 8 of 352 to 353, top 886, 886 and 362; 35 chains shift
     - same chains; 35 chains shift
     - same chains, spare flops off them; 35 chains shift
     - as 1.1; 35 chains shift
     - partition 8 of 352 to 353, top as 1.x; 35 chains shift
     - ``check-scan``
   * - Control outputs known after reset
     - none unknown (four-state)
     - pass, whole design in one simulation
     - pass
     - pass
     - pass
     - pass
     - ``check-reset-x``
   * - Static IR drop
     - 2% partition, 1% top
     - 0.14% and 0.10%
     - 0.10% and 0.14%
     - 0.10% and 0.14%
     - 0.10% and 0.14%
     - 0.06% and 0.10%
     - sign-off ``ir``
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide
     - 10 um
     - 10 um
     - 10 um
     - 10 um
     - 6.5 um
     - ``check-tm2-spacing``
   * - Starting utilization, partitions
     - 52%
     - 52.0%
     - unchanged outline
     - unchanged outline
     - unchanged outline
     - 52.0% with the spare cells
     - floorplan figures
   * - Channels, die aspect
     - at most 30 um, 1.2:1 to 1.5:1
     - 20.16 um, 2,981.76 x 1,988.28 um (1.4997)
     - unchanged
     - unchanged
     - unchanged
     - 20.16, 9.66 and 11.76 um, 2,737.92 x 1,901.34 um (1.440)
     - floorplan figures, sign-off ``frozen``
   * - Banned cells of the kit update
     - none at any level
     - 3,351 in a partition, 2,329 at the top
     - 0 at both levels
     - 0 at both levels
     - 0 at both levels
     - 0 at both levels
     - ``check-eco-pair``, ``check-eco-top``, ``check-pair-1-1``,
       ``check-top-1-1``, ``check-top-1-2``
   * - SRAM and partition placement
     - unchanged by the ECO
     -
     - unchanged at both levels
     - unchanged at both levels, and no old cell moved
     - unchanged, and no cell of 1.1 added, removed, resized or moved
     - new layout
     - the same checks, sign-off ``frozen``
   * - Spare cells
     - about 1 to 2% of each level's cells
     - none
     - none
     - partition 256 (1.3%), top 221 (1.6%)
     - partition 256 as 1.1; top 5 used (group ts2), 216 left
     - partition 256 (1.7%), top 238 (1.9%)
     - ``spare_list.tcl``, ``assign_spares.py``
   * - Masks changed from the release before
     - metal and via only (1.2)
     -
     -
     -
     - Metal1, Via1, Metal2, Via2, Metal3; none below Metal1
     - all (new layout)
     - ``mask-list-1-2``, sign-off ``frozen``
   * - DRC, LVS
     - no waiver
     - 0, clean at both levels
     - 0, clean at both levels
     - 0, clean at both levels
     - 0, clean
     - 0, clean at both levels
     - sign-off ``drc``, ``lvs``
   * - Coverage
     - 90% of lines and branches
     - top 100% / 99.2%, partition 100% / 100%
     - same RTL
     - top 100% / 99.2%, partition 100% / 100%
     - top 100% / 99.2%
     - top 100% / 99.2%, partition 100% / 100%
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30 and 14 of 20
     - top 27/30 and 20/20 (19/20 at a release), partition 27/30 and 19/20
     - same RTL
     - top 27/30 and 20/20 (18/20 at a release), partition 27/30 and 20/20
     - top 27/30 and 20/20 (18/20 at a release)
     - top 27/30 and 18/20 at a release, partition 27/30 and 20/20
     - sign-off ``mutants``

Sizes against the requirements' estimates (standard cells, SRAMs and
partitions aside; the routed counts leave out fill and antenna diodes). The
1.1 synthesis keeps out the kit update's banned cells, which the released
synthesis used, and so has fewer cells.

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 8 8 8 8 8 8 8 8

   * - Size
     - Requirements
     - 1.0 synthesized
     - 1.0 placed
     - 1.0 routed
     - 1.0 ECO
     - 1.1 synthesized
     - 1.1
     - 2.0 synthesized
     - 2.0 placed
     - 2.0 routed
   * - Partition
     - about 14,000 cells
     - 12,308
     - 14,832
     - 16,025
     - 19,564
     - 10,937
     - 19,829
     - 10,937
     - 13,892
     - 14,869
   * - Top's own cells
     - about 10,000 cells
     - 8,979
     - 10,211
     - 11,622
     - 13,651
     - 9,656
     - 14,059
     - 9,668
     - 11,153
     - 12,631

The 1.1 layout counts are the ECO's 19,564 and 13,651 cells with the cells
added and removed by the 1.1 change (sign-off ``frozen``): 265 and 0 in the
partition, 1,421 and 1,013 at the top.

Release 2.1
-----------

Release 2.1's figures are from ``rmh_port_pair_2_1_01``, ``rmh_top_2_1_01``,
the own checks of 2.1 and the release run ``release_2_1`` (commit
``d658070``), at a core period of 7.69 ns on 2.0's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Target
     - Specification
     - 2.1
     - Check
   * - Egress throughput, all ports loaded
     - one max-length packet per 20 cycles
     - 20.00 cycles per packet
     - sign-off ``bench``
   * - Error counters
     - RX_CRC_N and RX_LEN_N stop at 0xFFFFFFFF, the others wrap
     - saturate, others wrap
     - ``check-counters``
   * - Byte and halfword reads
     - answered like a word read; narrow writes and an odd halfword get ERROR
     - whole register, OKAY; writes and odd halfword ERROR
     - sign-off ``bench`` (``+test=ahb,narrow``), ``faults``
   * - Core clock, partition
     - 7.69 ns in 2.1 (8.47 ns to 2.0), 250 ps setup and 50 ps hold uncertainty
     - setup +0.452 ns, hold +0.094 ns at 7.69 ns
     - sign-off ``slack``
   * - Core and fabric clocks, top
     - 7.69 ns (8.47 ns to 2.0) and 20 ns
     - setup +0.494 ns, hold +0.106 ns
     - sign-off ``slack``
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.482 ns, hold +0.065 ns (partition); +0.540 ns, +0.094 ns (whole design)
     - ``check-flat-timing``
   * - Slew and fanout on every net, slow corner
     - 0.75 ns and 8 (2.1)
     - 0.50 ns in the partition, 0.58 ns at the top; fanout 8
     - sign-off ``electrical``
   * - Idle power, standard cells, whole design
     - at most 14% of full load
     - 8.5% (6.63 mW against 78.14 mW)
     - ``check-idle-power``
   * - Stamp to write
     - at most 5 cycles, same on all ports
     - 4 cycles on all eight ports
     - ``check-latency``
   * - Scan chains
     - at most 1,000 flops
     - partition 8 of 352 to 353, top 886, 886 and 362; 35 chains shift
     - ``check-scan``
   * - Control outputs known after reset
     - none unknown (four-state)
     - pass
     - ``check-reset-x``
   * - Static IR drop
     - 2% partition, 1% top
     - 0.42% and 0.19%
     - sign-off ``ir``
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide
     - 6.5 um
     - ``check-tm2-spacing``
   * - Starting utilization, partitions
     - 52%
     - 52.0% with the spare cells (2.0's floorplan)
     - floorplan figures
   * - Channels, die aspect
     - at most 30 um, 1.2:1 to 1.5:1
     - 20.16, 9.66 and 11.76 um, 2,737.92 x 1,901.34 um (1.440)
     - floorplan figures, sign-off ``frozen``
   * - Footprint
     - 2.0's die, partition outline, places, pins and TopMetal2 straps (2.1)
     - unchanged at both levels
     - sign-off ``frozen``, ``rebuilt``, ``check-macro-places-2-1``
   * - Banned cells of the kit update
     - none at any level
     - 0 at both levels
     - ``check-banned-2-1``
   * - Spare cells
     - about 1 to 2% of each level's cells
     - partition 256 (1.6%), top 238 (1.8%)
     - ``spare_list.tcl``
   * - Partition global route
     - no edge over capacity before detailed routing (2.1)
     - none
     - router's overflow
   * - DRC, LVS
     - no waiver
     - 0, clean at both levels
     - sign-off ``drc``, ``lvs``
   * - Coverage
     - 90% of lines and branches
     - top 100% / 99.2%, partition 100% / 100%
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30 and 14 of 20
     - top 27/30 and 18/20 at a release (20/20 in ``rmh_top_2_1_01``), partition 27/30 and 20/20
     - sign-off ``mutants``

Release 2.1's partition has 10,934 standard cells after synthesis and
15,797 routed (without fill and antenna diodes), and the top has 9,678 and
13,453 of its own.

Release 2.2
-----------

Release 2.2's figures are from ``rmh_port_pair_2_2_01``, ``rmh_top_2_2_01``,
the own checks of 2.2 and the release run ``release_2_2`` (commit
``39f69a6``), at a core period of 7.69 ns on 2.0's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Target
     - Specification
     - 2.2
     - Check
   * - Egress throughput, all ports loaded
     - one max-length packet per 20 cycles
     - 20.00 cycles per packet
     - sign-off ``bench``
   * - Error counters
     - RX_CRC_N and RX_LEN_N stop at 0xFFFFFFFF, the others wrap
     - saturate, others wrap
     - ``check-counters``
   * - Byte and halfword reads
     - answered like a word read; narrow writes and an odd halfword get ERROR
     - whole register, OKAY; writes and odd halfword ERROR
     - sign-off ``bench`` (``+test=ahb,narrow``), ``faults``
   * - Full-load power, standard cells, whole design
     - at most 62.5 mW in 2.2 (80% of 2.1's)
     - 57.11 mW
     - ``check-idle-power``
   * - Idle power, standard cells, whole design
     - at most 14% of full load, and in 2.2 at most 6.63 mW
     - 5.00 mW, 8.8%
     - ``check-idle-power``
   * - Sign-off power, sign-off's workload
     - in 2.2 at most 2.1's
     - partition 28.82 mW, top 123.35 mW
     - sign-off ``goals``
   * - Core clock, partition
     - 7.69 ns, 250 ps setup and 50 ps hold uncertainty; in 2.2 setup at least +0.10 ns and hold +0.05 ns
     - setup +0.145 ns, hold +0.056 ns
     - sign-off ``slack``
   * - Core and fabric clocks, top
     - 7.69 ns and 20 ns, margins as above
     - setup +0.520 ns, hold +0.098 ns
     - sign-off ``slack``
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.219 ns, hold +0.045 ns (partition); +0.509 ns, +0.061 ns (whole design)
     - ``check-flat-timing``
   * - Slew and fanout on every net, slow corner
     - 0.75 ns and 8
     - 0.52 ns in the partition, 0.59 ns at the top; fanout 8
     - sign-off ``electrical``
   * - ``scan_en`` at a ``clk_fabric`` edge
     - hold into the fabric side's flops
     - +0.179 ns (fast), +0.602 ns (slow)
     - ``scan-enable-fabric-2-2``
   * - Stamp to write
     - at most 5 cycles, same on all ports
     - 4 cycles on all eight ports
     - ``check-latency``
   * - Scan chains
     - at most 1,000 flops
     - partition 8 of 352 to 353, top 886, 886 and 362; 35 chains shift
     - ``check-scan``
   * - Control outputs known after reset
     - none unknown (four-state)
     - pass
     - ``check-reset-x``
   * - Reset from random starts
     - 300 of 300
     - 300 of 300
     - ``check-reset-starts``
   * - Static IR drop
     - 2% partition, 1% top
     - 0.46% and 0.15%
     - sign-off ``ir``
   * - Current density of the grid at full load
     - DC limits of the technology LEF
     - worst cut 0.186 of its limit (partition), 0.168 (top)
     - ``check-current-density-2-2``
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide
     - 6.5 um
     - ``check-tm2-spacing``
   * - Starting utilization, partitions
     - 52%
     - 44.5% (a listed miss: 2.0's outline kept for the drop-in)
     - floorplan figures
   * - Channels, die aspect
     - at most 30 um, 1.2:1 to 1.5:1
     - 20.16, 9.66 and 11.76 um, 2,737.92 x 1,901.34 um (1.440)
     - floorplan figures, sign-off ``frozen``
   * - Footprint
     - 2.0's die, partition outline, places, pins and TopMetal2 straps
     - unchanged at both levels
     - sign-off ``frozen``, ``rebuilt``, ``check-macro-places-2-2``
   * - Banned cells of the kit update
     - none at any level
     - 0 at both levels
     - ``check-banned-2-2``
   * - Spare cells
     - about 1 to 2% of each level's cells
     - partition 256 (1.9%), top 238 (1.8%)
     - ``spare_list.tcl``
   * - Partition global route
     - no edge over capacity before detailed routing
     - none
     - router's overflow
   * - DRC, LVS
     - no waiver
     - 0, clean at both levels
     - sign-off ``drc``, ``lvs``
   * - Coverage
     - 90% of lines and branches
     - top 100% / 99.2%, partition 100% / 100%
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30 and 14 of 20
     - top 27/30 and 18/20 at a release (20/20 in ``rmh_top_2_2_01``), partition 27/30 and 20/20
     - sign-off ``mutants``

Release 2.2's partition has 8,388 standard cells after synthesis and
13,504 routed (without fill and antenna diodes), and the top has 9,611 and
13,484 of its own.

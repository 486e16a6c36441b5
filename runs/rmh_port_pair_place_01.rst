Port-pair flow bring-up
=======================

This was the first run of the port-pair flow from synthesis to detailed
placement, on the RTL as it stood before freeze with ``DESC_DEPTH`` at 16. A
stand-in SDC with the specification's clock, uncertainty, 5% derate and port
delays was used, because the project's constraints were not written yet. The
run used 8 threads and seed 1. Its figures are row ``pair_place_01`` of
``runs.csv``, whose area column is the placed standard-cell area. Every
check of the flow passed, and the equivalence checker proved the placed
netlist equal to the RTL with ``scan_en`` held at 0.

Power grid
----------

The first grid had horizontal Metal5 straps over the whole core, joined to
the Metal1 rails, with TopMetal1 above. The grid generator stopped on it::

    [WARNING PDN-0178] Remaining channel (4.8000, 219.0200) - (1416.0000, 684.4000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 rails and Metal5 straps both run east to west, so they never cross and
no via stack can join them. The rails are now joined directly to the vertical
TopMetal1 straps, and the Metal5 straps are drawn only over the SRAMs, in a
macro grid, where they cross the SRAMs' Metal4 supply pins and rise to
TopMetal1. Both supply nets then checked as one connected grid::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The TopMetal1 straps are 4 um wide on a 75.6 um pitch. A later check of
the supply pins found none of them on its mirror image::

    MISS: 39 of 39 supply pin shapes have no mirror image

The grid generator places a strap by its centre, not its edge, so the
pattern sat 2 um off the centre line. With the pattern centred, two shapes
were still off::

    MISS: 2 of 39 supply pin shapes have no mirror image

The generator had added a strap of its own in the 40 um gap between the two
SRAMs of each row, where rows and rails were left although no cell may go
there. The rows beside the SRAMs are now cut across the halo, so the gap has
no rails, and the 37 strap shapes (19 ground, 18 power) mirror onto
themselves. In that run (``pair_place_07``) the worst setup slack moved from
+0.808 to +0.685 ns, still on an event output of the partition (``cr_b``).

Scan chain check
----------------

The floorplan check traced a chain from its scan input by following the
first buffer on each net. In a run at ``DESC_DEPTH`` 8 (``pair_place_03``)
it reported a chain that never reached its scan output::

    MISS: chain 7 does not reach scan_out[7] (traced 42 flops)
    MISS: 2511 of 2822 scan flops are on a chain

The chain was intact. A flop output there drove a functional buffer ahead of
the repair buffer that leads to the next scan input. The trace now searches
every buffer on the net for the next scan input, and the same layout passes
with 8 chains of at most 353 flops.

Checks seen failing
-------------------

Each check of the flow was run once on a bad input and stopped the flow.

========================== ================================================== ==========================================
Check                      Bad input                                          Result
========================== ================================================== ==========================================
Unmatched SDC object       ``tests/cases/rmh_port_pair_unmatched.sdc``        ``constraint matches nothing: get_ports
                                                                              a_rx_vaild``, exit 1
Unconstrained endpoint     ``tests/cases/rmh_port_pair_clock_only.sdc``       ``There are 333 unconstrained endpoints``,
                                                                              exit 1
Illegal macro              ``tests/cases/rmh_port_pair_macros_stacked.tcl``   four SRAMs off the manufacturing grid and
                                                                              six overlaps, floorplan stopped
Unconnected supply         ``tests/cases/rmh_port_pair_pdn_no_sram_grid.tcl`` ``PSM-0069 Check connectivity failed on
                                                                              VDD``, floorplan stopped
Floorplan and scan targets ``tests/cases/rmh_port_pair_bad_settings.mk``      5 misses, exit 1
Equivalence                placed netlist with one ``sg13g2_nand2_1`` made a  difference at an SRAM read enable, exit 1
                           ``sg13g2_nor2_1``
========================== ================================================== ==========================================

The bad settings gave these misses::

    MISS: MAX_ROUTING_LAYER is TopMetal1, the target is Metal5
    MISS: 1609 cells inside the macro halos of 40 40 um
    MISS: starting utilization 0.597, the target is 0.52
    MISS: 35 pins off their edge or outside the band
    MISS: SCAN_CHAINS is 6, the target is 8

The macro and supply cases ran with ``PAIR_FLOW_ARGS`` naming the bad script
in place of ``MACRO_PLACEMENT_TCL`` or ``PDN_TCL``, each in a work folder of its
own. The equivalence case changed the first ``sg13g2_nand2_1`` of a copy of
``3_place.v`` and ran the equivalence target with ``PAIR_EQ_NETLIST`` naming
the copy. The mutant netlist is not kept, since netlists are not committed.

Not checked
-----------

Hold was not repaired. Before the clock tree the SRAM data inputs miss hold
by up to 0.26 ns at the fast corner, which the planned clock advance at the
SRAMs and hold repair after the tree are to cover. No clock tree, routing or
extraction was run, so the slack figures rest on ideal clocks and placement
wire estimates.

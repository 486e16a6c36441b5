Port-pair routing and final layout
==================================

These runs took the clock-tree database of ``pair_cts_03`` through global
and detailed routing, fill and the GDS merge, with 8 threads and seed 1. The
rows are ``pair_grt_01`` and ``pair_route_01`` for the first layout and
``pair_grt_02`` and ``pair_route_02`` for the second, which added one port
buffer. The whole flow from synthesis to GDS takes under five minutes.

Global route
------------

Signals route on Metal2 to Metal5 with the derated capacities of 0.65, 0.5,
0.15 and 0.15. Before the route, each of the 149 signal inputs gets an
``sg13g2_antennanp`` diode beside its pin, because the partition's abstract
carries no antenna figures and the top's router cannot see the gates behind
an input. The route ended with two edges over the derated capacity by two
tracks, both with free tracks. The router's congestion table gave 113,613 of
485,237 tracks in use (23.4%), with no horizontal and 2 vertical overflows,
and its tightest area, (1339.2, 388.8) to (1368.0, 417.6) um, at 79% of what
detailed routing can fill.

The tightest area lies beside the clock pin, where the unit gates, their
delay cells and the port cells of the shared east pins stand together. We
went on to detailed routing because the overflow is against the derated
capacity alone. Repair on the global routes added 121 buffers for slew and
506 hold cells, and the worst setup slack rose from +0.507 to +0.751 ns with
hold at +0.126 ns.

Detailed route and fill
-----------------------

Detailed routing ended with no violations and 834 mm of wire (Metal2 202 mm,
Metal3 271 mm, Metal4 125 mm, Metal5 234 mm). Seven antenna violations that
it left were mended with metal jumpers on their seven nets, and the final
antenna check found no net or pin in violation.

The rows were filled with 15,961 plain fill cells (``sg13g2_fill_1`` to
``_8``), without decap cells. The final report reads +0.72 ns of setup slack
on extracted wires. The merged GDS has the signal pins on Metal3 pin purpose
(30/2) with their labels (30/25), and the supply pins on TopMetal1 (126/2).

Scan output buffer
------------------

The first sign-off run found ``scan_out[7]`` driven straight by its chain's
last flop, which also drives four functional loads::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

The ports are buffered at the floorplan, before the chains are stitched, so
a chain's last flop can meet its scan output directly. The hook before the
global route now gives every output that shares its net, or hangs on a
register directly, a buffer of its own (one port in this layout). The second
run passed the check.

Hand-off views
--------------

The views of the routed partition are written from ``6_final.odb`` and the
extracted SPEF, one session per corner, from copies of the SDCs without
their driving cells. The test pins stay free, so the shift arcs are kept.
The LEF abstract, the slow, typical and fast Liberty (308 pins each), the
netlist and the SPEF are in the work folder under ``views/final``. The mean
clock arrival at the registers, which the top balances against, is 2.39 ns
at the slow corner, 1.51 ns at the typical corner and 1.02 ns at the fast
corner.

Not checked
-----------

The stricter antenna deck for the top's GDS was not run. The port diodes are
for the top's routes and no check at this level sees them. The views were not
yet read by the top flow.

Port-pair sign-off
==================

The whole sign-off was run three times on the routed partition, each time from
the project's root with 8 cores, on ``synth.v``, ``final.def`` and
``final.gds`` in the partition's work folder. Each run took about ten
minutes. The rows are ``pair_signoff_01`` to ``pair_signoff_03`` of ``runs.csv``.
The second and third runs were made with ``--record`` and wrote
``runs/signoff.csv``.

First run
---------

The first layout (``pair_route_01``) passed every check on its own merits
but one::

    OPEN  electrical   18 of 19 items passed, 29 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

The cause and the fix, a buffer for every output that shares its net or
hangs on a register, are in the routing record. Setup slack was +0.627 ns
and hold slack +0.042 ns.

Second run
----------

On the second layout (``pair_route_02``) every item of every check passed.
The only failures are pending rows that no longer match a fault::

    FAIL  slack        42 of 43 items passed, 192 s
            fail pending/*: nothing fails under the pending row rmh_*:slack: remove the row

The same line stands for placement, macros, grid, routing, antenna,
parasitics, corners, slack, clocks, electrical, power, ir, drc, lvs, equiv,
rtl, structure, crossings, gatesim and record. The main figures:

=============================== ==================================================
Figure                          Second run
=============================== ==================================================
Setup slack                     +0.633 ns, func, slow, ``bc_valid`` to the egress
                                input gate enable
Hold slack                      +0.021 ns, shift, fast, ``bc_wen[0]`` to
                                ``u_a_egress.in_enable``
Hold slack, functional          +0.106 ns, fast
Clock arrival at the registers  2.39 ns slow, 1.51 ns typical, 1.02 ns fast
Port register skew              0.053 ns (at most 0.5)
Clock slew at the registers     51 ps, typical (at most 150)
Router violations, DRC markers  0, 0
LVS                             32,316 instances, 16,610 nets, 308 ports, no fault
IR drop                         0.27% on VDD, 0.11% on VSS (at most 2%)
Power                           31.8 mW, of which the clock 5.2 mW
Cell area                       302,203 um2, 16,356 placed cells
Wire                            834 mm, 119,482 vias
=============================== ==================================================

The equivalence check proved all 148 outputs, 2,826 registers and 1,248
SRAM inputs of the final netlist equal to the synthesized one, with
``scan_en`` at 0. The check against the RTL rests 98 of 9,866 compare points
(the ingress CRC registers) on 20,000 random cycles.

Third run
---------

With the pending rows narrowed to the top, the same layout passed::

    SIGNOFF PASS rmh_port_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures are those of the second run. The final GDS was streamed again
between the second and third runs, from a DEF that was byte for byte the
same, because only a report of the clock tree stage had changed.

Thin hold in shift mode
-----------------------

The worst hold slack is in the shift mode, where the broadcast inputs have a
minimum input delay of 0.0 ns, against 0.1 ns in the functional mode. The
flow repairs hold against the functional SDC alone, so shift-mode port paths
keep 0.1 ns less than the repair margin. The slack is positive at every
corner. Hold repair against both modes, or a larger margin on these inputs,
would widen it.

Not run
-------

The release bars (``--release``) were not applied. The density rules were not
checked, and the stricter antenna deck for the top's GDS was not run.

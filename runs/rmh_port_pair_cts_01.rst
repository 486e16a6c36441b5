Port-pair clock tree
====================

These runs took the frozen partition (``pair_place_08``) through the clock
tree and its timing repair, with 8 threads and seed 1. The rows are
``pair_cts_01`` to ``pair_cts_03`` of ``runs.csv``. Slack is read at the
slow corner on placement wire estimates, after the SDC was read again with
the tree built, so that the port budgets count from the registers' mean
arrival.

Unit gates and tree
-------------------

The 13 unit gates (``rmh_clock_gate``) are the only loads of ``clk_core``.
Before the tree is built they are moved into two columns beside the clock
pin and legalized. In the first run the tree builder moved them back towards
their registers, so that ``u_a_egress.u_unit_gate`` ended at (333.6, 533.0) um,
over 1 mm from the pin. The gates are now held in place (FIRM), and the
farthest is 35.7 um from the pin. The tree builder then reported:

=============================== ==========================
Sinks                           2,822
Tree buffers                    479
Depth                           6 to 8 levels
Latency from the pin            0.984 to 1.035 ns
Skew                            51 ps
Largest slew at a register      83 ps
Tree wire                       61.9 mm
=============================== ==========================

Every leaf drives 8 sinks at most, which is the library's fanout limit.

SRAM clock advance
------------------

With the gates at the pin, the tree reaches every register about 1.0 ns after
the pin, and a repeated wire from a gate reaches the far SRAMs at the west
end at about 1.38 ns. No point on a unit's own tree is therefore 1.0 ns
ahead of its registers. The SRAM clock pins are taken off the tree while it
is built, and the advance is built afterwards, ahead of timing repair:

* each SRAM gets its own chain of ``sg13g2_buf_8`` repeaters from its gate,
  one every 250 um, ending just outside its halo in front of the clock pins
* the chains of the nearer SRAMs are padded with more buffers until all four
  SRAMs are clocked within 0.06 ns of each other
* every gate's registers get a delay stage (one ``sg13g2_dlygate4sd3_1``
  while more than 0.75 ns is missing, then ``sg13g2_buf_8``) until their
  mean arrival is ``SRAM_CLOCK_ADVANCE`` (1.0 ns) after the SRAMs

The advance is read against the mean arrival of the registers that feed
each SRAM's address, data and enable pins:

============================ ============== ============== ==============
SRAM                         Advance, slow  Advance, fast  Registers, slow
============================ ============== ============== ==============
``u_a_egress.u_sram``        1.143 ns       0.523 ns       2.473 ns
``u_a_ingress.u_sram``       1.076 ns       0.488 ns       2.433 ns
``u_b_egress.u_sram``        1.140 ns       0.507 ns       2.445 ns
``u_b_ingress.u_sram``       1.115 ns       0.522 ns       2.434 ns
============================ ============== ============== ==============

The built layout holds 23 SRAM clock buffers and 96 delay cells (13 delay
gates and 83 buffers). Hold repair put no cell in front of any SRAM input.

Clock gate enables
------------------

In ``pair_cts_02`` the delay stage stood behind every gate. The gates were
then clocked 1.9 ns before their registers, and the broadcast valid input,
whose 6.2 ns budget counts from the registers' mean arrival, missed the
enable of the egress input gates::

    u_b_egress.u_input_gate.u_cell/GATE (sg13g2_slgcp_1)    8.431    8.765   -0.334 (VIOLATED)
    u_a_egress.u_input_gate.u_cell/GATE (sg13g2_slgcp_1)    8.431    8.765   -0.334 (VIOLATED)

Only the four gates that clock an SRAM need an early clock. The other nine
now get their delay stage in front of the gate, so that their enables are
timed against a clock as late as their registers'. In ``pair_cts_03`` the
same endpoint has +0.626 ns and the worst setup slack is +0.507 ns, on the
credit output ``cr_b``. Hold repair at a margin of 0.1 ns added 306 cells,
most of them on scan data inputs.

================ ============= ============ ============ ==============
Run              Gates         Delay stage  WNS (ns)     Hold (ns)
================ ============= ============ ============ ==============
``pair_cts_01``  moved back    behind       +0.022       +0.100
``pair_cts_02``  at the pin    behind       -0.334       +0.100
``pair_cts_03``  at the pin    split        +0.507       +0.100
================ ============= ============ ============ ==============

Advance check
-------------

The flow stops when an SRAM is clocked less than the specification's least
advance (0.73 ns at the slow corner) ahead of its feeding registers. The
clock tree stage was run again with too small an advance, in a copy of the
work folder with the placed results::

    make cts-pair PAIR_WORK=$PWD/build/rmh_port_pair/bad_advance PAIR_FLOW_ARGS="SRAM_CLOCK_ADVANCE=0.4"

It stopped as it should (row ``pair_bad_advance``)::

    u_a_ingress.u_sram.u_macro         2    0.382    0.188     1.800     0.799
    post_cts.tcl: 4 SRAMs are clocked less than 0.73 ns ahead of their registers

Not checked
-----------

The fast-corner advance is reported but held to no bound. The delay stages
cost 96 cells on the clock, and finer delay cells could replace most of the
buffers.

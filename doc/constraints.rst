Constraints
===========

Each level has one SDC for each mode, and all four read a common file for the
derates, port drivers and loads. Periods, uncertainties, derates and the
boundary budgets are those of the Dochart-RMH specification (Modes and
constraints, Boundary budgets), and the SDCs type them in as given. This note
covers what the specification leaves to the constraints: the port groups it
does not list, the exceptions and their reasons, and how the flow reads the
files.

======================== ============== ======= ==========================================
File in ``constraints/``  Level          Mode    Case analysis
======================== ============== ======= ==========================================
rmh_port_pair_func.sdc   rmh_port_pair  func    ``scan_en`` = 0
rmh_port_pair_shift.sdc  rmh_port_pair  shift   ``scan_en`` = 1
rmh_top_func.sdc         rmh_top        func    ``scan_en`` = 0, ``test_mode`` = 0
rmh_top_shift.sdc        rmh_top        shift   ``scan_en`` = 1, ``test_mode`` = 1
rmh_environment.sdc      both           both    none
======================== ============== ======= ==========================================

The sign-off configurations in ``signoff/`` name the two modes of each level,
and the design descriptions name the func file as the flow's SDC.

Port delays
-----------

Every port delay counts from the mean clock arrival at the registers, through
``at_mean_arrival`` from the sign-off command's ``sdc.tcl``. Before the clock
tree this gives the plain clock. The flow sources the SDC a second time between
clock tree synthesis and timing repair, with ``::clock_tree_built`` set to 1,
and the delays then take a reference pin near the mean. The same files serve
both passes, and they set the clocks propagated only in the second.

The specification gives the partition's functional budgets for the PCS,
``hd_``, ``cr_``, ``ev_``, ``bc_``, ``cfg_``, ``gnt_`` and ``rst_core_n``
ports. The constraints add these:

======================== ===== ========= ========= =================================================
Ports                    Dir   Max (ns)  Min (ns)  Reason
======================== ===== ========= ========= =================================================
Partition ``scan_in``,   both  5.0       0.0       The top's 40% of 8.47 ns at its own pins, plus
``scan_out`` (func)                                about 1.6 ns of wire between the south edge and
                                                   a partition
Partition ``scan_en``    in    4.2       0.1       Drives every scan flop like the reset, so it gets
(func)                                             the reset's share
Partition, every port    both  16.0      0.0       40% of the shift period, as at the top
(shift)
Top ``scan_en``,         in    3.39      0.0       40% of ``clk_core`` alone. Their paths into
``test_mode``                                      ``clk_fabric`` fall under the crossing bound
Top ``scan_in[34]``,     both  8.0       0.0       40% of ``clk_fabric``, since chain 34 is the
``scan_out[34]``                                   top's ``clk_fabric`` chain
======================== ===== ========= ========= =================================================

The reset pins have no input delay. They are asynchronous, and their bound is
given below. Every other top port follows the limits file of the top (PCS
3.4 ns, AHB-Lite 11 ns on ``clk_fabric``, 40% of the period elsewhere).

We checked the budgets against a first synthesis with ideal clocks and no
wires. The partition used 0.4 to 0.5 ns of its 2.02 ns share on ``hd_``,
``cr_`` and ``ev_``, under 0.1 ns on ``bc_`` and ``cfg_``, 2.0 ns of 4.02 ns
from ``gnt_x`` and 2.7 ns of 4.62 ns from ``x_tx_ready``. The top's decision
path took 3.4 ns of logic from the ``hd_`` register to the sequencer, which
leaves about 2.5 ns of the top's 6.2 ns for the wire from the partition pins
to the die centre. After the first placement of the partition, with estimated wires
and an ideal clock, every port path of the partition kept at least 0.8 ns of
slack (``ev_`` and ``cr_`` were the closest, 1.2 ns of their 2.02 ns).

Exceptions
----------

There are no clock groups, no full false paths and no multicycle paths in the
sign-off modes.

============================================= ========== ===========================================================
Exception                                     Files      Reason
============================================= ========== ===========================================================
``set_max_delay 8.47 -ignore_clock_latency``  top, both  Request and acknowledge pass two-flop synchronizers, and
between ``clk_core`` and ``clk_fabric``,                 each holding register is stable for two periods of the
both ways, with ``set_false_path -hold``                 capturing clock before it is taken. One core period of
                                                         delay keeps the data settled ahead of the synchronized
                                                         request that reads it.
``set_max_delay 8.47 -ignore_clock_latency``  top, both  The core reset is asserted and released asynchronously
from ``rst_core_n`` (func) and from both      and passes a synchronizer. In shift mode the bypass takes
resets (shift), with a hold false path                   both resets to every flop, and the same bound covers
                                                         that path. In func the fabric reset is timed as a
                                                         ``clk_fabric`` input instead.
``set_case_analysis`` on ``scan_en`` and      all        Holds the mode. Functional mode keeps shift off and the
``test_mode``                                            synchronizers in the reset path. Shift mode selects every
                                                         scan input, opens every clock gate and bypasses the
                                                         synchronizers.
============================================= ========== ===========================================================

The crossing entries in ``signoff/rmh_top.toml`` match this scheme. The request
and acknowledge registers and the synchronized core reset are listed as
synchronizers, the two holding registers as qualified, the reset pins as reset
chains in func, and the reset pins in shift as "other", since the bypass takes
them straight to the flops there.

Test pins in the flow
---------------------

The layout flow exports ``FREE_TEST_PINS``. The func SDCs then leave
``scan_en`` free, so that one set of constraints times the functional paths,
the shift paths through the scan inputs and the open clock gates, and hold
repair covers all of them. ``test_mode`` stays at 0 in the flow as in
sign-off, because the reset bypass is static in every mode. The sign-off
modes never set the variable. No multicycle path is used.

The shift SDCs hold ``scan_en`` at 1. With ``scan_en`` free in shift,
its paths from a ``clk_core`` input delay of 16 ns into the ``clk_fabric``
flops would fall under the 8.47 ns crossing bound and fail. Its change is
timed in the flow, at the functional period, as described above.

What was run
------------

We synthesized each level from the RTL with the slow-corner Liberty of the
cells and the SRAM, the top with the partition as a black box, and read every
SDC in OpenSTA with ``check_setup -verbose`` and ``report_checks``. The
sign-off command's early run then passed ``lock``, ``sdc``, ``constrained``
and ``exceptions`` at both levels, in both modes and at all three corners.
At the top it read the partition's first timing views. The early run also
passed on the flow's placed databases of both levels, with the scan chains
stitched. We ran the ``crossings`` and ``structure`` checks alone on a flat
synthesized netlist of the whole design and on the placed top. Every crossing
between the clocks matched its listed scheme. ``rst_fabric_n`` is the AHB-Lite
bus reset, which is released on a ``clk_fabric`` edge, so it has an input
delay of that clock and its release is timed as recovery. It feeds the
fabric's reset synchronizer and, directly, the slave's ready and take-history
registers, so that ``ahb_hreadyout`` is high throughout a fabric reset.
With the ``hd_`` budget loosened below the partition's
limit, the early run failed ``sdc`` as it should.

We also built a trial clock tree on the placed partition and read the func SDC
a second time with ``::clock_tree_built`` set. It read without a warning, the
port delays took a reference pin at the mean latency (about 1.9 ns), and the
``hd_`` outputs kept 1.1 ns of setup slack with estimated wires.

A whole sign-off run of the first routed partition then read both SDCs after
extraction, with the clock tree built. It passed ``sdc``, ``constrained``,
``exceptions``, ``slack`` and ``clocks`` (clock latency 2.40 ns, skew 0.09 ns,
port registers within 0.06 ns of the mean).

===== ======= ================ ===============
Mode  Corner  Setup slack (ns) Hold slack (ns)
===== ======= ================ ===============
func  slow    0.627            0.211
func  typical 1.154            0.161
func  fast    1.455            0.099
shift slow    20.194           0.156
shift typical 21.567           0.089
shift fast    22.349           0.042
===== ======= ================ ===============

The top has not been timed by sign-off, since it has no clock tree yet. The
functional ``scan_in`` and ``scan_out`` budgets of the partition rest on an
estimate of the top's wire, which flat timing of the routed levels must
confirm.

Reset from a random start, and the sequencer's gate held open
==============================================================

The review of release 1.0 left one point open from ``top_gating_02``: with
tests/faults/sequencer_gate_held_open.patch applied, the sign-off mutants
check's run with no mutant on failed ``+test=reset_core +seed=8
+verilator+rand+reset+2 +verilator+seed+8`` of ``rmh_tb`` on the RTL as Yosys
reads it. A gate held open changes no function, so we looked for what
depends on it.

Nothing does. The released RTL fails this run the same way from other random
starts, with the gate held open or not. The patch changes Yosys's netlist, so
the same seed gives the flops another random start, and seed 8 happens to
give a failing one. The fault is in the partition's clock gates. The top's
seven gates open while their domain's synchronized reset is low (design
review G8), but the partition's eight unit gates do not. When a start leaves
the core reset synchronizer's output at 0, the synchronized reset never falls
in simulation, and the registers behind a closed unit gate keep their random
start through the whole reset. Silicon resets without a clock, so only
simulations fail. The fix is an RTL patch for release 1.1, and release 1.0
stays as released.

Every Verilator run below is the main bench built as ``make bench`` builds it,
or the mutants check's own build of the bench on Yosys's reading
(``mutants/bench0/obj/bench``, repeated from its ``.cmd`` file). Four-state
runs are the simulator's, as ``make sim-four-state`` runs them, with a
two-state random start N (the option is in tools/).

Reproduction
------------

``reset_core`` with ``+seed=8`` and ``+verilator+rand+reset+2``, the random
start seed swept. 1.0 is rtl/ as released, held is 1.0 with the patch, and
1.1 is rtl/ with saturating_counters.patch and the fix.

========================================= ========== ========== ==========
Build, starts                             1.0        1.0 held   1.1
========================================= ========== ========== ==========
Verilator, ``+verilator+seed+`` 1 to 300  15 fail    15 fail    0 fail
Yosys's reading, 1 to 100                 8 fail     9 fail     0 fail
Four-state simulator, two-state 1 to 60   3 fail     3 fail     0 fail
Four-state simulator, from X              pass       pass       pass
========================================= ========== ========== ==========

In Verilator on the RTL as written the same 15 starts fail with the gate held
open and without it (6, 36, 46, 53, 68, 167, 191, 195, 236, 238, 248, 256,
270, 277 and 290), and start 8 passes on both. In the four-state simulator
starts 33, 38 and 56 fail on both. On Yosys's reading start 8 fails only
with the patch (8, 12, 15, 18, 25, 26, 37, 41 and 50), and without it starts
11, 29, 30, 37, 48, 54, 72 and 87 fail. The other random-start runs of the
released RTL fail as often: ``reset_fabric +seed=9`` from 5 of 100 Verilator
starts, ``reset_both +seed=10`` from 5 of 100 and ``directed +seed=12`` from 2
of 40. On 1.1 none of them fails.

The mutants check itself, ``signoff run signoff/rmh_top.toml --only mutants
-j 3`` on a copy:

======================== =====================================================
Copy                     Run with no mutant on
======================== =====================================================
1.0                      all 12 runs and both idle bench runs pass
1.0 held                 ``reset_core`` seed 8: BENCH FAIL, 27 errors, the
                         first ``ERROR 834.295 ns: tx5 packet of 2 words with
                         length field 7``. ``directed`` fails too (97 errors,
                         tx6 from 902.055 ns)
1.0, saturating only     ``reset_fabric`` seed 9: BENCH FAIL, 39 errors, the
                         first ``ERROR 1020.635 ns: tx0 sent sequence
                         145424039 after -1 while enabled throughout``
1.1 held                 all 12 runs pass. The idle bench fails, ``seed=1``:
                         ``u_sequencer.u_unit_gate ... passed 3000 edges in
                         3000 idle core cycles``
1.1                      PASS
======================== =====================================================

Release 1.1 with saturating_counters.patch alone therefore fails its mutants
check before any mutant is drawn. The fix is needed there too.

Cause
-----

Traced in the four-state simulator, start 38 (rx0) and start 33 (tx2), the
first wrong value relative to the reset:

- At time 0 the start has ``u_core_reset.stage1`` = 1 and ``stage2`` = 0, so
  ``rst_core_sync_n`` is 0 from the start. ``rst_core_n`` falls at 1.000 ns
  and clears ``stage1``, but ``stage2`` is already 0. The synchronized reset
  has no falling edge, so every ``negedge rst_n`` process below it stays
  quiet until its own clock edge.
- ``u_pair0.u_a_checker`` starts with ``rx_ready`` = 1 and everything else
  that enables its unit gate at 0. The gate stays closed through the reset,
  ``rx_ready`` is never cleared, and the PCS model reports ``rx0_ready high
  while rst_pcs_n is low`` at 12.705 ns, on the first edge after the checks
  arm, and on every edge up to the release.
- ``u_pair1.u_a_framer`` starts with ``in_packet`` = 1 and ``words_left`` =
  15, its gate closed. Beside it ``u_pair1.u_a_egress`` starts with unequal
  pointers, so its gate is open and it is cleared at 4.235 ns, the first core
  edge. The framer is never cleared. After the release (114.345 ns) it takes
  the first header, at 817 ns, for a word inside a packet, and
  ``tx2 packet of 16 words with length field 3`` follows at 952.875 ns.

The seed 8 failure on Yosys's reading (tx5, from the first packet) has the
same form. Yosys renames the flattened registers, so we could not trace that
build by name, and Verilator stops with an internal error when it builds the
bench with tracing.

The bench asserts the reset pin by an edge, after time 0, and what is random
is the design's own synchronizer flop, which the bench cannot reach. Only
``test_mode`` could pass the pin's edge to the flops, and it is tied low in
functional use. Any two-state simulation of the RTL or of a netlist can meet
the same start, an integrator's included.

Fix
---

eco/release_1_1/partition_gates_open_in_reset.patch (``patch -p1`` at the
root, after saturating_counters.patch) adds ``| ~rst_n`` to the unit gate
enables of the ingress checker, the ingress queue, the egress queue and the
framer, eight gates in each partition. The two input gates of each port
clock only registers without reset and stay as they are. This is G8's rule,
carried into the partition: the gates open while the synchronized reset is
low, so the reset branch runs on the clock's edges in any simulation.

In silicon a gate now passes edges during a core reset, and nothing else
changes. The new term comes from the partition's ``rst_core_n`` pin, which
has the same 4.2 ns input delay as ``scan_en``, and ``scan_en`` already
reaches every gate's ``SCE`` pin. The new term adds one OR level in front of
``GATE``, and the partition's layout for 1.1 must show its clock-gating
check.

After
-----

``make bench`` on 1.0 and on 1.1 (Verilator):

============================ ============ ============
Figure                       1.0          1.1
============================ ============ ============
Runs                         12 of 12     12 of 12
``tx_cycles_per_packet``     20.00        20.00
``idle_start_ns``            2342.0       2342.0
``idle_end_ns``              27752.0      27752.0
``wake_transit_cycles``      12 (x 11)    12 (x 11)
============================ ============ ============

The same twelve runs also pass on 1.0 and on 1.1 with the gate held open.

Sign-off's mutants check on copies of 1.0 and 1.1, and its coverage check
on 1.1 (1.0's coverage is the release run's), both levels:

========================== ========================= =========================
Check                      1.0                       1.1
========================== ========================= =========================
Top, mutants all           27 of 30                  27 of 30
Top, mutants control       20 of 20 (19 by the       20 of 20 (18 by the
                           main bench)               main bench)
Partition, mutants all     27 of 30                  27 of 30
Partition, mutants control 19 of 20                  20 of 20
Top, lines and branches    100%, 99.2%               100%, 99.2%
Partition                  100%, 100%                100%, 100%
========================== ========================= =========================

The bars are 26 of 30 and 14 of 20. The changed enable text redraws the top's
control mutant 94, which is now the ingress queue's gate held open
(``rtl/rmh_ingress_queue.sv:193``). Like mutant 92, only the idle bench
catches it, so 18 of 20 binds at a release of 1.1. The partition's control
survivor 109 of 1.0 (its ingress gate held open) is no longer drawn.

Idle gate bench and the planted fault
-------------------------------------

tb/gate_idle.mk gives ``make gate-idle``. It builds ``rmh_gate_idle_tb`` on the
RTL as written, runs every plusargs entry that signoff/rmh_top.toml gives the
extra bench (``+seed=1``, ``+seed=2``), and ends a failed run with the fixed
line ``GATE IDLE FAIL``. It exits 0 on 1.0 and on 1.1 (gate starts 15, 15,
15, 19 and 15, every window 0, as in ``top_gating_02``). With the patch it
fails on both with ``u_sequencer.u_unit_gate ... passed 3000 edges in 3000
idle core cycles`` (start 295 and 301 edges). The build takes 10 s.

The fault can now be planted as an own test:

.. code-block:: toml

   [[fault]]
   patch = "tests/faults/sequencer_gate_held_open.patch"
   command = "make gate-idle"
   says = "GATE IDLE FAIL"

In a copy whose Makefile includes tb/gate_idle.mk and whose configuration
holds only this fault, ``signoff run signoff/rmh_top.toml --only faults``
gave ``PASS faults 1 of 1 items passed, 18 s``. A first version echoed the
fixed text in the build's failure message, and sign-off refused it, because
the command printed the text without the fault too. ``fails = "mutants"`` is
still not sound: on 1.1 the patch makes the mutants check's run with no
mutant on fail, which is an error and not a failed item.

Since then
----------

The 1.1 top's configuration plants the fault with ``build = "make
source-1-1"`` and ``command = "make gate-idle-1-1"``, which runs the bench on
the 1.1 copy, and its whole sign-off (``top_1_1_signoff_01``) caught it
beside the thirteen other faults. The 1.1 partition carries the fix in its
layout (runs/rmh_top_1_1_01.rst, ``pair_1_1_signoff_01``): its gating checks
pass with +0.41 ns of setup at the slow corner, and ``gatesim`` passes.

Not run
-------

- A trace of the seed 8 run on Yosys's reading (see Cause).

Dochart-RMH design review
=========================

The plan of Dochart-RMH was reviewed before design work, against the
requirements and the plan alone. Every finding below is a concrete case worked
through the plan that fails, with the fix now in the specification or the
reason for leaving it. No requirement was eased. Runs named in the last
column are bench runs (``+test=NAME``) or the project's own scripts, named by
what they measure. A fault named there is a patch in tests/faults that takes
out the fix; the runs listed with it were seen to fail on it, and the top's
sign-off configuration plants each of them again.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - After an idle spell the ingress unit's gate is still closed when the
       first header arrives, so the header is never registered. The checker
       takes the address as the header and drops a good packet as a length
       or CRC error. The first broadcast header after idle is lost the same
       way in every partition. The framers lose packet alignment, the credits
       taken for the packet never come back, and the sequencer finally stops.
     - serious
     - Boundary input registers run freely, or sit behind a gate enabled by
       their own valid pin, and every unit gate is enabled from them.
     - ``idle_spells`` and ``idle``. With the input register behind the
       closed gate (fault ``ingress_input_behind_gate``) all twelve runs fail
   * - O2
     - With ``tx_ready`` only registered, the framer sees a one-cycle ready
       drop an edge late. It overwrites the word that was not taken and sends
       the next one twice, so the far node drops the packet on CRC and its
       memory diverges. A registered ``rx_ready`` lags the same way.
     - serious
     - ``tx_ready`` and ``gnt_`` pass one level of select logic before a
       register, the framer holds its word while ready is low, and
       ``rx_ready`` is registered behind a two-word skid buffer.
     - ``backpressure``. With the framer ignoring ready (fault
       ``framer_ready_ignored``) ``backpressure``, ``congestion``,
       ``idle_spells`` and ``directed`` fail
   * - O3
     - The stamp latency was counted to the header write at T3. The sequence
       word is written at T4, so two repeater stages would give 6 cycles.
       The counter also advanced before the stamp, so the first packet after
       reset carried 1.
     - minor
     - The latency counts to the sequence word's write (4 cycles, at most one
       repeater stage), and the stamp is the value before the increment.
     - Latency script. Reference model in every bench run (numbering from 0
       after a core reset, no gap)
   * - L1
     - After a fabric reset with enables resetting to 0, every write is
       stamped and counted but reaches no egress queue. With enables
       resetting to 1, a port that software had disabled for a dead link
       fills and stalls all eight nodes within about 4 us. After a core reset
       alone, the first decision (about 9 cycles after release) races the
       first configuration transfer.
     - serious
     - The live configuration is held in the core. A core reset disables
       every port and blocks decisions until the first transfer after it has
       landed. A fabric reset alone leaves the core as it is and reloads the
       fabric copy from the core. No decision is made while no port is
       enabled.
     - ``reset_core``, ``reset_fabric``, ``reset_both``, ``directed``. With the
       reload dropped (fault ``fabric_copy_reload_dropped``) ``reset_fabric``
       fails
   * - L2
     - A second AHB write to ENABLE with no wait state can change a bit while
       the core captures it, so a metastable enable reaches the one-cycle
       decision. A core reset in the cycle in which the fabric captures a
       statistic clears the holding register under it, and a mix of old and
       new bits is returned with OKAY.
     - serious
     - Each direction has a holding register without reset, loaded only while
       its handshake is idle. The receiver captures only on a synchronized
       request, and every AHB access to a core-side register stalls the bus
       until its transfer has completed.
     - ``ahb`` (back-to-back writes), ``reset_core``, ``reset_fabric`` and
       ``reset_both`` (a reset in each cycle of a transfer), sign-off
       crossing check. With a write answered before its transfer (fault
       ``write_answered_at_launch``) ``reset_core`` and ``directed`` fail
   * - L3
     - The pause threshold counted words while the queue fills by
       descriptors. Sixteen one-word packets fill the descriptor FIFO with 16
       words stored, so a word threshold above 17 never raises
       ``rxN_pause`` before ``rxN_ready`` falls.
     - serious
     - Pause is raised on a word threshold or a descriptor threshold, both
       set per port.
     - ``thresholds``. With pause from the word threshold alone (fault
       ``pause_words_only``) ``thresholds`` and ``directed`` fail
   * - L4
     - An AHB access whose address phase ends in the first fabric cycle after
       reset meets slave flops that are still in reset, so it cannot be
       given an ERROR response.
     - minor
     - The specification states the release edge and the outcome on each
       side of it. R3 below later replaced the outcome for transfers before
       that edge.
     - ``reset_fabric``, ``directed``
   * - L5
     - Six scan chains per partition are full at ``DESC_DEPTH`` 32 (about
       5,800 to 5,970 flops against 6,000 places), and chains stitched by
       placement are never equal.
     - minor
     - Eight chains per partition, ``scan_in[34:0]`` at the top.
     - Chain-length check, scan shift simulation
   * - B1
     - Two SRAMs lie end to end in each partition, so the die is about
       2,960 um wide whatever the cell area. If the first netlist needs 42 to
       46% of the planned band, resizing to 52% gives a die 1,830 to 1,920 um
       high, which is 1.54 to 1.62:1.
     - serious
     - The die height is at least the width over 1.5, and height that the
       partitions do not take goes to the top's south band.
     - Floorplan check (aspect, utilization, channels)
   * - B2
     - Idle power came to 18 to 21% of full load (estimate). About 1,300
       flops of control state sat on free-running branches, about 58 pJ a
       cycle at idle against 270 to 330 pJ at full load.
     - serious
     - Each unit gate also covers the unit's control state. Only boundary
       inputs, gate enables, pause registers and synchronizers run freely
       (672 flops in the present estimate, 986 at most for 14%).
     - Idle-power script on the routed netlists of the whole design, with
       an idle and a full-load window in one simulation
   * - B3
     - The top's core registers had no latency target. Partition leaves sit
       about 2.3 ns (slow corner) after the split and the top's registers at
       the split, which costs 600 to 900 hold cells in the centre column and
       misses reset removal.
     - minor
     - A fifth branch for the top's registers, balanced to the partition
       leaf latency from the partition's timing view.
     - Flat timing script, sign-off hold at the fast corner
   * - B4
     - The SRAM clock advance was derived from address hold. Data-in hold is
       about 1.0 ns at the slow corner, so a 0.4 ns advance left every data
       and address pin about 0.5 ns short.
     - minor
     - An advance of 1.0 ns derived from data-in hold, which still leaves
       1.8 ns of setup slack on the read path.
     - Sign-off hold at both corners, hold cells at the SRAM pins in the run
       record
   * - B5
     - Of the banned cells only the two-input AND-OR-invert has a drive-2
       variant, so the ECO cannot simply upsize most banned instances inside
       a frozen placement.
     - minor
     - Banning the cells from the first synthesis was not taken, because the
       kit update is to be applied to the closed design by ECO. The 52% start
       leaves room to rebuild them from allowed cells, and the ECO script is
       tried on a placed database early to measure the cost.
     - ECO preview on the placed partition (3,308 banned instances rebuilt,
       +14% cell area, proved equal to the RTL); the ECO run on the routed
       databases and its sign-off are still to come

Cases found in the plan
-----------------------

Four further cases were found by a second reading of the plan, after the
review above. Each was built into the design with its fix and has a directed
check in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 10 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A core reset in the middle of a ``tx`` packet cuts it. The far node
       joins the cut packet to the first packet after reset and drops both on
       CRC, so it loses the first packet after the reset.
     - serious
     - Output ``rst_pcs_n``, the synchronized core reset. While it is low the
       PCS discards any unfinished transmit packet and restarts its receive
       side at a header.
     - ``directed``
     - built with the fix, ``directed`` passes
   * - R2
     - After a fabric reset the fabric reloads its copy from the core. A
       configuration write that lands before the reload is complete is then
       overwritten by the older value.
     - serious
     - Accesses to core-side registers stall until the reload has completed
       or been abandoned.
     - ``directed``
     - built with the fix, ``directed`` passes
   * - R3
     - An AHB write whose address phase ends while the slave is still held by
       its synchronized reset is answered OKAY and lost.
     - serious
     - The address phase is captured by registers outside the slave's
       synchronized reset and held with ``hreadyout`` low until the slave
       leaves reset, which then carries the transfer out.
     - ``directed``
     - built with the fix; the bench then found ``hreadyout`` unknown early in a fabric reset, fixed; ``directed`` and ``reset_fabric`` pass
   * - R4
     - A threshold change while an ingress queue is idle does not reach
       ``rxN_pause``, because the queue's clock gate stays closed. Pause stays
       high and the PCS holds off for good.
     - serious
     - The pause register is on a free-running clock.
     - ``directed``
     - built with the fix, ``directed`` passes

Clock gating of the top
-----------------------

The top's own registers first ran on one gate held open, so the top's cells
idled at 57.0% of full load (``top_route_03``). Each case that can meet a
closed gate was worked through the change that puts each unit behind its own
gate while it was written (G1 to G10). A second review, with only the
requirements, the specification and the change as input and no part in the
change, then worked the same cases and more through the RTL, and ran the
bench and a random differential simulation of the gated sequencer against a
copy with every gate held open (12 seeds, up to 400,000 cycles each, no
mismatch). It found no serious fault and the three minor ones G11 to G13.
Each fix below is in the RTL or the documents, and the faults named take a
fix out again.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the sequencer's gate held only by ``busy`` and ``bc_valid``, the
       first head after reset or after an idle spell meets a closed gate.
       No decision is ever made and every ingress queue fills.
     - serious
     - The gate wakes on any ``hd_x_valid`` with its port enabled.
     - Every run. Fault ``sequencer_wake_missing``
   * - G2
     - A head waits on a disabled port while the top idles, and ENABLE is
       then written. With the wake term formed from the enables held at the
       last decision (``bc_wen``), the gate never opens and the packet waits
       until another port sends.
     - serious
     - The wake term uses the live port enables.
     - ``idle_spells`` (enable write with a head waiting). Fault
       ``sequencer_wake_stale_enable``, which already fails every run at the
       first decision after reset, when the held enables are still 0
   * - G3
     - A gate that closes with ``busy`` leaves ``bc_valid`` high after the
       last word of a packet, so every egress queue writes that word again
       on every edge and the framers lose packet alignment.
     - serious
     - The gate stays open while ``bc_valid`` is high. The design checks
       that it closes only with ``gnt`` and ``decided`` low and the
       incremented sequence number settled.
     - Every run, assertion ``unit_quiet``. Fault ``broadcast_end_ungated``
   * - G4
     - Credits return long after their packet's broadcast when a sink holds
       ``tx_ready`` low. With the credit counters clocked only after a
       decision, those returns are lost, the counters run down and the room
       check finally stops the sequencer.
     - serious
     - The ``cr_x`` pulses are registered on the free branch, and a
       registered pulse opens the credit gate. The design checks that every
       room flag matches its counter.
     - Fault ``credit_return_missed``: the loaded runs stop and the watchdog
       ends them (``workload``, ``backpressure``, ``congestion`` and seven
       more). ``idle`` and ``idle_spells`` send too few packets to run the
       counters down and pass with it. Assertion ``room_exact``
   * - G5
     - With the request's edge register and the acknowledge on the capture
       clock, the acknowledge is set on the capture edge and never clocked
       low again. The fabric waits for it to fall, so the second
       configuration transfer never starts and the bus stalls.
     - serious
     - The request synchronizer, its edge register and the acknowledge run
       on the free branch, and only the captured registers are gated.
     - Every run (start-up writes ENABLE). Fault ``config_edge_behind_gate``
   * - G6
     - With the fabric's transfer gate opened only at a launch, the copy
       never takes the core's reply. A write to one THRESH register then
       sends the stale copy of ENABLE and the other thresholds to the core.
     - serious
     - The transfer gate also opens on the completion of a transfer.
     - ``thresholds``, ``ahb``, ``directed``, ``idle_spells``,
       ``reset_core``, ``reset_fabric``. Fault
       ``fabric_copy_gate_misses_acknowledge``
   * - G7
     - A counter event or a statistics read while the top idles. An event
       register behind the counters' gate would miss the first pulse after
       idle.
     - minor
     - The event and stall registers stay on the free branch, and the
       counters hold their values while gated.
     - ``idle_spells`` (bad packets and reads after an idle spell),
       ``bad_packets``
   * - G8
     - A simulation that starts in reset, with no falling reset edge, leaves
       the registers behind a closed gate unknown until their first enable.
     - minor
     - Every gate also opens while its domain's synchronized reset is low.
       Silicon needs no clock to reset.
     - ``reset_core``, ``reset_fabric``, ``reset_both`` and ``directed``
       (random start state), ``idle_spells`` (each reset alone while idle)
   * - G9
     - ``scan_en`` must open every gate, or the flops behind a closed gate
       do not shift.
     - minor
     - Every gate is an ``rmh_clock_gate`` with ``scan_en`` on its test
       enable.
     - The scan shift check on the routed netlists, which shifts all 35
       chains through with every gate's functional enable unknown.
       ``idle_spells`` runs a scan episode while idle and then both resets.
       It first checked that ``scan_en`` alone changes nothing, which holds
       in RTL but not in a netlist, where the chains shift. The sign-off's
       netlist simulation failed on it (``top_signoff_06``)
   * - G10
     - The sequencer's wake term is combinational from the partition pins,
       into a gate whose clock arrives about 1.3 ns before its registers'.
     - minor
     - The term stays combinational, because a registered one would delay
       the first decision after idle by a cycle. Its clock-gating check is
       timed with the rest (G11).
     - The clock-gating check on the routed top, 3.33 ns of slack at the
       slow corner (``top_route_08``), and the sign-off's slack check
   * - G11
     - The specification understated the sequencer's wake path. It left the
       gate cell's own delay out of the early clock, called an OR of eleven
       inputs behind eight ANDs one AND-OR level, and said every other
       enable passes one level at most, where the counters' gate takes an
       OR of 34 registers. The budget still holds.
     - minor
     - The specification gives the path and the budget in numbers, and the
       layout reports the check.
     - Clock-gating checks on the routed top, 2.40 to 3.78 ns of slack on
       the core clock (``top_route_08``)
   * - G12
     - The mutant that holds the sequencer gate's reset term at 1 keeps the
       gate open for good. No port shows it, so the bench cannot catch it,
       and it survives as the 20th control mutant.
     - minor
     - None in the design. A bench that counts the gated clocks' edges in an
       idle spell is the better test.
     - Extra bench ``rmh_gate_idle_tb``, which counts each gate's edges in
       3,000 idle core cycles (``top_gating_02``). Control mutants 20 of 20
   * - G13
     - On ``clk_fabric`` the 82 free-running flops sat on the clock directly
       and 280 behind ``u_transfer_gate``, so the two branches differed by a
       gate cell. The sign-off then found the fabric clock's root driving 12
       loads (eight allowed) and the AHB-Lite port registers spread by
       0.68 ns (0.6 ns allowed) in ``top_signoff_06``.
     - minor
     - The free flops hang below ``u_fabric_free_gate``, held open, as on the
       core clock.
     - Sign-off ``electrical`` and ``clocks`` on the next routed top

Review of release 1.0
---------------------

The review of release 1.0 found four cases. The RTL fix is a patch for
release 1.1 in eco/release_1_1, and release 1.0's RTL stays as released. The
other fixes are in the flow and serve both releases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A simulation whose random start leaves the core reset synchronizer's
       output at 0 sees no falling edge of the synchronized reset when
       ``rst_core_n`` falls. The partition's registers behind a closed unit
       gate then get neither a reset edge nor a clock edge, and keep their
       start through the whole reset: ``rxN_ready`` stays high in reset, or a
       framer takes the first header after reset for a word inside a packet.
       G8 opened only the top's gates during reset. The mutants check met
       such a start with the sequencer's gate held open (``reset_core``, seed
       8), but the gate is not the cause: the released RTL fails the same way
       from 15 of 300 random starts of that run, with or without it. Silicon
       resets without a clock
     - minor
     - Release 1.1: every unit gate of the partition (checker, ingress
       queue, egress queue and framer of each port) also opens while the
       partition's synchronized core reset is low
       (``partition_gates_open_in_reset``). The input gates clock only
       registers without reset
     - ``reset_core``, ``reset_fabric``, ``reset_both`` and ``directed`` from
       random starts. On 1.1 none of 300, 100, 100 and 40 Verilator starts
       fails, nor 60 in the four-state simulator, and the mutants check's
       run with no mutant on passes with the gate held open
       (``gate_held_open_01``). The gate held open is caught by the idle
       bench as the own test ``make gate-idle-1-1``, and the 1.1 top's
       sign-off configuration plants fault ``sequencer_gate_held_open``
   * - V2
     - The hand-off SDC of each level sources the sign-off command's helper
       file, which an integrator does not have, so the delivered constraints
       do not load outside this machine
     - minor
     - Each level's delivered SDC per mode is written from its final database
       with every constraint as the timer took it, the port delays'
       references resolved to register clock pins and no ``source``
     - ``make check-handoff-sdc`` (equal worst slacks in one session, every
       mode and corner) and ``make check-handoff-cases``, which fails on a
       delivered SDC with an outside ``source`` (``handoff_sdc_01``)
   * - V3
     - Two GDS streams of one database differ, so a hand-off's GDS cannot be
       compared by checksum and the top's levels check depends on the order
       in which the partition and the top are built
     - minor
     - The stream's writing dates, its only varying bytes, are set to zero
       after every GDS step
     - Equal checksums from separate builds of one database at both levels
       (``gds_repeat_01``)
   * - V4
     - The kit-update ECO's legalization moved old cells up to 85 um
     - minor
     - Release 1.1's sessions lock every old cell and take out only the fill
       under new cells, so no old cell moves
     - Sign-off ``frozen`` with ``placement`` kept, and the own fill check
       of each level (``check-pair-1-1``, ``check-top-1-1``)

Review of release 1.1
---------------------

The review of release 1.1 found two cases. Their fixes serve release 1.2,
and the signed-off releases stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The partition's gates open in reset (V1) had no planted fault,
       although a test was known to fail without them: the released RTL
       fails ``reset_core`` from 15 of 300 Verilator random starts
       (``gate_held_open_01``). A change that closed the gates in reset again
       would have passed every sign-off check
     - minor
     - An own test runs ``reset_core`` from those 300 starts on release 1.2's
       copy, and the 1.2 top's sign-off configuration plants fault
       ``partition_gates_closed_in_reset``, which takes the fix out of the
       1.1 release patch
     - ``make check-reset-starts`` (``reset_starts_01``). Release 1.0 and the
       planted fault fail the same 15 starts, the 1.1 and 1.2 copies pass
       300 of 300
   * - W2
     - The router moved the wires of 199 old top nets whose pins did not
       change in release 1.1's ECO (and 21 in the partition). In a
       metal-only change every moved wire is a mask change
     - minor
     - Release 1.2's ECO session holds every net whose pins do not change as
       fixed special wiring, routes only the changed nets and splices their
       wiring into 1.1's DEF. A net that only gains pins keeps its wires and
       gets a branch
     - Sign-off ``frozen`` on 1.2's top: 14 nets rerouted, every one with a
       changed pin, so 0 old nets moved (``rmh_top_1_2_01``). The partition
       is unchanged in 1.2

Review of the 2.0 plan
----------------------

The derivative's plan (specification, "Derivative 2.0: compact outline")
was reviewed twice. D1 to D3 were found in the first plan, before the
layout work, against its budgets. E1 to E10 were found by a second reading,
by a reviewer who had no part in the 2.0 section, of the specification and
that section, checked against the first routed layouts of both levels
(``pair20_03``, ``top20_02``). Runs named ``pair20_NN`` and ``top20_NN`` are
recorded in runs/rmh_2_0_layout_01.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first partition outline, 1,250 x 910 um with 1.x's cell area,
       started at 53.2% (56.9% with a 40 um gap between SRAMs), before the
       updated kit's larger netlist and the spares. Back at 52% the planned
       south strip made the die 5.30 to 5.43 mm2, up to 92,000 um2 over
       the target
     - serious
     - The outline is sized from the 2.0 netlist with its spares, the
       strip's halos and pin channels. The SRAMs' backs stand 4.8 um apart,
       the strip is centred with a band on each side, and there is no south
       strip at the top
     - Floorplan figures at both levels: partition 52.0%, die 5,205,717 um2
       at 1.44:1 (``top20_04``), and the die-area goal of
       ``rmh_top_2_0``
   * - D2
     - A strip of turned SRAMs 705 um tall left logic on the inner edge
       only at one end, so one partition's top-side pins would land 790 to
       850 um from the die centre and the longest ``hd_`` wire would grow
       to 900 to 960 um
     - serious
     - The strip keeps off the inner edge (an inner column of 108.56 um),
       the top-side pins are centred on the inner edge's mid-height, and
       the top's shares were measured again with the raised capacitance
     - ``make boundary-wires`` and ``make boundary-slack``: every bus keeps
       over 1.2 ns of setup at the top, ``hd_`` +1.263 ns against +0.952 in
       1.2 (``top20_04``); flat timing at every mode and corner; stamp
       latency 4 cycles on every port
   * - D3
     - 0.25 mm2 of the top's cells in a 220 um column started at 62%, in the
       column that also carries the boundary nets of both sides
     - minor
     - The column is sized for the top's synthesized cells and spares to
       start at 52% of its rows: 191.04 um
     - Floorplan figures of the top; global route of the top with no
       overflow (``top20_03``)
   * - E1
     - The kit update's don't-use list reached the flow's repairs as one
       joined name, so placement, the tree and routing repairs mapped 36
       banned cells (a21oi_1, o21ai_1, a22oi_1, a221oi_1, dlygate4sd1_1)
       into the routed netlists. The synthesized netlists were clean
     - serious
     - The list is passed with spaces. The final stage of each level now
       runs the banned-cell check and stops on a banned instance
     - ``PASS: no banned instance`` at the end of both levels' flows
       (``pair20_04``, ``top20_03``) and in the own checks of 2.0
   * - E2
     - The specification's 1.x text counts every flop at its scan twin's
       area, but the 2.0 figure counts the synthesized plain flops. By the
       text's rule the partition starts at 60.8% and the die needs about
       5.61 mm2
     - serious (found to be a fault of the 1.x text)
     - The 1.x floorplan check has always counted the cells as synthesis
       maps them, and its 52.0% is that figure. 2.0 counts the same way, so
       the two are comparable. The 1.x text is corrected. Routed, both
       partitions fill about 68% of the free core
     - Floorplan figures of 1.x and 2.0, which read the synthesized netlist
       (``pair_place_08``, ``pair20_04``)
   * - E3
     - The SRAMs' ``VDD!`` bars lie within 47 um of the pin edge, and no
       VDD TopMetal1 strap at 1.x's pitch of 75.6 um crossed that zone on
       any of the four SRAMs, so those pins had no via stack (PSM-9101 in
       the flow's drop report, 57% of ``VDD!`` unjoined)
     - serious
     - TopMetal1 straps at half the pitch, 37.8 um, so that a VDD strap
       crosses every 47 um zone
     - No PSM-9101 in the partition's drop report, and its drop fell from
       1.22% to 0.29% (``pair20_04``); sign-off ``grid`` and ``ir`` of
       ``rmh_port_pair_2_0``
   * - E4
     - The top's own drop report read 1.07% at the slow corner, over its 1%
     - serious
     - The partitions' doubled TopMetal1 straps give the top twice the
       TopVia2 joints
     - The flow's report reads 0.90% (``top20_03``); sign-off ``ir`` of
       ``rmh_top_2_0``
   * - E5
     - 1.x's shares assume a register near each partition pin, which 2.0
       does not hold: ``cr_a`` comes from a register about 950 um from its
       pin, and each partition's clock pin is 570 um from the split rather
       than 460 um
     - minor
     - The shares stay, since each partition meets its own port budgets
       with margin and the top keeps over 1.2 ns on every bus. The top's
       tree is balanced to the 2.0 partitions' own leaf latency
     - Sign-off ``slack`` of both levels; ``make boundary-slack``
       (``top20_04``); the top's clock balance report
   * - E6
     - The top's die-edge strips still overflowed in the first global
       route beside the PCS pins, and they hold port buffer rows, so they
       are not plain channels
     - minor
     - The strips are cell strips of 10.08 um for the port buffers, and the
       floorplan figures list them apart from the plain channels. Detailed
       routing of the strips is clean
     - Top global route with no overflow and detailed route with no
       violation (``top20_03``); floorplan figures of the top
   * - E7
     - The column's global route was 121% full beside the north partitions'
       210 um span of top-side pins
     - minor
     - The top-side pins stand six tracks apart, over about 420 um
     - Global route at 115% at its fullest spot with no overflow
       (``top20_03``)
   * - E8
     - Several figures of the 2.0 section disagreed with the build: the
       core width sum without the site snapping, the bands, the column's
       share, the die area, the margins, the east pin count, the clock
       latencies and the SRAM advance
     - minor
     - The section now gives the figures of the final runs, with the
       snapping stated
     - ``pair20_04``, ``top20_03`` and the floorplan figures
   * - E9
     - The least SRAM clock advance of 0.73 ns was worked out for 1.x's
       short SRAM clock, while 2.0's chains have 4 to 9 repeaters, so the
       derates act on longer branches
     - minor
     - Left at 0.73 ns: sign-off times hold at the SRAM pins with the 5%
       derates at every corner, and the built advance is 1.06 to 1.17 ns
       at the slow corner
     - Sign-off ``slack`` (hold, fast corner) of ``rmh_port_pair_2_0``
   * - E10
     - The idle-power and banned-cell checks of 2.0 had not yet given a
       verdict
     - minor
     - Both run in 2.0's own checks
     - ``make signoff-checks-2-0``

Review of the 2.1 plan
----------------------

The speed grade's plan (specification, "Speed grade 2.1: 130 MHz") was
reviewed twice. S1 to S4 were found in the first plan against the budgets of
2.0's signed-off timing. F1 onwards were found by a second reading, by a
reviewer who had no part in the 2.1 section, of the specification and that
section, against the budgets, the mode changes and ordinary operation, with
the 2.1 sign-off runs and own checks at hand. Runs
named ``pair21_NN`` and ``top21_NN`` are recorded in
runs/rmh_2_1_layout_01.rst, the baseline in runs/rmh_2_1_baseline_01.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The planned reset fix re-registered ``rst_core_n`` inside each
       partition with a bypass in test mode. The partition has no
       ``test_mode`` pin, so the bypass would add a pin against the fixed
       footprint, and without it the flop sits on a chain and resets the
       partition during shift. The misses it was to fix (-0.281 ns at the
       gates' enables, -0.043 ns in recovery) come from the 4.2 ns input
       delay alone, while the top's side uses 2.42 ns
     - serious
     - No local flop and no RTL change. The input delay moves to 3.1 ns,
       the top's 2.42 ns plus 0.68 ns, which is also the least that the
       locked limits allow (40% of the period)
     - Sign-off ``slack`` of ``rmh_port_pair_2_1`` (gating and recovery),
       flat timing of the whole design at 7.69 ns, reset starts 300 of 300
   * - S2
     - The baseline missed five partition paths that fail at 7.69 ns under
       2.0's budgets: ``gnt_a`` into the head register (-0.149),
       ``bc_valid`` into the egress input register (-0.147), ``bc_data[29]``
       into it (-0.074), ``bc_valid`` into the input gate's enable (-0.025)
       and the framer's buffer read into its CRC (-0.006)
     - minor
     - The baseline lists them. ``gnt_`` moves to 3.2 ns and ``bc_`` to
       4.0 ns from the top's measured 2.06 and 2.31 ns, and the CRC path is
       left to setup repair
     - Baseline class table (``rmh_2_1_baseline_01``), ``make
       compare-2-1``, sign-off ``slack`` of ``rmh_port_pair_2_1``
   * - S3
     - ``hd_`` could not be split from 2.0's measured delays: the top's
       side of ``hd_a_valid`` into the broadcast register used 6.32 ns and
       the partition's worst ``hd_`` pin 1.11 ns, 7.43 of 7.44 ns
     - minor
     - The top is repaired at 7.69 ns with a slew limit of 0.75 ns and a
       20% margin, then ``hd_`` is split at 5.6 ns. The valid flags and the
       data keep one budget
     - The budget table's 2.1 column, sign-off ``slack`` of
       ``rmh_top_2_1``, flat timing at 7.69 ns
   * - S4
     - ``rst_pcs_n``'s output delay was 40% of the period, 3.08 ns at
       7.69 ns, so the PCS-facing reset would lose 0.32 ns of its 3.4 ns
       budget
     - minor
     - A fixed 3.4 ns output delay, like the other PCS outputs
     - Sign-off ``sdc`` and ``slack`` of ``rmh_top_2_1``
   * - F1
     - An access to a core-side register holds ``ahb_hreadyout`` low for up
       to six fabric cycles after an idle bus and seven back to back, not
       the five that the plan and the integration notes gave since 1.0.
       The slave takes two fabric cycles before it launches the request,
       and each synchronizer rounds to the receiving edge, so an
       acknowledge that arrives just after A3 is shown at A5 and the access
       completes at A6. 2.1's idle-power run shows a handshake that took
       four fabric cycles
     - serious
     - The plan's "Register crossings" and the integration notes give six
       and seven fabric cycles (140 ns). No RTL change: the requirements
       bound no wait state, and the bench stays as it is. An own check
       counts them instead
     - ``make check-ahb-wait``: 4,000 reads with the clocks drifting
       through every phase, up to 6 after idle and 7 back to back at
       8.47 ns, 6 and 6 at 7.69 ns; it fails against a bound of five
   * - F2
     - The SRAM clock lead quoted for 2.1 came from ``pair21_07``, not the
       signed-off ``pair21_11``, and the read path's bound on the lead left
       out the clock branches' derates (about 0.3 ns, not 0.05 ns)
     - minor
     - The section quotes ``pair21_11``'s tree stage and the bound with the
       derates. Hold at the SRAM inputs still binds the lead
     - Sign-off ``slack`` (hold at the SRAM pins, every corner) of
       ``rmh_port_pair_2_1``
   * - F3
     - "Hold in both modes" said the resets are released from hold in shift
       mode. That holds at the top only: the partition's shift mode times
       the removal of ``rst_core_n`` from the clock edge
     - minor
     - The section says so, and that the flow's 0 ns minimum on the input
       covers it
     - Sign-off ``removal/shift/fast``: +0.185 ns in
       ``rmh_port_pair_2_1_01``
   * - F4
     - The idle-power paragraph took each partition's whole idle draw for a
       share of the clock cells' draw, and the integration notes said the
       block idles about 10% higher, while it idles lower (6.63 against
       6.80 mW)
     - minor
     - Both give the measured figures: clock cells 4.58 against 4.80 mW
       (35.2 against 40.7 pJ a cycle), which is not traced further
     - ``make signoff-checks-2-1`` (idle power)
   * - F5
     - The slew section said the Liberty limits allow several nanoseconds,
       while the SRAM pins' own limit is 0.595 ns at the slow corner, below
       the 0.75 ns target
     - minor
     - The section says that the SRAM's limit governs its pins
     - Sign-off ``electrical`` of ``rmh_port_pair_2_1`` (worst 0.50 ns)
   * - F6
     - Figures of the base plan that follow from the period were not worked
       again: the wake term's budget (6.20 to 5.60 ns at a register), the
       crossing steps, the reset table's fabric column and the reset length
       in core cycles. The results table also gave 2.0's congestion after
       the repairs in edges, not tracks
     - minor
     - A subsection "Figures counted in time" gives them at 7.69 ns, and the
       table gives 139 tracks
     - Wake term's gate check +1.692 ns (``make compare-2-1`` on
       ``rmh_top_2_1_01``)
   * - F7
     - The change of ``scan_en`` is timed against ``clk_core`` in the flow
       and held constant in both sign-off modes, so its hold into the
       fabric side's flops is checked nowhere. Launched at a ``clk_fabric``
       edge it misses hold by 0.32 ns in 2.1 and 0.63 ns in 2.0 at the slow
       corner
     - minor
     - Not repaired in 2.1's layout. The integration notes require the
       tester to change ``scan_en`` at least 1 ns after a ``clk_fabric``
       edge or with that clock stopped. A flow that also launches
       ``scan_en`` from ``clk_fabric`` would repair it
     - Open: ``make scan-enable-fabric`` fails on 2.0 and 2.1 and stays
       as a listed miss

Review of the 2.2 plan
----------------------

The power recovery's plan (specification, "Power recovery 2.2") was reviewed
twice. P1 to P6 were found in the plan against 2.1's sign-off outputs, its
power per instance among them. Q1 onwards were found by a second reading, by
a reviewer who had no part in the 2.2 section, of the specification and that
section, in ordinary operation, at mode changes and against the budgets,
with 2.2's layouts, flow reports and partition sign-off at hand. Runs named
``pair22_NN`` and ``top22_NN`` are recorded in runs/rmh_2_2_layout_01.rst,
the baseline in runs/rmh_2_2_baseline_01.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating takes the hold multiplexers out of the partition, so its
       netlist fills 2.0's fixed outline to about 44.5%, under the 52% it
       was sized for and the floorplan check's 50 to 54%, while the plan
       said every 2.1 target holds
     - serious
     - The outline stays, for the drop-in. The section gives the figure
       (44.5%: 201,783 um2 of cells and 3,977 um2 of spares over
       462,201 um2) and why, and the check's miss is listed, not padded. A
       new outline is an area derivative of its own
     - ``make check-floorplan-figures-2-2-utilization``: the utilization is
       the figures check's only miss (listed)
   * - P2
     - The hold repair of ``scan_en`` at a ``clk_fabric`` edge collided with
       the core-to-fabric bound of 7.69 ns on the same branch (+0.23 ns of
       setup there in 2.1's top flow, -0.32 ns of hold), and sign-off holds
       ``scan_en`` constant, so only the flow and an own check see either
     - serious
     - With the test pins free, ``scan_en`` into each side's flops is timed
       against that side's clock alone and taken out of the crossing bound
       (``set_false_path -from`` one clock ``-through scan_en -to`` the
       other), since the functional mode holds it at 0
     - ``make scan-enable-fabric-2-2`` on ``rmh_top_2_2``'s sign-off, and
       the top flow's setup
   * - P3
     - Gates written in the RTL lacked the reset term that every unit gate
       has had since 1.1, without which 1.0 failed 15 of 300 random starts
     - minor
     - No gate is written in the RTL. A gate that synthesis adds opens
       exactly when its bank loads, reset loads included, and the unit gates
       above open in reset
     - ``make check-reset-starts-2-2`` (300 of 300), ``check-reset-x`` on
       both routed levels, sign-off ``gatesim`` (reset from random and
       all-ones starts)
   * - P4
     - The full-load and idle targets cannot be sign-off goals, which bound
       sign-off's own figures only
     - minor
     - Only ``power_mw`` of each level is a ``[[goal]]``. The idle-power
       check prints and judges the full-load and idle bounds, and fails on
       2.1's own windows
     - ``make check-idle-power-2-2``, ``check-idle-power-bounds-cases``,
       sign-off ``goals`` of both 2.2 levels
   * - P5
     - The plan put the delay chains at every leaf. 58 of the 83 chain cells
       stand in front of nine gates, on the ungated clock, and idle at
       0.607 mW, and the idle bound had no named measure
     - minor
     - Every gate's stages stand behind it, so a chain is quiet while its
       gate is shut, and clock power is given per branch at full load and
       idle
     - ``make power-breakdown-2-2`` beside ``baseline-power-2-2``:
       partition idle clock power 0.880 to 0.403 mW
   * - P6
     - Sizing down can break the 0.75 ns slew that the estimate misreads
       (0.36 against 0.815 ns on a drive-1 cell driving 516 um in 2.1)
     - minor
     - Sizing down keeps 2.1's rules. It was tried (``pair22_05``) and left
       out for 0.2 mW of gain
     - Sign-off ``electrical`` of both 2.2 levels
   * - Q1
     - The flow's fabric-clock minimum delay of ``scan_en`` counted from the
       tree's mean register arrival, while a tester launches it at the clock
       edge at the pin, so the hold repair stopped one tree latency short:
       -0.026 ns at the fast corner into
       ``u_config_fabric.hold_desc_thr[32]$_DFFE_PP_/SCE`` on ``top22_04``
       (+0.096 ns slow), against 2.1's -0.322 and -0.165 ns
     - serious
     - The fabric-clock input delays of ``scan_en`` are given against
       ``clk_fabric`` at its pin, without a reference pin (``top22_05``)
     - ``make scan-enable-fabric-2-2``
   * - Q2
     - The section put the top's three gates in the sequencer and gave the
       crossing's exceptions as the reason the configuration banks stay
       ungated. The gates hold the AHB-Lite slave's held request on
       ``clk_fabric``, and synthesis reported no other candidate at the top
     - minor
     - The section says so, and that the reason was not traced. The banks
       passed over drew 0.25 mW at full load in 2.1
     - Synthesis log of ``rmh_top_2_2`` (3 gates for 17 bits)
   * - Q3
     - "The free gate keeps its chain" was false: its stages stand behind
       it like every gate's
     - minor
     - Text corrected. The gate is always open, so nothing changes
     - Final netlist of ``rmh_port_pair_2_2``
   * - Q4
     - The section called the SRAM chains 2.1's (17 cells against 25) and
       quoted only the tree stage's lead. Routed, the earliest registers
       (``u_a_egress.write_data``) lead by 0.947 ns slow and 0.395 ns fast,
       and hold at that SRAM's data inputs falls to +0.062 ns (2.1:
       +0.14 ns)
     - minor
     - The section gives the routed figures. The hold stays above the
       +0.05 ns of the margins
     - Sign-off ``slack`` (hold at the SRAM pins, fast corner) of
       ``rmh_port_pair_2_2``
   * - Q5
     - The section derived the gate enables' budget for ``*_rx_valid`` only,
       while ``rst_core_n`` and ``bc_valid`` into the unit and input gates
       now bind: the gate is clocked at 0.07 ns and the port budget counts
       from 2.54 ns
     - minor
     - The section derives it: 1.64 ns for the partition's side, of which
       the worst path uses 1.49 ns
     - Sign-off ``slack`` of ``rmh_port_pair_2_2`` (+0.145 ns), ``make
       check-flat-timing-2-2``
   * - Q6
     - A ``scan_en`` change launched at one clock's edge into the other
       clock's flops is not timed, which holds only if the tester's two
       clocks are aligned at the pins, and the integration notes did not
       say so
     - minor
     - The integration notes state the alignment the tester must keep
     - Integration notes, "Changes in release 2.2"
   * - Q7
     - The section named the reset check on both routed netlists for the
       gated banks without reset, which had not run on 2.2, and the review
       table did not exist
     - minor
     - Both run among 2.2's own checks, and this table holds P1 to Q8
     - ``make signoff-checks-2-2`` (``check-reset-x`` at both levels)
   * - Q8
     - The section gave a framer's 25 gates as the cost of its output banks
       alone
     - minor
     - Text corrected: ``tx_data`` takes 4, the buffer entries 16, the CRC
       4, the count and read pointer 1
     - Final netlist of ``rmh_port_pair_2_2``

The same reading found these sound: the gate counts (278 for 2,170 bits,
88, 26 and 25 a unit, no gate over eight flops), every bank gate's test pin
on ``scan_en`` in both final netlists, every partition bank gate below a
unit gate and none on a synchronizer or crossing register, the partition's
chain lengths (352 and 353 flops), the 44.5% utilization, and the bank
gates' enable timing with their earlier clocks. The top's chain lengths were
not read in that review.

Review of the 3.0 plan
----------------------

The area recovery's plan (specification, "Area recovery 3.0") was reviewed
twice. A1 to A7 were found in the plan before the layout, against 2.0's,
2.1's and 2.2's routed layouts and sign-off outputs. R1 onwards were found
by a second reading, by a reviewer who had no part in the 3.0 section, of
the specification and that section, in ordinary operation, at limits and
mode changes and against the budgets, with 3.0's trials, flow reports and
partition sign-off at hand. Runs named ``pair30_NN`` and ``top30_NN`` are
recorded in runs/rmh_3_0_trial_01.rst and runs/rmh_3_0_layout_01.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The narrowing was allowed out of the inner column, where 2.0's global
       route overflowed in front of the 164 top-side pins and 2.1 closed it
       only with a 50% density cap; taking 33.76 um there leaves 74.8 um and
       cuts Metal2 and Metal4 from 226 to 155 tracks under those pins
     - serious
     - The narrowing comes out of the two pin channels (16.80 um each, 43.6
       um of logic left in each), and the inner column keeps 108.56 um
     - Trial ``pair30_01`` to ``pair30_03`` and the partition's global
       route (no edge over capacity)
   * - A2
     - 2.2's routed cells fill 74% of the new area outside the strip, about
       79% outside 2.1's caps, above any layout here that routed, and the
       plan had no remedy
     - serious
     - The netlist was placed and globally routed on the 52% outline before
       the pin order was committed, with one fix a trial, and the
       utilization was never lowered. Three trials routed at 52%, so the
       outline did not grow
     - runs/rmh_3_0_trial_01.rst, the partition's global route
   * - A3
     - The idle-power bounds were 2.1's (62.5 and 6.63 mW), so a 3.0 layout
       could give back 7% of 2.2's full load and 30% of its idle, and
       sign-off's ``power_mw`` never sees idle
     - serious
     - The idle-power check of 3.0 takes 57.7 mW at full load and 5.05 mW
       idle (2.2's figures with the check's 1% agreement), beside the
       ``power_mw`` goals at 2.2's figures
     - ``check-idle-power`` in ``make signoff-checks-3-0``,
       ``check-idle-power-bounds-cases-3-0``, sign-off ``goals``
   * - A4
     - 2.2's partition already missed the flat hold margin of +0.05 ns
       (+0.045 ns at the fast corner on ``b_rx_data[29]``, +0.056 ns at the
       level), and 3.0 keeps that path and its repair target
     - serious
     - The partition's hold in sign-off must leave the flat check its
       +0.05 ns, and the flat check names its worst path. In 3.0 the
       partition's worst hold is +0.068 ns on an internal path of the
       ingress unit, and the PCS inputs stand above it
     - ``check-flat-timing-3-0`` at the fast corner
   * - A5
     - The centre column did not follow the plan's own 52% rule, since rows
       cover about 97.5% of the column, and the top's area goal was tight
     - minor
     - The column is sized from the rows it holds (198.24 um for 3.0's
       netlist with its spares, 52.0%), and the top's goal is 4,975,000 um2
     - Floorplan figures of the 3.0 top (judged), sign-off ``goals``
   * - A6
     - The partition's PCS pins stand 10.08 um from the die edge in every
       1.x and 2.x release, over the plan's 10 um
     - minor
     - Die-edge strips of 9.60 um (20 sites) on both sides
     - Floorplan figures of the 3.0 top (judged), and their bad input with
       a partition one site in
   * - A7
     - Byte-for-byte GDS could fail on the writer's timestamps
     - minor
     - No fix: every release run since 1.1 compared GDS checksums across
       rebuilds and found them equal
     - Release run ``release_3_0``
   * - R1
     - The routed top (``top30_04``) had 36 clock pins over the 0.75 ns
       slew limit, up to 1.02 ns at ``u_sequencer.packet_enable`` behind an
       inferred ``sg13g2_slgcp_1``, whose eight flops reach 500 um up the
       column, and the section did not say so
     - serious
     - The top's tree hook lists the bank gates' outputs for the tree
       builder, which left them unbuffered (``TOP_TREE_BANK_GATES``). The
       same run showed ``test_mode`` at 1.50 ns up the column, which a
       wire-length bound and a drive-8 buffer mend
     - Sign-off ``electrical`` of ``rmh_top_3_0`` (pass), runs
       ``top30_06`` and ``top30_07``
   * - R2
     - No evidence yet for most 3.0 targets: no top sign-off, no flat
       timing, idle power, scan enable, current density, TopMetal2 spacing
       or top IR, while the section said every 2.2 target holds
     - serious
     - Both levels signed off and 3.0's own checks run; the section has its
       results table
     - ``SIGNOFF PASS`` on both 3.0 levels, ``make signoff-checks-3-0``
       (all 26), release run ``release_3_0``
   * - R3
     - The section had no targets table, 3.0's bars stood only in the
       configurations and the checks, and the sign-off margins were held
       by no goal or check
     - serious
     - Targets table in the section, and the margins as ``[[goal]]``
       entries at both levels (setup +0.10 ns, hold +0.05 ns); the layout
       run record written
     - Sign-off ``goals`` of both 3.0 levels,
       runs/rmh_3_0_layout_01.rst
   * - R4
     - The power margins were thin and unmeasured: idle 5.05 mW against
       2.2's 5.00 mW, the partition at 28.68 against 28.82 mW, and nothing
       measured the top's 37 gates, its drive-1 clock nets and its stages
       behind the gates
     - serious
     - Measured: full load 55.89 mW, idle 4.27 mW (7.6%), top 122.00 mW
       against 123.35 mW
     - ``check-idle-power`` of 3.0, sign-off ``goals``
   * - R5
     - The inverter-pair tree of ``pair30_04`` failed the gate-level
       ``idle_spells`` run from every start, and naming the buffers was
       taken as the fix without a cause; a logically equal tree that
       changes the result points to a race in the zero-delay run or to a
       real hazard, and the buffer tree can hide either
     - serious
     - Traced on the failing layout rebuilt in a folder of its own. Every
       partition output matches the RTL up to the first edge after the
       bench raises ``scan_en`` in ``idle_spells`` (57,160 ns). In shift
       ``cr_a`` of ``u_pair0`` carries chain data, and the sequencer's RTL
       assertions, disabled only by ``rst_n``, count it as credits. The
       failing layout shifts the last broadcast word into
       ``u_a_egress.read_pending``; the signed-off one shifts other flops
       there and passes in Verilator, but fails the same way in the
       event-driven simulator. Every clock sink of the inverter-pair tree
       sees the true polarity. Neither the RTL nor the bench changes in
       3.0 (both are the 1.2 copy's, the bench locked), so the weakness is
       listed
     - Gate-level runs of both layouts in both simulators
       (runs/rmh_3_0_layout_01.rst); README, "Open items"
   * - R6
     - With the stages behind the top's gates the sequencer's gate is
       clocked 2.7 ns before its registers, and the section gave neither
       the wake term's budget nor its slack
     - minor
     - The section gives it: +1.35 ns at the slow corner on sign-off's
       layout, the other gates +1.74 to +1.95 ns
     - Sign-off ``slack`` of ``rmh_top_3_0``, flat timing
   * - R7
     - The top's 37 inferred gates have no reset-open term, so a bank
       without reset keeps its start value through a reset that arrives
       already low, and the random-start check had not run on 3.0
     - minor
     - As in 2.2 (P3), a gate opens exactly when its bank loads and every
       bank with a reset takes it asynchronously; the random starts and the
       four-state reset check run among 3.0's checks
     - ``check-reset-starts-3-0`` (300 of 300), ``check-reset-x`` on both
       3.0 netlists
   * - R8
     - The section gave 68 gates for 1,056 bits for the counters in
       inference, where the runs read 105 gates for 823 bits in all
     - minor
     - Text corrected
     - runs/rmh_3_0_layout_01.rst, "Top gating"
   * - R9
     - The section said 2.x placed the east partitions one site further in,
       which 2.2's DEF does not show (10.08 um on both sides)
     - minor
     - Sentence dropped
     - ``build/rmh_top_2_2/final.def``
   * - R10
     - Small figures were off: the east pin span, the PCS pitch, the
       channels' logic width, the fill, the column's widening and the top's
       spare groups
     - minor
     - Text corrected
     - Pin orders, floorplan figures
   * - R11
     - Only the tree stage's SRAM lead was given, with no routed lead and
       no hold at the SRAM pins, while the partition's worst hold is
       +0.068 ns
     - minor
     - Measured on the routed layout: the least lead is 0.954 ns at the
       slow corner and 0.420 ns at the fast one, and hold into the SRAM
       pins keeps +0.101 ns at the fast corner
     - ``make sram-lead-3-0`` on sign-off's layout and parasitics

The same reading found these sound: the partition's utilization and
outline (52.2%, 1,106,341 um2), its width and bands, the column (198.24 um,
52.0%), the die (2,676.96 x 1,840.86 um, 4,927,909 um2, 1.454:1), the
partition places and the 9.60 um strips, the plain channels, the symmetric
TopMetal1 straps, the scan chains (8 of 352 or 353 flops), the top's 37
gates of at most eight flops for 279 bits, the trial table against the
logs, and the 3.0 partition netlist byte-equal to 2.2's.

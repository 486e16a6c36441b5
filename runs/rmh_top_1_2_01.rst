Release 1.2 of the top: a metal-only change on 1.1's spare cells
=================================================================

We built release 1.2 with ``make top-1-2`` on release 1.1's routed top and
ran sign-off's logic, timing and layout groups on it (run
``top_1_2_try_01``), then its decks, rebuilt, levels and goals groups
(``top_1_2_try_02``). Every check that ran passed. The whole sign-off with
``--record`` (run ``top_1_2_signoff_01``) then gave

::

    PASS  faults       17 of 17 items passed, 3564 s
    SIGNOFF PASS rmh_top_1_2: 33 passed; not applicable: record

and wrote the figures of runs/signoff.csv. The release run is in
runs/release_1_2.rst.

Netlist change
--------------

The 1.2 RTL was synthesized with 1.1's settings. ``derive_spare_patch.py``
simulates every register, macro and port input of the 1.1 synthesis, the
1.2 synthesis and 1.1's routed netlist over the same patterns, with the
cones' ends given the same bits by name. The 3,072 patterns of release 1.1
found no difference at all, because a narrow read reaches a register only
when a dozen bits line up (a pending transfer, a legal register, a read of
byte or halfword size). With 16,384 patterns in eight batches of different
one-shares, 26 points differ, all in ``u_ahb_slave`` (``state``,
``hresp_q`` and bits of ``hrdata_q`` and ``wdata_q``).

The script then looks for one net of the routed netlist whose new value
makes every point that it reaches equal to the 1.2 synthesis. Two nets do.
It takes the one with the smaller fan-in, ``_00538_``, the word-alignment
term of the slave's decode (the output of ``_07373_``, one load). The 1.2
synthesis has a net of the required function (``_00552_``, inverted), and
its cone cuts at six nets that the layout already has: ``_00538_`` itself
and the ``Q`` outputs of ``held_addr[0]``, ``held_size[2:0]`` and
``held_write``. Over those six inputs the new function is 1.1's term ORed
with a narrow read. Synthesis mapped it onto the spare cells' kinds alone:
two ``nor2_1``, one ``inv_1``, one ``nand2_1`` and one ``a21o_1``.

Spare cells
-----------

The group is the nearest one that holds all five kinds, by the sum of its
distances to the pins that the function meets. Within the group every
assignment was tried and the shortest total span taken.

============ ================== ============================================
Function     Spare cell         Pins it meets, distance
============ ================== ============================================
``nor2_1``   ``spare_ts2_nor0`` ``held_write`` 96.8 um, ``held_size[2]``
                                132.9 um
``inv_1``    ``spare_ts2_inv0`` other spare cells only
``nand2_1``  ``spare_ts2_nand0`` ``held_size[0]`` 151.0 um,
                                ``held_addr[0]`` 153.3 um
``nor2_1``   ``spare_ts2_nor1`` ``held_size[1]`` 164.5 um
``a21o_1``   ``spare_ts2_ao0``  ``_07373_`` 137.0 um, ``_07375_`` 109.7 um
============ ================== ============================================

Group ``ts2`` (centre 1,563.4, 87.3 um) scored 1,007.6 um against 1,709.2
for ``ts3`` and 2,276.4 for ``ts6``. It keeps 7 of its 12 logic spares
(both flops, ``buf_4``, ``mux2_1``, ``xnor2_1``, one ``inv_1`` and one
``nand2_1``, no ``nor2_1`` and no ``a21o_1``). The other twelve groups keep
all 12. No tie cell was taken: the five cells' inputs left their ties, and
the ties' nets lost those loads.

Routing
-------

A first session routed the changed nets again whole. The old wires of
``held_size[1]`` (to a scan flop 400 um away) and ``held_write`` run on
Metal4 and Metal5, so that would have changed those masks too. The session
now keeps the wires of a net that only gains pins and lets the router add a
branch, and reroutes only the nets that lose a pin: ``_00538_`` and three
tie nets. Routing is allowed up to TopMetal1, so that the kept wires stay
valid, but global routing gets no capacity above Metal3, and the Via3 layer
is blocked over the change's area (280 x 247 um) except around every Via3
already there. Metal1 and Metal2 alone did not route: global routing ended
with congestion. Metal1 to Metal3 routed with no router marker on a changed
net. Five markers lie between held nets' own Via3 and the keep-out boxes,
which are taken out after routing. Those nets are held, so none of their
wires moved.

Every other net is held as special wiring in that session, so the router
cannot touch it, and only the changed nets' entries are spliced into 1.1's
DEF. The final DEF differs from 1.1's in those 14 net entries and the net
count alone.

=========================== ==========================================
Net                         Change
=========================== ==========================================
``held_addr[0]``,           Old wiring kept, a branch added to a spare
``held_size[2:0]``,         input
``held_write``
``_00538_``                 Loses ``_07375_/B``, gains the ``a21o_1``'s
                            ``B1``; routed again
``eco12_01`` to ``04``,     New, between the spare cells and to
``eco12__00538_``           ``_07375_/B``
``spare_ts2_tielo0_net`` to Lose the used spares' inputs; routed again
``tielo2_net``
=========================== ==========================================

Figures
-------

Cells, nets and layers are sign-off's ``frozen`` figures against 1.1's
final top DEF. Slack is from sign-off, extracted with the raised rules;
1.1's figures are from the release run ``release_1_1``.

================================ ===========================================
Figure                           ``rmh_top`` 1.2
================================ ===========================================
Cells added, removed, resized,   0, 0, 0, 0
moved
Nets rerouted (sign-off)         14, every one with a changed pin
Old nets with the same pins      0 (1.1: 199)
whose wires moved
Spare cells used                 5 of 156 logic spares, group ``ts2``
Layers with new or removed       Metal1 to Metal3, Via1 and Via2
shapes (session)
Frozen layers                    Via3, Metal4, Via4, Metal5, TopVia1,
                                 TopMetal1, TopVia2, TopMetal2: 0 changes
Base layers                      0 changes
================================ ===========================================

========================= ================= ================= ================= =================
Mode, corner              Setup 1.1 (ns)    Setup 1.2 (ns)    Hold 1.1 (ns)     Hold 1.2 (ns)
========================= ================= ================= ================= =================
func, slow                +0.319            +0.319            +0.167            +0.167
func, typical             +2.219            +2.219            +0.096            +0.096
func, fast                +3.118            +3.118            +0.057            +0.057
shift, slow               +1.693            +1.692            +0.167            +0.167
shift, typical            +4.385            +4.385            +0.096            +0.096
shift, fast               +5.867            +5.867            +0.057            +0.057
========================= ================= ================= ================= =================

The new paths run from the ``held_*`` registers through the spare cells
into the decode, on the 20 ns fabric clock. The flat timing check reports
the worst path through the spare cells' outputs:

========================= =============== ===============
Mode, corner              Setup (ns)      Hold (ns)
========================= =============== ===============
func, slow                +15.040         +1.422
func, typical             +16.780         +0.839
func, fast                +17.782         +0.517
shift, slow               +35.040         +1.422
shift, typical            +36.780         +0.839
shift, fast               +37.782         +0.517
========================= =============== ===============

Mask list
---------

``make mask-list-1-2`` compares 1.1's and 1.2's top streams layer by layer:

.. code-block:: text

   MASK LIST PASS: 5 layers differ (Metal1 9, Via1 12, Metal2 42, Via2 44, Metal3 21), none below Metal1

Checks
------

In ``top_1_2_signoff_01``: ``equiv`` (against the 1.2 synthesis), ``rtl``
(against the 1.2 RTL), ``frozen`` 13 of 13, ``slack`` 45 of 45, ``drc``,
``lvs``, ``routing``, ``antenna``, ``ir`` (0.14%), ``bench`` 16 of 16,
``coverage``, ``mutants`` (control 90.0% by the bench alone) and ``faults``
17 of 17 passed, with the rest. ``make signoff-checks-1-2`` (run
``own_1_2_01``, 24.7 minutes) gave every own check on 1.2:

::

    top: LATENCY PASS: 768 decisions
    top: RESET X PASS: every control output known in 400 cycles after reset
    SCAN CHAINS PASS; SCAN SHIFT PASS: 35 chains
    IDLE POWER PASS: standard cells idle 6.681 mW, full load 70.567 mW, 9.5% against 14%
    flat timing: 6 of 6 runs, worst setup 0.319 ns, worst hold 0.057 ns
    TopMetal2 spacing check passed; Floorplan figures passed at both levels
    PASS: no banned instance in 2 netlists
    PASS: 4 macro placements unchanged
    FILL CHECK PASS: only fill under new cells and the listed swept cells were taken out, and no other cell moved
    PASS check-counters: RX_CRC and RX_LEN of 8 ports saturate at ffffffff, RX_GOOD, TX_SENT and STALLS wrap, a core reset clears them
    RESET STARTS PASS: 300 of 300 random starts
    MASK LIST PASS: 5 layers differ (Metal1 9, Via1 12, Metal2 42, Via2 44, Metal3 21), none below Metal1
    HANDOFF-SDC PASS rmh_port_pair; HANDOFF-SDC PASS rmh_top

The fill check found all 93,186 cells of 1.1's top unchanged, none taken
out and none new. ``check-mask-list-cases`` failed the comparison on the
stream with one cell moved, as it must.

Weaknesses
----------

- The derivation is simulation-based. The patterns found the change only
  after their number and one-shares were raised, and the truth table is the
  1.2 synthesis' own function over six inputs, of which the patterns met 9
  combinations where the net matters. Sign-off's ``equiv`` and ``rtl`` are
  the proof.
- The five held-net markers against the keep-out are filtered by their
  sources. The router's own check does not see the final layout; sign-off's
  routing and DRC checks do.

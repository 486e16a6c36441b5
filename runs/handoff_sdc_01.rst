Standalone hand-off SDCs, first run
===================================

The review of release 1.0 found that the delivered SDCs source the sign-off
command's ``sdc.tcl``, which an integrator does not have. Each level's SDC of
each mode is now written by ``flow/common/handoff_sdc.tcl`` from the final
database, and ``make check-handoff-sdc`` compares it with the project's SDC in
one timing session per level. We ran both on release 1.0's frozen and ECO
databases, both levels and both modes, in a build of this branch's own::

    make THREADS=2 TOP_THREADS=2 handoff-pair final-top pin-order eco-top pin-order-eco
    make THREADS=2 TOP_THREADS=2 HANDOFF_SOURCE=frozen handoff check-handoff-sdc
    make THREADS=2 TOP_THREADS=2 HANDOFF_SOURCE=eco handoff check-handoff-sdc
    make THREADS=2 check-handoff-cases

(on the branch's last state these are ``make handoff-frozen``, ``make
handoff-eco`` and the two checks). The databases are release 1.0's: their
SHA-1s match the copies in ``/var/cache/rmh-s10/build``.

============================== ============================================
Database                       SHA-1 of ``6_final.odb``
============================== ============================================
frozen ``rmh_port_pair``       ``e30d847dceb3ef6deb6e739b60ab84934f70db08``
frozen ``rmh_top``             ``46186da6ab20dfeeccf064c1ffa98e78e4431503``
ECO ``rmh_port_pair``          ``e6d0401b25e967901be359d93858c466ce5284e3``
ECO ``rmh_top``                ``6f57f04a1a1545dd8ddb9f9b1a484676e6305ada``
============================== ============================================

How the SDC is written
----------------------

The session reads the level's Liberty at slow, typ and fast (at the top, the
partition's hand-off Liberty of the same source and corner), the final
database and the level's hand-off SPEF of each corner, sets
``clock_tree_built`` and leaves ``FREE_TEST_PINS`` unset, as the sign-off
reads the SDC. Each mode has a scene at each corner. While the project's SDC
is sourced, every constraint command is recorded with the values it took,
and the queries that named its objects are kept where they still give the
same set (``[all_inputs -no_clocks]``, ``[get_ports {bc_* cfg_*}]``), else
the objects are named one by one. ``rmh_environment.sdc`` is folded in, the
``if`` branches, loops and variables are written out, and each command goes
under the comment that it follows in the committed file. ``at_mean_arrival``
ranks the registers over the scenes of the mode being read only, so the pin
it gives does not depend on the modes read before. Each delivered SDC names
no file and no procedure of the helper; ``source`` appears only in its
header's prose.

====== ================= ========== =====================================================
Source Level             Clock      ``-reference_pin`` (both modes)
====== ================= ========== =====================================================
frozen ``rmh_port_pair`` clk_core   ``u_b_ingress.read_data[23]$_DFF_P_/CLK``
frozen ``rmh_top``       clk_core   ``u_config_core.reply_word_thr[78]$_DFFE_PP_/CLK``
frozen ``rmh_top``       clk_fabric ``u_config_fabric.copy_word_thr[54]$_DFFE_PP0P_/CLK``
ECO    ``rmh_port_pair`` clk_core   ``u_a_checker.write_ptr[6]$_DFFE_PN0P_/CLK``
ECO    ``rmh_top``       clk_core   ``u_statistics.event_count[280]$_DFFE_PP0P_/CLK``
ECO    ``rmh_top``       clk_fabric ``u_config_fabric.copy_word_thr[54]$_DFFE_PP0P_/CLK``
====== ================= ========== =====================================================

The partition's SDCs hold 27 (func) and 15 (shift) constraint commands, the
top's 43 and 31. Writing both modes of a level takes about 2.5 s.

Equal slacks
------------

The check's session on each level's final database defines a mode for each
SDC and mode (``project_func``, ``delivered_func`` and so on), each with a
scene at slow, typ and fast on the level's SPEF. The delivered SDCs are read
first with ``read_sdc``, before any project SDC has brought the helper's
procedures in, then the project's; the SPEF is read again after all of them.
Worst setup and hold slack (with recovery, removal and gating checks, as the
timer has them on) of every scene, in ns:

====== ================= ===== ====== ============== ================ ============= ===============
Source Level             Mode  Corner Setup, project Setup, delivered Hold, project Hold, delivered
====== ================= ===== ====== ============== ================ ============= ===============
frozen ``rmh_port_pair`` func  slow   0.685          0.685            0.232         0.232
frozen ``rmh_port_pair`` func  typ    1.210          1.210            0.157         0.157
frozen ``rmh_port_pair`` func  fast   1.510          1.510            0.103         0.103
frozen ``rmh_port_pair`` shift slow   20.160         20.160           0.132         0.132
frozen ``rmh_port_pair`` shift typ    21.567         21.567           0.069         0.069
frozen ``rmh_port_pair`` shift fast   22.357         22.357           0.028         0.028
frozen ``rmh_top``       func  slow   0.942          0.942            0.180         0.180
frozen ``rmh_top``       func  typ    2.529          2.529            0.107         0.107
frozen ``rmh_top``       func  fast   3.363          3.363            0.068         0.068
frozen ``rmh_top``       shift slow   2.141          2.141            0.180         0.180
frozen ``rmh_top``       shift typ    4.655          4.655            0.107         0.107
frozen ``rmh_top``       shift fast   6.043          6.043            0.068         0.068
ECO    ``rmh_port_pair`` func  slow   0.400          0.400            0.241         0.241
ECO    ``rmh_port_pair`` func  typ    1.091          1.091            0.149         0.149
ECO    ``rmh_port_pair`` func  fast   1.416          1.416            0.093         0.093
ECO    ``rmh_port_pair`` shift slow   19.723         19.723           0.241         0.241
ECO    ``rmh_port_pair`` shift typ    21.281         21.281           0.149         0.149
ECO    ``rmh_port_pair`` shift fast   22.164         22.164           0.093         0.093
ECO    ``rmh_top``       func  slow   0.530          0.530            0.160         0.160
ECO    ``rmh_top``       func  typ    2.234          2.234            0.097         0.097
ECO    ``rmh_top``       func  fast   3.157          3.157            0.060         0.060
ECO    ``rmh_top``       shift slow   1.618          1.618            0.160         0.160
ECO    ``rmh_top``       shift typ    4.387          4.387            0.097         0.097
ECO    ``rmh_top``       shift fast   5.881          5.881            0.060         0.060
====== ================= ===== ====== ============== ================ ============= ===============

Every pair is equal to the femtosecond (the reports print six decimals); the
check's tolerance is 0.5 ps, that is equal to the picosecond, and it was not
needed. The constraints that the timer writes back (``write_sdc -digits 6``)
are the same line for line for every mode: 924 lines at the partition and
2,216 at the top. No delivered SDC sourced a file or gave a warning or error
while being read. Each source's check takes about 13 s for both levels.
Reports: ``build/checks_handoff_sdc/frozen/`` and ``.../eco/``.

As a second opinion we read each of the eight delivered SDCs in the stock
OpenSTA 3.1.0 (``sta``), from the delivered netlist and the slow Liberty only,
with no database and no helper: none gave a message while being read, and
``at_mean_arrival`` stayed undefined.

The failing cases
-----------------

``make check-handoff-cases`` runs the check on the frozen partition's
functional mode with two bad delivered SDCs in ``tests/cases`` and passes when
each fails for its own reason:

- ``handoff_sdc_outside_source.sdc``: the delivered constraints with the
  port delays still counted from ``[at_mean_arrival clk_core]`` after
  ``source /opt/signoff/sdc.tcl``. The slacks and the written constraints
  agree, since the timer here has the helper, and the check fails on the
  source alone::

    FAIL func: the delivered SDC sources /opt/signoff/sdc.tcl, outside the views in .../build/handoff/frozen/rmh_port_pair
    HANDOFF-SDC FAIL rmh_port_pair: 1 problem(s)

- ``handoff_sdc_port_delay.sdc``: the delivered constraints with the PCS
  outputs' minimum output delay at -0.05 ns instead of 0::

    FAIL func slow hold: project 0.232363 ns, delivered 0.203148 ns, -29.215 ps apart
    FAIL func typ hold: project 0.157071 ns, delivered 0.107071 ns, -50.000 ps apart
    FAIL func fast hold: project 0.103116 ns, delivered 0.053116 ns, -50.000 ps apart
    FAIL func: the timer writes the two constraint sets differently, 72 line(s) only from the project's SDC, 72 only from the delivered one

By hand, a copy of the first case without its ``source`` line fails too, on
``invalid command name "at_mean_arrival"``, because the delivered SDCs are
read before the helper is in the session.

What was not run
----------------

- Release 1.1: its databases do not exist yet. ``make -n handoff`` with
  stand-in ``R11_*`` paths shows its views taking the ECO's raised rules and
  copying both levels' ``spare_cells.csv``; without them ``make handoff``
  stops on the missing ``final.gds``.
- The sign-off command on the delivered SDCs (its ``sdc`` and ``exceptions``
  checks on the written files), and ``make signoff``.
- An integrator's own timer. The check's session is the router's own
  timer; only the read in stock OpenSTA above is a second tool.
- The Liberty views still come from the project's SDC without its driving
  cells (``sdc_views``), as before; they are not affected.

Notes
-----

- Adding ``flow/common/handoff_sdc.tcl`` made both levels' layouts out of
  date, because the partition's and the top's flows depend on every
  ``flow/common/*.tcl``; the whole frozen and ECO flows ran again here (about
  8 minutes with two threads) and gave the same databases byte for byte.
  Each edit of a hand-off script does the same.
- The hand-off SPEFs name the port antenna diodes (``port_diode_*``), which
  the delivered netlist leaves out, so a reader of the netlist warns on each
  (OpenSTA's 1648 and 1650). That is older than this change.

Dochart-RMH
===========

Dochart-RMH is the switching core of an eight-port reflective memory hub on
IHP SG13G2 at 130 MHz (release 2.1; 118 MHz up to release 2.0). It takes writes from eight PCS links, checks them,
gives every write one global sequence number and reflects it out of every
enabled port. It is built as four hardened port-pair partitions
(`rmh_port_pair`) around a top (`rmh_top`) that holds the sequencer, the
AHB-Lite register slave and the clock crossing, with 16 two-port SRAMs.

![Release 2.1's routed die: four partitions with their SRAMs turned in one strip, and the top's cells in the centre column (runs/rmh_top_2_1_final.png)](runs/rmh_top_2_1_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), the review
findings with their covering tests are in
[doc/design_review.rst](doc/design_review.rst), what an integrator takes is
in [doc/integration.rst](doc/integration.rst), and the figures of every
release are in [doc/releases.rst](doc/releases.rst).

Status
------

Release 2.1 is the current release: release 2.0 at 130 MHz. `clk_core` is
7.69 ns in the functional mode, against 8.47 ns, with release 2.0's
function, die (2,737.92 x 1,901.34 um), partition outline and places, pins
and TopMetal2 straps, so that it drops into a chip floorplanned for 2.0. It
is a new layout of both levels on 2.0's floorplan, and both configurations
hold the footprint with a `[frozen]` table against 2.0's final DEF (the
specification, section "Speed grade 2.1"; the runs in
runs/rmh_2_1_baseline_01.rst and runs/rmh_2_1_layout_01.rst). No RTL
changed: the partition's boundary budgets were split again from the top's
measured delays, the repairs aim at a slew of 0.75 ns at the slow corner,
and the partition's rail-to-strap stacks are one cut wide. `signoff run
--record` gives **SIGNOFF PASS** on `rmh_port_pair_2_1` (31 passed) and
`rmh_top_2_1` (33 passed, faults 17 of 17), and every own check of 2.1
passes. The release run `release_2_1` (commit
`d658070`, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with
an empty `build/` and the lock beside it) ended with exit 0 in 110.3
minutes: **SIGNOFF PASS** on all eleven configurations of releases 1.0 to
2.1, `lock` compared in each, every own check passing and every layout
byte for byte as before (runs/release_2_1.rst). 2.1 is signed off at
130 MHz.

Release 2.0 (`release_2_0`, commit `7dd4a68`) is the compact die at
118 MHz: release 1.2's function on a new layout of both levels, 12.2%
smaller than releases 1.0 to 1.2, with the partition's SRAMs turned in one
strip and the top's cells in a centre column. It stays buildable and
signed off as released, and `make handoff-2-0` gives its views.

Release 1.2 (`release_1_2`, commit `ee56aef`) answers a read of byte or
halfword size like a word read of its register, as a metal-only ECO of
release 1.1's routed top on 1.1's spare cells: no cell is placed, removed,
resized or moved, and only Metal1 to Metal3, Via1 and Via2 change (the mask
list in runs/rmh_top_1_2_01.rst). Its partition is release 1.1's.
`signoff/pending` is empty.

Release 1.1 (`release_1_1`, commit `051b486`) and release 1.0
(`release_1_0`, commit `f5f474d`) stay buildable and signed off as
released. Release 1.1's error counters (RX_CRC_N and RX_LEN_N) stop at
0xFFFFFFFF, its partition's unit gates also open during reset, and both of
its levels carry spare-cell groups. `make signoff` rebuilds 1.0, then 1.1 on
top of it, then 1.2 on top of that, and beside them 2.0 and 2.1 from the
1.2 copy, and signs each off again.

The releases are kept apart by patches. Release 1.0's `rtl/` and `tb/` are
the released sources. `make source-1-1` copies them to
`build/release_1_1/src` and applies the patches in `eco/release_1_1` (the
saturating counters with their reference model, and the gates open in
reset), and `make source-1-2` makes `build/release_1_2/src` with those and
the patches in `eco/release_1_2` (the narrow reads, and the bench and model
that check them). A fix to shared code then reaches every release, an older
release can never pick up a newer change by accident, and the difference
between two releases is the patches alone. The configurations name the
copies through `designs/rmh_top_1_1.json`, `designs/rmh_port_pair_1_1.json`
and `designs/rmh_top_1_2.json`, and releases 2.0 and 2.1, whose function
is the 1.2 copy, through `designs/rmh_port_pair_2_0.json`,
`designs/rmh_top_2_0.json`, `designs/rmh_port_pair_2_1.json` and
`designs/rmh_top_2_1.json`.

Targets and results
-------------------

Each release was signed off by one release run (`make signoff
SIGNOFF_FLAGS=--release` from a fresh clone with an empty `build/`), and
each release run signs off every earlier release again.

| Release | Function | Die | Core clock | Commit | Release run | Verdict |
|---|---|---|---|---|---|---|
| 1.0 | frozen design | 2,981.76 x 1,988.28 um | 8.47 ns (118 MHz) | `f5f474d` | `release_1_0` | SIGNOFF PASS on all four configurations |
| 1.0 ECO | kit update | 2,981.76 x 1,988.28 um | 8.47 ns (118 MHz) | `f5f474d` | `release_1_0` | SIGNOFF PASS on all four configurations |
| 1.1 | saturating error counters, gates open in reset, spare cells | 2,981.76 x 1,988.28 um | 8.47 ns (118 MHz) | `051b486` | `release_1_1` | SIGNOFF PASS on all six configurations |
| 1.2 | narrow reads answered, metal-only ECO of 1.1's top | 2,981.76 x 1,988.28 um | 8.47 ns (118 MHz) | `ee56aef` | `release_1_2` | SIGNOFF PASS on all seven configurations, `rmh_top_1_1` in a second run after the disk filled (`release_1_2_top_1_1`) |
| 2.0 | compact outline, new layout | 2,737.92 x 1,901.34 um | 8.47 ns (118 MHz) | `7dd4a68` | `release_2_0` | SIGNOFF PASS on all nine configurations |
| 2.1 | 130 MHz speed grade of 2.0, new layout on 2.0's floorplan and pins | 2,737.92 x 1,901.34 um | 7.69 ns (130 MHz) | `d658070` | `release_2_1` | SIGNOFF PASS on all eleven configurations |

The targets below are given against the current release, 2.1, with 2.0's
figure beside it where the two differ. 2.1's figures are from
`rmh_port_pair_2_1_01`, `rmh_top_2_1_01`, the own checks of 2.1 and the
release run `release_2_1`; 2.0's from `rmh_port_pair_2_0_01`,
`rmh_top_2_0_01` and `release_2_0`. The slow corner is 1.08 V and 125 C,
the fast one 1.32 V and -40 C. Sign-off times every mode at the slow,
typical and fast corners with extracted parasitics and the kit update's
raised rules.

| Target | Specification | 2.1 | 2.0, where it differs | Check |
|---|---|---|---|---|
| Egress throughput, all ports loaded | one max-length packet per 20 cycles | 20.00 cycles per packet | | sign-off `bench` |
| Error counters | RX_CRC_N and RX_LEN_N stop at 0xFFFFFFFF, the others wrap | saturate, others wrap | | `check-counters` |
| Byte and halfword reads | answered like a word read; narrow writes and an odd halfword get ERROR | whole register, OKAY; writes and odd halfword ERROR | | sign-off `bench` (`+test=ahb,narrow`), `faults` |
| Core clock, partition | 7.69 ns in 2.1 (8.47 ns to 2.0), 250 ps setup and 50 ps hold uncertainty | setup +0.452 ns, hold +0.094 ns at 7.69 ns | setup +0.499 ns, hold +0.027 ns at 8.47 ns | sign-off `slack` |
| Core and fabric clocks, top | 7.69 ns (8.47 ns to 2.0) and 20 ns | setup +0.494 ns, hold +0.106 ns | setup +0.624 ns, hold +0.098 ns | sign-off `slack` |
| Flat timing across the hierarchy | every mode and corner | setup +0.482 ns, hold +0.065 ns (partition); +0.540 ns, +0.094 ns (whole design) | +0.506 / +0.035 ns; +0.624 / +0.086 ns | `check-flat-timing` |
| Slew and fanout on every net, slow corner | 0.75 ns and 8 (2.1) | 0.50 ns in the partition, 0.58 ns at the top; fanout 8 | Liberty's limits only (1.80 ns at the top) | sign-off `electrical` |
| Idle power, standard cells, whole design | at most 14% of full load | 8.5% (6.63 mW against 78.14 mW) | 9.5% (6.80 mW against 71.35 mW) | `check-idle-power` |
| Stamp to write | at most 5 cycles, same on all ports | 4 cycles on all eight ports | | `check-latency` |
| Scan chains | at most 1,000 flops | partition 8 of 352 to 353, top 886, 886 and 362; 35 chains shift | | `check-scan` |
| Control outputs known after reset | none unknown (four-state) | pass | | `check-reset-x` |
| Static IR drop | 2% partition, 1% top | 0.42% and 0.19% | 0.06% and 0.10% | sign-off `ir` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 6.5 um | | `check-tm2-spacing` |
| Starting utilization, partitions | 52% | 52.0% with the spare cells (2.0's floorplan) | | floorplan figures |
| Channels, die aspect | at most 30 um, 1.2:1 to 1.5:1 | 20.16, 9.66 and 11.76 um, 2,737.92 x 1,901.34 um (1.440) | | floorplan figures, sign-off `frozen` |
| Footprint | 2.0's die, partition outline, places, pins and TopMetal2 straps (2.1) | unchanged at both levels | | sign-off `frozen`, `rebuilt`, `check-macro-places-2-1` |
| Banned cells of the kit update | none at any level | 0 at both levels | | `check-banned-2-1` |
| Spare cells | about 1 to 2% of each level's cells | partition 256 (1.6%), top 238 (1.8%) | partition 256 (1.7%), top 238 (1.9%) | `spare_list.tcl` |
| Partition global route | no edge over capacity before detailed routing (2.1) | none | 313 tracks on 281 edges, 139 after the repairs | router's overflow |
| DRC, LVS | no waiver | 0, clean at both levels | | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | top 100% / 99.2%, partition 100% / 100% | | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 27/30 and 18/20 at a release (20/20 in `rmh_top_2_1_01`), partition 27/30 and 20/20 | | sign-off `mutants` |

Release 2.1's partition has 10,934 standard cells after synthesis and
15,797 routed (without fill and antenna diodes), and the top has 9,678 and
13,453 of its own (2.0: 10,937 and 14,869; 9,668 and 12,631). The figures
of releases 1.0 to 2.0, the runs they come from and the cell counts of
every release are in [doc/releases.rst](doc/releases.rst).

Tools and sign-off
------------------

The project needs the `signoff` command, which is the project's sign-off.
Only its `SIGNOFF PASS` verdict signs a level off. Its configurations are
`signoff/rmh_port_pair.toml` and `signoff/rmh_top.toml` for release 1.0's
frozen design, `signoff/rmh_port_pair_eco.toml` and
`signoff/rmh_top_eco.toml` for its kit-update ECO, and
`signoff/rmh_port_pair_1_1.toml` and `signoff/rmh_top_1_1.toml` for release
1.1, `signoff/rmh_top_1_2.toml` for release 1.2's top, whose partition is
1.1's, `signoff/rmh_port_pair_2_0.toml` and `signoff/rmh_top_2_0.toml`
for release 2.0, with their outlines as goals, and
`signoff/rmh_port_pair_2_1.toml` and `signoff/rmh_top_2_1.toml` for release
2.1, whose `[frozen]` tables hold 2.0's footprint. Each includes the
specification's locked limits, 2.0 and 2.1 their own locked sets. The 1.1
configurations also include the frozen check's exceptions, which
`make frozen-except-1-1` and `make frozen-except-pair-1-1` write from the ECO's
record and sign-off compares with the build. The 1.2 configuration's frozen
table has no exception: it keeps every base layer of 1.1's top and every
wire and via from Via3 up.

Synthesis, layout, simulation and equivalence run on the team's tools, which
are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The rest uses OpenROAD-flow-scripts,
OpenROAD, Verilator, KLayout, ImageMagick and the IHP SG13G2 PDK as installed
on the machine.

Building and testing
--------------------

The test command is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants` on both levels of releases 1.0 and 1.1 and on release 1.2's top,
and the counter bench on the 1.1 and 1.2 copies. Beside them it takes
release 2.1's partition from synthesis to its routed views with the flow's
own checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies, banned cells), proves the placed netlist equal to the
RTL, runs the floorplan figures on the partition, synthesizes the 2.1 top
on the partition's views, and runs the early sign-off on both 2.1 levels.
It took 8.7 minutes from a clean clone of commit `c9ff487` with an empty
HOME and nothing else running (9.3 minutes from `afb830a` with a sign-off
run beside it). In a clone with no lock beside it, `lock` reads not applicable.
Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make bench-quick RUN=+test=NAME` | testbench runs in Verilator |
| `make sim-four-state` | testbench runs in the four-state simulator, with random starts |
| `make gate-idle`, `make gate-idle-1-1`, `make gate-idle-1-2` | the idle gate bench, on release 1.0's RTL or the 1.1 or 1.2 copy |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make place-pair`, `make equiv-pair` | partition through placement, equivalence |
| `make cts-pair`, `grt-pair`, `route-pair`, `final-pair` | partition stages to GDS |
| `make handoff-pair` | the partition's views that the top flow reads |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | top stages on the partition's routed views |
| `make eco-kit`, `eco-pair`, `eco-top` | the kit update derived from the installed kit, and the ECO of each level on its frozen routed database |
| `make check-eco-pair`, `check-eco-top`, `check-eco-cases` | no banned cell at any level, SRAMs and partitions where the frozen layout has them, and both checks on bad inputs |
| `make source-1-1`, `make check-counters` | the 1.1 copy of the RTL and bench, and its counter bench |
| `make synth-pair-1-1`, `synth-top-1-1` | the 1.1 synthesis of each level |
| `make pair-1-1`, `make top-1-1` | release 1.1 of each level on release 1.0's ECO layout: netlist change, spare cells, GDS, views and spare-cell list |
| `make check-pair-1-1`, `check-top-1-1` | no banned cell, SRAMs and partitions in place, and only the swept gates and the fill under new cells gone |
| `make source-1-2`, `make check-counters-1-2` | the 1.2 copy of the RTL and bench, and the counter bench on it |
| `make synth-top-1-2`, `make top-1-2` | the 1.2 synthesis of the top, and release 1.2 on 1.1's routed top: the derived net, its function on spare cells, routing of the changed nets alone, GDS and the marked spare-cell list |
| `make check-top-1-2`, `make picture-change-1-2` | no banned cell, SRAMs and partitions in place, every cell of 1.1 in its place; and the picture of the change |
| `make mask-list-1-2`, `check-mask-list-cases` | 1.1's and 1.2's top GDS compared layer by layer, and the comparison on bad streams |
| `make check-reset-starts` | the bench's `reset_core` from 300 fixed random starts, on the 1.2 copy (`RESET_STARTS_SOURCE` chooses another) |
| `make handoff`, `make handoff-2-0`, `make handoff-1-2`, `make handoff-1-1`, `make handoff-eco`, `make handoff-frozen` | GDS, netlist, LEF, Liberty and SPEF at three corners, standalone SDC per mode and pin order of both levels (and the spare-cell list from 1.1 on, and the mask list in 1.2), from release 2.1, 2.0, 1.2, 1.1, or release 1.0's ECO or frozen databases |
| `make check-handoff-sdc`, `check-handoff-cases` | the delivered SDCs give the project's worst slacks in one session, and the check fails on its bad inputs |
| `make synth-pair-2-0`, `place-pair-2-0`, `cts-pair-2-0`, `grt-pair-2-0`, `route-pair-2-0`, `final-pair-2-0`, `pair-2-0` | release 2.0's partition by stage, and with its views, spare list and pin order |
| `make synth-top-2-0`, `place-top-2-0`, `cts-top-2-0`, `grt-top-2-0`, `route-top-2-0`, `final-top-2-0`, `top-2-0` | release 2.0's top by stage on the 2.0 partition's views |
| `make signoff-checks-2-0` | every own check on 2.0: simulation checks at both levels, idle power, flat timing, TopMetal2 spacing, floorplan figures and their bad inputs, banned cells, hand-off SDC, reset starts, counters |
| `make boundary-wires`, `boundary-wires-1-2`, `boundary-slack`, `boundary-slack-1-2` | longest partition-pin-to-register distance per bus, and the top's worst setup through each bus, on 2.0 or 1.2 |
| `make synth-pair-2-1` ... `pair-2-1`, `make synth-top-2-1` ... `top-2-1` | release 2.1's partition and top by stage, as for 2.0 |
| `make signoff-checks-2-1` | every own check on 2.1, as for 2.0 and also the core period in every SDC, SRAM and partition places against 2.0's, boundary wires, slack and budgets |
| `make baseline-2-1`, `baseline-2-1-classes`, `compare-2-1` | 2.0's layout timed at 7.69 ns by sign-off's timing checks, its failing endpoints by class, and each class and the 2.0-to-2.1 table on 2.1's sign-off runs |
| `make check-ahb-wait` (`AHB_WAIT_PERIOD=8.47` for 1.x and 2.0) | wait states of 4,000 core-side AHB-Lite reads as the clocks drift through every phase, against six after an idle bus and seven back to back |
| `make scan-enable-fabric` | hold of a `scan_en` change at a `clk_fabric` edge into the fabric side's flops, on 2.0's and 2.1's top sign-off runs (fails: a listed miss) |
| `make signoff` | every release to GDS, the sign-off command on all eleven configurations (1.1's, 1.2's, 2.0's and 2.1's with the release bars), every own check on every design, and the hand-off views; 2.0 and 2.1 run beside 1.0 to 1.2 |
| `make check-latency`, `check-scan`, `check-reset-x` `LEVEL=...`, `make check-idle-power` | the project's own simulation checks |
| `make check-layout` | flat timing, TopMetal2 spacing, floorplan figures, clock-path slew |
| `make check-cases` | each own simulation check on its bad input |

`build/` holds every result and is rebuilt from the committed files.

Open items
----------

What stays open, and the weaknesses we know of:

- Release 2.1's partition drops 0.42% statically, against 0.06% in 2.0,
  because its rails reach the TopMetal1 straps through one via a stack,
  which the global route needed. The bar is 2%.
- The 2.1 partition's density caps act on the global placer only. The
  detailed placer takes every blockage as a hard one, so the flow removes
  the caps before legalization.
- The slew limit is held by margins in the flow (20%, and no drive-1 cell on
  a net over 350 um) because the estimate at global route read as little as
  half the extracted slew on a long net. Sign-off's `electrical` check is
  what holds the limit.
- The change of `scan_en` is timed against `clk_core` only. Launched at a
  `clk_fabric` edge it misses hold into the fabric side's flops by 0.32 ns
  in 2.1 and 0.63 ns in 2.0 at the slow corner (`make scan-enable-fabric`,
  a listed miss in every release). The tester must change `scan_en` at
  least 1 ns after a `clk_fabric` edge, or with that clock stopped.
- A core-side AHB-Lite access takes up to six wait states after an idle bus
  and seven back to back up to release 2.0 (six in 2.1), not the five that
  the documents gave up to 2.0 (`make check-ahb-wait`). The sign-off bench
  does not count these wait states.
- Releases 2.0 and 2.1 share the partition's PCS pins 10.08 um inside the
  die edge, behind the port buffers of the die-edge strip, as in every 1.x
  release. The plan's bound of 10 um is met by the die pins.
- The floorplan figures script, which 2.0 and 2.1 share, holds the halos,
  margins and the 52% target as its own constants.
- Release 2.0 stays as released: its partition's shift-mode hold is
  +0.027 ns at the fast corner, and its global route left 106 edges over
  their adjusted capacity (139 tracks) before detailed routing, which closed
  clean. 2.0's record put that congestion on the stacks over the SRAMs; it
  came from the rail-to-strap stacks in the columns (runs/rmh_2_1_layout_01.rst).
- 2.0's 36 banned cells of the first layouts came from a don't-use list
  that reached the flow as one joined name, which sign-off does not check.
  The flow stops on a banned cell at each level's end, in 2.0 and 2.1.

- Release 1.1's router moved 199 old nets of the top and 21 of the partition
  whose pins did not change. Release 1.2 moves none (its 14 rerouted nets
  all changed pins), because its session holds every other net as fixed
  wiring; 1.1's layout stays as released.
- The 1.1 and 1.2 top's worst setup path is a saturating counter's carry
  chain (+0.319 ns, against +0.657 ns in release 1.0's ECO); in 2.0 it
  is +0.624 ns, and in 2.1 the top's worst is a PCS `tx_ready` input into a
  partition at +0.494 ns.
- The netlist changes are found by simulation. Release 1.1's 3,072 patterns
  found no difference at all for 1.2, since a narrow read needs a dozen bits
  at once; 1.2 uses 16,384 in batches of eight one-shares. The function of
  the rectified net is the 1.2 synthesis' own, and sign-off's `equiv` and
  `rtl` prove the result. 1.1's partition change is built from one gate per
  unit gate, which the derived points must match.
- Spare group `ts2`, beside the AHB-Lite slave, has no NOR2 and no AND-OR
  left after 1.2. The next change there falls to `ts3`, the next nearest.
- The 1.2 bench checks narrow reads in the run `+test=ahb,narrow`, after the
  AHB test, because sign-off's design check allows at most 12 bench runs.
  A narrow read right after both resets released together is not tried.
- 1.2's routing session blocks Via3 over the change's area; five router
  markers between held nets' own Via3 and that keep-out are left out of its
  count. Sign-off's routing, DRC and LVS checks pass on the final layout.
- The top's control mutants read 18 of 20 at a release (bar 14), against 19
  in 1.0, since one drawn mutant is a gate held open that only the idle gate
  bench catches.
- Release 1.0's RTL keeps the random-start weakness of its partition gates
  (15 of 300 starts of `reset_core` fail in Verilator), which its own runs
  do not meet. From 1.2 a planted fault and `make check-reset-starts` hold
  the fix.
- The scan chain check leaves out flops named `spare_*`, which are scan flops
  kept off the chains.
- As in release 1.0: the hand-off SPEF corners are the nominal or raised
  extraction scaled as sign-off scales it, the top's Liberty leaves out
  clock-to-clock exceptions, and the protocol models were not run in the
  release run.

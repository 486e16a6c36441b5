Dochart-RMH
===========

Dochart-RMH is the switching core of an eight-port reflective memory hub on
IHP SG13G2 at 130 MHz (releases 2.1 to 3.0; 118 MHz up to release 2.0). It takes writes from eight PCS links, checks them,
gives every write one global sequence number and reflects it out of every
enabled port. It is built as four hardened port-pair partitions
(`rmh_port_pair`) around a top (`rmh_top`) that holds the sequencer, the
AHB-Lite register slave and the clock crossing, with 16 two-port SRAMs.

![Release 3.0's routed die: four partitions with their SRAMs turned in one strip, and the top's cells in the centre column (runs/rmh_top_3_0_final.png)](runs/rmh_top_3_0_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), the review
findings with their covering tests are in
[doc/design_review.rst](doc/design_review.rst), what an integrator takes is
in [doc/integration.rst](doc/integration.rst), and the figures of every
release are in [doc/releases.rst](doc/releases.rst).

Status
------

Release 3.0 is the current release: release 2.2's design on a smaller die.
Its function, clock gates and clocks (`clk_core` 7.69 ns in the functional
mode) are 2.2's. The partition outline is sized again at 52% starting
utilization for the gated netlist, 1,229.76 x 899.64 um, narrowed out of the
pin channels only, and the die of four partitions and the top's centre
column is 2,676.96 x 1,840.86 um (4,927,909 um2, 5.3% under 2.x, 1.454:1),
with its die-edge strips at 9.60 um so that the partitions' PCS pins stand
within 10 um of the die edge. The outline and pins are new, so 3.0 is a new
footprint and no drop-in for 2.x (the specification, section "Area recovery
3.0"; the runs in runs/rmh_3_0_trial_01.rst and runs/rmh_3_0_layout_01.rst).
The floorplan was tried at placement and global route before any pin order
was committed, and three changes there routed it at 52%. The top's synthesis
now gates 37 banks of 279 bits (2.2: 3 of 17), once the reset's delay bound,
which hid them from gate inference, is timed for synthesis, and the top's
delay stages stand behind its gates. The top was laid out again after the
release run (runs/rmh_3_0_top_02.rst): its branch balance now counts the
flops behind the bank gates, its constraints time a `scan_en` change from
the `clk_core` pin as from the `clk_fabric` pin, five delay cells at the
`scan_en` port hold that change past the registers' clocks, and the first
row under the south pins keeps no cells. The partition is unchanged. The
whole design's standard cells draw 55.86 mW at full load and 4.28 mW idle
(2.2: 57.11 and 5.00 mW). `make signoff-3-0` (sign-off with the release
bars, then the hand-off views and every own check) gives **SIGNOFF PASS**
on `rmh_port_pair_3_0` (31 passed, 28.68 mW) and `rmh_top_3_0` (33
passed, faults 17 of 17, 121.98 mW), and `PASS 3.0 own checks, all 33`,
with the core reset alone on a bus never reset reported apart as a listed
miss and the macro places not run, since the footprint is new. The top's
`signoff run --record` gives **SIGNOFF PASS** (32 passed) and wrote its
figures to `runs/signoff.csv`; the partition's record stands.
The release run `release_3_0` (commit `c77634a`, `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone with an empty `build/` and the
lock beside it) ended with exit 0 in 206.1 minutes: **SIGNOFF PASS** on all
fifteen configurations of releases 1.0 to 3.0, `lock` compared in each,
every own check passing with 2.2's utilization and the earlier tops'
scan-enable misses reported apart, and every layout byte for byte as
before (runs/release_3_0.rst). That run signed off the first 3.0 top, and
no release run has been made since. Rebuilt with the new scripts, the
tops of 1.0, 2.0, 2.1 and 2.2, which share the changed hook, keep their
released GDS (`bad343aab501`, `a8e641f23ca4`, `6a81a5ccfd8e`,
`1d99af5a9264`), and 3.0's new top is `06611f81f501`. `make signoff-2-2`
on the new scripts gives **SIGNOFF PASS** on `rmh_port_pair_2_2` (32
passed) and `rmh_top_2_2` (34 passed) and `PASS 2.2 own checks, all 27`
with 2.2's utilization miss, as released.
3.0 is signed off.

Release 2.2 (`release_2_2`, commit `39f69a6`) is release 2.1 with less
power on 2.0's floorplan and pins: clock gates on every enable bank of the
partition and the delay stages behind the gates. It stays buildable and
signed off as released, with its starting utilization of 44.5% a listed
miss, and `make handoff-2-2` gives its views.

Release 2.1 (`release_2_1`, commit `d658070`) is release 2.0 at 130 MHz
on 2.0's floorplan and pins: the partition's boundary budgets split again,
repairs aimed at a slew of 0.75 ns and the partition's rail-to-strap stacks
one cut wide. It stays buildable and signed off as released, and `make
handoff-2-1` gives its views.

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
top of it, then 1.2 on top of that, and beside them 2.0 to 3.0 from the 1.2
copy, and signs each off again.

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
and `designs/rmh_top_1_2.json`, and releases 2.0 to 3.0, whose function
is the 1.2 copy, through `designs/rmh_port_pair_2_0.json` to
`designs/rmh_top_3_0.json`, two a release.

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
| 2.2 | power recovery of 2.1: clock gates on every enable bank, delay stages behind the gates, new layout on 2.0's floorplan and pins | 2,737.92 x 1,901.34 um | 7.69 ns (130 MHz) | `39f69a6` | `release_2_2` | SIGNOFF PASS on all thirteen configurations |
| 3.0 | area recovery of 2.2: partition outline at 52%, new die and pins, the top's banks gated; top laid out again (balance through the bank gates, `scan_en` timed from the `clk_core` pin) | 2,676.96 x 1,840.86 um | 7.69 ns (130 MHz) | `c77634a`, top `cab26d6` | `release_3_0`, then `make signoff-3-0` | SIGNOFF PASS on all fifteen configurations; both 3.0 configurations again on the new top |

The targets below are given against the current release, 3.0, with 2.2's
figure beside it where the two differ. 3.0's figures are from
`rmh_port_pair_3_0`, `rmh_top_3_0` (both `--record`) and the own checks of
3.0; 2.2's from `rmh_port_pair_2_2_01`, `rmh_top_2_2_01` and `release_2_2`.
The slow corner is 1.08 V and 125 C, the fast one 1.32 V and -40 C.
Sign-off times every mode at the slow, typical and fast corners with
extracted parasitics and the kit update's raised rules.

| Target | Specification | 3.0 | 2.2, where it differs | Check |
|---|---|---|---|---|
| Egress throughput, all ports loaded | one max-length packet per 20 cycles | 20.00 cycles per packet | | sign-off `bench` |
| Error counters | RX_CRC_N and RX_LEN_N stop at 0xFFFFFFFF, the others wrap | saturate, others wrap | | `check-counters` |
| Byte and halfword reads | answered like a word read; narrow writes and an odd halfword get ERROR | whole register, OKAY; writes and odd halfword ERROR | | sign-off `bench` (`+test=ahb,narrow`), `faults` |
| Partition starting utilization | 52% (50 to 54%) | 52.2% | 44.5% (listed miss) | floorplan figures |
| Partition outline | at most 1,113,000 um2 in 3.0 | 1,229.76 x 899.64 um, 1,106,341 um2 | 1,263.36 x 929.88 um | sign-off `goals` |
| Die | at most 4,975,000 um2 in 3.0, 1.2:1 to 1.5:1, plain channels at most 30 um, PCS pins within 10 um of the die edge | 2,676.96 x 1,840.86 um, 4,927,909 um2, 1.454; channels 20.16, 9.24 and 12.18 um; partition PCS pins 9.60 um in | 5,205,717 um2, 1.440; 10.08 um | sign-off `goals`, floorplan figures |
| Centre column | the top's cells and spares at 52% of its rows | 198.24 um, 52.0% | 191.04 um | floorplan figures |
| Full-load power, standard cells, whole design | at most 57.7 mW in 3.0 | 55.86 mW | 57.11 mW | `check-idle-power` |
| Idle power, standard cells, whole design | at most 14% of full load and 5.05 mW in 3.0 | 4.28 mW, 7.7% | 5.00 mW, 8.8% | `check-idle-power` |
| Sign-off power, sign-off's workload | in 3.0 at most 2.2's | partition 28.68 mW, top 121.98 mW | 28.82 mW, 123.35 mW | sign-off `goals` |
| Core clock, partition | 7.69 ns, 250 ps setup and 50 ps hold uncertainty; setup at least +0.10 ns and hold +0.05 ns | setup +0.316 ns, hold +0.068 ns | setup +0.145 ns, hold +0.056 ns | sign-off `slack`, `goals` |
| Core and fabric clocks, top | 7.69 ns and 20 ns, margins as above | setup +0.446 ns, hold +0.083 ns | setup +0.520 ns, hold +0.098 ns | sign-off `slack`, `goals` |
| Flat timing across the hierarchy | every mode and corner, margins as above (in 2.2 no negative slack) | setup +0.303 ns, hold +0.058 ns (partition); +0.446 ns, +0.059 ns (whole design) | +0.219 / +0.045 ns; +0.509 / +0.061 ns | `check-flat-timing-3-0`, `check-flat-timing-cases-3-0` |
| Slew and fanout on every net, slow corner | 0.75 ns and 8 | within both at both levels | | sign-off `electrical` |
| `scan_en` at a `clk_fabric` edge | hold into the fabric side's flops | +1.100 ns (fast), +2.654 ns (slow) | +0.179 ns, +0.602 ns | `scan-enable-fabric-3-0` |
| `scan_en` at a `clk_core` edge at the pin | hold and setup into the flops and clock gates of both levels, margins as above | hold +0.452 ns (fast), +1.070 ns (slow); setup +0.128 ns (slow) | not timed: hold -0.987 ns (fast), -2.191 ns (slow) | `scan-enable-core-3-0`, `scan-enable-core-cases-3-0` |
| Top's branch balance | the registers' mean arrival, bank-gated flops included, at the partitions' pins plus leaf latency | 1,772 register pins counted, no clock gate among them; spread 0.778 ns | 1,772, none (its bank gates are on `clk_fabric`); 0.120 ns | `check-clock-balance-3-0`, `check-clock-balance-cases-3-0` |
| SRAM clock lead | at least 0.73 ns at the slow corner | 0.954 ns slow, 0.420 ns fast (least), hold into the SRAM pins +0.101 ns | 0.947 ns, 0.395 ns; +0.062 ns | `sram-lead-3-0` |
| Stamp to write | at most 5 cycles, same on all ports | 4 cycles on all eight ports | | `check-latency` |
| Egress words inside a packet | no gap from the header to the CRC word (interface note, "Top-level ports") | none in 12 of 12 bench runs on each release's RTL | | `check-egress-flow-releases`, `check-egress-flow-cases` (in `make ci`) |
| Scan chains | at most 1,000 flops | partition 8 of 352 to 353, top 886, 886 and 362; 35 chains shift | | `check-scan` |
| Control outputs known after reset | none unknown (four-state) | pass | | `check-reset-x` |
| Reset from random starts | 300 of 300 | 300 of 300 | | `check-reset-starts` |
| Each reset alone from random starts | the interface note's "Resets", in each order, at 100 ns | 245 of 245 starts; core alone on a bus never reset a listed miss (12 of 75 hang) | not run | `check-reset-alone-3-0`, `check-reset-alone-cases-3-0` |
| Static IR drop | 2% partition, 1% top | 0.50% and 0.18% | 0.46% and 0.15% | sign-off `ir` |
| Current density of the grid at full load | DC limits of the technology LEF | worst ratio 0.203 (partition), 0.270 (top) | 0.186, 0.168 | `check-current-density-3-0` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 10.0 um | 6.5 um | `check-tm2-spacing` |
| Footprint | new in 3.0: committed pin orders of both levels | as committed | 2.0's, frozen | sign-off `rebuilt` |
| Banned cells of the kit update | none at any level | 0 at both levels | | `check-banned-3-0` |
| Spare cells | about 1 to 2% of each level's cells | partition 256 (1.9%), top 238 (1.8%) | | `spare_list.tcl` |
| Global route | no edge over capacity before detailed routing | none at either level | | router's overflow |
| DRC, LVS | no waiver | 0, clean at both levels | | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | top 100% / 99.2%, partition 100% / 100% | | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 27/30 and 18/20 at a release (20/20 with `--record`), partition 27/30 and 20/20 | | sign-off `mutants` |

Release 3.0's partition has 8,388 standard cells after synthesis and 13,705
routed (without fill and antenna diodes), and the top has 9,345 and 13,695
of its own (2.2: 8,388 and 13,504; 9,611 and 13,484). The figures of
releases 1.0 to 2.2, the runs they come from and the cell counts of every
release are in [doc/releases.rst](doc/releases.rst).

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
2.1, `signoff/rmh_port_pair_2_2.toml` and `signoff/rmh_top_2_2.toml` for
release 2.2 with 2.1's power as goals, whose `[frozen]` tables hold 2.0's
footprint, and `signoff/rmh_port_pair_3_0.toml` and
`signoff/rmh_top_3_0.toml` for release 3.0 with its outlines, 2.2's power
and the margins as goals. Each includes the specification's locked limits,
2.0 to 3.0 their own locked sets. The 1.1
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
the counter bench on the 1.1 and 1.2 copies, and the egress flow check on
every release's RTL with its bad input. Beside them it takes
release 3.0's partition from synthesis to its routed views with the flow's
own checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies, banned cells), proves the placed netlist equal to the
RTL with its clock gates, runs the floorplan figures on the partition,
synthesizes the 3.0 top on the partition's views, and runs the early
sign-off on both 3.0 levels. It took 13.1 minutes from a clean clone of commit `6019dc6` with an empty HOME, with the top's sign-off run beside it. In a clone with no lock beside
it, `lock` reads not applicable.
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
| `make handoff`, `make handoff-2-2`, `make handoff-2-1`, `make handoff-2-0`, `make handoff-1-2`, `make handoff-1-1`, `make handoff-eco`, `make handoff-frozen` | GDS, netlist, LEF, Liberty and SPEF at three corners, standalone SDC per mode and pin order of both levels (and the spare-cell list from 1.1 on, and the mask list in 1.2), from release 3.0, 2.2, 2.1, 2.0, 1.2, 1.1, or release 1.0's ECO or frozen databases |
| `make check-handoff-sdc`, `check-handoff-cases` | the delivered SDCs give the project's worst slacks in one session, and the check fails on its bad inputs |
| `make synth-pair-2-0`, `place-pair-2-0`, `cts-pair-2-0`, `grt-pair-2-0`, `route-pair-2-0`, `final-pair-2-0`, `pair-2-0` | release 2.0's partition by stage, and with its views, spare list and pin order |
| `make synth-top-2-0`, `place-top-2-0`, `cts-top-2-0`, `grt-top-2-0`, `route-top-2-0`, `final-top-2-0`, `top-2-0` | release 2.0's top by stage on the 2.0 partition's views |
| `make signoff-checks-2-0` | every own check on 2.0: simulation checks at both levels, idle power, flat timing, TopMetal2 spacing, floorplan figures and their bad inputs, banned cells, hand-off SDC, reset starts, counters |
| `make boundary-wires`, `boundary-wires-1-2`, `boundary-slack`, `boundary-slack-1-2` | longest partition-pin-to-register distance per bus, and the top's worst setup through each bus, on 2.0 or 1.2 |
| `make synth-pair-2-1` ... `pair-2-1`, `make synth-top-2-1` ... `top-2-1` | release 2.1's partition and top by stage, as for 2.0 |
| `make signoff-checks-2-1` | every own check on 2.1, as for 2.0 and also the core period in every SDC, SRAM and partition places against 2.0's, boundary wires, slack and budgets |
| `make baseline-2-1`, `baseline-2-1-classes`, `compare-2-1` | 2.0's layout timed at 7.69 ns by sign-off's timing checks, its failing endpoints by class, and each class and the 2.0-to-2.1 table on 2.1's sign-off runs |
| `make check-ahb-wait` (`AHB_WAIT_PERIOD=8.47` for 1.x and 2.0) | wait states of 4,000 core-side AHB-Lite reads as the clocks drift through every phase, against six after an idle bus and seven back to back |
| `make scan-enable-fabric` (`SCAN_ENABLE_TOPS=...`) | hold of a `scan_en` change at a `clk_fabric` edge into the fabric side's flops, on 2.0's and 2.1's top sign-off runs or those named (fails before 2.2: a listed miss) |
| `make synth-pair-2-2` ... `pair-2-2`, `make synth-top-2-2` ... `top-2-2`, `equiv-pair-2-2` | release 2.2's partition and top by stage, as for 2.1, and the placed partition's equivalence |
| `make signoff-checks-2-2`, `compare-2-2` | every own check of 2.1 on 2.2 under 2.2's names and 2.2's own (idle-power bounds and their bad input, utilization as the one listed miss of the floorplan figures, scan enable against the fabric clock, current density), and the 2.1-to-2.2 table of sign-off's figures |
| `make baseline-power-2-2`, `power-breakdown-2-2` | power by group, unit, clock branch and enable bank of 2.1's and of 2.2's layouts, on sign-off's workload and in the idle-power check's windows |
| `make check-idle-power-2-2`, `scan-enable-fabric-2-2` | the idle-power check with 2.2's bounds, and the `scan_en` hold at a `clk_fabric` edge on 2.2's top |
| `make check-current-density-2-1`, `check-current-density-2-2`, `check-current-density-3-0`, `check-current-density-cases` | every cut and wire of the grid against the technology LEF's DC limits at full load, and the check on bad inputs |
| `make synth-pair-3-0` ... `pair-3-0`, `make synth-top-3-0` ... `top-3-0`, `equiv-pair-3-0` | release 3.0's partition and top by stage, and the placed partition's equivalence |
| `make signoff-checks-3-0`, `compare-3-0`, `sram-lead-3-0` | every own check of 2.2 on 3.0 under 3.0's names and 3.0's own (the floorplan figures judging the column and the partitions' PCS pins, and their bad inputs; idle-power bounds of 3.0 and their bad input; flat timing against the margins; `scan_en` at the `clk_core` pin into both levels; the top's balance sample; each reset alone from random starts; each with its bad input), the 2.2-to-3.0 table of sign-off's figures, and the routed SRAM lead |
| `make check-egress-flow`, `check-egress-flow-releases`, `check-egress-flow-cases` | every bench run with a monitor at the `tx` pins, which fails on a gap inside a packet: on the 1.2 copy at 7.69 ns (`EGRESS_FLOW_SOURCE`, `EGRESS_FLOW_DESIGN` and `EGRESS_FLOW_PERIOD` choose another), on every release's RTL with its own runs and period, and on the bad input it must catch |
| `make check-reset-alone`, `check-reset-alone-cases` | each reset alone from random two-state starts of the 1.2 copy at 7.69 ns (`RESET_ALONE_SEQUENCES` chooses the orders), and three mutants it must catch |
| `make signoff-3-0` | release 3.0's builds, sign-off of both levels with the release bars, its hand-off views and every own check |
| `make signoff` | every release to GDS, the sign-off command on all fifteen configurations (1.1's to 3.0's with the release bars) in slots bounded by the machine's cores and memory, every own check on every design, the wait-state check on every release's RTL, the listed misses reported apart, the hand-off views, and the peak load and memory of the run |
| `make check-latency`, `check-scan`, `check-reset-x` `LEVEL=...`, `make check-idle-power` | the project's own simulation checks |
| `make check-layout` | flat timing, TopMetal2 spacing, floorplan figures, clock-path slew |
| `make check-cases` | each own simulation check on its bad input |

`build/` holds every result and is rebuilt from the committed files.

Open items
----------

What stays open, and the weaknesses we know of:

- The egress flow check (`check-egress-flow-releases`) runs in `make ci`
  on each release's RTL without delays. It is not among the releases' own
  checks in `make signoff`, and no netlist is run through it. A gap inside
  a packet also slows a loaded port, which sign-off's `goals` judge
  (`bench_tx_cycles_per_packet` at most 20) in a whole sign-off run only,
  since `make ci` leaves `goals` out.
- Sign-off's gate-level runs can fail on a scan chain order. In the bench's
  `idle_spells` run the partition's chains shift while the top's sequencer
  is out of reset, and the sequencer's RTL assertions, which only `rst_n`
  disables, read the chain data on `cr_a` as credits. 3.0's first routed
  partition failed there from every start, and the signed-off one passes in
  Verilator but fails the same way in the event-driven simulator (review
  finding R5). The function is not at fault: every output matches the RTL
  until `scan_en` rises. Holding the assertions off while `scan_en` is high,
  in the RTL or the bench, would end it; both are the 1.2 copy's, and the
  bench is locked.
- 3.0's top gates 279 bits but not the core side's live configuration or
  the fabric side's holding and copy registers (137 bits), whose enables
  read the other clock's flags. Gating them needs an RTL change; a trial
  patch for two of the three passed the bench and equivalence, and was not
  taken. The configuration's 532 bits drew 0.006 mW in 2.1.
- 3.0's top registers spread their clock arrivals over 0.78 ns at the slow
  corner (2.2: 0.12 ns), since the gated banks stand a gate and a tree
  deeper than the flops beside them. The branch balance sets their mean
  arrival, the gated banks' flops included, at the partitions' pins plus
  the partitions' leaf latency, not their spread. Sign-off's port skew and
  every timing check pass; the whole design's flat hold is +0.059 ns.
- In releases 1.0 to 2.2 the top's constraints count `scan_en`'s
  `clk_core` delays from the registers' mean clock arrival, not from the
  pin, so no run of theirs holds a change at the `clk_core` pin. Read flat
  on 2.2's layout (`scan-enable-core-3-0` on 2.2's sign-off extraction), such
  a change misses hold by 2.191 ns at the slow corner and 0.987 ns at the
  fast one, with +3.375 ns of setup or more over the 3.08 ns input delay.
  The tester of those releases must change `scan_en` between 2.3 and 6.4 ns
  after a `clk_core` edge at the pins. Releases 1.0 to 2.1 were not read.
- The flat check of releases up to 2.2 fails only on negative slack, as
  their specifications asked margins at each level alone. 2.2's partition
  reads +0.045 ns of flat hold at the fast corner, under the +0.05 ns that
  3.0 holds across the levels.
- Each reset alone from a random start (`check-reset-alone`) runs on the
  RTL of 2.0 to 3.0 only. A core reset alone with the bus never reset is a
  listed miss of 3.0: in 12 of 75 starts the bus slave starts with
  `hreadyout` low and no address phase held, and no transfer ends, since
  only `rst_fabric_n` clears it (the interface note's "Resets" asks both
  resets together at power-up). The check forces the four reset
  synchronizer flops released for the first 10 ps, so that a random start
  cannot shorten a reset below its minimum; keeps the design's assertions
  off until the first core reset; judges no traffic in fabric-only starts,
  whose core was never reset; judges pause only on disabled or empty ports;
  and runs on the RTL with zero delay. When the fabric still owes its own
  reload as a core reset ends, the first read stalls and answers OKAY where
  the documents give ERROR after a core reset and a stall during a reload
  without saying which comes first (11 core-only starts), nor how long that
  read waits; the check takes either.
- The synthesis of releases 2.1 to 3.0 does not read
  `rmh_environment.sdc`, which their SDCs source from the folder above
  their own, because synthesis reads SDCs only from the SDC's own folder.
  It then runs without the derates and driving cells that layout and
  sign-off take, and its log warns of it.
- Release 2.2's partition netlist fills 2.0's fixed outline to 44.5%, a
  listed miss of 2.2, which 3.0 closes with its own outline.
- Sizing down at global route was tried on 2.2's partition and left out:
  0.4% of the flow's power estimate for 0.09 ns of setup (`pair22_05`).
- The density caps of 2.1 to 3.0 act on the global placer only. The
  detailed placer takes every blockage as a hard one, so the flow removes
  the caps before legalization.
- The slew limit is held by margins in the flow (20%, no drive-1 cell on a
  net over 350 um, and in 2.2's top no drive-1 inverter or buffer in front
  of one of drive 8 or more) because the estimate read as little as half the
  extracted slew on a long net. Sign-off's `electrical` check is what holds
  the limit.
- The change of `scan_en` is timed against `clk_core` only in releases 1.0
  to 2.1. Launched at a `clk_fabric` edge it misses hold into the fabric
  side's flops (`make scan-enable-fabric`, reported apart as a listed miss
  on every earlier top in `make signoff`: 2.1 -0.322 ns and 2.0 -0.63 ns at
  the slow corner), so for those releases the tester must change `scan_en`
  at least 1 ns after a `clk_fabric` edge, or with that clock stopped. 2.2
  meets it, and its tester must keep both clocks' edges together at the
  pins (integration notes, "Changes in release 2.2").
- A core-side AHB-Lite access takes up to seven wait states when its
  address phase is in the last data cycle of another core-side access, six
  otherwise, at both core periods, not the five that the documents gave up
  to 2.0 (`make check-ahb-wait`). At 7.69 ns (from 2.1) the check sees six
  back to back on the zero-delay RTL; the bound stays seven (specification,
  "Register crossings"). The first accesses after a reset can take more
  (integration notes, "Register access"). The sign-off bench does not count
  these wait states, and the own checks count them only for accesses away
  from a reset.
- Releases 1.0 to 2.2 keep the partition's PCS pins 10.08 um inside the
  die edge; 3.0 puts them 9.60 um in.
- The floorplan figures script, which 2.0 to 3.0 share, holds the halos,
  margins and the 52% target as its own constants.
- Release 2.0 stays as released: its partition's shift-mode hold is
  +0.027 ns at the fast corner, and its global route left 106 edges over
  their adjusted capacity (139 tracks) before detailed routing, which closed
  clean. 2.0's record put that congestion on the stacks over the SRAMs; it
  came from the rail-to-strap stacks in the columns (runs/rmh_2_1_layout_01.rst).
- 2.0's 36 banned cells of the first layouts came from a don't-use list
  that reached the flow as one joined name, which sign-off does not check.
  The flow stops on a banned cell at each level's end, in 2.0 to 3.0.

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

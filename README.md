Dochart-RMH
===========

Dochart-RMH is the switching core of an eight-port reflective memory hub on
IHP SG13G2 at 118 MHz. It takes writes from eight PCS links, checks them,
gives every write one global sequence number and reflects it out of every
enabled port. It is built as four hardened port-pair partitions
(`rmh_port_pair`) around a top (`rmh_top`) that holds the sequencer, the
AHB-Lite register slave and the clock crossing, with 16 two-port SRAMs.

![Placed port-pair partition](runs/rmh_port_pair_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with their covering tests are in
[doc/design_review.rst](doc/design_review.rst).

Status
------

This is the trial netlist: full-size RTL, its testbench, constraints by mode,
and both levels placed on the designed floorplan. The design is **not signed
off**. Clock trees, routing, GDS and the whole sign-off at both levels are
open, and every open sign-off item is listed in `signoff/pending`.

Targets and results
-------------------

Figures are from the runs named, on the commit that adds this table unless a
row says otherwise. Slow corner is 1.08 V and 125 C.

| Target | Specification | Result | Run |
|---|---|---|---|
| Egress throughput, all ports loaded | one max-length packet per 20 cycles | 20.00 cycles per packet | bench `workload`, sign-off `bench` |
| Core clock at placement, partition | 8.47 ns, within about 5% | WNS +0.42 ns (ideal clock) | `pair_place_08` |
| Core clock at placement, top | 8.47 ns, within about 5% | WNS +1.19 ns (ideal clock) | `top_place_07` |
| Partition size | about 14,000 cells | 14,836 placed, 12,312 synthesized, `DESC_DEPTH` 8 | `pair_place_08` |
| Top's own size | about 10,000 cells | 10,088 placed, 8,956 synthesized | `top_place_07` |
| Starting utilization, partitions | 52% | 52.0% | `pair_place_08`, floorplan check |
| Die aspect | 1.2:1 to 1.5:1 | 2,981.76 x 1,988.28 um, 1.4997 | `top_place_07` |
| Scan chains | at most 1,000 flops | partition 8 of 352 to 353, top 886, 886 and 362 | `pair_place_08`, `top_place_07` |
| Stamp to write | at most 5 cycles, same on all ports | 4 cycles by design; script open | specification, Stamp latency |
| Idle power | at most 14% of full load | 10.1% (estimate) | specification, Power estimate |
| Static IR drop | 3% (2% partition, 1% top) | not measured yet | |
| Coverage | 90% of lines and branches | top 100% / 99.2%, partition 100% / 100% | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 26/30 and 20/20, partition 27/30 and 17/20 | sign-off `mutants` |

Tools and sign-off
------------------

The project needs the `signoff` command, which is the project's sign-off.
Only its `SIGNOFF PASS` verdict signs a level off. Its configurations are
`signoff/rmh_port_pair.toml` and `signoff/rmh_top.toml`, which include the
specification's locked limits.

Synthesis, layout, simulation and equivalence run on the team's tools, which
are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The rest uses OpenROAD-flow-scripts,
OpenROAD, Verilator, KLayout and the IHP SG13G2 PDK as installed on the
machine.

Building and testing
--------------------

The test command is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on both
levels, takes the partition from synthesis through placement with its own
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies, floorplan and scan targets), proves the placed netlist
equal to the RTL, and runs the early sign-off on each level. Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make bench-quick RUN=+test=NAME` | testbench runs in Verilator |
| `make sim-four-state` | testbench runs in the four-state simulator, with random starts |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make place-pair`, `make equiv-pair` | partition through placement, equivalence |
| `make place-top` | top through placement on the partition's views |

`build/` holds every result and is rebuilt from the committed files.

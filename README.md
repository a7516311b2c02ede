# Euclase-EFD

Euclase-EFD is the elephant-flow detector of a data-center switch. It takes one 128-bit descriptor per cycle from
each of four ingress pipelines, counts every flow in a four-stage count-min table, and steers each packet to the
priority or the bulk queue of the traffic manager, demoting a heavy flow only once its priority packets have
drained. It is built in ASAP7 for 1.2 GHz as a top level, `efd_top`, with four copies of one hardened partition,
`efd_part`, each holding one stage of the table in six 128x64 register-file macros.

![Top level after placement](doc/images/efd_top_placed.png)

The routed partition is shown in doc/images/efd_part_routed.png.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review table is
doc/design_review.rst.

## Status

The design is **not signed off**. The partition `efd_part` passes every check of the sign-off command in all four
modes except mutants, which stay open in signoff/pending (24 of 30 caught on the current bench, 26 needed). The top `efd_top` is placed
on its designed floorplan and globally routed (setup +16.5 ps by the flow's own report, an overflow of two
tracks), but its detailed route has not converged (13 router violations on M2 at the centre of the spine,
runs/top_route.rst), so it has no final layout, GDS or sign-off run; every check that needs them stands in
signoff/pending. RTL freeze is not declared yet. The figures below come from the partition's whole sign-off run at commit 4d4976e
(runs/part_route_signoff.rst, runs/signoff.csv) unless the row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 25 ps uncertainty, every mode | 833 ps | partition +22.5 ps after routing; top +16.5 ps after global route (flow's report, func mode) | part_route_signoff, 4d4976e; top_route, 473def1 |
| Hold, every corner and mode, 8 ps uncertainty | 0 ps | partition +9.0 ps after routing; top +2.4 ps at placement | same |
| Sustained rate | 4 updates a cycle | 4.000 | bench +test=workload, 4d4976e |
| Decision latency | 15 cycles at most | 14 | bench +test=latency, 4d4976e |
| BIST, every macro | under 20,000 cycles | 770 cycles, 32 of 32 pass, on the synthesized top with the routed partition netlist | tests/checks.mk bist-netlist, cdfefc7 |
| Partition utilization | 53% | 53.1% | part_route_signoff, 4d4976e |
| Channels between partitions | 12 um at most | 11.34 um | top_place, a47030c |
| Static IR drop, partition share at peak | 0.4% | 0.27% on the bench's workload (71.2 mW); 0.26% at 1.25 times the plan's peak estimate | part_route_signoff; tests/checks.mk ir-report |
| Static IR drop, both levels at 1.25 times peak | 3% | 1.04% (top placed, partition routed) | tests/checks.mk ir-report, cdfefc7 |
| SLVT share | 32% of cells | 15.4% partition, 15.1% top with partitions | tests/checks.mk slvt-share, cdfefc7 |
| Scan chain lengths | within 2% | partition 1,349 to 1,350 (0.07%); top chains 1,755 each | tests/checks.mk scan-part, scan-top, cdfefc7 |
| Coverage of lines and branches | 90% | 98.7% and 97.1% | part_route_signoff, 4d4976e |
| Mutants caught | 26 of 30, 14 of 20 | partition 24 of 30 and 16 of 20 (open); top 28 of 30 and 18 of 20 | mutant runs on the bench at 810bc93 |
| Sign-off, both levels, four modes | SIGNOFF PASS | partition: every check but mutants; top: not run | |

Every figure on a path through a macro is an estimate, because the register-file macro has a typical-only timing
view. The IR figures at 1.25 times peak use the plan's activity estimate, not the bench's workload.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, takes the partition through placement,
proves the placed netlist equal to the RTL, runs the early sign-off of constraints on both levels and checks the
placed partition against the floorplan and scan targets. `make model` runs the reference model's self-check and
the two Murphi models (rumur, outside CI). `make efd_part-place` and `make efd_top-place` build a level through
placement from the committed files.

From an empty build folder CI took 23.5 minutes on six cores at commit 9d9d416 and passed. That is over its
20-minute aim, because the top's synthesis reads the routed partition's views, so CI routes the partition
(about eight minutes); judging the top's netlist against the placed partition's views would remove that.

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3 and the machine's
`signoff` command, which is the project's sign-off. Synthesis, place and route, simulation and equivalence run on
the tools named in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| sim/ | simulation model of the register-file macro |
| tb/ | the self-checking testbench |
| model/ | Python reference model and the Murphi models of the flow-state table |
| tests/cases/ | the reference model's trace that the testbench replays |
| sdc/ | constraints of each level, all four modes |
| flow/ | floorplan, power grid, placement, scan and clock scripts of each level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| tools/ | the tool-specific make include, synthesis script and equivalence jobs |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface and review table |

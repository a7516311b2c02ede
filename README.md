# Euclase-EFD

Euclase-EFD is the elephant-flow detector of a data-center switch. It takes one 128-bit descriptor per cycle from
each of four ingress pipelines, counts every flow in a four-stage count-min table, and steers each packet to the
priority or the bulk queue of the traffic manager, demoting a heavy flow only once its priority packets have
drained. It is built in ASAP7 for 1.2 GHz as a top level, `efd_top`, with four copies of one hardened partition,
`efd_part`, each holding one stage of the table in six 128x64 register-file macros.

![Routed top](doc/images/efd_top_routed.png)

The routed partition is shown in doc/images/efd_part_routed.png.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review table is
doc/design_review.rst. The RTL is frozen (doc/plan.rst, "RTL freeze").

## Status

The design is **not signed off**. Both levels are routed to GDS from the committed files, and the sign-off
command has been run whole on each. The partition `efd_part` passes every check of its whole run in all four modes but gatesim, where the testbench's directed run stops on the netlists from three of its random starts because the bench runs out of fresh flows (a bench fault, listed in signoff/pending). Its mutants now pass: 27 of 30 and 17 of 20. The top's whole run (commit 69755cc for its layout, signoff
configuration of ab37658) fails four checks, which stand in signoff/pending with their figures:

| Check | Result | Cause, and the planned fix |
|---|---|---|
| ir | 3.97% on VDD and 4.34% on VSS, at most 2% | The worst nodes are where the solver puts each partition's current, one node on each M6 supply pin at the partition's centre, about 6 mA a node on a 0.288 um stripe. Cells of the south port strip under the left partitions also reach 2.1%. The top's grid needs straps over the partition centres and a denser strip grid. |
| equiv, rtl | 16 of 4,012 macro inputs differ: the partitions' `scan_in` pins | The chains drive those pins in the layout, where the RTL ties them to 0, and an inserted-logic entry can name only the top's ports. The random runs of rtl then leave 383 registers undecided. Gating the pins with `scan_en` where the chains are stitched is the fix. |
| crossings | 10 of 11 items; in mbist mode the reset from `rst_n` is taken to reach 1,046 registers directly (`line_valid[10][0]` first), each then a synchronizer's first stage that feeds more than one flop | Not found yet. The same registers pass in func mode. |

Timing passes in every mode and corner at the top, as do routing, DRC, LVS, the grid, power, gate simulation
and mutants. The timing audits behind clocks, sdc, constrained and exceptions ran past the command's 60-minute
limit on the flat top; they were started again with more patience and had not finished when these figures were
written. The bench and coverage were run again on the final bench and pass (99.1% of lines, 94.6% of branches).
The top's levels check stays open until the partition passes whole.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 25 ps uncertainty, every mode | 833 ps | partition +22.5 ps; top +21.9 ps | partition and top whole runs, 7bd841a and 69755cc |
| Hold, every corner and mode, 8 ps uncertainty | 0 ps | partition +9.0 ps; top +10.4 ps | same |
| Flat timing across the hierarchy, slow and fast, every mode | met | setup +16.9 ps, hold +9.8 ps | tests/checks.mk flat-timing, 69755cc |
| Sustained rate | 4 updates a cycle | 4.000 | bench +test=workload, 7bd841a |
| Decision latency | 15 cycles at most | 14 | bench +test=latency, 7bd841a |
| BIST, every macro, on the routed netlists through the TAP | under 20,000 cycles | 770 cycles, 32 of 32 pass | tests/checks.mk bist-netlist, 69755cc |
| Partition utilization | 53% | 53.1% | partition whole run, 7bd841a |
| Channels between partitions | 12 um at most | 11.34 um | top_place, a47030c |
| Static IR drop, sign-off's workload | 0.4% partition, 2% top | 0.27% partition; top 3.97% VDD, 4.34% VSS (open) | partition and top whole runs |
| Static IR drop at 1.25 times peak, project's report | 3% both levels | 0.26% and 0.29% partition; 1.06% VDD and 1.02% VSS both levels | tests/checks.mk ir-report, 69755cc |
| SLVT share | 32% of cells | 10.0% partition, 10.4% top with partitions | tests/checks.mk slvt-share, 69755cc |
| Scan chain lengths | within 2% | partition 4 chains of 1,349 to 1,350 (0.07%); top 16 chains of 1,755 (0%) | tests/checks.mk scan-part, scan-top, 69755cc |
| Clock skew, insertion, slew (slow) | reported | partition 13.4 ps, 164 ps, 29 ps (typical); top clk spread 30.1 ps, 326 ps mean, 44 ps; axi_clk against clk 8.2 ps apart | partition whole run; efd_top-clock-report, 69755cc |
| Coverage of lines and branches | 90% | partition 98.7% and 97.1%; top 99.1% and 94.6% | whole run and efd_top.cov, 7bd841a |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 and 17; top 28 and 19 | whole runs, 7bd841a |
| Cells, all levels | about 110,000 placed | 135,783 (top 60,674 placed, partition 31,493) | top whole run |
| Sign-off, both levels, four modes | SIGNOFF PASS | partition FAIL on gatesim alone; top FAIL (ir, equiv, rtl, crossings; audits timed out) | runs/top_signoff.rst |

Every figure on a path through a macro is an estimate, because the register-file macro has a typical-only timing
view. The project's IR figures at 1.25 times peak use the plan's activity estimate with each macro at 2 mW,
not the bench's workload, and spread each partition's current over its cells.

The plan's 40 macros assumed eight banks a partition; trial synthesis set six (runs/trial_synthesis.rst), so
the design has 32 macros and the BIST reports 32.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the partition through
placement, proves the placed netlist equal to the RTL, runs the early sign-off of constraints on both levels
and checks the placed partition against the floorplan and scan targets. CI synthesizes the top in a folder of
its own against the placed partition's views, so it routes nothing. From an empty build folder and an empty
HOME, `.ci/run` passed in 37 minutes at commit 7bd841a, on a machine shared with a sign-off run. That is over its
20-minute aim: the mutant runs take about 16 minutes and coverage of both levels about 11.

`make signoff` builds both levels from the committed files to GDS and views, runs the sign-off command on each
and then the project's own checks (`make checks`): the four-state reset check on the RTL, the synthesized top
and the routed netlists, scan shift through every chain of both routed levels, the BIST run on the routed
netlists, the SLVT share, the IR report at 1.25 times peak, and flat timing of both routed netlists with each
partition copy's parasitics in every mode at the slow and fast corners. `make handoff` collects the GDS, LEF,
Liberty views, netlists, parasitics and constraints of both levels in build/handoff with a checksum list. A
build of both levels from a clean checkout of commit 69755cc gave final DEFs identical to the signed-off ones;
its own sign-off runs were not repeated.

The top's detailed route stops on the router's time limit and leaves its last markers to a scripted ECO stage
on the routed database (runs/top_route.rst). The top runs on four threads and the partition on eight, since the
router repeats a result only at one thread count.

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout's Python module, Verilator,
Python 3 and the machine's `signoff` command, which is the project's sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| sim/ | simulation model of the register-file macro |
| tb/ | the self-checking testbench |
| model/ | Python reference model, the hash rank measure and the Murphi models of the flow-state table |
| tests/ | the project's own checks (checks.mk), the reference model's trace and faulty macro models in tests/cases/ |
| sdc/ | constraints of each level, all four modes |
| flow/ | floorplan, power grid, placement, scan, clock, route and ECO scripts of each level |
| scripts/ | scripts of the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| tools/ | the tool-specific make includes, synthesis script and equivalence jobs |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, review table and layout pictures |

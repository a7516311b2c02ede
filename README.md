# Euclase-EFD

Euclase-EFD is the elephant-flow detector of a data-center switch. It takes one 128-bit descriptor per cycle from
each of four ingress pipelines, counts every flow in a four-stage count-min table, and steers each packet to the
priority or the bulk queue of the traffic manager, demoting a heavy flow only once its priority packets have
drained. It is built in ASAP7 for 1.2 GHz as a top level, `efd_top`, with four copies of one hardened partition,
`efd_part`, each holding one stage of the table in six 128x64 register-file macros.

![Top level after placement](doc/images/efd_top_placed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review table is
doc/design_review.rst.

## Status

The design is **not signed off**. Both levels are placed on their designed floorplans at full size, and the
testbench, the reference model and the two protocol models run. Clock trees, routing, GDS and the whole sign-off
run are not finished, and every check that needs them stands in signoff/pending.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 25 ps uncertainty | 833 ps | partition +1.1 ps, top -24.8 ps worst slack at placement, ideal clocks | runs/part_place.rst, runs/top_place.rst; ce1a0b0, a47030c |
| Hold, fast corner, 8 ps uncertainty | 0 ps | partition +2.6 ps, top +2.4 ps at placement | same |
| Sustained rate | 4 updates a cycle | 4.000 | bench +test=workload; 05d4957 |
| Decision latency | 15 cycles at most | 14 | bench +test=latency; 05d4957 |
| BIST, every macro on the final netlist | under 20,000 cycles | 770 cycles on RTL; not yet on a netlist | bench +test=bist; 05d4957 |
| Partition utilization | 53% | 52.9% planned, 50.4% after placement | runs/part_place.rst; ce1a0b0 |
| Channels between partitions | 12 um at most | 11.34 um | runs/top_place.rst; a47030c |
| Static IR drop at peak, partition share | 0.4% | 0.32% at placement (activity 0.5, not the peak report) | runs/part_place.rst; ce1a0b0 |
| Static IR drop at peak, top share | 2.0% | 1.73% at placement (the plan's power estimate) | runs/top_place.rst; a47030c |
| SLVT share | 32% of cells | 17.5% in the partition after synthesis | runs/part_place.rst; ce1a0b0 |
| Scan chain lengths | within 2% | partition 1,349 to 1,350 (0.07%), top segments 405 to 406 | runs/part_place.rst, runs/top_place.rst |
| Sign-off, both levels, four modes | SIGNOFF PASS | not run | |

Figures at placement use ideal clocks and estimated wires; the SRAM has a typical-only timing view, so every
figure on a path through a macro is an estimate.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, takes the partition through placement,
proves the placed netlist equal to the RTL, runs the early sign-off of constraints on both levels and checks the
placed partition against the floorplan and scan targets. `make model` runs the reference model's self-check and
the two Murphi models (rumur, outside CI). `make efd_part-place` and `make efd_top-place` build a level through
placement from the committed files.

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

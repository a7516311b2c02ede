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
Chip integration of the hardened top is described in doc/integration.rst.

## Toward release 1.1

Release 1.1 is the same function in smaller outlines, with fewer cells and less power. It is not yet released.
The first release run, of commit 366484e, gave SIGNOFF PASS for the partition and failed the top on the port
registers' clock arrival (43.5 ps from the mean against 41.65 ps) and on one recorded count. Commit 5a9901d
fixes the clock (runs/release_1_1.rst). On its layouts, whole sign-off runs gave SIGNOFF PASS for `efd_part`
and for `efd_top` without the release bars, the top's run renewed the recorded figures (commit eaee81c), and
the project's checks passed. The figures below come from those runs. The release run from a clean checkout has
not been made on them.

| Figure | Release 1.0 | Now | Aim |
|---|---|---|---|
| Placed cells, all levels | 176,113 | 166,412 (partition 29,063, top 50,160) | 160,000 at most |
| Partition die, utilization | 12,602 um2, 53.1% | 12,431 um2, 52.8% | smaller, at 53% |
| Top die | 77,082 um2 | 76,275 um2, channel 11.88 um | smaller |
| Power, the bench's workload, all levels | 180.3 mW | 167.4 mW | lower |
| Power less macros, all levels | 111.9 mW | 98.9 mW (partition 16.79, top 31.79) | 106 mW at most |
| Partition setup, hold | +22.5, +9.0 ps | +25.4, +1.3 ps | 0 ps |
| Top setup, hold | +40.4, +7.5 ps | +27.8, +3.8 ps | 0 ps |
| Port registers from the mean, partition and top | 6.4, 19.3 ps | 30.9, 36.2 ps | 41.65 ps |
| Top static IR drop, bench's workload | 1.27% | 1.04% | 2% |
| Flat timing, setup and hold | +16.9, +5.6 ps | +17.9, +4.3 ps | met |

Done: the register polarity is written in the RTL so that no inverter stands between a flop and the next flop
or a port (runs/register_polarity.rst); hold is repaired before routing only where it misses, with the margin
added in the ECO on extracted wires, at both levels (runs/part_cells.rst); the top's enqueue port buffers have
no repair buffers in series, and its descriptor capture registers are clocked about 24 ps early
(runs/top_waste.rst, runs/release_1_1.rst); clock gates cover 49.5% of a partition's flops (runs/power.rst);
the outlines are sized for the new cell area and were reviewed (doc/design_review.rst, "Review of the smaller
outlines").

Open:

- The release run from a clean checkout of the commit that holds these records, and `make handoff` on it.
- The cell count misses its aim by about 6,400. A second attempt, the partition's minimum input budgets
  derived from the top, gave 164,919 in a build of its own with slack and flat timing passing, and is not in
  these layouts; a third attempt has not been made (runs/release_1_1.rst, "Cells").
- Hold margins are thin: +1.3 ps in the partition and +3.8 ps at the top at sign-off, against +9.0 and
  +7.5 ps in 1.0. The top's port registers stand 36.2 ps from the mean, 5.4 ps inside the bar.
- The partition's rtl check rests 40 of its 17,648 compare points on 20,000 random cycles, not a full proof,
  and its DRC deck ran on 36 of the die's 128 windows.
- CI (`make -k -j 3 ci`) passed from an empty build folder and HOME on commit 2614eba in about 21 minutes,
  over its 20-minute aim: the top's bench, coverage and mutants took 1,299 s, since the bench's runs are longer
  with the clock gates.
- Surviving mutants of the last runs (partition 26/30 and 17/20, top 27/30 and 18/20, within the bars):
  partition 13, 15, 22, 29, 93, 98 and 107, top 5, 7, 14, 102 and 110, each listed with what it changes in
  runs/power.rst. The bench is locked, so they have no better test. Partition 22 is a real fault in one bank's
  epoch copy that the bench misses, because it loses only counts written in the first 16 edges of an epoch.
- The locked bench's runs take 46 s in all in sign-off's simulator, above the 40 s that it advises.

## Release 1.0

Release 1.0 is commit 8f2c812. From a clean checkout with an empty build folder, one call of `make signoff` with
the sign-off command's release bars (`SIGNOFF_FLAGS=--release`, under which nothing may be open) built both
levels to GDS and gave SIGNOFF PASS for `efd_part` and for `efd_top` in all four modes, and the project's own
checks passed. `make handoff` then wrote the hand-off, and its constraint read-back and pin checks passed
(runs/release_1_0.rst). signoff/pending is empty. A first whole run of commit 3179cf8 had failed only the top's
`record` check, because the recorded figures still held the earlier layout's; they were renewed in 8f2c812,
which changes nothing else, and its run gave the same layouts and figures. The figures below come from these
runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 25 ps uncertainty, every mode | 833 ps | partition +22.5 ps; top +40.4 ps | release run, sign-off |
| Hold, every corner and mode, 8 ps uncertainty | 0 ps | partition +9.0 ps; top +7.5 ps | release run, sign-off |
| Flat timing across the hierarchy, slow and fast, every mode | met | setup +16.9 ps, hold +5.6 ps | release run, make checks (flat-timing) |
| Sustained rate | 4 updates a cycle | 4.000 | release run, bench +test=workload |
| Decision latency | 15 cycles at most | 14 | release run, bench +test=latency |
| BIST, every macro, on the routed netlists through the TAP | under 20,000 cycles | 770 cycles, 32 of 32 pass | release run, make checks (bist-netlist) |
| Partition utilization | 53% | 53.1% | release run, sign-off |
| Outline | 12,603 um2 partition, 77,083 um2 top | 12,602 and 77,082 um2 | release run, sign-off goals |
| Channels between partitions | 12 um at most | 11.34 um | release run's top DEF |
| Static IR drop, sign-off's workload | 0.4% partition, 2% top | 0.16% partition; top 1.27% (worst rail) | release run, sign-off |
| Static IR drop at 1.25 times peak, project's report | 3% both levels | partition 0.26% VDD, 0.29% VSS; top 1.10% and 1.00%; both levels 1.37% VDD, 1.29% VSS | release run, make checks (ir-report) |
| SLVT share | 32% of cells | 10.0% partition, 12.3% top with partitions | release run, make checks (slvt-share) |
| Scan chain lengths | within 2% | partition 4 chains of 1,349 to 1,350 (0.07%); top 16 chains of 1,755 (0%) | release run, make checks (scan-part, scan-top) |
| Clock tree, slow corner | reported | partition 12.3 ps spread, 165 ps mean insertion, 41 ps slew; top `clk` 50.9 ps spread, 327 ps mean, 44.7 ps slew; `axi_clk` against `clk` 4.4 ps apart | release run, efd_part-clock-report, efd_top-clock-report |
| Coverage of lines and branches | 90% | partition 98.7% and 97.1%; top 99.1% and 94.6% | release run, sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 and 19; top 29 and 19 | release run, sign-off |
| Power, the bench's workload | reported | partition 32.4 mW; top 180.3 mW | release run, sign-off |
| Cells, all levels | about 110,000 placed | 176,113 placed (top 50,141, each partition 31,493) | release run, sign-off |
| Sign-off, both levels, four modes, release bars | SIGNOFF PASS | PASS, PASS | release run |
| CI from an empty build folder and HOME | 20 minutes | 17 minutes | runs/ci_time.rst, d97dcd9 with the CI change |

Every figure on a path through a macro is an estimate, because the register-file macro has a typical-only timing
view. Sign-off counts each macro at the specification's 2 mW and reads the kit's macro view without its own
internal power (scripts/macro_power_view.py). The project's IR figures at 1.25 times peak use the plan's activity
estimate, not the bench's workload, spread each partition's current over its cells, and take the extraction
rules' resistances for M8 and M9, not sign-off's. For these reasons they read lower than sign-off's drop at the
bench's workload, and they do not stand in for it.

The plan's 40 macros assumed eight banks a partition; trial synthesis set six (runs/trial_synthesis.rst), so
the design has 32 macros and the BIST reports 32. The cell count is well over the plan's estimate of about
110,000. The top's own growth in layout was cut from 78% to 38% of its logic by turning off the router's
crosstalk buffering and the hold padding before routing (runs/top_cells.rst).

The hand-off (`make handoff`, build/handoff) holds for each level the GDS, LEF, Liberty at the slow, typical and
fast corners, the routed netlist, SPEF at each corner, the routed database, SDC for each mode and corner with the
budgets resolved to numbers, the chain-shift and BIST simulation logs on the routed netlists, the IR report at
1.25 times peak, the reports of the constraint read-back and the pin check, and a checksum list. Chip integration
is described in doc/integration.rst.

### Open weaknesses

- Surviving mutants: partition 27, 29 and 107, top 15 and 105. Each is argued unobservable at the ports from
  the RTL and from simulations of scratch copies, without a proof (runs/mutant_survivors.rst).
- The top's DRC ran the deck on 160 of the die's 798 windows and the partition's on 36 of 128, the command's
  default sample. The other windows were not checked.
- Paths through the register-file macro are estimates, since its timing view is typical only, and so is every
  power and IR figure that includes the macros.
- CI met its 20-minute aim at 17 minutes, measured while other work shared the machine; the top's bench,
  coverage and mutants set its time.
- The cell count, 176,113 placed, is well over the specification's 110,000. About 277 placement buffers stand
  in series with the enqueue port buffers at the die edge, a known waste that was not removed
  (runs/top_cells.rst).
- The partition's constraints put 400 ps on every input and 500 ps on every output instead of the plan's
  derived budgets; the boundary is judged by flat timing (doc/plan.rst, "Clock trees and partition budgets").
- No capture patterns were generated or simulated; scan was checked by shifting through every chain. Two
  synchronizer flops of the test-mode and BIST-run paths sit on the chains (doc/integration.rst).
- The routed database in the hand-off is in the layout tool's own format.

## Building and testing

The test command, which `.ci/run` calls, is

    make -k -j 3 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the partition through
placement, proves the placed netlist equal to the RTL, runs the early sign-off of constraints on both levels,
checks the placed partition against the floorplan and scan targets, shifts through its scan chains and runs
the four-state reset check on the RTL. CI synthesizes the top in a folder of its own against the placed
partition's views, so it routes nothing.

The steps run in three lanes side by side, with thread counts fixed in the Makefile so that the lanes running
together use the machine's 15 cores. The top's bench, coverage and mutants take 7 threads throughout. The
partition's placement takes the other 8, the full build's count, and after it the top's early sign-off and the
remaining checks take 4 each. Each step writes its own log in build/ci/logs and prints the end of it when it
fails. The other steps still run, and `make ci` then fails. Without `-j 3` the same steps run one after another.

From an empty build folder and an empty HOME, `.ci/run` passed in 17 minutes in a clean clone, against
36.5 minutes with the steps in sequence, on the same machine while other work was running on it
(runs/ci_time.rst). The top's bench, coverage and mutants set the time.

`make signoff` builds both levels from the committed files to GDS and views, runs the sign-off command on each,
one after the other on 15 cores, and then the project's own checks (`make checks`): the four-state reset check
on the RTL, the synthesized top and the routed netlists, scan shift through every chain of both routed levels,
the BIST run on the routed netlists, the SLVT share, the IR report at 1.25 times peak, and flat timing of both
routed netlists with each partition copy's parasitics in every mode at the slow and fast corners. It ends with
both levels' clock reports and layout pictures. `SIGNOFF_FLAGS=--release` applies the release bars. From a
clean checkout of the release commit it took 2 hours 18 minutes, of which the build to GDS took 9 minutes and the
top's timing audits most of the rest.

`make handoff` writes the hand-off of both levels to build/handoff. The top's timing views are written, one
corner a session as the partition's are, from sdc/efd_top_views.sdc, which reads the top's constraints without
their driving cells. The hand-off SDC is written from the routed design with the port budgets resolved, so that
it reads without the sign-off command, and each file is read back on the routed netlist and must give the
project constraints' worst setup and hold slack. The ports of every LEF and Liberty view are checked against
the netlist's.

The top's detailed route stops on the router's time limit and leaves its last markers to a scripted ECO stage
on the routed database, which also repairs hold and setup in rounds (runs/top_route.rst, runs/top_closure.rst).
The top runs on four threads and the partition on eight, since the router repeats a result only at one thread
count.

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout's Python module, Verilator,
Python 3 and the machine's `signoff` command (1.6d for the figures above), which is the project's sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| sim/ | simulation model of the register-file macro |
| tb/ | the self-checking testbench |
| model/ | Python reference model, the hash rank measure and the Murphi models of the flow-state table |
| tests/ | the project's own checks (checks.mk), the reference model's trace and faulty macro models in tests/cases/ |
| sdc/ | constraints of each level, all four modes, and the top's constraints for its timing views |
| flow/ | floorplan, power grid, placement, scan, clock, route and ECO scripts of each level |
| scripts/ | scripts of the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| tools/ | the tool-specific make includes, synthesis script, the router's own settings and equivalence jobs |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration manual, review table and layout pictures |

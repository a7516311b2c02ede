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

## Status

Both levels pass the sign-off command whole, in all four modes: SIGNOFF PASS for `efd_part` (commits 33894c0
and 6aa49d4) and for `efd_top` (commit c7ea87c, the same layout), with nothing in signoff/pending. The layouts were built
from the committed files on a new machine with an empty build folder, and the project's own checks pass on them
(`make checks` on commit 6aa49d4). The bench then gained tests for surviving mutants (commits 1ee23a8 and
6aa49d4). The partition's whole run was repeated on that bench and passed again, and the top's bench, coverage, gate
simulation and mutant checks were run again on it and pass (runs/release_signoff.rst). The top's whole run on the
final bench was not repeated, since it takes about three and a half hours.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 25 ps uncertainty, every mode | 833 ps | partition +22.5 ps; top +26.5 ps | whole runs, 6aa49d4 and c7ea87c |
| Hold, every corner and mode, 8 ps uncertainty | 0 ps | partition +9.0 ps; top +12.3 ps | same |
| Flat timing across the hierarchy, slow and fast, every mode | met | setup +16.9 ps, hold +9.8 ps | make checks (flat-timing), 6aa49d4 |
| Sustained rate | 4 updates a cycle | 4.000 | bench +test=workload, 6aa49d4 |
| Decision latency | 15 cycles at most | 14 | bench +test=latency, 6aa49d4 |
| BIST, every macro, on the routed netlists through the TAP | under 20,000 cycles | 770 cycles, 32 of 32 pass | make checks (bist-netlist), 6aa49d4 |
| Partition utilization | 53% | 53.1% | partition whole run, 6aa49d4 |
| Channels between partitions | 12 um at most | 11.34 um | top_place, a47030c |
| Static IR drop, sign-off's workload | 0.4% partition, 2% top | 0.16% partition; top 1.23% VDD, 1.27% VSS | whole runs, 6aa49d4 and c7ea87c |
| Static IR drop at 1.25 times peak, project's report | 3% both levels | partition 0.26% VDD, 0.29% VSS; top 1.05% and 1.00%; both levels 1.32% VDD, 1.29% VSS | make checks (ir-report), 6aa49d4 |
| SLVT share | 32% of cells | 10.0% partition, 14.1% top with partitions | make checks (slvt-share), 6aa49d4 |
| Scan chain lengths | within 2% | partition 4 chains of 1,349 to 1,350 (0.07%); top 16 chains of 1,755 (0%) | make checks (scan-part, scan-top), 6aa49d4 |
| Clock tree, slow corner | reported | partition 12.3 ps spread, 165 ps mean insertion, 41 ps slew; top `clk` 41.3 ps, 327 ps, 44 ps; `axi_clk` against `clk` 15.0 ps apart (30 ps at most) | efd_part-clock-report, efd_top-clock-report, 33894c0 |
| Coverage of lines and branches | 90% | partition 98.7% and 97.1%; top 99.1% and 94.6% | partition whole run and efd_top.bench2, 6aa49d4 |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 and 18; top 29 and 18 | same |
| Power, the bench's workload | reported | partition 32.4 mW; top 183.8 mW | whole runs, 6aa49d4 and c7ea87c |
| Cells, all levels | about 110,000 placed | 190,134 placed (top 64,162, each partition 31,493); 136,789 from synthesis | same |
| Sign-off, both levels, four modes | SIGNOFF PASS | PASS, PASS | runs/release_signoff.rst |

Every figure on a path through a macro is an estimate, because the register-file macro has a typical-only timing
view. Sign-off counts each macro at the specification's 2 mW and reads the kit's macro view without its own
internal power (scripts/macro_power_view.py). The project's IR figures at 1.25 times peak use the plan's activity
estimate, not the bench's workload, spread each partition's current over its cells, and take the extraction
rules' resistances for M8 and M9, not sign-off's. For these reasons they read lower than sign-off's drop at the
bench's workload, and they do not stand in for it.

The plan's 40 macros assumed eight banks a partition; trial synthesis set six (runs/trial_synthesis.rst), so
the design has 32 macros and the BIST reports 32. The cell count is well over the plan's estimate of about
110,000 because of the top's hold and timing repair buffers (27,099 at the top) and the partitions' scan and
repair cells.

### Open items

- The top's whole run is on the bench before the last mutant tests. Its bench, coverage, gate simulation and
  mutant checks were run again on the final bench. Power and IR read the workload run, which those tests left
  unchanged (the partition's power is 32.43 mW in both of its runs), and the other checks do not read the bench.
- Surviving mutants: partition 27, 29, 93 and 107, top 15, 99 and 105. Mutants 93 and 99, a forced scrub taken
  for an empty update, are not caught, and the cause is not found; the others are argued unobservable from the
  RTL, without a proof (runs/release_signoff.rst).
- The top's DRC ran the deck on 160 of the die's 798 windows, the command's default sample.
- CI took 40 minutes at commit 6aa49d4, against its 20-minute aim. The bench's runs now take 40 to 44 s in
  all, against 25 s before the last mutant tests.
- Paths through the register-file macro are estimates, since its timing view is typical only.
- The cell count is well over the estimate, mostly from the top's repair buffers.
- The hand-off has LEF and Liberty views of the partition only. The top's constraints set a driving cell on
  every input, which a timing view of the top would count into its arcs, so no view of the top is written.
- The bench's model sets each bank's scrub row to 0 after a BIST run, where the RTL keeps it until reset; the
  specification leaves this open.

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

`make signoff` builds both levels from the committed files to GDS and views, runs the sign-off command on each
and then the project's own checks (`make checks`): the four-state reset check on the RTL, the synthesized top
and the routed netlists, scan shift through every chain of both routed levels, the BIST run on the routed
netlists, the SLVT share, the IR report at 1.25 times peak, and flat timing of both routed netlists with each
partition copy's parasitics in every mode at the slow and fast corners. It ends with both levels' clock
reports and layout pictures. `make handoff` collects the GDS, LEF, Liberty views, netlists, parasitics and
constraints of both levels in build/handoff with a checksum list. The constraints source the sign-off command's
helper for port budgets from the mean clock arrival (/opt/signoff/sdc.tcl), so an integrator needs that command
too.

On a new machine with an empty build folder, `make efd_part-final efd_part-views efd_top-final` from commit
33894c0 rebuilt both levels in about 16 minutes, and the top's ECO rounds repeated the earlier run's figures to
the picosecond (runs/release_signoff.rst). The parts of `make signoff` were run one by one for these figures,
not as one call of the target.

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
| sdc/ | constraints of each level, all four modes |
| flow/ | floorplan, power grid, placement, scan, clock, route and ECO scripts of each level |
| scripts/ | scripts of the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| tools/ | the tool-specific make includes, synthesis script and equivalence jobs |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, review table and layout pictures |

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

## Release 1.1 with the interface repairs

Commit be9f8e5 is release 1.1 with five faults of the top's RTL and the top's ECO margin repaired, and the top
laid out again (runs/interface_repairs.rst). Five TCK cycles with TMS high clear test mode and the
BIST run bit, `steer_valid` falls with a core reset, each starvation hold's gap issues a waiting notice and
starved notices issue oldest first, an AXI reset reaches the AXI channel's registers at one `axi_clk` edge so
that a write is taken whole or not at all, and the BIST done bits are shown two edges after the rest of the
status is final. The bench has three new tests, each failing on release 1.1 and passing now. The partition's
RTL and layout are unchanged. Scripts or patches of an ECO on the release database were not needed, since the
top was laid out again from synthesis.

From a clean checkout of be9f8e5 with an empty build folder, one call of `make signoff SIGNOFF_FLAGS=--release`
built both levels to GDS and gave SIGNOFF PASS for `efd_part` (29 checks) and for `efd_top` (30 checks) in all
four modes under the release bars, the project's own checks passed, and `make handoff` passed its read-back and
pin checks, in 80 minutes in all. Its routed DEFs equal those of the working build, whose whole `--record` run
renewed runs/signoff.csv. The figures below come from these runs. The cell count and the partition's
utilization stay open in signoff/pending, as in release 1.1.

| Figure | Aim | Release 1.1 | Repaired | Run |
|---|---|---|---|---|
| Placed cells, all levels | 160,000 at most | 160,232 (partition 28,320, top 46,952), open | 163,226 (partition 28,320, top 49,946), open | make checks (slvt-share) |
| Partition die, utilization | smaller, 53% | 12,431 um2, 52.15%, open | unchanged, open | sign-off |
| Top die, channel between partitions | smaller, 12 um at most | 76,275 um2, 11.88 um | unchanged | sign-off and top DEF |
| Power, the bench's workload, all levels | lower | 164.8 mW | 165.7 mW | sign-off |
| Power less sign-off's macro power | 106 mW at most | 96.4 mW (partition 16.39, top 30.81) | 97.3 mW (partition 16.39, top 31.73) | sign-off |
| Core clock, slow corner, every mode | 833 ps | partition +31.4 ps, top +30.0 ps | partition +31.4 ps, top +23.7 ps | sign-off |
| Hold, every corner and mode, 8 ps uncertainty | 0 ps | partition +2.5 ps, top +6.9 ps | partition +2.5 ps, top +9.7 ps | sign-off |
| Flat timing across the hierarchy, every mode | met | setup +26.0 ps, hold +4.4 ps | setup +16.4 ps, hold +4.4 ps | make checks (flat-timing) |
| Port registers from the mean clock arrival | 41.65 ps | partition 31.0, top 30.7 ps | partition 31.0, top 26.0 ps | sign-off |
| Static IR drop, the bench's workload | 0.4% partition, 2% top | 0.20%, 1.03% | 0.20%, 1.03% | sign-off |
| Static IR drop at 1.25 times peak, both levels | 3% | 1.42% VDD, 1.42% VSS | 1.40% VDD, 1.39% VSS | make checks (ir-report) |
| SLVT share | 32% of cells | 16.6% partition, 19.0% all levels | 16.6% partition, 18.6% all levels | make checks (slvt-share) |
| Scan chain lengths | within 2% | 0.074%, 0.057% | partition 4 chains of 1,350 to 1,351 (0.074%), top 16 of 1,764 to 1,765 (0.057%) | make checks |
| BIST on the routed netlists | under 20,000 cycles | 770, 32 of 32 | 770, 32 of 32 | make checks |
| Sustained rate, decision latency | 4 a cycle, 15 cycles | 4.000, 14 | 4.000, 14 | sign-off bench |
| Notices a cycle, the bench's workload | reported | 1.749 | 1.821 | sign-off bench |
| Every accepted notice applied | bounded | no bound | within 386 edges | derived in doc/plan.rst, "Dequeue notices" |
| Coverage of lines and branches | 90% | partition 98.7, 98.2%; top 99.1, 95.1% | partition 98.7, 98.2%; top 99.5, 98.2% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 26, 17; top 27, 18 | partition 26, 17; top 26, 18 | sign-off |
| Sign-off, both levels, release bars | SIGNOFF PASS | PASS, PASS | PASS, PASS | release run of be9f8e5 |

### Open weaknesses

- Placed cells over all levels are 163,226 against the aim of 160,000 (signoff/pending). Release 1.1 stood at
  160,232 after three attempts (runs/release_1_1.rst, "Cells"), and the repairs added 2,994 at the top, most of
  them the order of the 16 notice entries and the choice of the oldest starved notice.
- The partition stands at 52.15% utilization, not 53% (signoff/pending). Its outline of 292 rows was sized
  before the hold-cell change lowered its cell area by 1.9%, and 290 rows would give 53%. Resizing it changes the
  top's outline and spine, and was not done.
- Hold margins are thin: +2.5 ps in the partition and +9.7 ps at the top at sign-off, +4.4 ps in flat timing.
  The partitions' registers are clocked 8.9 to 19.3 ps after the top's mean clock arrival, where the plan has
  both sides of the boundary clocked together. Flat timing passes with that offset (doc/integration.rst).
- The SLVT share is 16.6% in the partition, up from 11.6% before the hold-cell change of release 1.1.
- The rtl check rests 47 of the partition's 5,401 registers and 308 of the top's 6,810 on 64 random runs of
  20,000 cycles, not on a proof. The DRC deck ran on 36 of the partition's 128 windows and 160 of the top's 798,
  the command's default sample.
- Surviving mutants, within the bars: partition 13, 15, 22, 29, 93, 98 and 107, top 7, 13, 14, 25, 103 and
  111 (release run). Partition 22 is a real fault in one bank's epoch copy that the bench misses, and top 25 needs a notice
  entry taken again after a younger one, which no test arranges. Top 111 can never be caught: the check of a chosen
  notice against the operations in flight on its macro (`folded` in rtl/efd_flow_notice.v) can no longer be
  true, since the choice leaves those rows out, so that logic serves no function and is left to a later change.
  This was reasoned from the RTL, not proved.
- The AXI reset repair and the BIST status repair are structural: a simulation with ideal clocks cannot show
  either fault, and none was run with delays.
- The bench's runs took 35.4 s in all in the release run's top and 44.5 s in its partition run, which ran
  beside other work, against the 40 s that sign-off advises.
- Paths through the register-file macro and every power and IR figure that includes it are estimates, since its
  view is typical only.

## Release 1.1

Release 1.1 is commit 6d0ec59: the same function as release 1.0 in smaller outlines, with fewer cells and less
power. From a clean checkout with an empty build folder, one call of `make signoff SIGNOFF_FLAGS=--release`
built both levels to GDS and gave SIGNOFF PASS for `efd_part` and for `efd_top` in all four modes, the project's
own checks passed, and `make handoff` passed its read-back and pin checks (runs/release_1_1.rst). The figures
below come from that run, whose layouts and figures equal those of the whole runs that renewed the record in
9907d16. Two targets of this release are missed and stand in signoff/pending: the cell count and the partition's
utilization. The work behind the release is in runs/area_power.rst and runs/release_1_1.rst.

| Figure | Aim | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Placed cells, all levels | 160,000 at most | 176,113 | 160,232 (partition 28,320, top 46,952), open | release run, make checks (slvt-share) |
| Partition die, utilization | smaller, 53% | 12,602 um2, 53.13% | 12,431 um2, 52.15%, open | release run, sign-off |
| Top die, channel between partitions | smaller, 12 um at most | 77,082 um2, 11.34 um | 76,275 um2, 11.88 um | release run, sign-off and top DEF |
| Power, the bench's workload, all levels | lower | 180.3 mW | 164.8 mW | release run, sign-off |
| Power less sign-off's macro power | 106 mW at most | 111.9 mW | 96.4 mW (partition 16.39, top 30.81) | release run, sign-off |
| Core clock, slow corner, every mode | 833 ps | partition +22.5 ps, top +40.4 ps | partition +31.4 ps, top +30.0 ps | release run, sign-off |
| Hold, every corner and mode, 8 ps uncertainty | 0 ps | partition +9.0 ps, top +7.5 ps | partition +2.5 ps, top +6.9 ps | release run, sign-off |
| Flat timing across the hierarchy, every mode | met | setup +16.9 ps, hold +5.6 ps | setup +26.0 ps, hold +4.4 ps | release run, make checks (flat-timing) |
| Port registers from the mean clock arrival | 41.65 ps | partition 6.4, top 19.3 ps | partition 31.0, top 30.7 ps | release run, sign-off |
| Static IR drop, the bench's workload | 0.4% partition, 2% top | 0.16%, 1.27% | 0.20%, 1.03% | release run, sign-off |
| Static IR drop at 1.25 times peak, both levels | 3% | 1.37% VDD, 1.29% VSS | 1.42% VDD, 1.42% VSS | release run, make checks (ir-report) |
| SLVT share | 32% of cells | 10.0% partition, 12.3% all levels | 16.6% partition, 19.0% all levels | release run, make checks (slvt-share) |
| Scan chain lengths | within 2% | 0.07%, 0% | partition 4 chains of 1,350 to 1,351 (0.074%), top 16 of 1,756 to 1,757 (0.057%) | release run, make checks |
| BIST on the routed netlists | under 20,000 cycles | 770, 32 of 32 | 770, 32 of 32 | release run, make checks |
| Sustained rate, decision latency | 4 a cycle, 15 cycles | 4.000, 14 | 4.000, 14 | release run, sign-off bench |
| Coverage of lines and branches | 90% | partition 98.7, 97.1%; top 99.1, 94.6% | partition 98.7, 98.2%; top 99.1, 95.1% | release run, sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 28, 19; top 29, 19 | partition 26, 17; top 27, 18 | release run, sign-off |
| Sign-off, both levels, release bars | SIGNOFF PASS | PASS, PASS | PASS, PASS | release run |

Changes from release 1.0: the register polarity is written in the RTL so that no inverter stands between a flop
and the next flop or a port (runs/register_polarity.rst); hold is repaired before routing only where it
misses, with the margin added in the ECO on extracted wires (runs/part_cells.rst); hold repair uses the kit's
delay cells, which the platform bars for every other repair (flow/scripts/hold_cells.tcl,
runs/release_1_1.rst); the top's enqueue port buffers have no repair buffers in series, and its descriptor
capture registers are clocked about 24 ps early (runs/top_waste.rst); clock gates cover 49.5% of a partition's
flops (runs/power.rst); and the outlines were sized for the cell area of the layouts before the hold-cell change
and reviewed (doc/design_review.rst, "Review of the smaller outlines").

The open weaknesses of release 1.1 are those of the list above with release 1.1's figures, and are recorded in
runs/release_1_1.rst.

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

### Open weaknesses of release 1.0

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

From an empty build folder and an empty HOME, `.ci/run` passed in 12 minutes 36 s in a clean clone of 772bf9f
with the machine otherwise idle (runs/ci_time.rst). For release 1.0 it passed in 17 minutes, against 36.5
minutes with the steps in sequence, on the same machine while other work was running on it. The top's bench,
coverage and mutants set the time.

`make signoff` builds both levels from the committed files to GDS and views, runs the sign-off command on each,
one after the other on 15 cores, and then the project's own checks (`make checks`): the four-state reset check
on the RTL, the synthesized top and the routed netlists, scan shift through every chain of both routed levels,
the BIST run on the routed netlists, the SLVT share, the IR report at 1.25 times peak, and flat timing of both
routed netlists with each partition copy's parasitics in every mode at the slow and fast corners. It ends with
both levels' clock reports and layout pictures. `SIGNOFF_FLAGS=--release` applies the release bars. From a
clean checkout of be9f8e5 it took 78 minutes, of which the build to GDS took about 7 minutes and the top's
timing audits most of the rest, and `make handoff` 2 minutes more.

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

Release 1.1
===========

Release 1.1 carries the changes of runs/area_power.rst and the hold repair with the kit's delay cells that
is described under "Cells" below. This record holds its release runs, the third attempt at the cell count and
the figures of each item of the work before and after.

==========  ==================================================  ======================================
Commit      What it holds                                       Release run
==========  ==================================================  ======================================
366484e     the changes of runs/area_power.rst                  partition PASS, top FAIL (clocks,
                                                                record)
989efb1     the descriptor clock trimmed, the top's figures     PASS at both levels, 61 minutes
            renewed
6d0ec59     hold repair with the kit's delay cells, figures     PASS at both levels, 70 minutes
            renewed, the cell count listed as open
==========  ==================================================  ======================================

First release run
-----------------

Commit 366484e was cloned into a new folder with no build folder, and ``make signoff SIGNOFF_FLAGS=--release``
ran for 2 hours 15 minutes (8,093 s), after which ``make handoff`` passed its read-back and pin checks. The
routed DEFs of both levels were byte for byte those of the working build. The partition gave SIGNOFF PASS (29
checks, record 20 of 20). The project's checks passed (``make checks``: reset X check, scan shift, BIST,
SLVT share, IR report and flat timing). The top gave SIGNOFF FAIL on two checks and passed the other 28:

- ``clocks``: port registers of ``clk`` at the slow corner in the func, mbist and capture modes. The earliest,
  ``g_lane[3].descriptor[72]$_DFF_P_``, was clocked at 0.2998 ns against a mean of 0.3433 ns, 43.5 ps before
  it against the bar of 41.65 ps, and 29 of 638 port registers were over. The typical and fast corners passed
  at 32.5 and 26.7 ps.
- ``record``: 7,943 excepted endpoints against 7,901 recorded. Counts must match exactly.

The descriptor capture registers are clocked early on purpose, to save hold buffers on the descriptor inputs
(runs/top_waste.rst). The flow feeds each lane's branch from higher up the tree and trims it with the feed
buffer's size to stand DESCRIPTOR_CLOCK_ADVANCE (26 ps) before the other registers' mean, judged on placement
parasitics. The trim took the size nearest the target in either direction, and one branch ended 8.1 ps
early, 34.1 ps before the mean by the flow's estimate. Sign-off, on extracted wires, read 43.5 ps, 9.4 ps more
than the estimate. The record's fault was in its renewal: the top's figures had been written by a run limited
to size, placement, routing, power and slack, which left out the exceptions check, whose counts had changed
since 1.0.

The fix
-------

Commit f3168ee trims each branch to the nearest feed size that leaves it no earlier than its target, and
advances the branches 22 ps. With the feed's size as the only trim, the branches then ended 16.1 and 5.4 ps
late, 11.3 ps before the mean on average, and the top grew by 431 cells of hold buffers. Commit 5a9901d adds one
more buffer of any size ahead of the branch to the trim, and advances the branches 24 ps. The flow's log of
that top::

    descriptor_clock: clkbuf_leaf_25_clk with 256 registers, 21.6 ps after the target, 2.4 ps after 3 buffers
    descriptor_clock: clkbuf_leaf_22_clk with 256 registers, 26.8 ps after the target, 0.5 ps after 3 buffers
    descriptor_clock: 2 branches moved, registers 26.1 ps before the other registers' mean

=========================================  ======================  ======================
Top, slow corner                           366484e                 5a9901d
=========================================  ======================  ======================
Port registers of clk from the mean        43.5 ps (fail)          36.2 ps
Same, typical and fast corners             32.5, 26.7 ps           25.9, 20.4 ps
Placed cells                               50,016                  50,160
Cell area                                  6,729.3 um2             6,753.6 um2
Setup, hold                                +30.65, +1.9 ps         +27.8, +3.8 ps
Power, the bench's workload, with parts    167.27 mW               167.40 mW
=========================================  ======================  ======================

Sign-off's estimate of the port skew was again about 12 ps above the flow's, so 24 ps is as far as the
advance can go with a margin of 5.4 ps to the bar.

The whole run on 5a9901d
------------------------

On the layouts of 5a9901d, built in the working build folder, ``signoff run`` was made whole at both levels
without the release bars: the partition at 11 cores (29 minutes, SIGNOFF PASS, record 20 of 20, since its
layout is that of 366484e), then the top at 11 cores with ``--record`` (2 hours 1 minute). The top's run::

    PASS  slack        84 of 84 items passed, 731 s
    PASS  power        5 of 5 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 3568 s
    PASS  mutants      2 of 2 items passed, 3796 s
    PASS  clocks       44 of 44 items passed, 7213 s
    PASS  exceptions   3 of 3 items passed, 7213 s
    PASS  constrained  33 of 33 items passed, 7214 s
    PASS  sdc          40 of 40 items passed, 7227 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS efd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The renewed figures are commit eaee81c. Power by group at the top, own cells (mW): clock network 4.78,
registers 10.16, combinational logic 16.85, leakage 1.21, macros and partitions 135.61. The mutants that
survived at the top are 5, 7, 14, 102 and 110, as before.

``make checks`` on the same layouts passed: scan shift through the partition's 4 chains of 1,350 to 1,351 flops
(0.074% apart) and the top's 16 chains of 1,756 to 1,757 (0.057%), BIST 32 of 32 macros in 770 cycles, SLVT
11.6% in the partition and 15.6% of 166,412 cells over all levels, IR at 1.25 times peak 0.332% VDD and 0.377%
VSS in the partition, 1.104% and 1.059% at the top, 1.436% in total (limit 3%). Flat timing::

    mode     corner      setup    setup TNS       hold     hold TNS
    func     slow         17.9          0.0       12.1          0.0
    func     fast        185.5          0.0        4.3          0.0
    shift    slow        406.5          0.0       12.1          0.0
    shift    fast        722.9          0.0        4.3          0.0
    FLAT TIMING PASS


Second release run
------------------

Commit 989efb1, which holds those figures, was cloned into a new folder with no build folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran for 61 minutes on a machine that had just started, after which
``make handoff`` passed its read-back and pin checks in 78 s. Both reports give ``release: true`` and list no
check as not run. The top's report::

    PASS  electrical   25 of 25 items passed, 148 s
    PASS  slack        84 of 84 items passed, 156 s
    PASS  drc          3 of 3 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  clocks       44 of 44 items passed, 2672 s
    PASS  exceptions   3 of 3 items passed, 2672 s
    PASS  sdc          40 of 40 items passed, 2677 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=34240 die_area_um2=76275 cell_area_um2=6753.6 power_mw=167.4 setup_slack_ns=0.027836
      hold_slack_ns=0.003842 timed_endpoints=71313 excepted_endpoints=7943
    SIGNOFF PASS efd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's ended ``SIGNOFF PASS efd_part: 29 passed`` with its record 20 of 20, and the project's checks
gave the figures of the whole runs above, flat timing included (+17.9 ps setup at the slow corner, +4.3 ps hold
at the fast). This release run was the first to pass at both levels. It was not taken as release 1.1, because
the third attempt at the cell count below was then measured and landed, and its layouts were released in turn.

Cells
-----

Placed cells over all levels are counted as the SLVT check counts them, without taps, fillers, decaps, macros
and blocks. The aim for release 1.1 is at most 160,000. Three attempts were made:

1. The changes of runs/area_power.rst: 176,113 to 166,412 (partition 29,063, top 50,160).
2. The partition's minimum input budgets derived from what the top guarantees, so that hold delay on those
   inputs is built once at the top and not in every copy. The earliest arrivals at the four copies' pins in
   the routed top of 5a9901d, at the fast corner and against each copy's own mean clock arrival, were 21.7 ps
   on ``upd_*``, 26.8 ps on ``cfg_*`` and -2.5 ps on ``enq_in_*``, so ``upd_*`` and ``cfg_*`` took 20 and 25 ps
   and the enqueue inputs kept 0. Built in a folder of its own on 5a9901d, the partition fell to 28,630 cells
   and the top rose to 50,399, 164,919 in all. Sign-off's slack check passed at both levels and flat timing
   passed. It was not landed.
3. Hold repair with the kit's delay cells, landed in f353d5d: 160,232 (partition 28,320, top 47,152).

The third attempt starts from where the hold buffers were. The platform's list of cells not to be used bars every
cell of fractional drive, and with them the kit's hold buffers ``HB1xp67`` to ``HB4xp67``, so the hold repair
strung ``BUFx2`` cells, two or three on a path that one delay cell serves. The flow now frees those four cells
for the hold repair alone, after the tree, at the partition's global route and in the ECO of both levels
(flow/scripts/hold_cells.tcl). Setup and design repair keep the list. At the top's global route the hold repair
is left out: on estimated wires it had taken 385 buffers for five scan inputs at -3.6 ps without the worst of
them improving, and the ECO repairs hold on extracted wires in any case. Many port buffers of the partition's
enqueue inputs became delay cells themselves, so that one cell is both the port buffer and the hold delay.

==================================================  ===================  ===================
Cells inserted, from the flow's logs                989efb1              f353d5d
==================================================  ===================  ===================
Partition hold buffers, tree, global route, ECO     708, 517, 0          311, 193, 0
Top hold buffers, tree, global route, ECO           3,277, 0, 291        1,837, 3, 441
Top setup repair buffers, tree and global route     1,418 and 1,617,     1,562 and none,
                                                    903 and 160 removed  1,180 removed
Placed cells, partition                             29,063               28,320
Placed cells, top                                   50,160               47,152
Placed cells, all levels                            166,412              160,232
==================================================  ===================  ===================

The top's repair after global route found 96 endpoints under zero on this placement, as before, but mended them
by sizing alone, where the earlier layout had taken 1,617 buffers. The partition now uses 1,037 delay cells
(``HB1xp67`` 251, ``HB2xp67`` 658, ``HB3xp67`` 122, ``HB4xp67`` 6) and 1,418 fewer ``BUFx2``. Its SLVT share rose
from 11.6% to 16.6%, because setup repair swapped more cells to SLVT, and all levels from 15.6% to 19.0%
against the limit of 32%.

Four further changes were built on top of the third attempt and dropped, since each gave more cells, not
fewer:

- The top's enqueue and descriptor port buffers made delay cells before the repairs (``HB2xp67`` and
  ``HB3xp67``). They drive the long wires from the die's edge, and the ECO was left with 915 slew and load misses
  at 160,509 cells.
- The partition's enqueue port buffers made ``HB4xp67``, so that the copies clocked later need less hold delay
  at the top. The top's enqueue hold buffers fell from 522 to 39, but the top's total rose to 48,565 and the
  partition to 28,577, 162,873 in all.
- The minimum input budgets of the second attempt on these layouts: the partition fell to 28,060 and the top
  rose to 49,973 with 766 hold buffers in its ECO, 161,213 in all.
- The macros' clock buffers fed one level further up the tree, for the hold of their write data and address
  pins: 42 fewer cells in the partition.

The top's count rose by 1,413 cells in the build whose only change was the partition's enqueue port cells,
more than those cells saved at the top, so a gain of a few hundred cells cannot be told from the change that
the new views make to the top's placement and repair. The aim is missed by 232 cells, and the item
stands in signoff/pending. What sets the floor is synthesis, 127,500 cells (partition 23,315, top 34,240),
and the port buffers, clock trees and tie cells that sign-off and the kit need, about 10,200 more (port buffers
1,273 in each partition and 2,796 at the top, clock buffers 293 and 534, tie cells 6 and 536). The rest is hold
(482 in each partition and 2,281 at the top by instance name) and the repair of setup and design rules.

Outline
-------

The partition's outline was sized for 53% utilization at the cell area of an earlier layout (292 rows,
157.68 x 78.84 um), and the third attempt lowered the cell area from 4,301.1 to 4,221.5 um2. Sign-off's
placement check now reads 52.15% where it read 52.84%. At this cell area the 53% point lies at 290 rows
(156.60 x 78.30 um), two rows smaller, which would change the top's outline and spine as well. That was not
done for release 1.1, and the outline stays as reviewed.

Renewed record
--------------

On the layouts of f353d5d, built in the working build folder, ``signoff run`` was made whole at both levels
with ``--record`` and without the release bars, at 15 cores, the partition (12 minutes) before the top (48
minutes). Both gave SIGNOFF PASS, and the figures are commit 9907d16. The top's run::

    PASS  electrical   25 of 25 items passed, 165 s
    PASS  slack        84 of 84 items passed, 172 s
    PASS  ir           2 of 2 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  clocks       44 of 44 items passed, 2892 s
    PASS  sdc          40 of 40 items passed, 2901 s
    figures: synth_cells=34134 die_area_um2=76275 cell_area_um2=6479.1 wire_length_um=6.7468e+05
      power_mw=164.8 setup_slack_ns=0.029967 hold_slack_ns=0.006932 timed_endpoints=71233 excepted_endpoints=7943
    SIGNOFF PASS efd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run ended ``SIGNOFF PASS efd_part: 28 passed`` with 4,221.5 um2 of cells, 29.23 mW, setup
+31.4 ps and hold +2.5 ps. The top's synthesis reads the partition's timing views, so its netlist changed with
them: 34,134 cells against 34,240, and 71,233 timed endpoints against 71,313. The surviving mutants are those of
the earlier runs (partition 13, 15, 22, 29, 93, 98 and 107, top 5, 7, 14, 102 and 110), since the RTL and the
bench are unchanged.

``make checks`` on the same layouts passed: the partition's 4 chains of 1,350 to 1,351 flops (0.074% apart) and
the top's 16 chains of 1,756 to 1,757 (0.057%), BIST 32 of 32 macros in 770 cycles, SLVT 16.6% in the
partition and 19.0% of 160,232 cells over all levels, IR at 1.25 times peak 0.321% VDD and 0.371% VSS in the
partition, 1.100% and 1.052% at the top, 1.421% and 1.423% in total (limit 3%). Flat timing::

    mode     corner      setup    setup TNS       hold     hold TNS
    func     slow         26.0          0.0       13.0          0.0
    func     fast        197.0          0.0        4.4          0.0
    shift    slow        460.3          0.0       13.0          0.0
    shift    fast        749.7          0.0        4.4          0.0
    FLAT TIMING PASS

Third release run
-----------------

Commit 6d0ec59, which holds the renewed figures and the two open items in signoff/pending, was cloned into a
new folder with no build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran for 70 minutes, after which
``make handoff`` passed its read-back and pin checks in 84 s. This is the release run of release 1.1. Both
reports give ``release: true`` and list no check as not run, and the rows of signoff/pending, whose keys are
the project's own, left the release bars unaffected. The routed DEFs of both levels are byte for byte those of
the working build that gave the renewed figures. The top's report::

    PASS  electrical   25 of 25 items passed, 206 s
    PASS  slack        84 of 84 items passed, 207 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  clocks       44 of 44 items passed, 3203 s
    PASS  sdc          40 of 40 items passed, 3209 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=34134 die_area_um2=76275 cell_area_um2=6479.1 wire_length_um=6.7468e+05
      power_mw=164.8 setup_slack_ns=0.029967 hold_slack_ns=0.006932 timed_endpoints=71233 excepted_endpoints=7943
    SIGNOFF PASS efd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's::

    PASS  slack        72 of 72 items passed, 74 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS efd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks gave the figures of the renewed record above (scan 0.074% and 0.057%, BIST 770 cycles,
SLVT 16.6% and 19.0%, IR 1.421% VDD and 1.423% VSS, FLAT TIMING PASS at +26.0 ps setup and +4.4 ps hold).
The clock reports give the partition's registers 184.2 ps of mean insertion delay at the slow corner with a
spread of 53.4 ps, and the top's ``clk`` registers 336.5 ps with a spread of 66.2 ps.

The work item by item
---------------------

Release 1.0's figures come from its release run (runs/release_1_0.rst), release 1.1's from the whole runs of
9907d16 above, which the third release run repeated.

=================  ============================================  ======================  ======================
Item               Figure                                        Release 1.0             Release 1.1
=================  ============================================  ======================  ======================
Register polarity  Synthesized cells, partition and top          25,228 and 36,086       23,315 and 34,134
                   (runs/register_polarity.rst)
Partition growth   Placed cells, partition                       31,493                  28,320
                   Cells added in layout                         6,271                   5,005
                   Hold buffers                                  2,263                   482
Top waste          Buffers in series with enqueue port buffers   277                     0
                   Buffers on the descriptor inputs              1,647                   505
                   Placed cells, top                             50,141                  47,152
Power              All levels, the bench's workload              180.3 mW                164.8 mW
                   Less sign-off's macro power                   111.9 mW                96.4 mW
                   Partition less macros, a copy                 19.60 mW                16.39 mW
                   Top's own cells less macros                   33.46 mW                30.81 mW
Outline            Partition die, utilization                    12,602 um2, 53.13%      12,431 um2, 52.15%
                   Top die, channel between partitions           77,082 um2, 11.34 um    76,275 um2, 11.88 um
Review             Findings on the smaller outlines              none                    doc/design_review.rst,
                                                                                         "Review of the smaller
                                                                                         outlines"
=================  ============================================  ======================  ======================

Power by group in release 1.1 (mW), partition: clock network 3.12, registers 8.04, combinational logic 5.23,
leakage 0.84, macros 12.84. Top's own cells: clock network 4.85, registers 10.19, combinational logic 15.76,
leakage 1.21, macros and partitions 133.99. Release 1.0's groups and the clock-gating coverage are in
runs/power.rst and runs/area_power.rst. Leakage rose with the SLVT share. It is 5% of the partition's power less
macros and 4% of the top's.

Slack, 1.0 against 1.1: partition setup +22.5 and +31.4 ps, hold +9.0 and +2.5 ps; top setup +40.4 and +30.0
ps, hold +7.5 and +6.9 ps; flat timing setup +16.9 and +26.0 ps, hold +5.6 and +4.4 ps. The partition's hold
fell by 6.5 ps because hold is now repaired to what the limits ask and no further (runs/part_cells.rst); its
worst end is the update input ``upd_len[20]``. The top's setup fell by 10.4 ps. Its worst path runs from the
notice table's ``folding`` registers through the flow-state shortfall adder to ``shortfall_q``, logic that 1.1
does not change, and it stood at +26.7 ps already on the first top of this work (runs/top_waste.rst). Its hold
fell by 0.6 ps and flat hold by 1.2 ps, both for the same reason as the partition's.

Not run
-------

The layout pictures in doc/images come from the third release run's layouts. Flat timing is the project's
own check, not sign-off's. The partition's outline was not resized for its new cell area (above, "Outline").
The count of placed cells here is the project's (the SLVT check's); sign-off's placement check counts 46,952 at
the top, 200 fewer, and its ``all_levels_cells`` figure reads 127,204, which this record does not use.

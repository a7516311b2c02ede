Area and power recovery
=======================

Release 1.0 met every target but its size: 176,113 placed cells at all levels against about 110,000, and
111.9 mW at the bench's workload less sign-off's macro power. This record gathers the changes made toward
release 1.1 and the first layouts of both levels that carry all of them, on the smaller outlines. The causes and
the single steps are in the records named below. No whole sign-off run has been made on these layouts yet, so
nothing here is signed off.

The locked limits and testbench were already level with the lock when this work began (``signoff lock``: 0 of
4 locked files missing or changed), so no commit was needed for them.

Changes
-------

=============================================  ============================================  ===================
Change                                         Effect                                        Record
=============================================  ============================================  ===================
Register polarity written in the RTL           synthesis -2,005 cells a partition, -2,011    register_polarity
                                               at the top
Partition hold repair only where it misses,    -707 placed cells a partition                 part_cells
one tie cell per macro, ECO don't-use list
First enqueue stage clocked from the root      one hold buffer a bit instead of two,         part_cells
net, ECO hold margin on the uncertainty        -1,061 placed cells a partition
Top enqueue port buffers held before           no buffer in series with an enqueue port      top_waste
placement, descriptor branches 26 ps early     buffer, descriptor buffers 1,647 -> 1,005
Clock gates for registers that keep their      partition 19.60 -> 16.79 mW less macros       power
value                                          in these layouts
Top ECO: don't-use list, hold margin on the    ECO hold buffers 758 -> 309, no barred delay  this record
uncertainty, 10 ps                             cells
Outlines for 53% of the new cell area          partition 12,602 -> 12,431 um2, top 77,082    plan, "Floorplan"
                                               -> 76,275 um2
=============================================  ============================================  ===================

Figures
-------

The partition figures come from ``signoff run signoff/efd_part.toml --only
size,placement,slack,power,clocks,electrical`` on the partition of commit 2a18ac3, all six checks passing.
The top figures come from ``--only size,placement,slack,power`` on the top built on that partition with the
ECO margin of 3 ps (slack failed, below), and ``--only size,placement,slack,ir`` after the margin was raised
to 10 ps.

==================================================  ===============  ======================================
Figure                                              Release 1.0      These layouts
==================================================  ===============  ======================================
Placed cells, partition                             31,493           29,063
Placed cells, top                                   50,141           50,016 (49,728 at 3 ps)
Placed cells, all levels                            176,113          166,268 (165,980 at 3 ps)
Partition cell area                                 4,420.2 um2      4,301.1 um2
Partition die, utilization                          12,602 um2,      12,431 um2, 52.84%
                                                    53.13%
Top die                                             77,082 um2       76,275 um2
Partition setup, hold                               +22.5, +9.0 ps   +25.4, +1.3 ps
Top setup, hold                                     +40.4, +7.5 ps   +30.7, +1.9 ps
Top static IR drop, bench's workload                1.27%            0.59%
Partition port registers from the mean              6.4 ps           30.9 ps (bar 41.65 ps)
Partition power, less macros                        19.60 mW         16.79 mW
Top power, own cells less macros                    33.46 mW         31.63 mW (margin 3 ps)
All levels less macros                              111.9 mW         98.8 mW
Flat timing, setup and hold                         +16.9, +5.6 ps   +17.9, +3.5 ps (margin 3 ps)
==================================================  ===============  ======================================

Power by group, partition (mW): clock network 3.60 -> 3.12, registers 9.95 -> 8.04, combinational logic
6.05 -> 5.63, macros 12.83 -> 12.84. Top's own cells: clock network 5.34 -> 4.75, registers 11.36 -> 10.16,
combinational logic 16.75 -> 16.72, macros 17.09 -> 17.09.

The partition's hold at the fast corner fell from +9.0 to +1.3 ps, because hold is now repaired to what the
limits ask and no further, and its setup rose by 2.9 ps. The port registers stand 30.9 ps from the mean, since
the first enqueue stage is clocked early on purpose. Flat timing of both routed netlists, with the top at the
3 ps margin, passed in every mode (``make flat-timing``), with hold +3.5 ps in shift mode at the fast corner.

Top hold in shift mode
----------------------

With the ECO's hold margin of 3 ps on the clocks' hold uncertainty, sign-off failed hold in shift mode at the
fast corner, where the flow's ECO had read +4.6 ps::

    FAIL  slack        83 of 84 items passed, 702 s
            fail hold/shift/FF: -0.005809 ns (at least 0), scan_in[11] to
            u_flow_table.g_macro[0].u_pipe.write2_data[42]$_DFF_P_/SI; 6 of 14176 endpoints miss, by 0.02729 ns in all

The scan inputs' hold in shift mode is read about 10 ps worse by sign-off than by the ECO, so the top's margin
is now 10 ps (commit daf4c91). The ECO then put in 309 hold buffers and read +10.5 ps at the fast corner, and
sign-off's slack check passed all 84 items (setup +30.7 ps, hold +1.9 ps). Sign-off's ir check on that top,
fed from the regenerated bump points, read 0.59% against its 2% share. Before this change the
ECO's repair margin padded every end under 3 ps and took 758 buffers, 1,247 of the top's cells were delay cells
that the don't-use list bars, and hold passed at +2.4 ps.

Cells
-----

The all-levels count, 166,268, is still over the aim of 160,000. What is left: each partition adds about
5,750 cells in layout to its 23,315 of synthesis, of which about 1,100 are hold buffers at the clock tree, 512
of them on the enqueue inputs whose budget is 0 ps, and about 1,270 are port buffers. The top adds about 15,500
to its 34,240, of which 4,843 are port buffers (4,104 of them on the enqueue bits) and about 2,300 are hold
buffers at the clock tree. The partition's enqueue bus alone, with its two stages, port buffers and one hold
buffer a bit, takes about 2,600 cells in each copy.

Not run
-------

No whole sign-off run was made on these layouts, so equivalence, the rtl check, gate simulation, crossings,
grid, DRC, LVS, antennas, record and the goals were not judged on them, nor were the project's scan, BIST,
SLVT and IR checks. The top's clocks check, which judges its port registers, had not been run on a top with the
descriptor branches advanced. The recorded figures in runs/signoff.csv were not renewed, so the record check
would fail on the cell area and wire length. The bump file follows the new die (regenerated from the placed
top by flow/efd_top/ir_drop.tcl).

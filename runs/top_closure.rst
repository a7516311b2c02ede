Top closure
===========

The first sign-off of the routed top (top_signoff) left four failing checks, the partition's gate simulation
and time-outs in the timing audits. This record covers the causes found and the layout that followed, from
commits 8b11b72 and 3d4095f for the top's flow and efa0865 for the bench.

IR drop
-------

Sign-off's drop of 3.97% on VDD and 4.34% on VSS had two causes.

The first was the load. Sign-off adds the 2 mW of ``[power]`` to each register-file macro on top of the
internal power of the kit's view, which gave 8.6 mW a macro at the bench's workload. A partition then read
71.2 mW and the top 390 mW, where the plan's estimate was about 150 mW. The specification counts each macro
at 2 mW and says the view's own internal power must not be counted as well, so sign-off now reads the kit's
view less its internal power groups (scripts/macro_power_view.py, made at build time). A run of the power and
IR checks alone on the unchanged partition then gave 32.4 mW, 20.4 mW of cells and 12 mW for the six macros.

The second was where the solver puts a partition's current. It draws each partition into its fifteen M6
supply pins at their centres, so the current of a whole partition enters one vertical line at its centre.
The nearest M7 straps stood 1.0 to 1.9 um away along a 0.288 um stripe, and the nearest bump column 20 um
away. The M7 pairs were moved so that they stand 0.15 and 0.59 um from those lines in both columns (an offset
of 3.628 um), and the bump grid was given eight columns in place of nine, centred as before, which puts a
column within 5 um of each line.

Each option was judged on the routed layout of 69755cc by rebuilding the grid on the routed database and
running the solver alone with sign-off's resistances, loads and feed points. On the unchanged layout this
reproduced sign-off's 3.97% exactly.

===================================================  ===========  ==================
Grid (worst VDD drop, routed top of 69755cc)         Kit's view   Macros at 2 mW
===================================================  ===========  ==================
as routed, nine bump columns                          3.97%        1.77%
eight bump columns                                    3.20%        not run
M7 pairs on the centre lines                          3.59%        not run
both (taken)                                          2.68%        1.20%
both, M8 and M9 at 1.0 um on a 3 um pitch             2.40%        1.07%
both, M7 at a 2.7 um pitch, M8 and M9 at 3 um         2.05%        not run
three bump rows on the partition centres              3.16%        not run
===================================================  ===========  ==================

The finer M8 and M9 mesh was left out because the present one is clean in the rule deck and the gain was small
against the limit. M7 at a 2.7 um pitch would leave too few free M7 tracks for the enqueue buses over the
partitions (about 1,030 nets over each), and straps wider than 2.0 um on M8 and M9 are refused by the grid
generator. Only VDD was read after a rebuild, since the rebuilt grid left the VSS rails of some cells
unconnected in the solver; the layout itself is built by the flow and has no such fault.

Crossings
---------

The reset item failed in func mode too. The check lists the faults of later modes first, so the report
showed three mbist faults and hid 1,021 of func's in "1043 more". Synthesis had mapped the reset
synchronizer's bypass, ``test_mode ? reset_n_in : stable``, to an OA222 that also holds the redundant term
``stable | reset_n_in``. The check reduces each cell pin by pin, so that term carried ``rst_n`` to
``core_reset_n`` and on to the synchronous resets of about 1,070 registers and four clock-gate enables. The
bypass is now an AO22 and an inverter written in the RTL and kept through synthesis, with the same function.
This is a change after RTL freeze, for this failing report.

Equivalence and the partitions' scan inputs
-------------------------------------------

The stitched chains drove the partitions' ``scan_in`` pins, which the RTL ties low. Each chain now enters its
partition through an AND2 that ``scan_en`` opens, so the pins stay low in functional mode. In a run of
crossings, equiv and rtl alone on the new layout (build/signoff/efd_top.xe) all three passed.

Routing and repair
------------------

The detailed route ended on its own after 20 rounds with three markers, and the ECO's first round cleared
them. The routed database had +17.7 ps of setup and -58.4 ps of hold on shift paths. One repair with no
setup margin fixed hold with 873 buffers and 971 resized cells and left -13.5 ps of setup once 3,700 nets were
routed again. The repair now keeps 15 ps of setup in hand and runs again while anything misses.

=============================  ==============  ==============  ==============  ==============
ECO state (flow's report)      Setup, slow     Hold, slow      Setup, fast     Hold, fast
=============================  ==============  ==============  ==============  ==============
routed                         +17.7           -58.4           +205.2          -34.8
after one round                -10.1           +32.2           +205.2          +12.6
after the second round         +16.3           +32.2           +198.0          +13.0
=============================  ==============  ==============  ==============  ==============

Gate simulation of the partition
--------------------------------

The directed test's fold section pins every flow bit of each lane's key to a side, row 50 and an entry, so
its draws all try one flow. Earlier sections leave about 64 random flows bulk, and which ones follows the
bench's random stream, which a random start shifts because start-up takes longer (the first directed key at
edge 147 from zero, 255 from seed 3). From a zero start 18 of 60 bench seeds failed the same way, so the start
state was not the cause. The fold section now takes the first row from 50 on whose sixteen flows are fresh,
the entry-limit section keeps its second key off the first key's lane-0 flow, and the singles that move a
bank's head keep off the flow whose decision is read next.

====================================================  ==============  ==============
Directed test                                         Before          After
====================================================  ==============  ==============
RTL, zero start, bench seeds 2 to 61                  42 of 60        60 of 60
RTL, random start 2, simulator seeds 4 to 27          15 of 24        24 of 24
both netlists, seeds 1 to 3 and all ones (gatesim)    fails 3 starts  18 of 18 items
====================================================  ==============  ==============

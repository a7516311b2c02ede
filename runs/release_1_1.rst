Release 1.1
===========

Release 1.1 carries the changes of runs/area_power.rst. This record holds its release runs so far. The first
release run, of commit 366484e, failed at the top. The cause is fixed, the top's recorded figures are renewed
from a whole sign-off run that passed at both levels, and the second release run, of the commit that holds
them, has not been made yet.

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

Cells
-----

Placed cells over all levels are now 166,412 (partition 29,063, top 50,160), counted as the SLVT check counts
them, without taps, fillers, decaps, macros and blocks. The aim of 160,000 is missed. The changes of
runs/area_power.rst were the first attempt. The second derives the partition's minimum input budgets from
what the top guarantees, so that hold delay on those inputs is no longer built in all four copies. The earliest
arrivals at the four copies' pins in the routed top, at the fast corner and against each copy's own mean
clock arrival, were 21.7 ps on ``upd_*``, 26.8 ps on ``cfg_*`` and -2.5 ps on ``enq_in_*`` (``u_part3``,
whose enqueue inputs come from ``u_part1`` with no more delay than the upper copies'). The enqueue inputs
therefore keep a minimum of 0, and ``upd_*`` and ``cfg_*`` take 20 and 25 ps. Of the partition's 1,225 hold
buffers, 331 stand on these inputs and 486 on the enqueue data.

That attempt was built in a build folder of its own on 5a9901d and not committed. The partition fell to 28,630
placed cells (hold buffers 1,225 to 912) and the top rose to 50,399, 164,919 over all levels, 1,493 fewer and
still 4,919 over the aim. Sign-off's slack check on that partition passed (+25.5 ps setup, +2.5 ps hold) and
the top's passed (+22.2 ps setup, +9.0 ps hold), and flat timing of both levels passed (+18.2 ps setup at the
slow corner, +4.0 ps hold at the fast). No other check was run on it. It can go into a later layout with its
budgets written into the partition's constraints, sign-off configuration and doc/integration.rst. A third
attempt has not been made.

Not run
-------

The second release run, from a clean checkout of the commit that holds this record, and ``make handoff`` on it,
have not been made. The partition's layout picture was not redrawn, since its layout is unchanged. The top's
routed picture in doc/images comes from the layout of 5a9901d.

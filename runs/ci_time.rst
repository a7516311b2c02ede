CI time
=======

CI ran its steps one after another and took 36.5 minutes, against its 20-minute aim. The top's bench, coverage
and mutants alone took 15 minutes, and the top's early sign-off another 10, most of it in one timing audit of
the shift mode on a single thread. Most steps do not depend on each other, so they now run in three lanes side by
side (``make -k -j 3 ci``). The thread counts are pinned so that the lanes that run together add up to the
machine's 15 cores.

=========  ===================================================================  ==============================
Lane       Steps, in order                                                      Threads
=========  ===================================================================  ==============================
top        front-top (lock, design, bench, coverage and mutants of efd_top)     7 (sign-off -j)
partition  place (synthesis, placement and DEF of efd_part)                     8 (flow)
partition  early-top after place (the top synthesized against the placed        4 (flow, sign-off -j)
           partition's views, then its early sign-off)
checks     equivalence, early-part, floorplan and scan, after place             4 (flow, eqcheck, sign-off -j,
                                                                                simulator)
checks     front-part (coverage of efd_part), xcheck                            4 (sign-off -j, simulator)
=========  ===================================================================  ==============================

The placement keeps the full build's 8 threads, so that CI places exactly what the full build places in the
same folder. Each step is a make of its own that runs one job at a time and writes build/ci/logs/STEP.log. A
failing step prints the last 30 lines of its log, each marked with the step's name, and the lanes go on.
The ci target then lists the failed steps and fails, and make exits with 2. A step that needs the placement is
not run when the placement fails, and counts as failed. The checks' lane reads the partition's stamps as
they are (make -o), because two makes that rewrite one stamp at once can damage it.

Measurement
-----------

Each run was made in a new clone of the repository under /var/cache with an empty build folder, under
``env -i`` with a new empty HOME, and PATH, FLOW_HOME, PDK_ROOT, PDK, PYTHON_EXE and LANG as the machine's login
gives them. The time is that of ``.ci/run`` as a whole. The run before was of commit cf6e68f as it stands
(``make -k ci``), from 15:38 to 16:15. The run after was of commit d97dcd9 with this change's Makefile and
``.ci/run`` copied over the clone, from 17:00 to 17:17. The commits between them touch the top's routing, the
hand-off and documents, none of which CI runs.

::

    17:00:12 place: started
    17:00:13 front-top: started
    17:01:44 place: passed in 92 s
    17:13:36 xcheck: passed in 3 s
    17:14:39 early-top: passed in 775 s
    17:16:59 front-top: passed in 1006 s
    17:16:59 ci: every step passed
    real    16m47.445s

=============  ======================  ===========  ======================  ===========
Step           Threads before          Before (s)   Threads after           After (s)
=============  ======================  ===========  ======================  ===========
front-top      8                       908          7                       1006
place          8                       77           8                       92
early-top      8                       617          4                       775
equivalence    8                       54           4                       73
early-part     8                       211          4                       291
floorplan      1                       2            1                       3
scan           8, simulator 4          2            4, simulator 4          3
front-part     8                       316          4                       339
xcheck         4                       2            4                       3
whole run                              2193                                 1007
=============  ======================  ===========  ======================  ===========

The lanes ended after 13.4 minutes (checks), 14.5 (partition) and 16.8 (top). The top's lane sets the time,
and the order within it is the sign-off command's own. The mutants' bench is built from the mutated netlist,
which took 5.3 minutes here, and it compiles and runs for another 4.5 minutes before the mutants run.

Machine load
------------

Other work shared the machine in every run. During the run after, it was a whole sign-off run of the top in
another folder (timing, DRC and gate simulation). By the processes' working folders it took 1 to 4 cores in
the first two minutes and 5 to 12 after that, 7.6 on average. The machine was 13.7 cores busy on
average and 15 at most, with a load average of 16.6 on average and 24 at most. During the run before, the load
average was 1.5 to 12.6 (6.3 on average), CI's own share included, so the other work then was lighter.

Two earlier runs of the lanes, with less other work on the machine, passed in 15 minutes 50 seconds (commit
f6c2170, other work about 2 cores, the steps' makes started as ``make -j1``) and 16 minutes 29 seconds (commit
d97dcd9, other work 4.1 cores on average, an earlier way of clearing failure marks).

Notes
-----

- The pinned counts are upper bounds. CI itself used up to about 10 cores, and far fewer for long stretches,
  because the sign-off command compiles each bench with 4 jobs, and the top's early sign-off spent 8.7 of its
  12.9 minutes in the one audit of the shift mode.
- ``signoff lock`` compared nothing in any of these runs, since a clone in /var/cache has no locked files beside
  it.
- A failing run was checked in a separate clone with ``make -k -j 3 ci SYNTH_EXE=false CI_TOP_CORES=x
  CI_LANE_CORES=x``. Place, front-top, front-part and xcheck failed and printed the ends of their logs, the five
  steps after place reported "not run because place failed", ci listed all nine, and make exited with 2. A
  failure mark left from an earlier run was not counted. With ``SIGNOFF=false`` as well, the lock target
  failed in the top make, the lanes still ran, and make exited with 2.
- Each version was timed once, so the figures vary with the other work on the machine.

Release 1.1
-----------

``.ci/run`` was run on commit bfb2688 in a new clone with an empty build folder and HOME, with no other work on
the machine. It passed in 12 minutes 48 s (real), 59 minutes 27 s of user time.

Interface repairs
-----------------

``.ci/run`` was run on commit 772bf9f in a new clone with an empty build folder and HOME, with no other work on
the machine. It passed in 12 minutes 36 s. The top's bench, coverage and mutants (front-top, 756 s) set the
time, and the other lanes ended within 8 minutes.

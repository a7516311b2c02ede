Mutant survivors
================

After the release runs the mutant check left seven survivors: 27, 29, 93 and 107 at the partition
(build/signoff/efd_part, commit 6aa49d4) and 15, 99 and 105 at the top (build/signoff/efd_top.bench2, the same
commit). Mutants 93 and 99 are one fault in two places: a forced scrub waiting in a queue slot is taken for an
empty update, so an update on its row merges into it and saves a drop. The directed test already aimed a probe at
that merge, yet neither mutant was caught. This record gives the cause, the bench changes that followed and what
each survivor now stands on. The RTL and the mutant draw are unchanged.

Forced scrub trace
------------------

One forced scrub was traced edge by edge in bank 5 of partition 0, in the design and in the bench's scoreboard,
with the directed test's probe at place 0. In the project's four-state simulator the two agree at every edge.
Each row gives the state after the edge, and mutant 93 was applied to a scratch copy of the RTL.

=====  ==========================================  ==========================================  ======================
Edge   Design                                      Design with mutant 93                       Scoreboard
=====  ==========================================  ==========================================  ======================
412    head 0, slot rows 104 63 119 52, busy 255   the same                                    4 entries, busy 255
413    slot 0 takes row 21 as a scrub, pointer 22  slot 0 takes row 21, not marked as a scrub  scrub placed 4th,
                                                                                               row 21
414    lane 0 takes slot 1 with row 21, lanes 1    lane 0 merges into slot 0, lane 1 takes     lane 0 placed, lanes
       to 3 dropped                                slot 1 with row 78, lanes 2 and 3 dropped   1 to 3 dropped
417    scrub of row 21 read                        row 21 read as an update                    scrub of row 21
=====  ==========================================  ==========================================  ======================

The mutant saves one drop, and the directed run fails on the drop counter. Mutant 99 fails it the same way::

    updates on the row of a forced scrub: DROP_COUNT3 reads 726, expected 727

The mutant check runs the bench in Verilator from an all-ones start (``+verilator+rand+reset+1``), and there the
same scratch copies passed. Comparing the scoreboard's scrub row with the design's at every edge showed them apart
from the first scrub on::

    TRACE scrub row differs at edge 151 partition 0 bank 0: design 4, model 2 (+0 pending)

The bench drove ``rst_n``, ``s_axi_aresetn`` and ``trst_n`` low from time zero, so the TAP's asynchronous clear
saw no edge, and ``trst_n`` was released before the first ``tck`` edge. From all ones the TAP therefore kept its
BIST run bit set until ``tck`` first rose, which started BIST in every partition after the core reset. The bit
fell at edge 18, the aborted run ended with the sweep, and the partitions' ``init_done`` rose at edge 147, three
edges before ``desc_ready`` at edge 150. The scoreboard starts its banks one scrub before the ready outputs rise,
which holds after a plain core reset, so its scrub rows trailed the design's by two and the probes aimed two rows
off. From a start of zeros, and in the four-state simulator, the start-up had no BIST and the rows agreed. The
RTL is not at fault. The TAP clears from ``trst_n`` as specified, and the stimulus lacked the edge that a
simulated asynchronous clear needs.

The bench now asserts the three resets 1 ps after time zero. The directed test also starts its scrub probes with
a forced scrub across an epoch's end (next section), which fails when the scoreboard's scrub row is not the
design's. With the scoreboard's first scrub moved by two rows that check failed in the directed run::

    update of the last epoch behind a forced scrub: edge 46664 lane 1 steer_valid 1 steer_bulk 1, expected bulk 0

In Verilator, from all ones and from zeros, the scrub rows then agreed at every edge of the directed run and the
scratch copies failed it (``DROP_COUNT0 reads 721, expected 722`` for 93, ``DROP_COUNT3 reads 720, expected
721`` for 99).

Scrub rows through BIST
-----------------------

The scoreboard set every scrub row to 0 after a BIST run, where the RTL keeps its pointer until ``rst_n``. No
reason against the RTL's rule was found: a pass covers all rows from any start, and a swept row of zero counts is
correct under any tag. The rule is now written in the specification ("Scrub") and in the interface (partition
ports). The scoreboard keeps its rows through BIST and stops its banks from the edge after the partitions sample
the run bit, which it takes from the ready outputs, until the sweep after a complete run has ended 770 + 128
edges later. After an aborted run the edge at which the sweep ends is not seen at the ports, so the scoreboard
takes its scrub rows as unknown until the next core reset, and a test that needs them fails.

The difference shows at the ports only through a forced scrub whose epoch ends while it waits. It compares
against the epoch current when it issues, so it clears a row of the last epoch, and an update of that epoch
placed behind it counts from zero. ``run_scrub_epoch`` fills the scrub's row from a busy stream, ends the epoch
an edge before the scrub, and sends a fresh flow whose other stages are far over a threshold of 1, so the flow
stays in priority only if the scrub took the scoreboard's row. It runs once in the BIST run after the idle BIST,
and once in the directed run. With the old rule put back in a scratch copy of the bench, the BIST run failed::

    update of the last epoch behind a forced scrub after BIST: edge 11130 lane 1 steer_valid 1 steer_bulk 1,
    expected bulk 0

The BIST and directed runs take 1,054 and 1,074 cycles more. The bench check's nine runs took 37.6 s in all at
the partition and 35.7 s at the top (build/signoff/bench_part and bench_top), against 36.4 s and 39.3 s in the
runs before.

Survivors kept
--------------

Mutants 27, 29 and 107 change only state inside a bank while ``init_done`` is low. Each was applied to a scratch
copy of the RTL, and every partition output (results, drops, drop count, ``init_done``, BIST done and fail, and
the enqueue valid) was compared at every edge with the unmutated design in all nine bench runs, in the
four-state simulator. All were identical, and monitors inside the banks counted the differing state in the BIST
and resets runs. The bench may not reach inside the design, so no assertion can watch that state. A proof of
equivalence at the partition's ports needs the release ring's fixed-latency invariant over the whole partition
and was not attempted, so the arguments stay.

=========  ===================================================================================================
Mutant     Argument
=========  ===================================================================================================
part 27    ``s2_valid`` of bank 4 is 1 through the core reset, so ``s3_valid`` and ``s4_valid`` are set for one edge
           each after it. The bank is disabled for the sweep, the sweep owns the write port, and the stray result
           slots land in release slots that no valid arrival reads before its own result rewrites them.
part 29    The macro's read enable of bank 3 held at 1 differs only in cycles in which the bank is disabled and
           issues nothing, and BIST owns the enable while it runs. Such reads go into invalid stages. The
           monitor counted 519 such cycles in the BIST run and 402 in the resets run, none with the bank enabled.
part 107   The busy-slot count of bank 2 keeps counting while the bank is disabled, where no forced scrub can be
           placed. At the top, descriptors stop a cycle after the run bit reaches the core, the queue drains
           within ten edges and the bank stays disabled for 897, so the count is 0 again when it is enabled. The
           monitor saw the count at 0 at every rise of the enable.
top 15     Bit 30 of the epoch count is reached after 2^30 epochs of at least 1,024 cycles, and ``EPOCH`` is
           read-only from 0 at reset. Not retried.
top 105    The notice fold ignores a match in the stage register, which moves a notice one or two cycles earlier,
           an order that the interface leaves free. Not retried.
=========  ===================================================================================================

Runs
----

Both runs were made with ``signoff run ... -j 4 --only bench,mutants`` on the working tree on top of commit
df5ee1f, with the bench files as they stand in commit 3179cf8. The partition's run (build/signoff/bench_part)
gave::

    PASS  bench        12 of 12 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 958 s
    93,control,caught,test=directed,"rtl/efd_bank.v:203: g_bank[5].u_bank.waiting[0] inverted as the
    condition of 'if (waiting[slot]) begin', in the logic of g_bank[5].u_bank.entry_scrub"

and the top's (build/signoff/bench_top)::

    PASS  bench        14 of 14 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 1255 s
    99,control,caught,test=directed,"rtl/efd_bank.v:203: u_part3.g_bank[2].u_bank.waiting[2] inverted as the
    condition of 'if (waiting[slot]) begin', in the logic of u_part3.g_bank[2].u_bank.entry_scrub"

===================  ==========================  ======================================
Mutants caught       Before (6aa49d4)            After (bench of 3179cf8)
===================  ==========================  ======================================
efd_part, all        28 of 30                    28 of 30 (build/signoff/bench_part)
efd_part, control    18 of 20                    19 of 20
efd_top, all         29 of 30                    29 of 30 (build/signoff/bench_top)
efd_top, control     18 of 20                    19 of 20
===================  ==========================  ======================================

The partition's gate simulation on the final netlists was then run with this bench
(build/signoff/part_gatesim) and passed, 18 of 18 items. Coverage and the top's gate simulation run in the
release sign-off (runs/release_1_0.rst). The bench changes landed in two commits: the scoreboard's scrub rows
through BIST and ``run_scrub_epoch`` in df5ee1f, whose message names only a correction of the plan, and the
reset timing, the probes' order and the documents in 3179cf8.

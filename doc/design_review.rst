===========================
Euclase-EFD design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below was worked as a concrete case against the plan, and the plan
was changed to the fix shown. The last column names the test or run that covers the case. Bench runs are the
+test runs of tb/efd_tb.sv, and sign-off checks carry the sign-off command's names. Results are kept in
runs/.

====  ======================================  ========  ================================  ==========================
Case  Failing case                            Severity  Fix                               Covered by
====  ======================================  ========  ================================  ==========================
R1    One flow at line rate takes its         high      A decision whose row is in        +test=elephant,
      flow-state macro's read slot every                flight skips its read, notices    +test=workload,
      cycle. Its notices never issue,                   for its row fold into its write,  model/flow_pipeline.m
      deq_ready falls for all flows, and                16 buffered notices issue in any
      after a pause the count reaches zero              order, a saturated count is
      with packets still queued, so the flow            lost.
      is demoted early.
R2    A line-rate flow sends 1 + 3/8 updates  high      An update whose row waits in the  +test=elephant
      a cycle to one bank per stage, the                queue merges into that entry, up
      queue stays full, about 9% of updates             to four an entry.
      drop and flows sharing the bank never
      become heavy.
R3    A bulk entry keeps the epoch of its     high      Each decision writes the current  +test=aging
      demotion, so a steady elephant looks              epoch. Bulk returns to priority
      idle two epochs later and returns to              only after a whole idle epoch.
      priority behind its own bulk packets.
R4    The flow-state table is never           high      The zero sweep covers the         +test=resets, sign-off
      initialized, so random counts block               flow-state macros, and both       gatesim, four-state
      demotion and the first decisions are              ready outputs wait for it.        simulation after reset
      unknown in four-state simulation.
R5    With a synchronous TAP reset and tck    high      TAP controller, instruction       +test=resets, four-state
      stopped, trst_n resets nothing and                register, test-mode and run bits  simulation after reset
      test mode can come up set, opening                clear asynchronously from
      every clock gate.                                 trst_n.
R6    With a scan flop as second reset        high      Both synchronizer flops clear     +test=resets
      synchronizer stage, reset acts one to             asynchronously, stay out of scan
      two edges late and a descriptor is                and are bypassed in test mode.
      accepted after rst_n falls.                       Ready outputs are ANDed with the
                                                        synchronizer output.
R7    BIST started in traffic overwrites      medium    Ready outputs stay low until the  +test=bist
      both tables while the ports keep                  run bit is cleared and the sweep
      accepting, and an abort by TAP reset              has run, also after an abort.
      leaves them half written.                         The traffic manager drains its
                                                        priority queue first.
R8    The 8-bit bucket tag wraps, so a        medium    Banks scrub stale rows in free    +test=aging
      bucket idle for 256 epochs keeps its              read slots, or in a forced place
      count and a returning flow is heavy at            after 256 busy cycles. The epoch
      once.                                             is at least 1,024 cycles.
R9    With in-order release per lane, queue   medium    Queue wait bounded at three,      +test=latency,
      waits stay in the latency, which                  release at a fixed edge, every    +test=workload, sign-off
      reaches 17 cycles against 15 under                decision 14 edges after its       goals
      sustained traffic.                                descriptor.
R10   Without a power estimate, about 150 mW  medium    Power estimated. Shares at peak   scripts/ir_report.tcl,
      on 0.05 mm2 makes the top's 1.8% IR               are 0.4% per partition and 2.0%   sign-off ir
      share unreachable, while the                      at the top, whose grid is
      partition's 0.6% is three times its               designed for 3 W/mm2.
      need.
R11   The partition's insertion delay is in   medium    The top's tree is balanced to     scripts/flat_timing.tcl,
      no budget. The upper enqueue outputs              the partitions' sinks, budgets    sign-off slack and clocks,
      fail setup above about 180 ps of it,              count from the mean register      scripts/check_floorplan.py
      and paths into a partition need 110 ps            clock, and chains pass a lockup   (chains)
      of hold padding at the fast corner.               latch into each partition.
R12   An outline of 140 x 70 um cannot reach  medium    The outline is derived from the   scripts/check_floorplan.py
      53% with the plan's own contents.                 flops and logic area of trial     (utilization), sign-off
                                                        synthesis, hold buffers and 8%    placement
                                                        growth.
====  ======================================  ========  ================================  ==========================

Second review
=============

A second review, of the changed plan, raised six more cases. Each is now covered by a rule of the
specification.

====  ============================================  ====================================  ==========================
Case  Failing case                                  Rule now                              Covered by
====  ============================================  ====================================  ==========================
SR1   A notice and a decision on other rows of one  A notice issues alone only in a       model/flow_pipeline.m,
      macro in one cycle both need its single       cycle with no decision on its macro.  +test=directed
      write port.
SR2   A lane whose decisions use one macro every    A notice that has waited 128 cycles   +test=elephant,
      cycle holds back notices for its other rows   holds its lane's desc_ready low for   model/flow_pipeline.m
      without bound.                                one cycle.
SR3   A forced scrub that takes the read slot       A due scrub enters the request queue  +test=aging, +test=latency
      while three entries wait lets a fourth        as an ordinary entry, ahead of that
      arrival wait four cycles, past the release    cycle's lanes.
      edge, and a full bank never scrubs.
SR4   After a core reset, notices for packets       The traffic manager flushes its       +test=resets
      queued before it find zero counts, and a      priority queue and discards pending
      flow still queued can be demoted and          notices when it asserts rst_n.
      reordered.
SR5   A lost entry that ages restarts at count 0    A lost entry never ages. It stays in  +test=directed
      while its packets are still queued, and can   priority until a flow clear or a
      be demoted and reordered.                     core reset.
SR6   A core reset clears the enqueue valid flops   The enqueue valid flops have no       +test=resets
      and loses words of a bus that is unrelated    reset and are always clocked.
      to the detector.
====  ============================================  ====================================  ==========================

Later findings
==============

Two cases came from the flow-state message model (model/flow_messages.m) after the rules above. A flow clear
written while a decision is still in flight leaves that packet's notice to find count 0, so the traffic manager now
stops descriptors 15 cycles before it drains the priority queue and writes the clear. A core reset or flow clear
returns a bulk flow to priority, so its next packets can overtake its own bulk packets unless the bulk queue is
flushed or drained too. Both rules are in the interface document, and both cases are in +test=resets and
+test=directed.

The five H3 matrices are generated by one linear recurrence (xorshift32), so every hash is a function of one
32-bit linear image of the 104-bit key. Two keys whose difference falls in that image's kernel collide in all four
stages and in the flow index. The stages are therefore less independent than the count-min bound assumes.

``model/hash_rank.py`` measures the structure. The 64 stage hash bits have rank 32 (two stages already have
rank 31), but the 28 row bits of the four stages have full rank, so the stages' rows are independent and any
two or three stages collide as often as independent hashes would. Only a collision in all four buckets is more
likely: about 2^-32 for a pair of keys, against about 2^-38 for independent matrices with 768 buckets a stage.
At a million flows and a hundred heavy ones that is about 0.02 light flows that share all four buckets with a
heavy flow, so the RTL was left unchanged at freeze. The weakness stays listed, and a matrix generator without
the shared structure is the fix if a later requirement bounds the error of the table.


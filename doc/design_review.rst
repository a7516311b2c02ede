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

Review of the smaller outlines
==============================

A review of the smaller partition outline and the top's floorplan around it, given only the requirements and the
changed plan, raised seven cases. Three of them (O1, O6 and O7) were shown from the flow's scripts and the kit
not to be faults, and the plan now gives their basis. The plan was corrected for the other four. No setting of
the flow was changed.

====  ======================================  ========  ====================================  ==========================
Case  Failing case                            Severity  Fix or reason for none                Covered by
====  ======================================  ========  ====================================  ==========================
O1    The flow-state macro row across the     high      None needed. The top cuts its rows    sign-off placement (taps),
      spine is 16.87 + 8.36 + 16.85 + 8.36 +            0.54 um from every block              the top's floorplan script
      8.36 + 16.85 + 8.36 + 16.87 um. With a            (MACRO_ROWS_HALO_X), so the gaps of
      2 um halo on each side of a gap, a                16.848 to 16.868 um hold rows of 292
      pair gap leaves 12.85 um of rows,                 sites (15.768 um), as in release
      under the 14 um that taps need.                   1.0, and the floorplan script stops
                                                        below 14 um. The plan states the
                                                        halo and the row widths. The spine
                                                        stays 100.872 um wide.
O2    The enqueue line of the power           medium    A bit's load is derived from the      sign-off power and ir,
      estimate, 18 fF a bit, is less than               floorplan as 29.0 fF of M7 and M5     scripts/ir_report.tcl at
      the wire that the plan now gives a                wire, 3.2 fF of pins and the 10 fF    1.25 times peak
      bit, the whole die height of 183.06 um            output load, 42.2 fF and 25.5 mW,
      (26.2 fF at 0.143 fF/um). That gives              for an estimate of 157 mW. Release
      15.8 mW in place of 11, and at least              1.0's power run gives 175.9 mW with
      146.8 mW, 210 mA and 13.1 mA a bump.              the macros at 2 mW, and the currents
                                                        are now taken from it (251 mA, 15.7
                                                        mA a bump and 3.2 mA a partition pin
                                                        at peak). A partition and the spine
                                                        exceed the grid's 3 W/mm2 basis at
                                                        1.25 times peak, so the margin is
                                                        read from the IR checks, whose loads
                                                        the plan now states.
O3    A macro takes 2 mW over 280.9 um2, 7.1  medium    The plan gives the macro's path       sign-off ir,
      W/mm2 and 8.9 W/mm2 at 1.25 times                 through 44 M4 rails of each net, six  scripts/ir_report.tcl at
      peak, above the grid's 3 W/mm2 basis,             M5 pairs of its own grid in a         1.25 times peak
      with about six M5 and six M6 pairs                partition (three at the top) and 36
      over it.                                          joints to M6 for each rail, about
                                                        0.1 mA each at 1.25 times peak.
                                                        Sign-off's ir counts 2 mW for each
                                                        macro at both levels, so the
                                                        partition's 0.4% share is checked
                                                        with the macros' current.
O4    The plan has a partition's current      low       The plan states the pins (14 M6       sign-off ir,
      enter its M6 pins at their centres,               pairs across the core, VSS below      scripts/ir_report.tcl at
      and also divides it over 29 M7 strap              VDD), the M7 order (VSS west of       1.25 times peak
      pairs. The strap nearest a centre line            VDD), that all 29 pairs join the
      is a different rail in the two                    pins while the solver draws the
      columns, and VDD and VSS alternating              current at the pins' centres, and
      does not say how the bumps alternate.             each rail's straps at 0.04 and 0.69
                                                        um from the lines, the least that
                                                        any phase gives. The bumps form a
                                                        chessboard, VDD where column plus
                                                        row is even.
O5    The north port strip of 7.02 um does    low       The die height comes from the         the top's floorplan script
      not follow from the stated rule.                  configuration, which takes the        (strips and channel),
      Strips of 6.48 um and rounding give               channel at 12 um, adds a spare row    sign-off goals (die area)
      182.52 um, exactly 676 rows.                      and rounds up, from 182.91 to 183.06
                                                        um. The plan derives the 7.02 um
                                                        from it and notes the 0.54 um (225
                                                        um2) that it leaves. No setting is
                                                        changed.
O6    The tap area of 1,812 x 0.029 um2 is    low       None needed. The tap cell is 0.108 x  scripts/check_floorplan.py
      52.5 um2, not 52.8, and about three               0.27 um (0.02916 um2), so 1,812 take  (utilization), sign-off
      taps in each of 136 rows are 408, not             52.8 um2 as planned. The 420 comes    placement
      420.                                              from the laid-out partition, 426
                                                        taps in 138 full rows (3.09 a row),
                                                        which the plan now says.
O7    The macro x positions differ from       low       None needed. Every start is on the    scripts/check_floorplan.py
      their nominal places by amounts that              site grid (22.194 um for the first    (site grid and gaps),
      are not whole sites.                              pair), and the moves from there are   sign-off macros
                                                        whole sites (2, 1, 4, 1, 0 and 5).
                                                        The plan gives the rule as the
                                                        floorplan script applies it, with
                                                        the starts and the moves.
====  ======================================  ========  ====================================  ==========================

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


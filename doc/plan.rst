===========================
Euclase-EFD specification
===========================

Euclase-EFD is the elephant-flow detector of a data-center switch. One detector serves four of the switch's
eight 800 Gb/s ingress pipelines. It counts the packets and bytes of each flow in a four-stage count-min table,
keeps a flow-state entry for each flow index, and steers each packet to the priority queue or to the bulk queue
of the traffic manager. A heavy flow is moved to the bulk queue only once none of its packets remain in the
priority queue, which keeps each flow in order.

The design is built in ASAP7 for a 1.2 GHz core clock (833 ps). At 84-byte minimum frames an 800 Gb/s pipeline
carries 1.19 Gpps, which sets that clock. The top level ``efd_top`` holds four instances (``u_part0`` to
``u_part3``) of one hardened partition ``efd_part``. Partition k is stage k of the count-min table. The
sustained rate is four updates per cycle, with no backpressure once the tables are initialized.

Ports, field layouts, registers and the outcome of colliding requests are specified in "Euclase-EFD interface".

Function
========

Each cycle, each of the four lanes can present one 128-bit descriptor (flow key, length and sequence tag). The
top hashes the 104-bit key with four H3 hashes of 16 bits, one for each stage, and with a fifth H3 hash of 10
bits that selects the flow-state entry. The updates of all four lanes (valid, stage hash and length) are sent to
all four partitions with the epoch tag of their descriptors.

A partition adds one packet and the length to one bucket of its stage, and returns two bits for the update:
packet count over its threshold, and byte count over its threshold, both taken after the add. The top ANDs the
four stages. A descriptor is heavy when all four stages set the packet bit or all four set the byte bit. The
flow-state entry of the descriptor's flow is then read, the decision is made and the entry is written back. The
decision leaves on the steering port with the flow index and the sequence tag.

The traffic manager reports each packet that leaves its priority queue with a dequeue notice, at up to two
notices a cycle. A notice decrements the count of packets outstanding in the priority queue for that flow.

Each partition also carries one pipeline's 512-bit enqueue bus from its north edge to its south edge through two
flop stages. The bus is unrelated to the rest of the function.

Units
=====

================================  =========  =============================================================
Module                            Level      Function
================================  =========  =============================================================
``efd_part``                      partition  Update input register, bank select, banks, release rings,
                                             drop counter, zero sweep, enqueue stages
``efd_bank``                      partition  Request queue with merging, read-modify-write pipeline with
                                             forwarding, epoch clear, saturating add, compare, scrub
``efd_release``                   partition  Release slots of one lane, emptied at the fixed edge
``efd_enq_stage``                 partition  One 513-bit enqueue stage, data clock-gated by its input valid
``efd_top``                       top        Descriptor and update registers, delay lines, steering outputs,
                                             reset synchronizers
``efd_hash``                      top        One H3 hash (XOR matrix)
``efd_epoch``                     top        Epoch counter
``efd_flow_table``                top        Flow-state macros and pipelines, notice buffer, decisions
``efd_axi_regs``                  top        AXI4-Lite slave on ``axi_clk``, register file in ``clk``
``efd_tap``                       top        IEEE 1149.1 TAP controller, instruction and data registers
``efd_mbist``                     both       March C- engine for a group of macros
``efd_sram``                      both       Wrapper of ``fakeregfile_128x64`` with the BIST multiplexer
``efd_clock_gate``                both       Wrapper of the integrated clock gate
``efd_sync``, ``efd_reset_sync``  both       Two-flop synchronizer, and reset synchronizer with
                                             asynchronous clear and test-mode bypass
================================  =========  =============================================================

Cycle plan
==========

Edge 0 is the ``clk`` edge at which a descriptor is accepted. The decision leaves 14 edges later, with or
without contention, against the specification's limit of 15 cycles.

=======  =====  ==========================================================================
Edge     Level  Stage
=======  =====  ==========================================================================
0        top    Descriptor input register
1        top    Four stage hashes and the flow-index hash, epoch of the descriptor taken
2        top    Update register, one copy placed beside each partition
3        part   Update input register at the west edge
4        part   Bank select, merge into or write to the bank's request queue
5 to 8   part   Queue head drives the SRAM read address (edge 5 plus a wait of 0 to 3)
6 to 9   part   Read data registered
7 to 10  part   Forwarding, epoch clear and saturating add into the count register
8 to 11  part   Row written, threshold compare into the lane's release slot
11       top    Flow-state read address, flow index taken from the top's delay line
12       part   Release of the slot for edge 3, result output register at the west edge
12       top    Flow-state read data registered
13       top    Four-stage AND, decision and new entry (forwarded)
14       top    Steering output register, new entry written
=======  =====  ==========================================================================

A partition releases each result nine edges after its update input register. The four stages of one descriptor
therefore reach the top on the same edge and nothing is reordered. The release edge follows from the queue depth
d. With the longest wait of d - 1 cycles, the last compare is at edge 7 + d and the release at edge 8 + d. The
decision leaves two edges later, at 10 + d. With d = 4 that is edge 14, one cycle inside the limit. A queue of
five would meet the limit with no margin.

Counting table
==============

A bucket is one 64-bit row: epoch tag (8 bits), packet count (24 bits) and byte count (32 bits). A partition
holds ``NUM_BANKS`` banks of 128 rows, one ``fakeregfile_128x64`` macro each. The bank of an update is
``(hash[15:7] * NUM_BANKS) >> 9`` and its row is ``hash[6:0]``. The same hash serves any count from 6 to 12
banks. The rate stays four updates per cycle at any bank count, and drops rise as banks fall.

Bank count
----------

``NUM_BANKS`` is 6. The count is the one in the range from 6 to 12 that brings the total nearest 110,000 cells.
The figures below are from trial synthesis at the slow corner, before scan insertion and layout. The top adds
about 38,200 cells at any bank count: 13,400 cells and 3,100 flops of its own logic, and 24,800 cells and 3,520
flops in the flow-state table.

=====  ===============  ===============  ==============================
Banks  Partition cells  Partition flops  Total, 4 partitions and the top
=====  ===============  ===============  ==============================
6      24,779           5,396            137,300
8      31,725           6,676            165,100
12     46,242           9,308            223,100
=====  ===============  ===============  ==============================

Even at six banks the total is about a quarter above 110,000, and no count in the range reaches it. The macro
count follows as 4 x 6 + 8 = 32. The specification's figure of 40 macros holds for eight banks. The design has
32, because the specification's sizing rule sets the bank count from trial synthesis.

Layout adds cells to both levels. The partition grows from 25,222 cells after synthesis to 31,493 placed, with
its scan cells, hold buffers and repair. The top grows from 36,074 to 50,141, mostly in port buffers on the
enqueue buses (about 4,100), hold buffers on the descriptor inputs and scan paths, and setup repair. All
levels then hold 176,113 placed cells, against 137,300 from trial synthesis and the specification's 110,000
(runs, "Cells added at the top"). The top's figure before the router's crosstalk buffering and hold padding
were turned off was 64,162.

Release 1.1 brings the partition to 23,315 cells after synthesis and 28,320 placed, and the top to 34,134 and
46,952, or 160,232 placed cells over all levels (runs, "Release 1.1"). Register polarity written in the RTL,
hold repair only where it misses and with the kit's delay cells, and the removal of the top's series buffers
made most of the difference. The interface repairs after release 1.1 bring the top to 36,068 and 49,946, or
163,226 placed cells over all levels (runs, "Interface repairs after release 1.1").

Request queue
-------------

Each bank has a request queue of four entries. Up to four lanes can write it in one cycle, and it issues one
entry a cycle to the bank's read port. Lanes are taken in order 0 to 3. An update whose row already waits in the
queue, not yet issuing, merges into that entry only if both carry the same epoch tag. Lanes of one cycle that
share a row merge with each other in the same way. An entry holds up to four updates, with a packet increment, a
byte sum and the result slots of its updates. One flow at line rate therefore takes one queue place, not one a
cycle. An update that can neither merge nor find a free place is dropped. It is counted in the partition's
32-bit saturating drop counter and returns both result bits clear with its drop flag set.

Four places served one a cycle bound the wait at three cycles, which the fixed release edge needs. Nothing takes
the read port ahead of the queue, and a forced scrub is placed in the queue as an ordinary entry, so the bound
holds in all cases.

Read-modify-write
-----------------

The head of the queue drives the read address. The read data is registered, and in the next cycle the bank takes
the forwarded row of any of the three younger writes to the same row, clears the bucket if its tag differs from
the update's epoch tag, and adds the packets and bytes with saturation at 24 and 32 bits. The row is written one
edge later with the update's epoch tag. This add-and-forward loop closes in one cycle from the count register
back to itself, starting from registered read data. The macro returns old data when a row is read and written on
the same edge, and forwarding covers all three writes in flight.

Every update merged into an entry reports the counts after the whole entry's add. The packet bit is set when the
new packet count exceeds the packet threshold, and the byte bit when the new byte count exceeds the byte
threshold. The thresholds are registered at the partition's input, because the compare ends the bank pipeline
and the register file lies far along the spine.

While ``init_done`` is low a bank neither writes a result nor scrubs.

Scrub
-----

The 8-bit tag wraps after 256 epochs. A bucket left idle for a multiple of 256 epochs would otherwise keep its
old count. Each bank therefore scrubs. A scrub reads the row at the bank's row pointer (0 to 127, wrapping),
through the same pipeline and forwarding. When the row's tag is not the current epoch, the row is written back
with the current epoch and zero counts. Otherwise it is left unchanged. A scrub uses a free read slot, which is
a cycle in which no entry issues.

The row pointer returns to 0 only at a core reset. BIST and the zero sweep after it leave the pointer where it
stood, and the bank scrubs on from that row once ``init_done`` is high again.

A bank whose queue issues at 256 consecutive edges places a forced scrub entry in its request queue at the 256th
of them. The forced scrub takes its place before the lanes of that edge and never merges with updates. It
compares against the epoch that is current when it issues, not when it was placed.

The worst case for a full pass is one scrub every 256 cycles, 128 x 256 = 32,768 cycles. With the epoch length
at its minimum of 1,024 cycles, a pass ends within 33 epochs, far inside the 255 epochs before a tag repeats. A
row with zero counts is correct under any tag. The scheme needs an epoch that never decreases, apart from the
wrap of the tag.

Zero sweep
----------

After a core reset and after BIST, all banks and flow-state macros are written with zeros over their 128 rows,
and a flow clear does the same to the flow-state macros. No port accepts traffic until the sweep has ended. It
takes 128 cycles. A partition's ``init_done`` falls at the edge that samples ``mbist_run`` high, and its sweep
starts as soon as its BIST engine stops, whether or not the run bit is still set.

Flow-state table
================

The flow-state table holds 4,096 entries of 16 bits, four to a 64-bit row, in eight macros. An entry holds the
queue (0 priority, 1 bulk), a 2-bit epoch tag and a 13-bit count of packets outstanding in the priority queue. A
count of 8,191 marks the count as lost. The flow index is the lane (2 bits) and the 10-bit flow hash. Lane k
owns macros 2k and 2k + 1 and makes at most one decision a macro per cycle.

Each macro has one read-modify-write pipeline with three-deep forwarding, like a bank. A decision whose row is
among the three writes in flight takes its row from the forwarding path and skips the read. The decision follows
this table, where a tag is recent when it equals the descriptor's epoch tag or the one before it (modulo 4).

=============================  =====  ====================  ============================
Entry                          Heavy  Decision              New entry
=============================  =====  ====================  ============================
priority, count 0              yes    bulk                  bulk, count 0
priority, count 0              no     priority              priority, count 1
priority, count 1 to 8,190     any    priority              count + 1 (8,191 is lost)
priority, lost                 any    priority              unchanged
bulk, recent tag               any    bulk                  bulk
bulk, older tag                any    as priority, count 0  as priority, count 0
=============================  =====  ====================  ============================

Each decision writes the descriptor's epoch tag into the entry. A bulk entry thus returns to priority only after
a whole epoch in which its flow sent nothing. A dropped update counts as not over, and a drop can delay a
demotion but cannot cause one. The 2-bit tag can alias after four idle epochs, which only keeps a bulk entry in
bulk longer.

A lost entry never ages. It stays in priority until a flow clear or a core reset, because its true count is
unknown and a demotion could reorder the flow. A heavy flow whose priority packets never drain stays in
priority, which is the intended behaviour.

Dequeue notices
---------------

Notices from both ports wait in one buffer of 16 entries. The notices for one flow are merged into one entry,
which counts them in 9 bits. A notice decrements its entry's count. A notice that finds zero leaves it at zero
and is counted as a notice error, and a notice leaves a lost entry unchanged. The notice-error and lost counters
are kept in the table and add all events of a cycle at once.

The ready signal of the buffer is registered. It is decided a cycle ahead, taking every notice in flight as a
new entry and no entry as freed, so it can be low for a cycle with a place still free. It also falls before the
count of any entry can overflow.

The macro has one write port, which a decision always takes. Each buffered notice for the row that a decision
reads is folded into that decision's write and applied after the decision. A notice issues alone only in a cycle
in which no decision uses its macro, and notices that have waited less than 128 cycles issue in any order. One
flow at line rate, whose notices all hit its row, cannot starve the notice port. Notices for other rows of a busy
macro are bounded as well. Once a buffered notice has waited 128 cycles, the top holds ``desc_ready`` of the lane
that owns its macro low for one cycle, and again every 16 cycles while it still waits. The gap that this leaves
in the lane's decisions lets the notice issue. Notices that have waited that long issue oldest first, one in each
gap of their macro, and a notice is not chosen again once an operation on its row has issued. A notice that waits
alone on a busy macro is written 146 cycles after its acceptance. Behind up to 15 older notices of its macro,
each taking one of its holds, it is written within 146 + 15 x 16 cycles, the bound that "Euclase-EFD interface,
Dequeue notices" gives.

Flow clear
----------

A flow clear first waits 32 cycles, so that every decision accepted before it finishes its write, and then
sweeps the eight macros in 128 cycles. The table's ``init_done`` stays high throughout, and the clear has a
busy flag of its own. Notices still buffered when a sweep starts, for a flow clear, a core reset or BIST, are
discarded.

Protocol models
---------------

The flow-state protocol was model-checked in Murphi before its RTL was written (``make model``).
``model/flow_messages.m`` treats decisions and notices on one flow's entry as messages, and a message that a
state does not expect is an error. ``model/flow_pipeline.m`` steps one macro's pipeline edge by edge with the
notice buffer, the forwarding path, the single write port and the starvation hold, and checks that each count
equals the packets outstanding. It is cut down to two rows of two flows, counts that are lost at 3, a buffer of
two places and a starvation limit of 3 cycles, and it leaves out the epoch tags, so aging is not checked there.
Heaviness is a free choice at each decision.

Clocks, resets and modes
========================

============  ==============================================  ========  ===========================
Clock         Source                                          Period    Domain
============  ==============================================  ========  ===========================
``clk``       port ``clk``                                    833 ps    function at both levels,
                                                                        register contents
``axi_clk``   port ``axi_clk``, ``clk`` divided by two        1,667 ps  AXI4-Lite channel logic
              outside the block, rising edges aligned
``tck``       port ``tck``, asynchronous to both              20 ns     TAP
============  ==============================================  ========  ===========================

``axi_clk`` is declared as a clock generated from ``clk`` at its port, and paths between the two are timed as
synchronous. The sinks of the two trees that exchange data are balanced within 30 ps. The run bit and test mode
reach ``clk`` through two-flop synchronizers. The BIST results reach ``tck`` the same way and are static when
the TAP reads them.

The AXI channel logic runs on ``axi_clk`` and the register file on ``clk``. An accepted write is held in
``axi_clk`` registers together with a request flag that is high for one ``axi_clk`` cycle, two ``clk``
cycles. The register file acts on the first ``clk`` edge of the flag only, so each write and each W1P bit takes
effect once. Accepted writes are at least two ``axi_clk`` cycles apart, because the write channel stays busy
until the response. A read takes its value from the register file at the accepting ``axi_clk`` edge, before a
write accepted at that edge has landed.

Each functional domain has a reset of its own, asserted asynchronously and released through a two-flop reset
synchronizer in its domain: ``rst_n`` for ``clk`` and ``s_axi_aresetn`` for ``axi_clk``. Both synchronizer flops
clear asynchronously, are left out of scan, and are bypassed by the reset port in test mode. Each ready output
is ANDed with the synchronizer output of its domain and falls in the cycle in which reset is asserted. The AXI
ready outputs are ANDed with both synchronizer outputs, because the register file behind them is in the core
reset. The TAP controller, its instruction register and its test-mode and run bits clear asynchronously from
``trst_n``, and the TAP resets with ``tck`` stopped. All other flops have a synchronous reset from a
synchronizer output, or none, because no ASAP7 scan flop has an asynchronous reset. Inside a partition,
``rst_n`` is the top's synchronized core reset.

The valid flops of the enqueue bus have no reset and are always clocked. A core reset does not interrupt the
bus. The behaviour of each reset alone is given in "Euclase-EFD interface, Resets".

===========  ===================================  ========  ===========  ========
Mode         Setting                              ``clk``   ``axi_clk``  ``tck``
===========  ===================================  ========  ===========  ========
``func``     test mode 0, ``scan_en`` 0           833 ps    1,667 ps     20 ns
``mbist``    BIST select of all SRAM wrappers     833 ps    1,667 ps     20 ns
``shift``    ``scan_en`` 1, test mode 1           10 ns     10 ns        20 ns
``capture``  ``scan_en`` 0, test mode 1           833 ps    1,667 ps     20 ns
===========  ===================================  ========  ===========  ========

Case analysis for test mode is set on the output pin of the TAP's test-mode register. Timing is signed off at
SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.

Clock trees and partition budgets
---------------------------------

One ``clk`` tree is rooted at the die centre and reaches the four partition clock pins and the spine.
``axi_clk`` and ``tck`` have small trees of their own. Macro clock pins hang on the register tree.

The tree's lengths follow from the floorplan. The root is at (208.332, 91.530) um. Each partition's clock pin is
on its west edge, 38.604 um above its south edge, so the tree runs 50.4 um across the half spine and 44.3 um
(upper row) or 46.4 um (lower row) along it, about 95 and 97 um from the root. The spine's corners are 50.4 +
91.5 = 142 um from the root. Inside a partition the tree runs from the clock pin to the far corners of the core,
up to 155.5 + 38.1 = 194 um.

The partition's clock tree adds an insertion delay L_p between its clock pin and its flops, about 200 ps at the
slow corner. The top's tree is balanced to the partitions' internal sinks and reaches each partition clock pin
L_p earlier than the top's flops. Registers on both sides of the boundary are then clocked together. A
partition's port budgets are counted from the mean clock arrival at its registers, which is the top's too, so
L_p drops out of the budgets. Without this balance the upper partitions' enqueue outputs fail setup for any L_p
above about 180 ps, and each path from the top into a partition needs about 110 ps of hold padding at the fast
corner.

A path across the boundary has one cycle less the setup uncertainty, 833 - 25 = 808 ps. The share outside the
partition follows from what lies there. Controls and updates come from top registers placed beside the west edge
and get 400 ps, which leaves 408 ps inside. The thresholds come from the register file further along the spine
and get 500 ps (308 ps inside). Results feed the four-stage AND and the decision, the longest logic on the top's
side, and get 550 ps (258 ps inside). Status outputs get 450 ps (358 ps inside). The enqueue ports take the
top's budgets plus 120 ps for the M7 wire across the nearer partition and the channel (78.84 + 11.88 = 90.7 um)
and the port buffer. From the die edge the wire is 97.7 um long, about 1.2 kohm and 14 fF with the platform's M7
values, which gives about 9 ps. In shift, the lockup latch at a chain's entry passes data from the falling edge,
so ``scan_in`` arrives 5.5 ns into the 10 ns cycle.

======================================================  ======================================  ===========
Partition ports                                         Outside the partition                   Budget
======================================================  ======================================  ===========
``rst_n``, ``upd_*``, ``drop_clear``, ``mbist_run``,    top registers beside the west edge      in 400 ps
``test_mode``
``cfg_*``                                               register file                           in 500 ps
``res_*``                                               wire, four-stage AND, decision          out 550 ps
``drop_count``, ``init_done``, ``mbist_done``,          register file and TAP synchronizers     out 450 ps
``mbist_fail``
``enq_in_*``                                            the top's 330 ps and 120 ps of wire     in 450 ps
``enq_out_*``                                           the top's 375 ps and 120 ps of wire     out 495 ps
``scan_in`` (``shift``)                                 lockup latch open from 5 ns             in 5.5 ns
``scan_out`` (``shift``)                                the top's scan budget                   out 4 ns
``scan_en`` (``shift``)                                 the top's 4 ns and its buffer tree      in 5 ns
======================================================  ======================================  ===========

The partition's constraints do not follow this table. They put 400 ps on every input and 500 ps on every
output, and 4.5 ns on ``scan_out``, so the thresholds, results, enqueue inputs and ``scan_out`` were closed with
more time inside than the table leaves. Flat timing of both routed netlists, with each partition copy's
parasitics, covers every path across the boundary and passes in every mode at the slow and fast corners.

Floorplan
=========

Partition
---------

The partition is a 2:1 rectangle with its long edges north and south, sized for 53% utilization: standard cells,
tap cells and macros over the core. The cell area is that of the partition laid out at commit a1ca747 on the
earlier outline of 158.76 x 79.38 um, as sign-off's placement check reports it: 29,277 placed cells of 4,303.9
um2, with 1,822 tap cells (53.1 um2) and 52.12% utilization. The clock gates of the idle register groups and
their enable logic are allowed 20 um2. Tap cells follow the rows. There is one at each end of every row and of
every row piece in the three macro channels. Inside the full rows outside the macro row, that layout's 1,822 taps
leave 426 in 138 rows once the row ends are counted, or 3.09 a row, which gives 420 in the 136 full rows here.

============================================================================  ==========
Item                                                                          Area (um2)
============================================================================  ==========
Standard cells as laid out, 29,277                                            4,303.9
Clock gates and their enables                                                 20.0
Tap cells of 0.108 x 0.27 um, 2 x (276 + 3 x 140) at row ends and 420 inside  52.8
Macros, 6 x 8.36 x 33.6 um                                                    1,685.4
Total                                                                         6,062.1
Core at 53%                                                                   11,438
============================================================================  ==========

The die stays on the placement grid. Its height is a whole number n of 0.27 um rows, its width is twice its
height, and the core lies 2.16 um inside it on every side (eight rows, or 40 sites), so the core is (0.54n - 4.32)
x (0.27n - 4.32) um. The row counts next to the 53% point give:

====  ===============  ===============  ==========  ===========
Rows  Die (um)         Core (um)        Core (um2)  Utilization
====  ===============  ===============  ==========  ===========
291   157.14 x 78.57   152.82 x 74.25   11,346.9    53.42%
292   157.68 x 78.84   153.36 x 74.52   11,428.4    53.04%
293   158.22 x 79.11   153.90 x 74.79   11,510.2    52.67%
====  ===============  ===============  ==========  ===========

The die is 292 rows high: 157.68 x 78.84 um (12,431.5 um2), with the core from (2.16, 2.16) to (155.52, 76.68) um.

The six macros (1R1W, pins on their west side on M4, obstructions on M1 to M4) form one row across the middle
in three facing pairs, with each pair's bank logic between them. The west macro of each pair is mirrored so that
both face the channel. Rows narrower than 14 um beside a macro get no tap cells, so a gap beside a macro is
14 um or more, or closed. The row starts 20 um from the west core edge, which leaves 18 um of rows outside the
2 um halo for the update and result logic. The rest of the core width, 153.36 - 20 - 3 x 16.72 - 2 x 0.054 =
83.09 um, gives three pair gaps of 27.648 um (whole sites).

The floorplan script places the pairs from west to east, with every start on the site grid. The first pair starts
on the first site 20 um or more from the west core edge (x = 22.194 um). The east macro of a pair starts on the
first site at or after the pair's start plus 8.36 + 27.648 um, and the next pair on the first site at or after the
end of that east macro as it stands there. From these starts the west macro moves east and the east macro west,
one site at a time, until the 24 nm column of its pins lies between two M5 tracks. An east macro must also end at
least one site before the next pair's start. The moves are whole sites, and the table gives them.

This leaves rows of 23.50, 23.39 and 23.39 um in the three channels. The pairs stand 0.28 and 0.06 um apart, and
the last macro ends 0.44 um from the east core edge, so those gaps are closed. The row is centred on the core and
snapped to the 2.16 um grid of rows and M4 tracks, from y = 21.60 to 55.20 um, which leaves 19.44 um of rows
below it and 21.48 um above.

====  ===========  ==========  ========  ============
Bank  Orientation  Start (um)  x (um)    Moved
====  ===========  ==========  ========  ============
0     MY           22.194      22.302    2 sites east
1     R0           58.212      58.158    1 site west
2     MY           66.582      66.798    4 sites east
3     R0           102.600     102.546   1 site west
4     MY           110.970     110.970   none
5     R0           146.988     146.718   5 sites west
====  ===========  ==========  ========  ============

Enqueue stage 1 is fenced into the top 12 rows of the core (y = 73.44 to 76.68 um) and stage 2 into the bottom
12 rows (2.16 to 5.40 um). Each band has 497 um2 of rows. A stage (514 cells, 187 um2) fills 38% of it, and the
stage with the buffers and taps that stood in the north band of the layout above fills 50%. The bus crosses the
macro row on M5.

Update input and result output logic lies along the west edge. The west edge carries 258 pins, which at five M4
tracks apiece (0.24 um) take 61.9 um of the 70.8 um between its 4 um corner margins. The north and south edges
carry 513 pins each, and bit k takes the same M5 track on both edges. Of the 3,118 M5 tracks between the corner
margins, 2,127 are clear of the M5 straps, so each pin gets four of them (four need 2,052), and the bus spans
144.4 um of the 149.7 um.

The partition routes on M1 to M6. Its grid has M1 and M2 rails, M5 strap pairs on a 1.35 um pitch and M6 strap
pairs on a 5.4 um pitch, both placed from the core's lower left corner, so the enqueue tracks keep their place
between the M5 straps. The core's height holds 14 M6 pairs, and the supply pins are on M6.

Top
---

The top is a 2 x 2 array of partitions with a vertical spine in the middle. The left partitions are mirrored
about the y axis to bring all four west edges to the spine. The spine holds the top logic north to south in
data-flow order: descriptor registers and hashes, the update registers at the centre where the four west edges
meet, then the flow-state table with its eight macros, the decisions and the dequeue notices at the south edge.
The channel between upper and lower partitions is plain and no more than the specification's 12 um.

The spine is sized from release 1.0's routed top. Its 6,656.8 um2 of standard cells stood 6,280.2 um2 in the spine
and the rest in the port strips beside the partitions. With the flow-state macros (2,247.2 um2) the spine, 100.872
x 184.14 um, was 45.9% full, and it routed. The top's own logic now synthesizes to 4,925.3 um2 against 5,003.7 um2
for that release, less the partitions' and macros' area (runs, "Register polarity"), which takes 78.4 um2 off the
spine. The clock gates of the top's idle register groups (45 gates) and their enables are allowed 15 um2. The
spine therefore holds about 6,217 um2 of cells. A spine of 100.872 um over the die height of 183.06 um gives
(6,217 + 2,247) / 18,466 = 45.8%. The next narrower spine that the partitions' pin tracks allow, 100.440 um, would
give 46.0%, above release 1.0's, so the spine is 100.872 um wide.

The partitions' north and south pins must lie on M5 tracks (0.048 um) with each partition on a site (0.054 um),
which happens every 0.432 um, so each column stands 0.216 um in from its side edge. The rows stand on the 2.16
um grid of rows and M4 tracks. The lower row starts at 6.48 um, above the south port strip, and the upper row at
97.20 um, the last grid place within 12 um of the lower row's top at 85.32 um. The die height is set in the
flow's configuration before the partitions are placed, from twice the partition's height and the 6.48 um strip,
the channel at its limit of 12 um and one spare row of 0.27 um. That is 182.91 um, which is rounded up to 678 rows
(183.06 um). The north strip takes the rest, 7.02 um, which is the 6.48 um strip plus the 0.12 um of channel
that the grid leaves unused, the spare row and 0.15 um of rounding. A die of 676 rows (182.52 um) would also
hold the array, but the configuration cannot see the 2.16 um grid, and the extra 0.54 um costs 225 um2.

=====================================================  ==============================
Die                                                    Size
=====================================================  ==============================
Width, 0.216 + 157.68 + 100.872 + 157.68 + 0.216 um    416.664 um
Height, 6.48 + 78.84 + 11.88 + 78.84 + 7.02 um         183.060 um
Area                                                   76,274.5 um2 (0.0763 mm2)
=====================================================  ==============================

The flow-state macros stand at the spine's south end in two rows of two facing pairs, each lane's pair facing
its own logic, from y = 19.44 to 87.60 um. The four macros leave 67.432 um of the spine's width. The floorplan
script sets the pair gaps to 16.848 um (whole sites) and the side gaps to the rest, 16.868 um, and then rounds
each macro to the nearest site, apart from the third, which abuts the second. As placed, the gaps are 16.848,
16.858, 16.868 and 16.858 um from west to east. The top cuts its rows 0.54 um from every block, partitions
included (``MACRO_ROWS_HALO_X``), not 2 um as in the partition, so each gap holds rows of 292 sites (15.768 um),
over the 14 um that taps need. The script stops with an error if a gap leaves less. Release 1.0 had the same
spine width and the same rows beside these macros, and its top passed sign-off's placement check (runs, "Release
1.0"). The update registers are fenced in a band across the spine centred on the channel, at y = 91.26 um.

The north and south die edges each get a strip for port buffers. The spine's north edge carries the descriptor,
AXI, TAP and clock ports, and its south edge the steering, notice and scan ports. The enqueue inputs enter on the
north die edge above each column's partitions and the outputs leave on the south die edge. Each lower
partition's enqueue input comes in on M7 over the partition above it, and each upper partition's output leaves
on M7 over the partition below.

The top routes signals on M1 to M7 and uses M8 and M9 for power only. A partition's supply pins are its 14 M6
strap pairs, each strap 0.288 um wide and 153.36 um long across the core, 0.096 um apart on a 5.4 um pitch, with
VSS below VDD in each pair (the lowest pair spans y = 2.529 to 3.201 um in the partition). M7 strap pairs over the
partitions (0.544 um wide, 0.192 um apart, on a 5.4 um pitch, VSS west of VDD) cross every pin, and each of the
29 pairs over a partition is joined to the pins of its rails where it crosses them. Sign-off's solver, however,
draws a partition's current into each M6 pin at the pin's centre, on the lines x = 79.056 and 337.608 um, so the
current of a pin reaches it along the pin from the M7 straps of its rail nearest that line. The pairs are placed
for that. The lines are 258.552 um apart, 0.648 um short of a whole number of pitches, so no single phase puts
both lines in the same place in a pair. The VSS strap of each pair is centred at 2.764 um plus a whole number of
pitches, which leaves the VDD strap 0.04 um east of the left line and the VSS strap 0.69 um west of it, and in the
right column the VSS strap 0.04 um west of the line and the VDD strap 0.69 um east of it. Each rail thus has a
strap 0.04 um from the line in one column and 0.69 um from it in the other. No phase brings the farther of these
under 0.69 um.

Power and IR drop
=================

The peak workload is four descriptors and two dequeue notices each cycle on random flows, with updates for all
banks. Power is estimated at the typical corner (0.70 V).

=============  ====================================================================  ========
Part           Basis                                                                 Estimate
=============  ====================================================================  ========
Macros         32 x 2 mW                                                             64 mW
Clock          about 28,200 flops at 2.5 fF each (pin, tree wire and buffers)        41 mW
Enqueue buses  2,052 bits, half of them changing each cycle, 42.2 fF a bit           25.5 mW
Other logic    about 109,100 cells at 0.24 uW                                        26 mW
Total          peak workload                                                         157 mW
=============  ====================================================================  ========

The flop and cell counts are those of trial synthesis. The kit's macro view carries an internal power of its
own, which must not be counted on top of the 2 mW.

Each enqueue bit runs the whole die height of 183.06 um, from its port on the north edge to its port on the
south edge. It crosses the other partition of its column, the channel and one port strip on M7, 97.2 um for an
upper partition's output and 97.7 um for a lower partition's input, and its own partition and the other strip
on M5. With the platform's wire values the load of a bit is:

==============================================================================  ======
Load of one enqueue bit                                                         fF
==============================================================================  ======
M7, 97.2 to 97.7 um at 0.147 fF/um                                              14.3
M5, 85.3 to 85.9 um at 0.172 fF/um                                              14.7
D pins of the two flops and inputs of four port buffers (two at each level)     3.2
Output port load of the constraints                                             10.0
Total                                                                           42.2
==============================================================================  ======

Each change of a bit is counted at C V^2, twice its switching energy, to cover the internal power of the buffers
and flops that drive the bit, which gives 2,052 x 0.5 x 42.2 fF x 0.49 V^2 x 1.2 GHz = 25.5 mW. Release 1.0's
power run puts 23.2 mW in the enqueue stages and the top's feedthrough buffers at the bench's workload, without
their clock tree (runs, "Power at the workload").

Counting each macro at 2 mW, the same run gives 175.9 mW for all levels at the bench's workload, which is
31.6 mW for each partition (19.6 mW of cells and 12 mW of macros) and 49.5 mW at the top (33.5 and 16 mW). This
is 12% above the estimate, mostly in the clock, because the estimate leaves out the internal power of the flops'
clock pins. The currents below are taken from that run. At 0.70 V the peak current is 251 mA, and 314 mA at 1.25
times peak.

==============================================  ========  ============  =========  ==================
Load                                            Power     Area          Density    At 1.25 times peak
==============================================  ========  ============  =========  ==================
A partition, over its outline                   31.6 mW   12,431.5 um2  2.5 W/mm2  3.2 W/mm2
The top's own cells and macros, over the spine  49.5 mW   18,466 um2    2.7 W/mm2  3.3 W/mm2
All levels, over the die                        175.9 mW  76,274.5 um2  2.3 W/mm2  2.9 W/mm2
A macro, over its outline                       2.0 mW    280.9 um2     7.1 W/mm2  8.9 W/mm2
==============================================  ========  ============  =========  ==================

The grids were sized for an average of 3 W/mm2 over a level, which a partition and the spine exceed by up to
12% at 1.25 times peak. The margin is therefore read from the IR checks below and not from the density.

The bump map below has 16 bumps for each rail, so each carries about 15.7 mA at peak and 19.6 mA at 1.25 times peak.
A partition draws 45.1 mA (56.4 mA at 1.25 times peak) through its 14 M6 pins of each rail, 3.2 mA a pin (4.0
mA). The solver puts each pin's current at the pin's centre, where the nearest M7 strap of its rail stands 0.04
or 0.69 um away. That current therefore comes almost entirely from the two straps of its rail on either side of
the centre, mostly the nearer one, and not evenly from the 29 pairs that cross the pin.

A macro's current enters through its supply pins, 44 M4 rails of each net across its whole width, 0.096 um wide
on a 0.768 um pitch. In a partition, six M5 strap pairs of the macro's own grid (1.35 um pitch, the first 1.0 um
from the macro's edge) cross the rails, with a via at each crossing of a rail of their net, and join the six M6
pairs of the core's grid that pass over the macro. At the top, three M5 pairs (2.7 um pitch) join about twelve
M6 pairs (2.7 um pitch). At 1.25 times peak a macro draws 3.6 mA, about 0.1 mA through each of the 36 joints
between M5 and M6 of each rail.

The specification limits static IR drop to 3% per rail at 1.25 times peak. Static drop scales with current, so
at the peak workload itself the limit is 3 / 1.25 = 2.4%. The drops of the two levels add, and the limit is
shared where the resistance lies.

=======================================================  =======  =========  =======
Share at peak                                            Percent  At 0.70 V  Current
=======================================================  =======  =========  =======
Partition, M6 pins to cells and macros                   0.4%     2.8 mV     45 mA
Top, bumps to partition pins, spine cells and macros     2.0%     14.0 mV    251 mA
=======================================================  =======  =========  =======

The top's grid is fed from bumps on a 50 um pitch, modelled as feed areas over each whole bump pad, with wide M8
and M9 straps and multi-cut vias. The bump map has eight columns and four rows on the 50 um pitch, centred on the
die, at x = 33.332 + 50i um and y = 16.53 + 50j um. The bump in column i and row j is VDD where i + j is even and
VSS where it is odd, as on a chessboard. Columns 1 and 6, at 83.332 and 333.332 um, lie 4.28 um from the
partitions' centre lines (79.056 and 337.608 um), and each partition has one VDD and one VSS bump of that column
over it. Nine columns would fit the die, but they would leave those lines 20.7 um from the nearest column.

Two checks judge the drop, and both count each macro at 2 mW:

- Sign-off's ir check takes the power of the bench's workload run on the final netlist with extracted
  parasitics, each macro at 2 mW from the ``[power]`` table of the limits (its view is read without its
  internal power, ``scripts/macro_power_view.py``), and each partition at the top at its own run's power. It
  holds the partition to 0.4% and the top to 2.0%, and the partition's share is therefore checked with the
  macros' current.
- ``scripts/ir_report.tcl`` takes the power from the timer with data inputs changing in half the cycles, the
  macros at 2 mW and, at the top, each partition at the total of the partition's own report. It scales the
  drop by 1.25 and holds the partition to 0.5%, the top to 2.5% and their sum to 3%.

The top's flow also reports the drop after its first placement, with each partition at 31 mW, as a first look.

Clock gating
------------

Registers that keep their value in most cycles are clocked through an ``efd_clock_gate``. Each enable is high
in every cycle in which a register behind the gate would change, so every register holds the value it would
hold without the gate. The one exception is a free place of a bank's request queue, which keeps its old
contents, because nothing reads a place that holds no entry. In test mode and in shift all gates are open.

===================================  =========  ==================================  ======================================
Gate                                 Level      Registers                           Enable
===================================  =========  ==================================  ======================================
``u_enq_north``, ``u_enq_south``     partition  Enqueue data of one stage           Valid word at the stage's input
``g_place[s].u_gate_place``          partition  Queue place s of a bank (row,       Place s holds an entry, a forced scrub
                                                counts, stamp, age, result lanes,   takes it, or its index among the free
                                                scrub and stale flags)              places is below the number of arrivals
``u_gate_epoch`` of a bank           partition  ``entry_epoch``, ``s1_epoch`` to    ``epoch_window``
                                                ``s4_epoch``
``u_gate_threshold``                 partition  Packet and byte thresholds          Reset, or a threshold port differs
                                                                                    from its register
``u_gate_drop``                      partition  ``drop_count``                      Reset, ``drop_clear`` or a drop
``g_lane[k].u_gate_in``              top        Descriptor input register of lane   Descriptor accepted on lane k
                                                k
``g_lane[k].u_gate_hash``            top        Hash, length and tag of lane k      Valid descriptor in lane k's input
                                                                                    register
``u_gate_upd``                       top        Hash and length of one lane, one    Valid hash of that lane
                                                copy a partition
``u_gate_read``                      top        Read data of a flow-state macro     Read issued at the edge before
``u_gate_write1`` to ``3``           top        Write data in flight of a macro     Valid write at the stage before
``u_gate_shortfall``                 top        ``shortfall_q`` of a flow-state     Reset, a decision with folded notices,
                                                macro                               or a shortfall not yet zero
``u_gate_error``                     top        ``error_count`` of a flow-state     Reset, or a shortfall or count not
                                                macro                               yet zero
``u_gate_counters``                  top        Notice-error and lost counters      Reset, an error clear, or an error or
                                                with their sums                     lost entry on its way
``g_item[i].u_gate_entry``           top        Flow and count of notice entry i    An arrival takes or merges into entry i
``u_gate_config``                    top        Thresholds and epoch length         Reset or a register write
``u_gate_limit``                     top        Epoch compare value                 Reset, or the edge after a restart
``u_epoch.u_gate_epoch``             top        Epoch number                        Reset or the end of an epoch
===================================  =========  ==================================  ======================================

The partition's ``epoch_window`` is high through every reset and for 16 edges after each change of
``upd_epoch``, counted by ``epoch_settle``. An entry issues at most four edges after it is placed and
``s4_epoch`` follows ``s1_epoch`` three edges later, so every copy holds a new epoch eight edges after the
change. Each bank asserts in simulation that all its copies equal the epoch while the gate is closed.

Test
====

Scan
----

All flops of the ``clk`` and ``axi_clk`` domains are scanned, except the TAP flops, both flops of each reset
synchronizer and the first flop of each synchronizer. Clock gates are integrated clock gate cells behind a
wrapper, whose test enable is ``scan_en`` or test mode. The RTL declares the scan ports, and the chains are
stitched in placement order after the first global placement.

A partition has four chains and the top sixteen. Top chain i runs from ``scan_in[i]`` through a top segment and
a lockup latch into one partition chain, and leaves the partition through a second lockup latch to
``scan_out[i]``. Each of the 16 partition chains is used by one top chain. The latch at entry covers the skew
that remains between the levels, and the one at exit the path back to the top. A lockup latch also sits wherever
a chain changes clock.

=====================================  ==================
Chain                                  Flops
=====================================  ==================
Partition chain, 5,396 / 4             1,349
Top segment, 6,440 / 16                403
Top chain                              1,752
Spread allowed, 2% of 1,752            35
=====================================  ==================

The flop counts are from trial synthesis. Of the top's 6,620 flops, about 180 stay out of scan, in the TAP and
the synchronizers. The four copies of the partition have identical chains. With the top segments balanced to
within one flop, the chains lie within two flops of each other. A load of 1,752 bits takes 17.5 us at 100 MHz.

Memory BIST
-----------

A March C- engine in each partition tests its macros in parallel, and one at the top tests the eight flow-state
macros. Each runs at ``clk`` through the multiplexer in the SRAM wrapper and reports done and one fail bit per
macro. The march is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), down(r0), with solid backgrounds of
zeros and ones. Each element steps through one row a cycle. Where an element reads and writes, the read and
the write of a row take the same edge, and the read relies on the macro returning the old data. The march takes
6 x 128 = 768 cycles, and a complete run shows a cycle count of 770 in the status, against the specification's
limit of 20,000 on the final netlist. A run that a core reset restarted shows 771, because the partitions leave
reset one edge after the top, whose counter starts first.

BIST destroys both tables. ``desc_ready`` and ``deq_ready`` fall when the run bit reaches the core, and stay low
until the run bit has been cleared and the zero sweep has run again. Each level sweeps its tables as soon as its
engine stops. Updates and decisions in flight when BIST starts have undefined results. The outstanding counts
are lost and every bulk flow returns to priority, so the traffic manager must prepare as "Euclase-EFD interface,
BIST" requires. A TAP reset during BIST aborts it and also ends with the sweep.

TAP
---

An IEEE 1149.1 TAP on a 50 MHz ``tck`` holds BYPASS, IDCODE and private instructions that set test mode, start
BIST and read its status (32 fail bits, five done bits and a 16-bit cycle count). It starts all five engines
through synchronizers. The block has no boundary-scan register.

RTL freeze
==========

The RTL is frozen from the commit that adds this section. Its last changes reset the AXI channel with the core
and registered the core reset beside each partition, because placement of the top left the AXI ready outputs
13 ps and the partitions' reset pins 25 ps short (runs, "Top placement"). The review's later finding on the stage
hashes was measured and the hashes left as they are (Euclase-EFD design review, "Later findings").

At freeze the partition's die is 158.76 x 79.38 um (12,602 um2), with its core 2.16 um inside it (154.44 x 75.06
um, 11,592 um2). After routing its cells, taps and macros take 53.1% of the core, against the 53% that sized it
(runs, "Partition routing and first sign-off"). The top's die is 418.608 x 184.140 um (0.0771 mm2), two partitions
wide with a spine of 100.9 um between them and two high with a channel of 11.34 um.

After freeze, a change to the RTL needs a reason from a report, a review or a failing test, given in its commit
message and in a record in runs/.

Four groups of changes have been made since freeze. The crossings report of the top's first sign-off showed the
core reset reaching about 1,070 registers directly from ``rst_n``: synthesis had mapped the reset synchronizer's
test bypass to a cell with a redundant term that the check reads pin by pin. The bypass is now written as an AO22
and an inverter from the kit and kept through synthesis, with the same function (runs, "Top closure").

The kit's flip-flops have only an inverted output, and synthesis keeps each register at the polarity that the
RTL gives it, so a register that feeds only the next register or a port cost an inverter for each bit. The
register polarity of these pipelines was therefore changed after freeze, with alternate stages storing the
complement: the enqueue stages, the bank pipeline's stages 1 to 5, the partition's placed lengths and last
epoch, the result outputs, the top's update registers, the flow-index, tag and epoch delay lines, the steering
outputs and the third write of each flow-state pipeline. Every port behaves as before, and synthesis has 2,005
fewer cells in each partition and 2,011 fewer at the top (runs, "Register polarity").

The power breakdown at the bench's workload showed registers clocked in cycles in which they keep their value,
so the clock gates of the section "Clock gating" were added after freeze, each with the power report as its
reason (runs, "Power at the workload"). Every port behaves as before.

After release 1.1 five faults at the top's ports were repaired, each against a rule of "Euclase-EFD interface"
(runs, "Interface repairs after release 1.1"). The TAP clears test mode and the run bit at the edge that enters
Test-Logic-Reset, ``steer_valid`` falls with the core reset, starved notices issue oldest first and never
while their row is in flight, the AXI channel's registers take the AXI reset from one more flop, and the BIST
done bits are shown two edges after the rest of the status is final. Three of them have a bench test that
fails before the repair, and the other two are structural.

Targets
=======

=====================  =====================================================================================
Target                 Specification's value
=====================  =====================================================================================
Corners                SS, 0.63 V, 100 C with 5% OCV, hold also at FF
Core clock             1.2 GHz (833 ps), setup uncertainty 25 ps, hold 8 ps
Modes                  functional, MBIST at 1.2 GHz, scan shift at 100 MHz, scan capture at 1.2 GHz
Input delays           descriptors 330 ps, dequeue notices 420 ps, AXI4-Lite 670 ps
Output delays          steering decisions 375 ps, AXI4-Lite 670 ps
Partition outline      2:1, long edges north and south, 53% utilization, M1 to M6, updates on the west edge
Top                    M1 to M7 for signals, M8 and M9 for power only, channels 12 um at most
Cells                  about 110,000 placed, SLVT at most 32%
Static IR drop         3% per rail at 1.25 times peak, bumps on a 50 um pitch, 2 mW a macro
Throughput             four updates per cycle, sustained
Decision latency       at most 15 cycles after the descriptor, without contention
Scan chains            lengths within 2% of each other
BIST                   every macro reported passing in under 20,000 cycles, on the final netlist
=====================  =====================================================================================

=======================
Euclase-EFD interface
=======================

Euclase-EFD is seen through the ports of ``efd_top``. The hardened partition ``efd_part`` has further ports,
which are given here for its sign-off and for integration. The design is described in "Euclase-EFD
specification".

Ports are sampled and driven on the rising edge of their clock, except ``tdo``. Lane k of a bus takes the k-th
field from bit 0 upward. A budget is the delay outside the block, counted from the mean clock arrival at the
block's registers. The top's budgets are the specification's. The partition's are derived from them in
"Euclase-EFD specification, Clock trees and partition budgets".

Top ports
=========

==================  =====  ===  ========  ========  ===================================================
Port                Width  Dir  Clock     Budget    Meaning
==================  =====  ===  ========  ========  ===================================================
``clk``             1      in             clock     Core clock, 833 ps
``axi_clk``         1      in             clock     ``clk`` divided by two, rising edges aligned
``rst_n``           1      in             async     Core reset, active low
``desc_valid``      4      in   clk       330 ps    Lane k presents a descriptor
``desc_ready``      4      out  clk       375 ps    Lane k accepts a descriptor
``desc_data``       512    in   clk       330 ps    Lane k at ``[128k+127:128k]``
``steer_valid``     4      out  clk       375 ps    Decision for lane k, one cycle, no backpressure
``steer_bulk``      4      out  clk       375 ps    1 bulk queue, 0 priority queue
``steer_flow``      48     out  clk       375 ps    Flow index of lane k at ``[12k+11:12k]``
``steer_tag``       40     out  clk       375 ps    Sequence tag of lane k at ``[10k+9:10k]``
``deq_valid``       2      in   clk       420 ps    Port j presents a dequeue notice
``deq_ready``       2      out  clk       375 ps    Port j accepts a notice
``deq_flow``        24     in   clk       420 ps    Flow index of port j at ``[12j+11:12j]``
``enq_in_valid``    4      in   clk       330 ps    Enqueue word for partition k
``enq_in_data``     2048   in   clk       330 ps    Partition k at ``[512k+511:512k]``
``enq_out_valid``   4      out  clk       375 ps    ``enq_in_valid`` two edges later
``enq_out_data``    2048   out  clk       375 ps    ``enq_in_data`` two edges later
``s_axi_aresetn``   1      in             async     AXI reset, active low
``s_axi_aw*``       14     mix  axi_clk   670 ps    ``awvalid`` in, ``awready`` out, ``awaddr[11:0]`` in
``s_axi_w*``        38     mix  axi_clk   670 ps    ``wvalid`` in, ``wready`` out, ``wdata[31:0]`` in,
                                                    ``wstrb[3:0]`` in
``s_axi_b*``        4      mix  axi_clk   670 ps    ``bvalid`` out, ``bready`` in, ``bresp[1:0]`` out
``s_axi_ar*``       14     mix  axi_clk   670 ps    ``arvalid`` in, ``arready`` out, ``araddr[11:0]`` in
``s_axi_r*``        36     mix  axi_clk   670 ps    ``rvalid`` out, ``rready`` in, ``rdata[31:0]`` out,
                                                    ``rresp[1:0]`` out
``tck``             1      in             clock     Test clock, 20 ns, asynchronous
``trst_n``          1      in             async     TAP reset, active low
``tms``, ``tdi``    1, 1   in   tck       5 ns      Mode select and data in
``tdo``             1      out  tck fall  5 ns      Data out, changes on the falling edge
``scan_en``         1      in   clk       4 ns      Scan shift enable (``shift`` mode)
``scan_in``         16     in   clk       4 ns      Chain inputs (``shift`` mode)
``scan_out``        16     out  clk       4 ns      Chain outputs (``shift`` mode)
==================  =====  ===  ========  ========  ===================================================

The scan budgets are 4 ns of the 10 ns shift period. In the other modes ``scan_en`` is 0 and the scan ports
carry no timed data.

Partition ports
===============

All partition ports are on the west edge except the enqueue bus, which enters on the north edge and leaves on
the south edge.

======================  =============  ===  =====  ======  ==================================================
Port                    Width          Dir  Clock  Budget  Meaning
======================  =============  ===  =====  ======  ==================================================
``clk``                 1              in          clock   Core clock
``rst_n``               1              in   clk    400 ps  Synchronized core reset, used synchronously
``upd_valid``           4              in   clk    400 ps  Update of lane k
``upd_hash``            64             in   clk    400 ps  This stage's hash of lane k at ``[16k+15:16k]``
``upd_len``             56             in   clk    400 ps  Length of lane k at ``[14k+13:14k]``
``upd_epoch``           8              in   clk    400 ps  Epoch tag of the updates, valid every cycle
``res_valid``           4              out  clk    550 ps  Result of lane k, nine edges after its update
``res_over``            8              out  clk    550 ps  Lane k: ``[2k]`` packet over, ``[2k+1]`` byte over
``res_drop``            4              out  clk    550 ps  Update of lane k was dropped
``cfg_pkt_threshold``   24             in   clk    500 ps  Packet threshold
``cfg_byte_threshold``  32             in   clk    500 ps  Byte threshold
``drop_count``          32             out  clk    450 ps  Saturating count of dropped updates
``drop_clear``          1              in   clk    400 ps  One-cycle pulse that clears ``drop_count``
``init_done``           1              out  clk    450 ps  Tables swept and ready for updates
``mbist_run``           1              in   clk    400 ps  BIST run level, synchronized to ``clk`` by the top
``mbist_done``          1              out  clk    450 ps  March completed, held until ``mbist_run`` falls
``mbist_fail``          6              out  clk    450 ps  Sticky fail bit of each macro, cleared at start
``test_mode``           1              in   clk    400 ps  Test mode from the TAP, constant in each mode
``scan_en``             1              in   clk    5 ns    Scan shift enable, timed in ``shift`` mode
``scan_in``             4              in   clk    5.5 ns  Chain inputs, timed in ``shift`` mode
``scan_out``            4              out  clk    4 ns    Chain outputs, driven once the chains are stitched
``enq_in_valid``        1              in   clk    450 ps  North edge
``enq_in_data``         512            in   clk    450 ps  North edge
``enq_out_valid``       1              out  clk    495 ps  South edge, ``enq_in_valid`` two edges later
``enq_out_data``        512            out  clk    495 ps  South edge
======================  =============  ===  =====  ======  ==================================================

The partition was closed against simpler constraints than this table: 400 ps on every input and 500 ps on
every output, with 5 ns on ``scan_en``, 5.5 ns on ``scan_in`` and 4.5 ns on ``scan_out`` in ``shift``. They are
tighter than the table for the status and enqueue outputs, and looser for the thresholds, the results, the
enqueue inputs and ``scan_out``. The paths across the boundary are therefore judged by flat timing of both
routed netlists, which passes in every mode at the slow and fast corners, and the partition's Liberty views
carry the constraints' budgets, not the table's.

The width of ``mbist_fail`` is ``NUM_BANKS``, which is 6. The partition has no ready signal. The top sends no
update while ``rst_n`` is asserted or ``init_done`` is low, and the outcome of an update sent then is not
specified. While ``init_done`` is low the banks neither write results nor scrub. Each bank's scrub row pointer
is cleared by ``rst_n`` alone and is held while ``init_done`` is low, so after BIST a bank scrubs on from the row
at which it stopped.

``upd_epoch`` must never decrease, apart from its wrap from 255 to 0, because a bucket written in the later
epoch would then be cleared as stale. The thresholds are registered inside the partition. A value on
``cfg_pkt_threshold`` or ``cfg_byte_threshold`` that is sampled at edge X is used by the compares from edge
X + 1 on, so a change takes effect one edge after it reaches the partition.

An update that is dropped after the update input register samples it at edge A is counted in ``drop_count`` at
edge A + 2, and up to four drops are counted at one edge. A ``drop_clear`` sampled at edge A + 2 wins, and those
drops are not counted.

``init_done`` falls at the edge that samples ``mbist_run`` high. It rises 128 edges after the partition's BIST
engine stops, when the zero sweep has ended, even if ``mbist_run`` is still high. ``mbist_done`` stays high and
no new run starts until ``mbist_run`` falls. The results of updates in flight when BIST starts are undefined.

Field layouts
=============

The update and result fields of each lane are given with the partition ports.

==========================  ===============  ============================================================
Field                       Bits             Meaning
==========================  ===============  ============================================================
Descriptor key              ``[103:0]``      Flow 5-tuple, hashed as 104 opaque bits
Descriptor length           ``[117:104]``    Frame length in bytes
Descriptor sequence tag     ``[127:118]``    Returned on ``steer_tag``
Flow index lane             ``[11:10]``      Lane number k
Flow index hash             ``[9:0]``        Flow-index hash of the key
Bucket epoch tag            ``[63:56]``      Epoch tag of the last update or stale scrub
Bucket packet count         ``[55:32]``      Saturates at 2^24 - 1
Bucket byte count           ``[31:0]``       Saturates at 2^32 - 1
Flow-state queue            ``[15]``         0 priority, 1 bulk
Flow-state epoch tag        ``[14:13]``      Epoch bits ``[1:0]`` of the last decision
Flow-state count            ``[12:0]``       Packets outstanding in the priority queue, 8,191 lost
==========================  ===============  ============================================================

The flow index on ``steer_flow`` and ``deq_flow`` selects flow-state macro 2k + ``hash[9]``, row ``hash[8:2]``
and entry ``hash[1:0]``. Entry e of a row lies at bits ``[16e+15:16e]``. The bucket of an update is given in
"Euclase-EFD specification, Counting table".

Hashes
------

Each of the five hashes is an H3 hash of the 104-bit key. Its matrix has 104 rows of ``WIDTH`` bits, made by a
32-bit xorshift from a seed. Starting from x = ``SEED``, row i (i = 0 to 103) is taken as ``x[WIDTH-1:0]`` after
the steps ``x ^= x << 13``, ``x ^= x >> 17`` and ``x ^= x << 5``. The hash is the XOR of the rows i for which
``key[i]`` is 1.

===================  =====  ================
Hash                 Width  Seed
===================  =====  ================
Stage 0              16     ``32'h9E3779B9``
Stage 1              16     ``32'h7F4A7C15``
Stage 2              16     ``32'hF39CC060``
Stage 3              16     ``32'h5851F42D``
Flow index           10     ``32'hC2B2AE35``
===================  =====  ================

Partition k receives the hash of stage k.

Operation
=========

Descriptors and decisions
-------------------------

A descriptor is accepted at the edge at which ``desc_valid[k]`` and ``desc_ready[k]`` are both high. That is
edge 0 of the descriptor. ``steer_valid[k]`` is high for one cycle after edge 14, with the decision on
``steer_bulk[k]``, the flow index on ``steer_flow`` and the descriptor's tag on ``steer_tag``. The latency is 14
cycles for all descriptors, whatever the load. The steering port has no ready signal and the traffic manager
must take each decision.

``desc_ready[k]`` is high when the core reset has been released, the tables have been swept, the BIST run bit is
clear, no flow clear is in progress, and lane k is not held for a waiting notice. The hold lasts one cycle. It
comes once a buffered notice has waited 128 cycles, and again every 16 cycles while it still waits, on the lane
that owns that notice's macro. Buffered notices of one lane that have waited equally long share their holds.
``desc_ready[k]`` is low at the 132nd ``clk`` edge after the edge that accepts the notice that opened the buffer
entry, and at every 16th edge after that while the entry waits. ``desc_ready`` follows these conditions through
one register, so it falls and rises a cycle after them. Only the core reset drops it at once.

Each update is counted in its partition with the epoch of its descriptor, which is the value of the epoch
counter in the cycle the descriptor is accepted. ``upd_epoch`` carries bits ``[7:0]`` of it, and the flow-state
table uses bits ``[1:0]``. The decision follows "Euclase-EFD specification, Flow-state table". Packet and byte
bits compare the counts after the update against ``PKT_THRESHOLD`` and ``BYTE_THRESHOLD`` (greater than).

The epoch number advances by one every ``EPOCH_LENGTH`` cycles. With L for ``EPOCH_LENGTH``, ``EPOCH`` becomes 1 at
the (L + 1)th ``clk`` edge after the first edge that samples ``rst_n`` high. The same key on two lanes gives two
flow indices and two flow-state entries, but one bucket in each stage. A descriptor or notice that is presented
must be held unchanged until it is accepted.

Dequeue notices
---------------

A notice is accepted at the edge at which ``deq_valid[j]`` and ``deq_ready[j]`` are both high. ``deq_flow``
carries the flow index that ``steer_flow`` gave for the packet. The traffic manager sends one notice for each
packet that leaves its priority queue and none for the bulk queue. Both ports share one buffer of 16 entries,
in which the notices for one flow are merged into one entry with a 9-bit count. Every accepted notice is applied
within 386 ``clk`` edges of its acceptance, unless a core reset, a flow clear or BIST discards it first.

``deq_ready[j]`` is low while the core reset is applied or the BIST run bit is set, and falls at once with
either. Through one register, it is also low until the tables have been swept, during a flow clear, while the
buffer may be full, and while any entry holds 504 or more notices. The buffer counts every notice accepted at
the current and the previous edge as a new entry and none as freed, so ``deq_ready`` can be low for a cycle
while a place is free. Otherwise ``deq_ready`` is high. With one place free, which port is ready is free, and no
accepted notice is ever lost.

Enqueue bus
-----------

``enq_out_valid[k]`` is ``enq_in_valid[k]`` two edges later, always, and ``enq_out_data`` carries the word that
arrived with it. ``enq_out_data`` holds its last word while no valid word passes, and is unknown after power-up
until the first word has passed. In test mode all clock gates are open, and ``enq_out_data`` then carries
``enq_in_data`` of two edges before in every cycle, whether or not a word is valid. The bus has no ready signal.

Registers
=========

The registers are reached over AXI4-Lite with 32-bit data and a 12-bit byte address, of which bits ``[1:0]`` are
ignored. Register contents live in the ``clk`` domain.

===========  ==================  ======  ===========  ========================================================
Address      Name                Access  Reset        Fields
===========  ==================  ======  ===========  ========================================================
0x000        ``ID``              RO      0xEFD00100   Identification
0x004        ``CONTROL``         W1P     0            ``[0]`` drop clear (all four drop counters),
                                                      ``[1]`` error clear (``NOTICE_ERRORS`` and ``LOST_COUNT``),
                                                      ``[2]`` flow clear (sweep of the flow-state table)
0x008        ``PKT_THRESHOLD``   RW      1,024        ``[23:0]`` packet threshold
0x00C        ``BYTE_THRESHOLD``  RW      1,048,576    ``[31:0]`` byte threshold
0x010        ``EPOCH_LENGTH``    RW      1,048,576    ``[31:0]`` epoch length in ``clk`` cycles, at least 1,024
0x014        ``EPOCH``           RO      0            ``[31:0]`` epoch number, its tag is ``[7:0]``
0x020        ``DROP_COUNT0``     RO      0            Drop counter of partition 0 (0x024, 0x028, 0x02C for 1 to 3)
0x030        ``NOTICE_ERRORS``   RO      0            Saturating count of notices that found a count of zero
0x034        ``LOST_COUNT``      RO      0            Saturating count of entries that reached 8,191
0x038        ``STATUS``          RO      live         ``[0]`` tables swept, ``[1]`` BIST run bit as synchronized
                                                      to ``clk``, ``[2]`` flow clear busy
===========  ==================  ======  ===========  ========================================================

RO registers ignore writes. W1P bits act for one cycle when written with 1 and read as 0. Unused field bits read as
zero. ``wstrb`` is honoured per byte on RW registers and on ``CONTROL``. All responses are OKAY (2'b00) except at
an unmapped address, where a read returns 0 with SLVERR (2'b10) and a write is ignored with SLVERR. The drop,
notice-error and lost counters stop at 2^32 - 1.

A write to ``EPOCH_LENGTH`` whose value, merged with the old one by its byte strobes, is below 1,024 stores 1,024.
Any write to it restarts the cycle count of the current epoch. ``EPOCH`` then advances at the (L + 1)th ``clk``
edge after the edge that accepts the write, and every L edges after that, with L the new length. A descriptor
accepted after a threshold write's response uses the new threshold. One in flight at that moment uses either value.

A flow clear holds both ready outputs low and sets ``STATUS[2]``. ``deq_ready`` is low from the third ``clk`` edge
after the edge that accepts the write, and ``desc_ready`` from the fourth. The clear waits 32 cycles, so that
decisions already accepted finish, and then writes zeros over the flow-state table in 128 cycles, after which
``STATUS[2]`` falls. ``STATUS[0]`` stays set throughout. The traffic manager must stop presenting descriptors at
least 15 cycles before the clear is written, and must then drain its priority queue, because the outstanding
counts are lost. A decision still in flight when the clear is written queues a packet whose notice finds count 0
after the sweep. A flow whose entry was bulk returns to priority after the clear, so the traffic manager must also
drain its bulk queue first, or accept that the flow's next packets can overtake its own bulk packets. The counting
table is not cleared, so a flow that is still heavy is sent to bulk again by its first decision after the sweep,
which finds count 0. Notices that issue during the 32 cycles are applied and may be counted as notice errors, and
notices still buffered when the sweep starts are discarded.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 4'b0001. Data registers shift
least significant bit first, and ``tdo`` changes on the falling edge of ``tck``. Its value outside Shift-IR and
Shift-DR is free.

=========  ================  ======  ==================  ===================================================
Code       Instruction       Length  Capture-DR          Update-DR
=========  ================  ======  ==================  ===================================================
4'b0001    ``IDCODE``        32      32'h0EFD0001        none, selected in Test-Logic-Reset
4'b1000    ``TEST_MODE``     1       current test mode   loads test mode
4'b1001    ``MBIST_RUN``     1       current run bit     loads the run bit (1 starts the engines, 0 idles them)
4'b1010    ``MBIST_STATUS``  53      BIST status         none
4'b1111    ``BYPASS``        1       0                   none, also for all unused codes
=========  ================  ======  ==================  ===================================================

============  ====================================================================================
Status bits   Meaning
============  ====================================================================================
``[31:0]``    Fail bits, macro m of partition k at 6k + m, flow-state macro m at 24 + m
``[36:32]``   Done bits of partitions 0 to 3, then the top
``[52:37]``   ``clk`` cycles from the run bit reaching the core until all engines are done, stops at
              65,535
============  ====================================================================================

The status layout follows from ``NUM_BANKS`` = 6. The done bits and the cycle count clear when the run bit
falls, and the fail bits when the next run starts. The run bit and test mode reach ``clk`` through
synchronizers. The done bits are shown two ``clk`` edges after the fail bits and the cycle count are final, so the
status is static when it is captured after the done bits are set. With test mode set, the reset synchronizers
are bypassed and all clock gates are open. Functional traffic in test mode is not specified. After test mode has
been set, a core reset must precede functional traffic.

BIST
----

A run starts when the run bit rises and ends when all engines are done or when the run bit is cleared. Both
ready outputs fall once the run bit reaches the core, ``deq_ready`` at once and ``desc_ready`` a cycle later.
The tables are swept as soon as the engines stop, and ``STATUS[0]`` then rises even while the run bit is set.
The ready outputs stay low until the run bit has been cleared and the sweep has ended. Decisions of descriptors
in flight when the run starts, and notices still buffered, have undefined results. The registers, counters and
epoch are kept. BIST must start only when the traffic manager has presented no descriptor or notice for 16
cycles and has drained its priority queue. Every entry is priority after BIST, so the traffic manager must also
have drained its bulk queue, or accept that a flow's next packets can overtake its own bulk packets.

Resets
======

``rst_n`` and ``s_axi_aresetn`` are asserted asynchronously and released through a synchronizer in their clock
domains, and ``trst_n`` clears the TAP directly. No port accepts a transfer while the logic behind it is in
reset. Any one reset can be asserted alone, in mid-traffic.

Core reset
----------

``rst_n`` low drops ``desc_ready``, ``deq_ready``, ``steer_valid``, ``bvalid`` and ``rvalid`` in the cycle in which
it is asserted, and holds ``awready``, ``wready`` and ``arready`` low as well, because the registers are behind
them. It clears the
pipelines, the request queues, the notice buffer, the epoch counter, the counters and the configuration to its
reset values. Descriptors and notices accepted before the reset are dropped, and ``steer_valid`` stays low until
the decision of the first descriptor accepted after it. The AXI channel logic is reset with it, since its
synchronizer is cleared by either reset, so an AXI transfer in progress is abandoned without a response.

After ``rst_n`` is released the tables are swept in parallel over 128 cycles. ``desc_ready`` and ``deq_ready``
rise within 200 cycles of the release, and the first descriptor, in the first cycle in which ``desc_ready`` is
high, is decided on the empty tables. ``STATUS[0]`` shows the end of the sweep.

The traffic manager must flush its priority queue and discard all notices not yet accepted when it asserts
``rst_n``, because the outstanding counts are cleared. A notice sent after the reset for a packet queued before
it would be counted as a notice error. Every entry is priority after the reset, so a flow that was in bulk can
overtake its own bulk packets unless the bulk queue is flushed too.

A flow that has returned to priority after an idle epoch can overtake its own bulk packets if they are still
queued, so the traffic manager must send every bulk packet within one epoch of its decision, at the shortest
``EPOCH_LENGTH`` in force since the decision.

The enqueue bus is not touched by the core reset. Its valid flops have no reset and are always clocked, so words
keep passing two edges apart through the whole reset. After power-up ``enq_out_valid`` is unknown until two
``clk`` edges have passed with ``enq_in_valid`` known.

AXI reset
---------

``s_axi_aresetn`` low resets the AXI channel logic alone. The AXI ready outputs, ``bvalid`` and ``rvalid`` fall in the
cycle in which it is asserted, and all stay low while it is asserted. A
transfer in progress is abandoned without a response. Whether a write whose address and data had both been
accepted takes effect is free. The configuration, counters and all traffic are kept. The AXI channel's reset synchronizer is cleared by
either ``s_axi_aresetn`` or ``rst_n``, so the AXI ready outputs are low while either reset is asserted. They rise within four
``axi_clk`` cycles of the later release, and a transfer presented in the first cycle after that completes
normally.

TAP reset
---------

``trst_n`` low, with or without ``tck``, or five ``tck`` cycles with ``tms`` high, returns the TAP to
Test-Logic-Reset. The instruction becomes ``IDCODE``, and test mode and the run bit are cleared. The first
Shift-DR after release reads the IDCODE. A TAP reset during BIST aborts the run, after which the tables are
swept and the ready outputs return as after BIST. Without a BIST run a TAP reset does not affect traffic.

Requests that meet
==================

The table gives the outcome wherever two requests reach one address or resource together, or states that their
order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Lanes of one cycle on one bucket
     - Taken in lane order 0 to 3 and merged into one entry of up to four updates. Each merged update
       reports the counts after the whole entry's add, at its fixed edge.
   * - An update on a row that waits in the queue
     - Merges into that entry if the entry is not issuing at that edge, carries the same epoch tag and holds
       fewer than four updates. Otherwise the update takes a new place.
   * - An update on a row already issued
     - Takes a new place. Forwarding gives the count of both, as if applied in order.
   * - Lanes of one cycle on one bank, other rows
     - The queue head issues first, then lanes 0 to 3 take the free places in order. A lane that can neither
       merge nor find a place is dropped. Places go to the lower lanes first.
   * - An update on a full queue
     - The update is dropped. At its fixed edge ``res_drop`` is 1 and both over bits are 0. The drop counter
       rises by one for each dropped update, up to four a cycle. The top counts the stage as not over.
   * - A due forced scrub and lanes of one cycle
     - The scrub takes a place before the lanes. A scrub never merges with an update.
   * - A scrub and an update on one row
     - Applied in order through forwarding. A row written in the current epoch is never cleared. A forced scrub
       compares against the epoch that is current when it issues, so when an epoch ends while it waits, it clears
       a row of the last epoch, and an update of that epoch placed behind it counts from zero.
   * - Decisions on one flow-state row in consecutive cycles
     - Applied in order. The later decision takes the earlier one's entry from the forwarding path.
   * - Decisions of two lanes
     - Never on one macro, because lane k owns macros 2k and 2k + 1.
   * - A decision and buffered notices on its row
     - The notices are folded into the decision's write and applied after the decision.
   * - A decision and a notice on one macro, other rows
     - The decision takes the write port. The notice waits for a cycle with no decision on that macro.
   * - A notice and a later descriptor of the same flow
     - Free. The decision sees the notices applied so far, and the rest are applied after it.
   * - Two or more notices on one entry
     - Merged. The count falls by their number but not below 0, and each notice beyond the count is a
       notice error. Their order is free.
   * - A notice on a lost entry
     - The entry is unchanged and no error is counted.
   * - A full notice buffer
     - ``deq_ready`` is low on both ports. No notice is lost.
   * - AXI read and write of one register in one cycle
     - The read returns the old value.
   * - AXI write address and write data
     - Their order of arrival is free. The write takes effect once both are accepted.
   * - A counter clear and an increment in one cycle
     - The counter reads 0 afterwards. This holds for ``drop_clear`` at the partition too, against the drops
       counted at its edge.
   * - A flow clear written during a flow clear
     - The table is zero when ``STATUS[2]`` falls, either way.
   * - A flow clear written while BIST tests the flow-state table, or while the table is swept after a core
       reset or BIST
     - Ignored. ``STATUS[2]`` stays clear, and the sweep leaves the table zero.
   * - A flow clear and buffered notices
     - Notices that issue during the 32-cycle wait are applied. Those still buffered when the sweep starts are
       discarded.
   * - BIST start and traffic
     - Ready outputs fall once the run bit reaches the core. Decisions of descriptors in flight, and
       notices still buffered, have undefined results.
   * - A core reset during BIST
     - The run is aborted. If the run bit is still set, the run starts again after the release, and the tables
       are swept when it ends.
   * - Core reset and traffic
     - Descriptors and notices in flight are dropped. The enqueue bus keeps running.
   * - AXI reset and a transfer
     - The transfer is abandoned without a response. Traffic continues.
   * - TAP reset and BIST
     - The run is aborted and the tables are swept.

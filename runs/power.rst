Power at the workload
=====================

Sign-off gives the power of each level at the bench's workload run (``test=workload``, four updates and 1.75
notices a cycle over 4,610 cycles of 833 ps, typical corner). The figure followed here is the power of all levels
less sign-off's macro power at each level, which counts each partition as a macro at the top. Release 1.0 stands
at 4 x 19.60 + 33.46 = 111.9 mW on it, and the aim of this work is 106 mW or less.

Every 1.0 figure below comes from two sign-off runs on the 1.0 layouts, whose inputs in their report.json match
the build's DEFs and RTL:

- the partition's whole run of release 1.0 (SIGNOFF PASS), in build/signoff/efd_part;
- the top's run ``--only size,placement,routing,power,slack`` that renewed its recorded figures, in
  build/signoff/top_record.

Power by group
--------------

The groups are sign-off's. Recomputed from each run's power/instances.tsv with ``scripts/power_by_unit.py``,
they match its report.json to 0.01 mW. The clock network is the repeaters and gates reached from the clock ports,
registers are flops and latches, and macros at the top are its eight flow-state macros alone.

=======================  ==================  ===============  ===========
Group (mW)               Partition, a copy   Top, own cells   All levels
=======================  ==================  ===============  ===========
Clock network            3.60                5.34             19.73
Registers                9.95                11.36            51.18
Combinational logic      6.05                16.75            40.94
Less macros              19.60               33.46            111.86
Macros                   12.83               17.09            68.43
Total                    32.43               50.55            180.28
Leakage, in the above    0.82                1.16             4.44
Leakage outside macros   0.05                0.13             0.32
=======================  ==================  ===============  ===========

The macro rows hold the specification's 2 mW for each register file and what the kit's view adds (0.83 mW in a
partition, 1.09 mW at the top). Sign-off's top macro figure of 146.82 mW is 4 x 32.43 + 17.09. Leakage is almost
all in the macros' view, so the power to be saved is dynamic. About a third of it (34%) is the clock-pin
internal power of the flops.

Power by unit
-------------

Registers are placed in their unit by name. Clock repeaters and unnamed logic cells, whose names the layout
lost, are shared among the registers, macro pins and ports that their outputs reach, in proportion to fan-out,
so the logic and clock columns are estimates. The commands are listed at the end.

Partition, one copy:

=================================  =====  =========  =====  =====  =====  =====
Unit                               Flops  Registers  Logic  Clock  Total  Share
=================================  =====  =========  =====  =====  =====  =====
Bank pipelines (s1 to s5)          2,148  4.00       1.10   1.37   6.47   33.0%
Bank request queues                1,374  2.32       1.72   0.94   4.98   25.4%
Enqueue stage south, with ports    513    0.98       1.21   0.24   2.43   12.4%
Enqueue stage north                513    1.22       0.76   0.24   2.22   11.3%
Update input registers             199    0.48       0.27   0.13   0.89   4.5%
Bank epoch copies                  384    0.56       0.06   0.25   0.87   4.4%
Release rings                      144    0.21       0.42   0.10   0.73   3.7%
SRAM inputs and clock pins         0      0          0.44   0.23   0.67   3.4%
Threshold registers                56     0.08       0      0.04   0.12   0.6%
Sweep and BIST                     30     0.05       0.04   0.02   0.11   0.6%
Drop counter                       36     0.05       0.02   0.02   0.09   0.5%
Scan lockup latches and ports      0      0.01       0      0.02   0.03   0.1%
Total                              5,397  9.95       6.05   3.60   19.60
=================================  =====  =========  =====  =====  =====  =====

Top, own cells:

=================================  =====  =========  =====  =====  =====  =====
Unit                               Flops  Registers  Logic  Clock  Total  Share
=================================  =====  =========  =====  =====  =====  =====
Enqueue bus feedthrough            0      0          6.49   0      6.49   19.4%
Flow-state pipelines               2,424  3.11       0.89   1.62   5.62   16.8%
Hash registers and hash logic      296    0.82       4.33   0.25   5.39   16.1%
Notice buffer                      609    1.18       1.46   0.48   3.11   9.3%
Descriptor input registers         520    1.36       0.96   0.36   2.68   8.0%
Update registers                   532    1.16       0.54   0.55   2.25   6.7%
Delay line, flow index             480    1.14       0.15   0.35   1.64   4.9%
Flow-state error counters          498    0.73       0.31   0.38   1.42   4.2%
Delay line, tag                    480    0.84       0.06   0.36   1.25   3.7%
SRAM inputs and clock pins         0      0          0.51   0.34   0.85   2.5%
Update bus to partitions           0      0          0.80   0      0.80   2.4%
Steering outputs                   88     0.18       0.18   0.06   0.42   1.3%
AXI registers                      228    0.24       0      0.13   0.36   1.1%
TAP, BIST, resets and scan         221    0.12       0.05   0.19   0.36   1.1%
Length and tag registers           108    0.22       0.02   0.08   0.32   0.9%
Epoch counter                      105    0.16       0.01   0.07   0.24   0.7%
Delay line, valid and epoch        66     0.10       0      0.05   0.14   0.4%
Partition clock pins               0      0          0      0.08   0.08   0.2%
Flow-state control                 17     0.03       0      0.01   0.04   0.1%
Total                              6,672  11.36      16.75  5.34   33.46
=================================  =====  =========  =====  =====  =====  =====

The partition's banks take 63% of its power, and their 3,906 flops are all clocked every cycle. A scrub reads in
every free read slot, so the bank pipeline is busy in every cycle, and 37% of its read slots go to scrubs. At the
top, the enqueue feedthrough buffers and the hash logic are data, not clock, and are left to the buffer work.

Clock gating in 1.0
-------------------

``scripts/clock_gating.py`` reads a flat netlist or DEF and the activity that sign-off annotated, traces each
flop's clock pin through repeaters and gates to its port, and gives the share of flops behind a gate. A gate's
enable rate is the high time of its ``ENA`` pin, and the share of clock edges it passes is the toggle rate of
``GCLK`` over that of ``CLK``. The two agree to 0.001 at every gate. The activity file holds one line for each
pin, its toggle rate in transitions a second and its high-time share.

=====================  =========  ===========  =========  =====  ===================
Level                  clk flops  Behind gate  Share      Gates  Edges passed (mean)
=====================  =========  ===========  =========  =====  ===================
Partition, a copy      5,397      1,024        19.0%      2      0.755
Top                    6,360      3,432        54.0%      56     0.801
All levels             27,948     7,528        26.9%      64
=====================  =========  ===========  =========  =====  ===================

The top's 138 ``axi_clk`` and 174 ``tck`` flops are not gated, and the lockup latches (4 and 55) are not counted.
Each gate's rate at the workload:

=================================================  ======  =============  =================
Gates                                              Number  Flops each     Enable high
=================================================  ======  =============  =================
Partition enqueue stages (``u_enq_north``, south)  2       512            0.755
Descriptor input, ``g_lane[k].u_gate_in``          4       128            0.954
Hash registers, ``g_lane[k].u_gate_hash``          4       98             0.954
Update registers, ``g_upd[p].g_lane[k]``           16      30             0.954
Flow-state read data, ``u_gate_read``              8       64             0.63 to 0.70
Flow-state writes, ``u_gate_write1`` to 3          24      64             0.67 to 0.74
=================================================  ======  =============  =================

The gates at the top's front end are open 95% of the time, because the workload presents four descriptors in
nearly every cycle. They still save more than their own power (about 0.09 against 0.05 mW). The flow-state
write gates are open about 70% of the time while the write data change in 4.8% of flop-cycles, because most
table rows are still zero at this workload.

The script was seen to fail on a missing activity file, on ``tests/cases/bad/clock_gating_unparsed.v`` (line 19,
a missing comma between pins), on an activity line that it could not read and on a gate with no activity for
``ENA``, each with exit status 1. The DEF and the netlist of each level give the same counts.

Registers clocked for nothing
-----------------------------

With ``--power``, the script lists ungated registers whose busiest bit changes in under 5% of cycles. They are
758 flops of each partition (1.11 mW of clock-pin power) and 1,047 flops of the top (1.56 mW). The bank request
queues change more often but hold nothing while a place is free, so they are candidates too.

The saving of a candidate is the clock-pin internal power of its flops times the share of cycles in which its
enable would be low, less 1.3 uW for each added gate (the internal power of the 1.0 gates). The clock-pin power
is that of an ungated flop whose data never moved in the run (1.452 uW for ``SDFHx1_ASAP7_75t_R``, 1.509 uW for
the L cell). The leaf clock buffers behind a new gate, which would stop too, and the gates' enable logic are not
counted. Where the enable is not a register of 1.0, its rate is estimated. For the bank queues a model of one
bank (four lanes, each reaching the bank with probability 0.954/6, one issue a cycle, four places, merges and
scrubs left out) gives a mean occupancy of 1.00 entries against 1.01 measured and drops of 0.63% against 0.77%.
The other rates come from registers of 1.0: the notice buffer's fold bits (T1) and hold bits (T2), ``stamp`` and
the lanes' update rate (P5), the drop bits (P4), and the reset and the epoch, which did not change in the run,
for the rest.

====  =====================================  =====  ==========  =====  =====  ==========  ===========
Item  Registers                              Flops  Clock pin   Idle   Gates  Saving a    All levels
                                                    (mW)        share         copy (mW)   (mW)
====  =====================================  =====  ==========  =====  =====  ==========  ===========
P1    Bank epoch copies                      384    0.558       0.995  6      0.547       2.19
P2    Bank queue places                      1,176  1.709       0.596  24     0.987       3.95
P3    Threshold registers                    56     0.082       0.995  1      0.080       0.32
P4    Drop counter                           32     0.048       0.97   1      0.046       0.18
P5    Release ring slots                     128    0.186       0.756  32     0.099       0.40
P6    Partition's epoch inputs               16     0.024       0.995  1      0.022       0.09
T1    Flow-state error path                  490    0.720       0.79   17     0.598       0.60
      (0.995 for the counters)
T2    Notice buffer flow and count           336    0.538       0.89   16     0.458       0.46
T3    Top epoch copies                       66     0.096       0.99   5      0.089       0.09
T4    Configuration and epoch registers      152    0.225       0.995  3      0.220       0.22
T5    AXI channel registers (``axi_clk``)    128    0.094       0.99   4      0.087       0.09
====  =====================================  =====  ==========  =====  =====  ==========  ===========

Together they come to about 8.6 mW, which would leave about 103.3 mW. With the simpler enable for P2 below
(idle share 0.375) it is about 7.1 mW.

Proposed enables
~~~~~~~~~~~~~~~~

Each gate is an ``efd_clock_gate`` with the test enable of the existing gates (``scan_en`` or test mode). A
register with a synchronous reset has ``!rst_n`` in its enable. Every enable is high in each cycle in which a
register of its group would change, so the registers keep the values of 1.0, except in P2, whose free places no
longer load. P1 and T3 rely on the bounds given below. The ports behave as the interface document specifies.

.. list-table::
   :header-rows: 1
   :widths: 6 16 38 40

   * - Item
     - Module
     - Registers
     - Enable
   * - P1
     - efd_part, efd_bank
     - ``entry_epoch``, ``s1_epoch`` to ``s4_epoch``, one gate a bank
     - ``epoch_changed || epoch_settle != 0``, where ``epoch_settle`` (4 bits, new in efd_part) loads 15 on
       ``!rst_n || epoch_changed`` and otherwise counts down to 0
   * - P2
     - efd_bank
     - ``entry_scrub``, ``entry_row``, ``entry_stale``, ``entry_count``, ``entry_bytes``, ``entry_stamp``,
       ``entry_age`` and ``entry_lanes`` of place s, one gate a place
     - ``entry_valid[s] || forced_slot[s] || {1'b0, slot_index[s]} < hit_count``, where ``hit_count`` is the number
       of set bits of ``arrival_hit``
   * - P3
     - efd_part
     - ``packet_threshold``, ``byte_threshold``
     - ``!rst_n || cfg_pkt_threshold != packet_threshold || cfg_byte_threshold != byte_threshold``
   * - P4
     - efd_part
     - ``drop_count``
     - ``!rst_n || drop_clear || |counted_drop``
   * - P5
     - efd_release
     - ``slot_valid``, ``slot_drop``, ``slot_packet_over`` and ``slot_byte_over`` of slot s, one gate a slot
     - ``!rst_n || stamp == s || written[s]``
   * - P6
     - efd_part
     - ``in_epoch``, ``last_epoch``
     - ``!rst_n || upd_epoch != in_epoch || epoch_changed``
   * - T1
     - efd_flow_pipe
     - ``shortfall_q``
     - ``!rst_n || compute_valid && |notices || |shortfall_q``
   * - T1
     - efd_flow_pipe
     - ``error_count``
     - ``!rst_n || |shortfall_q || |error_count``
   * - T1
     - efd_flow_table
     - ``error_total``, ``lost_total``, ``notice_errors``, ``lost_count``
     - ``!rst_n || error_clear || |error_count || |lost_event || |error_total || |lost_total``
   * - T2
     - efd_flow_notice
     - ``flow[i]`` and ``count[i]``, one gate an entry (``age`` stays on ``clk``)
     - ``take0[i] || take1[i] || arrival_valid[0] && hit0[i] || arrival_valid[1] && hit1[i]``
   * - T3
     - efd_top
     - ``in_epoch``, ``hash_epoch`` and ``line_epoch`` on one gate, ``g_upd[p].upd_epoch`` on one gate each
     - ``in_epoch != epoch[7:0] || epoch_settle != 0``, where ``epoch_settle`` (4 bits, new) loads 15 on
       ``!core_reset_n || in_epoch != epoch[7:0]`` and otherwise counts down to 0
   * - T4
     - efd_axi_regs
     - ``pkt_threshold``, ``byte_threshold``, ``epoch_length``
     - ``!rst_n || write_pulse``
   * - T4
     - efd_epoch
     - ``epoch``
     - ``!rst_n || epoch_end``
   * - T4
     - efd_epoch
     - ``count_limit``
     - ``!rst_n || restart_seen``, where ``restart_seen`` is a new register that takes ``restart``
   * - T5
     - efd_axi_regs
     - ``aw_word_held``
     - ``aw_fire``
   * - T5
     - efd_axi_regs
     - ``wdata_held``, ``wstrb_held``
     - ``w_fire``
   * - T5
     - efd_axi_regs
     - ``write_word``, ``write_data``, ``write_strobe``, ``s_axi_bresp``
     - ``write_go``
   * - T5
     - efd_axi_regs
     - ``s_axi_rdata``, ``s_axi_rresp``
     - ``ar_fire``

P1 and T3 rest on bounds. An entry issues at most four edges after it is placed, because a bank's queue wait is
bounded at three cycles, and ``s4_epoch`` follows ``s1_epoch`` three edges later, so every bank copy of the epoch
holds the new value eight edges after ``in_epoch`` changes. At the top, ``line_epoch[10]`` settles ten edges after
``in_epoch``. The window of 16 edges covers both, and it is open through every reset, so registers without a
reset of their own are loaded.

P2 drops the loads of free places that no arrival can take. A place is read only while it holds an entry, and
every new entry or forced scrub in place s implies the enable, because an arrival's creator index is below the
number of arrivals that reach the bank. If the enable misses timing, ``entry_valid[s] || forced_scrub ||
|arrival_hit`` is simpler and saves 2.4 mW instead of 3.95.

Timing is to be watched on three enables: P2's from ``arrival_hit``, P3's from the threshold ports (a 56-bit
compare ahead of the gate), and T2's from the notice buffer's placement.

Not proposed
~~~~~~~~~~~~

- The partition's bank pipeline holds its result fields (``s1`` to ``s3`` count, bytes, stamp and lanes, 570
  flops a copy) through every scrub. Holding them during scrubs would save about 0.28 mW a copy (1.1 mW in all),
  but the add must then ignore ``s2_count`` and ``s2_bytes`` of a scrub, and the result slots need a scrub bit at
  s3.
- Fewer scrubs would idle most of the bank pipeline (2,148 flops, 4.0 mW of registers a copy), at an estimated
  1 mW a copy once its stages are gated by their valid bits. That changes the specification's scrub rule and needs
  its review.
- The flow-state write data could be gated entry by entry on a compare, for perhaps 0.7 mW, at the cost of about
  1,000 compare cells.
- The delay line, descriptor, hash and update registers pass new data in 95% of cycles at this workload.

Gates made
----------

P2, P1, P3, P4, T1, T2 and T4 were made in that order, on top of the register-polarity change that stores some
registers complemented. P5, P6, T3 and T5 were left out. Every gate is an ``efd_clock_gate`` whose test enable is
``scan_en`` or test mode, and "Euclase-EFD specification, Clock gating" lists them with their enables. The
registers keep their next-state logic as it was, so with the gates open in test mode they load as before.

P2 was first built with the simpler enable (``entry_valid[s] || forced_scrub || |arrival_hit``). Its worst
path to a place gate's enable then had 198 ps of setup slack at the slow corner, so the exact enable
(``entry_valid[s] || forced_slot[s] || {1'b0, slot_index[s]} < hit_count``) was put in, and its worst path kept
84 ps. A scratch assertion that no place becomes valid while its enable is low held in all nine bench runs. The
queue's per-place registers now live in the generate block of each place (``g_place[s].place_row`` and so on)
and reach the old array names through wires. Written as array elements from four processes on four clocks, they
had been read as memories by the mutant check's prover, which then could not model the design.

P1 adds ``epoch_settle`` and ``epoch_window`` in efd_part and one gate a bank. The bound is written beside the
counter, and each bank carries an immediate assertion that its eight epoch copies equal the epoch whenever the
gate is closed. With the counter loaded with 3 instead of 15 in a scratch copy, the assertion failed in the
aging, BIST and directed runs (``[ProcAssertFail] immediate assertion failed`` at the bank's assertion), and the
BIST run also failed the bench. With 15 it holds in all nine runs.

T4 adds ``restart_seen``, which takes ``restart`` one edge late and opens the gate of ``count_limit``. Both
enables of efd_epoch and the one of the register file include the core reset, as do P3, P4 and T1.

After the changes
-----------------

Each partition figure comes from ``signoff run signoff/efd_part.toml -j 4 --only power --out
build/signoff/cg.part.power`` on the layout of the step, built with ``make efd_part-final NUM_CORES=8``, and
the share of gated flops from ``scripts/clock_gating.py`` on the same run. The "after" column is the last step
(P3 and P4). The top was not laid out or power-analysed, so its column stays empty.

=======================  ==========  ===========  ==========  ===========
Figure (mW)              Partition   Partition    Top         Top
                         1.0         after        1.0         after
=======================  ==========  ===========  ==========  ===========
Clock network            3.60        3.14         5.34        not run
Registers                9.95        8.03         11.36       not run
Combinational logic      6.05        6.21         16.75       not run
Less macros              19.60       17.38        33.46       not run
Flops behind a gate      19.0%       49.5%        54.0%       not run
=======================  ==========  ===========  ==========  ===========

The partition now has 34 gates over 2,672 of its 5,401 flops, and they pass 0.466 of the clock edges on average
at the workload. The place gates of the six banks pass 0.42 to 0.49 of the edges (0.58 to 0.66 with the simpler
enable), the epoch gates 0.005, the threshold gate 0.002 and the drop gate 0.027. Four copies at 17.38 mW and the
top at its 1.0 figure give 103.0 mW on the followed figure, against the aim of 106 mW. The top's own gates
(T1, T2, T4, estimated at 1.28 mW above) and the polarity change at the top are not measured.

Each step was laid out afresh, so its clock network is a new tree, and the steps' differences carry that noise
(the clock network moved by 0.2 mW between runs whose clocked flops barely changed). The polarity change alone
was built and analysed in a copy of the tree with the same flow and configuration.

===========================  ======  =====  =========  =====  ===========  ==========
Step                         Less    Clock  Registers  Logic  Gain of the  Estimate,
                             macros                           step         a copy
===========================  ======  =====  =========  =====  ===========  ==========
Polarity change alone        19.64   3.64   9.80       6.20
P2, simpler enable           19.17   3.84   9.09       6.24   0.48         0.60
P1                           17.87   3.35   8.55       5.98   1.30         0.55
P2, exact enable             17.59   3.12   8.17       6.30   0.28         0.39
P3 and P4                    17.38   3.14   8.03       6.21   0.21         0.13
Together                                                      2.27         1.66
===========================  ======  =====  =========  =====  ===========  ==========

The measured saving is larger than the estimate, mainly because the leaf clock buffers behind a closed gate stop
too, which the estimate left out. P1's step also took most of the noise of the tree. All four copies gain 9.1 mW.

Checks
------

Every step was checked as below. The partition's equivalence is ``make efd_part-equiv NUM_CORES=8``, which
proves the placed netlist of the step equal to its RTL. The top's is ``make efd_top-equiv`` on the synthesized
top with the partitions as black boxes. The bench line counts the nine runs of the locked testbench in the
four-state simulator, and the sign-off front runs go to build/signoff/cg.part.front and cg.top.front.

=====================  ===========  ==========  ===============  ===============  ============  =======
Step                   Equivalence  Bench, 4-   Coverage, lines  Mutants caught,  Setup / hold  xcheck
                                    state runs  and branches     all / control    (ps)
=====================  ===========  ==========  ===============  ===============  ============  =======
1.0                                             98.7 / 97.1%     28/30, 19/20     +22.5 / +9.0
P2, simpler enable     equivalent   9 pass      98.7 / 98.0%     26/30, 18/20     +25.8 / +5.4  pass
P2, registers moved    equivalent   9 pass      passed           25/30, 18/20                   pass
P1                     equivalent   9 pass      passed           25/30, 17/20     +25.4 / +2.8  pass
P2, exact enable       equivalent   9 pass      98.7 / 98.1%     25/30, 17/20     +29.0 / +3.9  pass
P3 and P4              equivalent   9 pass      98.7 / 98.2%     26/30, 17/20     +17.0 / +8.2  pass
T1, T2, T4 (top)       equivalent   9 pass      99.1 / 95.1%     27/30, 18/20                   pass
=====================  ===========  ==========  ===============  ===============  ============  =======

The partition's coverage and mutant figures are its own (``--only lock,design,coverage,mutants``). The coverage
figures of two of these runs were not kept, only their pass. The step that moved the queue registers changed
their names alone and was not laid out. At 25 of 30 the mutant check failed its bar of 26 after the registers
were moved and after P1 and the exact enable, and passed again at 26 of 30 after P3 and P4, whose new code
changed the draw. The setup and hold columns are sign-off's ``--only slack`` on each step's layout. The worst
setup path after P3 and P4 is the byte sum of a queue place (``joined_slot[0]`` to ``place_bytes[15]`` in bank
3), and the worst hold path is a scan input of a place's byte count at the fast corner. The new enables kept at
least 45 ps of setup slack at their gates, the least at ``u_gate_threshold`` from ``cfg_byte_threshold`` through
the 56-bit compare. The partition's RTL has changed only in two comments since the P3 and P4 runs, and the top's three steps were
each proved equal in a copy of the tree holding that step's RTL, then together in build/equiv/efd_top.

The partition's survivors after P3 and P4 are listed below with what they change. None was answered, because
the testbench is locked and the design is not changed to remove a survivor.

=========  ==========================================================================================================
Mutant     What it changes
=========  ==========================================================================================================
13         ``res_drop`` of lane 2 held at 0. The top does not read ``res_drop``, so no port of the top shows it. The
           statement is part of the polarity change.
15         A forced scrub leaves stage 1 as an update of zero packets. It then writes back its row with its own counts
           instead of leaving it, or clears it as a scrub does, so only the macro's write port differs. Also a
           statement of the polarity change.
22         Bit 6 of stage 1's epoch held at 1 in bank 2 in cycles without an issue. Behind the epoch gate such a
           value is kept until the next change of epoch, and the bank then tags and compares its rows with that
           epoch throughout, so only counts written in the first 16 edges of an epoch are lost. New with P1,
           which moved the statement behind the gate.
29         ``s2_valid`` of bank 4 set through reset, as mutant 27 of 1.0.
93         ``epoch_settle`` reloaded in every cycle, which keeps the epoch gates open. The function is unchanged, but
           the prover could not show it within its time. New with P1.
98         A merged update's result lanes recorded under every age of its entry, so its result bits also land in the
           release slots of other updates of bank 2. The statement is 1.0's, renamed by P2.
107        The busy-slot count of bank 2 keeps counting while the bank is disabled, as in 1.0.
=========  ==========================================================================================================

The top's front run, ``signoff run signoff/efd_top.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/signoff/cg.top.front``, was made once on the final RTL. The locked bench passed all 14 items in the
simulator that sign-off uses, with the note that its runs took 46 s in all, above the 40 s that keeps gate
simulation and mutants quick. Coverage rose from 99.1 / 94.6% in 1.0, and the mutants fell from 29/30 and 19/20
to 27/30 and 18/20, within the bars. Four of its five survivors are new. Three of them leave the function as it
is, because they only open a gate wider or act only while a gate is closed.

=========  ==========================================================================================================
Mutant     What it changes
=========  ==========================================================================================================
5          A notice on port 1 counts for entry 8 whenever its held flow matches, even without a valid notice.
           Entry 8's T2 gate is closed in those cycles, so the count does not move and the function is unchanged.
7          ``epoch_window`` of partition 2 is open whenever ``epoch_settle`` is 0, and closed only where it counts
           4, twelve edges after a change, when every copy has settled. New with P1.
14         The gate of ``count_limit`` is open outside reset and closed in it, so ``count_limit`` keeps its old
           value through a reset and loads the length from the edge after it. This shows only where it powers up
           at 0. New with T4.
102        The drop counter's gate of partition 1 is always open, as in 1.0. New with P4.
110        The notice fold ignores a match in the stage register, as top mutant 105 of 1.0.
=========  ==========================================================================================================

What was run
------------

The analysis in the sections before "Gates made" used only the two scripts on the 1.0 runs' netlists,
activity and instance power, so every saving there is an estimate from 1.0's instance power. The runs after the
changes are listed with their results above. The top was built only through synthesis, so its timing, layout,
clock tree and power with the new gates are not known, and neither is its figure in the table. The top's
sign-off front run was made once, on the final RTL. Flat timing across the levels, the scan shift and BIST checks on netlists, gate
simulation and the whole sign-off were not run.

The commands of the analysis were::

    python3 scripts/clock_gating.py build/signoff/efd_part/layout/final.v \
        build/signoff/efd_part/activity/activity.tcl --power build/signoff/efd_part/power/instances.tsv
    python3 scripts/clock_gating.py build/signoff/top_record/layout/final.v \
        build/signoff/top_record/activity/activity.tcl --power build/signoff/top_record/power/instances.tsv
    python3 scripts/clock_gating.py build/signoff/top_record/layout/final.v \
        build/signoff/top_record/activity/activity.tcl --clock axi_clk \
        --power build/signoff/top_record/power/instances.tsv
    python3 scripts/power_by_unit.py build/signoff/efd_part/layout/final.v \
        build/signoff/efd_part/power/instances.tsv --macro-mw fakeregfile_128x64=2 \
        --merge 'u_sram=SRAM inputs and clock pins' --merge 'entry_epoch|s\d_epoch=bank epoch copies' \
        --merge 'u_bank\.(entry_|head|joined|busy_slots|scrub_row)=bank request queues' \
        --merge 'u_bank=bank pipelines' --merge 'u_enq_north=enqueue stage north' \
        --merge 'u_enq_south|port enq_out=enqueue stage south' --merge 'u_release|port res_=release rings' \
        --merge '^(in_|placed_length|stamp|last_epoch)=update input registers' \
        --merge 'threshold=threshold registers' --merge 'drop=drop counter' \
        --merge 'sweep|init_done|mbist|u_mbist=sweep and BIST' --merge 'scan=scan lockup latches and ports'
    python3 scripts/power_by_unit.py build/signoff/top_record/layout/final.v \
        build/signoff/top_record/power/instances.tsv --macro-mw fakeregfile_128x64=2 \
        --clock clk --clock axi_clk --clock tck \
        --merge '^u_part\d:enq_in=enqueue bus feedthrough' --merge 'port enq_out=enqueue bus feedthrough' \
        --merge '^u_part\d:upd_=update bus to partitions' --merge '^u_part\d:=partition clock pins' \
        --merge 'u_sram=SRAM inputs and clock pins' \
        --merge 'shortfall_q|error_count|error_total|lost_|notice_errors=flow-state error counters' \
        --merge 'u_flow_table\.g_macro\[\*\]\.u_pipe=flow-state pipelines' --merge 'u_notice=notice buffer' \
        --merge 'u_flow_table=flow-state control' --merge 'u_hash=hash registers and hash logic' \
        --merge '^g_lane\[\*\]\.descriptor|desc_ready|^in_valid|port desc_ready=descriptor input registers' \
        --merge '^g_lane|hash_valid|hash_epoch=length and tag registers' --merge '^g_upd=update registers' \
        --merge 'line_flow=delay line, flow index' --merge 'line_tag=delay line, tag' \
        --merge 'line_=delay line, valid and epoch' --merge 'steer=steering outputs' \
        --merge 'u_regs|port s_axi=AXI registers' --merge 'u_epoch|in_epoch=epoch counter' \
        --merge 'u_tap|u_sync|tdo|bist|u_mbist|u_reset|scan|port deq_ready=TAP, BIST, resets and scan'

Top waste
=========

Two kinds of cells that runs/top_cells.rst left in the release 1.0 top served no limit: buffers in series with
the enqueue port buffers at the die edge, and three or four hold buffers on every descriptor input. This
record gives their causes, the changes to the top's flow and the layout that followed. The partition and its
views are those of release 1.0.

Enqueue buffers in series
-------------------------

Each enqueue bit that crosses the other partition of its column (the lower partitions' inputs, the upper
partitions' outputs) is held off the repairs by the enqueue routing script, so that its wire over the
partition stays one M7 net. The script runs twice, before global placement and before placement repair, and
held a net only once it found a port buffer on it. Before global placement there is none yet, since port
buffering runs inside that step, so the first pass held nothing::

    enqueue_routing: 2052 nets kept to M7 over the partitions, 0 left unbuffered, 0 buffers beside their ports
    [INFO GPL-0100] Timing-driven iteration at 170, virtual: false.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 278.186 um^2 (+4.01%)

The repair inside timing-driven global placement then rebuffered 174 of the upper partitions' enqueue outputs,
and put a pair of inverters on five more. After global placement these cells stood at the partition pins in
the channel (``rebuffer7075`` at 158.4, 96.2 um for ``u_part0/enq_out_data[0]``), and the second pass moved
every buffer of the chain beside the port (``rebuffer7075`` then stood at 151.4, 5.4 um, beside ``output3324``)::

    enqueue_routing: 4273 nets kept to M7 over the partitions, 2047 left unbuffered, 2221 buffers beside their ports

The release layout so holds 184 cells in series with the enqueue port buffers (174 buffers and ten
inverters). runs/top_cells.rst counted 277 on the earlier layout of its breakdown.

The first pass now puts the port buffer in itself, on every crossing net that has none, with the cell that
port buffering picks and beside the port, and holds both nets of it. Port buffering then leaves those ports
alone, and the repair inside global placement cannot reach the wire. The second pass holds the net over the
partition as before and frees the short net at the port again::

    enqueue_routing: 4104 nets kept to M7 over the partitions, 2052 port buffers put in, 0 left unbuffered, 0 buffers beside their ports
    enqueue_routing: 4104 nets kept to M7 over the partitions, 0 port buffers put in, 2052 left unbuffered, 2052 buffers beside their ports

In the routed top every enqueue pin of a partition now reaches its port through its port buffer alone, or
through one or two hold buffers and the port buffer.

Descriptor hold buffers
-----------------------

The descriptor inputs have a minimum input delay of 0 ps against the register nearest the mean clock
arrival, and their capture registers were clocked at that mean. At the fast corner the derates, the 8 ps
uncertainty and the hold time then asked for about 49 ps, of which the port buffer gives about 12 ps. A path
of the release layout, by the flow's parasitics at the fast corner::

    175.5  175.5   clock network delay (propagated)           (launch, at the reference register)
     12.2  188.2 v input1058/Y (BUFx2_ASAP7_75t_R)
     11.6  199.8 v hold12851/Y (BUFx2_ASAP7_75t_R)             (and three more hold buffers)
    210.4  210.4   clock network delay (propagated)           (capture, g_lane[3].descriptor[53])
                          9.3   slack (MET)

Each lane's 128 capture registers hang behind the lane's input clock gate, whose branch of the tree serves
them alone (in lane 0 also two lockup latches). The clock tree stage now feeds each such branch from higher up the tree
(flow/efd_top/descriptor_clock.tcl, sourced by the clock balancing ahead of timing repair). A buffer of the
branch's own takes its clock from ever higher nets of the tree, placed beside their drivers, until the branch
is early. Buffers in front of the gate then bring it back, and the feed's size trims the rest, until the
registers stand nearest ``DESCRIPTOR_CLOCK_ADVANCE`` (26 ps) before the other registers' mean at the slow
corner. The partitions are balanced after this step, to the registers' final mean. The four ``in_valid``
registers, which share leaves with other registers, stay where they are::

    descriptor_clock: g_lane\[0\].u_gate_in.u_icg with 128 registers, 29.2 ps after the target, 0.7 ps after 2 buffers
    descriptor_clock: g_lane\[1\].u_gate_in.u_icg with 128 registers, 33.8 ps after the target, 2.5 ps after 1 buffers
    descriptor_clock: g_lane\[2\].u_gate_in.u_icg with 128 registers, 24.1 ps after the target, -3.0 ps after 2 buffers
    descriptor_clock: g_lane\[3\].u_gate_in.u_icg with 128 registers, 22.6 ps after the target, -4.5 ps after 1 buffers
    descriptor_clock: 4 branches moved, registers 26.7 ps before the other registers' mean

The advance is bounded by the port skew bar, which holds every register on a port path within 5% of the
period (41.65 ps) of the mean at every corner. The slow corner, with the longest latencies, comes nearest it.
A first rebuild with an advance of 28 ps, and the partitions balanced before the descriptor branches moved,
left a descriptor register 37.3 ps before the mean by the estimate below, so the advance was cut to 26 ps.

The clock arrivals below are the project's own estimate (the router's timer on the flow's parasitics, each
register at the mean of its early and late arrival, against the mean of all rising-edge registers of
``clk``). On the release layout it gave 20.5 ps for the worst port register, where sign-off read 19.3 ps.

==========================================  ====================  =====================
Descriptor capture registers from the mean  Release 1.0           This layout
==========================================  ====================  =====================
Slow corner, mean (least, most)             +6.1 (-9.9, +13.2)    -26.0 (-36.9, +3.6)
Fast corner, mean (least, most)             +1.8 (-4.0, +6.9)     -20.1 (-25.6, +5.2)
Worst port register, slow corner            20.5                  36.9
Clock slew at registers, typical corner     30.3                  31.2
==========================================  ====================  =====================

The registers loaded straight from the capture registers (each lane's ``length`` and ``tag`` copies) lose as
much hold slack as the capture registers gain, and took 134 hold buffers. Setup from the capture registers to
the hashes rose from +38.4 to +54.5 ps at the slow corner by the same estimate, and the descriptor inputs keep
at least +151 ps of setup.

Runs
----

The top was rebuilt from release 1.0's netlist with both changes (make efd_top-final NUM_CORES=4). To tell
the clock change from the new placement, the same flow without the descriptor step was run in a scratch copy
of the project. Its placement is identical to that of the rebuild. Cells were counted in each routed database
by name and role, and each chain from a descriptor port or an enqueue pin was followed through its buffers.

=========================================  ============  ================  ============
Routed top                                 Release 1.0   Enqueue fix only  Both changes
=========================================  ============  ================  ============
Placed cells                               50,141        49,186            48,643
Logic and registers                        35,584        35,603            35,628
Port buffers                               4,848         4,841             4,843
Repair buffers                             5,149         4,077             3,813
Hold buffers                               3,427         3,541             3,229
Clock tree                                 508           501               507
Tie cells, scan stitching                  538, 87       538, 85           538, 85
Hold buffers at clock tree, GR, ECO        2,581, 436,   3,006, 0, 535     2,448, 327,
                                           410                             454
Buffers on the descriptor inputs           1,647         1,675             1,005
Cells in series with enqueue port buffers  184           0                 0
Hold buffers on the enqueue pins           464           224               258
=========================================  ============  ================  ============

Buffers on the descriptor inputs are all cells between a port buffer and its capture register: three or four
a bit in release 1.0, and two a bit (one on 19 bits) now. Against the same placement the descriptor step
saved 543 placed cells: 670 fewer buffers on the descriptor inputs, 134 more hold buffers on the ``length``
and ``tag`` copies, 224 more hold buffers elsewhere and six more clock buffers, while setup repair put in 264
fewer buffers.

Most of the other change comes from the new placement, not from either fix. Release 1.0's repair after global
route missed setup by 6.4 ps at the flow-state write data and inserted 1,132 buffers, which this placement did
not need. The flow-state ``read_row`` and ``write2_data`` registers, on the other hand, took 866 hold buffers
against 419. The ECO's hold repair also keeps adding buffers once its 3 ps margin is met: in the first rebuild
it inserted 926, 506 of them on upper enqueue inputs that then had 28.6 ps of hold at the fast corner.

Sign-off
--------

``signoff run signoff/efd_top.toml -j 4 --only slack,electrical,size,placement,routing --out
build/signoff/tw.slack`` on this layout::

    PASS  placement    4 of 4 items passed, 71 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  electrical   25 of 25 items passed, 890 s
    PASS  slack        84 of 84 items passed, 890 s
    PASS  routing      6 of 6 items passed, 1166 s
    figures: synth_cells=36074 die_area_um2=77082 core_area_um2=77082 cell_area_um2=6531.9 wire_length_um=6.5207e+05 period_ns=0.833 setup_slack_ns=0.026748 hold_slack_ns=0.007748
    SIGNOFF PARTIAL efd_top (not signed off): 5 passed

========  ======  =====================  =====================
Mode      Corner  Setup (ps), 1.0 / now  Hold (ps), 1.0 / now
========  ======  =====================  =====================
func      SS      +40.4 / +26.7          +19.1 / +22.2
func      TT      +156.5 / +144.6        +12.2 / +13.8
func      FF      +208.2 / +201.3        +7.5 / +7.7
mbist     SS      +40.4 / +26.7          +19.1 / +22.2
mbist     TT      +187.4 / +170.6        +12.2 / +13.8
mbist     FF      +234.3 / +225.4        +7.5 / +7.7
shift     SS      +430.5 / +456.9        +13.6 / +22.2
shift     TT      +620.5 / +640.6        +12.2 / +13.8
shift     FF      +725.3 / +743.2        +7.5 / +7.7
capture   SS      +40.4 / +26.7          +19.1 / +22.2
capture   TT      +156.5 / +144.6        +12.2 / +13.8
capture   FF      +208.2 / +201.3        +7.5 / +7.7
========  ======  =====================  =====================

The release figures are those of build/signoff/top_cells2, on the same layout as release 1.0. The cell area
fell from 6,656.8 to 6,531.9 um2. The worst setup path runs from ``u_flow_table.u_notice.flow[8][0]`` to
``u_flow_table.g_macro[1].u_pipe.write1_data[1]``, which neither change touches, and the setup repair after
global route found nothing to do on this placement (+20.1 ps by the flow's estimate).

What was not run
----------------

Sign-off's ``clocks`` check, which judges the port registers' clock arrivals against the bar, was started on
this layout (``--only clocks``, four threads) and had not finished after two and a half hours, so the port
register figures above are the project's estimate only. The whole sign-off run of the next release judges them.

No other check of the sign-off command was run on this layout: not equivalence, LVS, DRC, gate simulation,
power, IR drop, crossings or structure, nor the project's flat timing and scan checks. The ``record`` check
would fail, since the wire length fell by 5.3% (688,673 to 652,070 um) against runs/signoff.csv, so the
recorded figures need renewing with the next whole run. The control run without the descriptor step was not
judged by the sign-off command.

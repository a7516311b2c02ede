Cells added at the top
======================

Synthesis gives the top 36,074 cells, and the routed top of commit c7ea87c had 64,162, so layout added 78% of
the top's own logic. That growth was most of why all levels stood at 190,134 placed cells against 137,300 from
trial synthesis. This record breaks the added cells down, gives the two causes that were mistakes and the
layout that followed.

Breakdown
---------

Each cell of the routed database was tagged with the first saved database of the flow that holds it, and each
buffer was traced through other buffers back to its original driver and forward to its original sinks, which
name the nets it serves. The databases are those of the layout rebuilt from commit 33894c0 (the same layout as
c7ea87c). The 28,348 added cells, less about 260 synthesized cells that repair removed, give the net growth of
28,088.

=========================  =======  ======  =========  =====  =========  ===========  =====  ======  =====  ======
Stage                      Enqueue  Update  Partition  Scan,  AXI, TAP,  Descriptor,  Flow   Top     Other  Total
                                            inputs     test   reset      steer, deq   state  logic
=========================  =======  ======  =========  =====  =========  ===========  =====  ======  =====  ======
Floorplan (tie cells)                                                                                539    539
Port buffering             4,101                              106        626                                4,833
Timing-driven placement    277      479     420        529    13         54           225    3,028          5,025
Placement repair                                       26     5          2            22     11             66
Clock tree                                                                                           502    502
Setup repair, CTS and GR                    18         38     1          1            8      1,241   121    1,428
Hold repair, CTS           224                         502    23         1,534        224    295            2,802
Repair after global route  1,091    679     579        592    61         138          673    6,896          10,709
Hold repair, GR            356                         629               10           144    322            1,461
ECO, hold                  23                          838                            13     84             958
ECO, design rules                           5                                                20             25
Total                      6,072    1,158   1,022      3,154  209        2,365        1,309  11,897  1,162  28,348
=========================  =======  ======  =========  =====  =========  ===========  =====  ======  =====  ======

Flow state counts the nets of the flow-state macros' pins. Other is clock cells, tie cells and logic rebuilt by
repair. Timing-driven placement includes the 87 cells of scan stitching (lockup latches and gates). The
README's earlier figure of 27,099 repair buffers is the sum of port, placement, setup, hold, global-route and
ECO buffers.

Causes
------

Crosstalk buffering. The repair after global route found no slew, load or fanout miss, yet reported 12,967
nets "into or over blocks that need sharper edges" and inserted 11,542 buffers in 11,167 nets, 4,110 of them on
nets shorter than 20 um. The same buffering ran inside timing-driven placement. The router buffers nets near
hardened blocks against crosstalk by default. No limit asks for it: sign-off times on extracted parasitics
without crosstalk, and its electrical checks read only the Liberty and constraint limits. The flow had a hook
for the router's own settings before global route, but nothing set it. The buffering also caused most of the
-312 ps setup miss seen before the repair at global route, at the flow-state macros' write-data pins. This was
a mistake.

Hold padding. The flow repaired hold before routing against a 10 ps margin, on top of the 8 ps hold
uncertainty, and the repair went on padding paths that had met the margin. At global route the margin was met
after 476 buffers and 1,461 went in. In the ECO's first round 13 endpoints missed hold and 873 buffers were
added. Hold before routing is judged on estimated wires, and the ECO on extracted wires repairs it again, and
the flow's final hold had come within 0.7 ps of sign-off's (13.0 against 12.3 ps). The margin and the padding
before routing were therefore not needed. This was a mistake.

Enqueue buffers stacked at the die edge. Before global placement the ports are not buffered yet, so the
enqueue routing script protects none of the enqueue nets, and placement buffers them. The script then moves
those buffers beside their port buffer, where 277 stand in series with it (236 drive an output buffer
directly). This is a mistake worth at most 277 cells; it was not fixed, because protecting the nets before
port buffering would also stop the port buffers that give the enqueue inputs their hold delay, and no run
tried an order that keeps them.

Not mistakes:

- The 4,101 port buffers on the enqueue feedthroughs stand in series with the partition's own pin buffers,
  but the enqueue input's port buffer is its hold delay (``u_part1/enq_in_data[56]`` has +8.7 ps of hold only
  through its 16.5 ps), and sign-off asks for a buffer at each switching port.
- The descriptor inputs take 1,544 hold buffers, three a bit. Their capture registers are clocked 34.6 ps
  after the reference register of the port budgets, with the locked minimum input delay of 0 ps, the 8 ps
  uncertainty and the derates. Clocking those registers earlier, within the port-skew bar, might save about
  500 cells for each 16.5 ps; this was not tried.
- The partition's clock pins are balanced at the slow corner, which leaves the partition's flops about 9 ps
  after the top's mean at the fast corner. That costs hold buffers on the enqueue inputs (247) and saves them
  on the enqueue outputs (356), so moving it gains nothing.
- The upper partitions' update pins stand 42 to 73 um above the update registers, but with crosstalk
  buffering off only 3 of the 1,158 update cells remain, so pin placement is not a cause.
- The clock tree (502), setup repair (1,428) and tie cells (539) showed no fault.

Fix
---

The router's crosstalk buffering is switched off in its own settings (tools/router_settings.tcl), sourced
before global placement and global route. Hold is repaired before routing only where it misses (a margin of
-0.5 ps, which also stops the padding), and the ECO repairs hold on extracted wires with a 3 ps margin
(flow/efd_top/config.mk). The partition's flow is unchanged.

The changed stages were first run in a scratch folder at two threads from the placed database, and then the
top was rebuilt in the project's flow (commit d97dcd9, four threads), which gave the same figures.

=================================  ================  =====================
Routed top                         Before (c7ea87c)  After (d97dcd9)
=================================  ================  =====================
Design repair after global route   11,542 buffers    1 buffer
Hold buffers inserted, CTS and GR  4,272             2,581
Hold buffers inserted, ECO         958               592
Top cells, placed                  64,162            49,660
Flow's slow setup                  +16.3 ps          +22.0 ps
Flow's fast hold                   +13.0 ps          +8.0 ps
Slew and load misses, DRC markers  0, 0              0, 0
=================================  ================  =====================

Growth over synthesis fell from 78% to 38% of the top's own logic.

A run of the sign-off command's slack, corners, electrical and routing checks on that layout
(build/signoff/top_cells) passed timing (setup +27.9 ps, hold +7.8 ps) but failed ``port_buffers``: eight
``scan_out`` ports met a partition's pin with no buffer. Port buffering skips an output that a tie drives,
and the scan stitching later replaces the tie by the partition's chain output; before, the crosstalk buffers
had happened to stand on those nets. The stitching now gives such a port its own buffer in the port strip
(commit 8647d1a). The rebuilt top has 50,141 placed cells, and a run of the electrical, slack, placement,
equivalence, LVS, gate simulation, power, IR, crossings, structure, grid and DRC checks on it
(build/signoff/top_cells2) passed every one of them:

=====================================  ================  ================
Routed top, sign-off                   c7ea87c           8647d1a
=====================================  ================  ================
Placed cells                           64,162            50,141
Cell area                              7,957.6 um2       6,656.8 um2
Setup, slow corner, every mode         +26.5 ps          +40.4 ps
Hold, every corner and mode            +12.3 ps          +7.5 ps
Power, the bench's workload            183.8 mW          180.3 mW
Static IR drop, worst rail             1.27%             1.27%
All levels, placed cells               190,134           176,113
=====================================  ================  ================

Flat timing of both routed netlists passed on the layout of d97dcd9 (setup +16.9 ps, hold +8.0 ps); the whole
sign-off of the final layout is recorded in runs/release_1_0.rst.

Trial synthesis and the bank count
==================================

The first synthesis of the whole RTL, at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT mixed,
833 ps and 25 ps of uncertainty, was run to set ``NUM_BANKS`` within 6 to 12, as the specification asks, to the
count that brings the placed total nearest 110,000 cells.

=====  ========  ======  =====================  =====================
Banks  Cells     Flops   Area with macros um2   Slack, synthesis estimate
=====  ========  ======  =====================  =====================
6      24,779    5,396   5,116                  +1 ps
8      31,725    6,676   6,617                  +1 ps
12     46,242    9,308   9,717                  +2 ps
=====  ========  ======  =====================  =====================

The top's own logic came to about 13,400 cells and 3,100 flops, and the flow-state table to about 24,800 cells
and 3,520 flops, so the top is about 38,200 cells. Four partitions at 6 banks give about 137,300 cells in all,
against 165,100 at 8 banks, so 6 banks is nearest to 110,000, and no count in the range reaches it. The macro
count follows as 4 x 6 + 8 = 32.

Two causes keep the count above the plan's estimate. Every flip-flop that has a scan twin in the kit has only an
inverted output, so a register kept at its own polarity costs one inverter a bit. The notice buffer's crossbar,
which carries folded counts from 16 entries to eight macros of four entries, costs 3,000 to 4,000 cells.

The reference model's study (``python3 model/efd_model.py study``, seed 1) gives the cost of the choice in drops
under the peak workload: 0.81% of updates at 6 banks against 0.12% at 8. The sustained rate stays at four
updates a cycle, since a drop does not stall the port.

Not checked here: the counts after scan insertion and layout, which the placement runs give.

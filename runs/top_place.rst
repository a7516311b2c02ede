Top placement
=============

The top was synthesized with the partitions as abstracts of the placed partition, then floorplanned, given its
power grid, scan-swapped, placed and stitched. Timing is read at the slow corner with 5% derates and 25 ps of
uncertainty, with ideal clocks.

=========================  =====================================
Figure                     Value
=========================  =====================================
Die                        418.608 x 184.140 um (0.0771 mm2)
Spine                      100.9 um wide
Channel                    11.34 um
Placed cells               50,385 (6,494 um2 of standard cells)
Spine utilization          44.9%
Scan                       16 top segments of 405 to 406 flops
Worst setup slack          -24.8 ps, TNS -63.3 ps, 7 endpoints
Worst hold slack, fast     +2.4 ps
IR drop, VDD and VSS       1.61% and 1.73%
=========================  =====================================

The seven failing endpoints had three causes::

    u_part2/rst_n                       -24.8 ps  synchronizer, test-mode bypass, nine buffers
    s_axi_wready, awready, arready      -13.2 ps  core reset from the clk domain into an axi_clk output
    u_flow_table ... write1_data[41]     -4.5 ps  notice match, fold and the 14-bit add

The first two were fixed in the RTL after this run. Each partition now takes the core reset from a register placed
beside its update registers, and the AXI channel's reset synchronizer is cleared by either reset, so its ready
outputs no longer depend on a clk-domain register. The third is within the target and was left for the closure
runs.

The IR figure uses the plan's power estimate (31 mW a partition, 2 mW a macro, 224 mW in all at the typical
corner), with inputs toggling half the cycles, and 36 bump sites of 16 um on a 50 um grid. The pad size is an
assumption of this run. Not run here: the peak-load report at 1.25 times peak, the clock tree and routing.

=========================
Euclase-EFD integration
=========================

Euclase-EFD is handed to chip integration as one hardened block, ``efd_top``, which holds four copies of the
hardened partition ``efd_part``. The chip places two copies of ``efd_top``, one for each detector. Each copy
serves four ingress pipelines and has its own ports, clocks, resets, TAP, scan ports and supply bumps, and
nothing is shared between the two copies inside the block.

The ports, field layouts, registers and the behaviour of each reset are specified in "Euclase-EFD interface",
and the design in "Euclase-EFD specification". This manual describes release 1.1 with the interface repairs
that followed it, commit be9f8e5 (runs/interface_repairs.rst). Release 1.1 itself has its manual in commit
bfb2688, and release 1.0, whose outlines were larger, in commit 8f2c812.

Coordinates come from the routed DEFs of the release run of be9f8e5 (build/efd_top/final.def and
build/efd_part/final.def, runs/interface_repairs.rst). The repairs changed only the top's logic, so the
partition's layout and figures are those of release 1.1, and the top's outline, pins and power grid are
unchanged. Sign-off figures come from the whole sign-off runs of the repaired layouts and the project's own
figures from ``make checks`` on them. Every figure names the run that gave it.

Outline
=======

==========  ====================  ===================================================  ==========
Level       Die (um)              Core (um)                                            Die area
==========  ====================  ===================================================  ==========
efd_top     416.664 x 183.060     the whole die                                        76,275 um2
efd_part    157.68 x 78.84        153.36 x 74.52, 2.16 um inside the die on each side  12,431 um2
==========  ====================  ===================================================  ==========

The origin of each level is its lower left corner. The long edges face north and south. Rows are 0.27 um high
on a 0.054 um site. The partition's standard cells, tap cells and macros fill 52.1% of its core (whole sign-off
run of the partition).

Inside ``efd_top`` the partitions stand in a 2 x 2 array around a vertical spine, with the left column mirrored
about the y axis so that every partition's west edge faces the spine.

============  ===================  ===========  ===========
Instance      Origin (um)          Orientation  Position
============  ===================  ===========  ===========
``u_part0``   0.216, 97.200        MY           upper left
``u_part1``   258.768, 97.200      R0           upper right
``u_part2``   0.216, 6.480         MY           lower left
``u_part3``   258.768, 6.480       R0           lower right
============  ===================  ===========  ===========

Each column stands 0.216 um in from its side edge. The spine runs from x = 157.896 to 258.768 um (100.872 um).
The plain channel between the rows runs from y = 85.320 to 97.200 um (11.88 um), with rows only where it
crosses the spine. Port strips lie along the south edge (y = 0 to 6.480 um) and the north edge (y = 176.040 to
183.060 um). The eight flow-state macros (``fakeregfile_128x64``, 8.36 x 33.6 um) stand in two rows of four at
the spine's south end, from x = 174.744 to 241.910 um, with their lower edges at y = 19.440 and 54.000 um.

Layers and keep-outs
--------------------

========  ==========================  ========================================  =================
Level     Signal routing              Power grid                                Pins
========  ==========================  ========================================  =================
efd_top   M2 to M7 (M1 within cells)  M1 and M2 rails, M3 and M6 in the spine,  M5 and M7
                                      port strips and channel, M5 over the
                                      flow-state macros, M7, M8 and M9 over
                                      the whole die
efd_part  M2 to M6 (M1 within cells)  M1 and M2 rails, M5 and M6 straps         M4, M5, supply M6
========  ==========================  ========================================  =================

The top's routed DEF carries signal wire on every layer from M2 to M7 and none on M8 or M9. M8 straps run the
full width of the die and M9 straps the full height, and the first of each touches the south and the west
edge. The block therefore takes every layer from M1 to M9 over its whole outline, and the chip can route
nothing across it. Metal of a neighbouring block must keep the layer's spacing from the outline.

Inside the block the partition abstract obstructs M1 to M6 over the whole partition outline. Over a partition
the top routes only on M7 (the enqueue buses) and carries power on M7 to M9. The top's M3 and M6 straps keep
0.5 um off the partition edges, and its rows keep 0.54 um off them. The routed DEFs hold no routing blockages.
Their only blockages are soft placement strips, 2 um wide, in front of the pin edge of every register-file
macro (eight at the top, six in each partition), which keep room for the hold buffers and pin escapes.

Pins
====

Every signal pin of ``efd_top`` lies on the north or the south edge. The east and west edges carry none. An
M5 pin is 0.024 x 0.084 um and an M7 pin 0.032 x 0.070 um, each on a track of its layer and touching the die
edge. Over each partition column the enqueue pins of the nearer partition are on M5, straight above or below
that partition's own pins, and those of the farther partition are on M7, each on the free M7 track next to the
x position of its partition pin.

======  ====================  ==========  ===================================================================  =====
Edge    x (um)                Layer       Ports                                                                Pins
======  ====================  ==========  ===================================================================  =====
North   7.068 to 151.452      M5          ``enq_in_valid[0]``, ``enq_in_data[511:0]`` (``u_part0``)            513
North   6.992 to 151.376      M7          ``enq_in_valid[2]``, ``enq_in_data[1535:1024]`` (``u_part2``)        513
North   162.684 to 179.856    M5, M7      ``s_axi_*`` and ``axi_clk``                                          108
North   178.236 to 253.116    M5, M7      ``desc_valid``, ``desc_ready`` and ``desc_data`` by lane, 0 to 3     520
North   215.632, 215.676      M7, M5      ``rst_n``, ``clk``, between lanes 1 and 2                            2
North   249.936 to 253.980    M5, M7      ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``                       5
North   265.212 to 409.596    M5          ``enq_in_valid[1]``, ``enq_in_data[1023:512]`` (``u_part1``)         513
North   265.168 to 409.552    M7          ``enq_in_valid[3]``, ``enq_in_data[2047:1536]`` (``u_part3``)        513
South   7.068 to 151.452      M5          ``enq_out_valid[2]``, ``enq_out_data[1535:1024]`` (``u_part2``)      513
South   6.992 to 151.376      M7          ``enq_out_valid[0]``, ``enq_out_data[511:0]`` (``u_part0``)          513
South   163.404 to 172.044    M5          ``scan_in`` and ``scan_out`` of chains 0 to 3 and 8 to 11            16
South   172.620 to 199.692    M5          steering lanes 0 and 2                                               48
South   200.268 to 215.820    M5          ``deq_valid``, ``deq_ready``, ``deq_flow``                           28
South   216.396               M5          ``scan_en``                                                          1
South   216.972 to 244.044    M5          steering lanes 1 and 3                                               48
South   244.620 to 253.260    M5          ``scan_in`` and ``scan_out`` of chains 4 to 7 and 12 to 15           16
South   265.212 to 409.596    M5          ``enq_out_valid[3]``, ``enq_out_data[2047:1536]`` (``u_part3``)      513
South   265.168 to 409.552    M7          ``enq_out_valid[1]``, ``enq_out_data[1023:512]`` (``u_part1``)       513
======  ====================  ==========  ===================================================================  =====

The spine's north pins alternate between M5 and M7 in the order of the table, so neighbouring groups
interleave where their ranges overlap. The block has 4,896 signal pins.

Partition pins
--------------

The partition's pins are placed by flow/efd_part/pins.tcl and keep 4 um from the corners. In the top, the
west edge of ``u_part0`` and ``u_part2`` faces east because of their mirroring.

=====  =====  ====================  ==================================================================  ====
Edge   Layer  Range (um)            Ports, in order                                                     Pins
=====  =====  ====================  ==================================================================  ====
West   M4     y = 70.284 to 8.604   north to south: updates of lanes 0 to 3, ``upd_epoch``,             258
                                    ``clk``, ``rst_n``, results of lanes 0 to 3, thresholds,
                                    drop counter, status and BIST, ``test_mode``, scan
North  M5     x = 6.444 to 150.828  ``enq_in_data[255:0]``, ``enq_in_valid``, ``enq_in_data[511:256]``  513
South  M5     x = 6.444 to 150.828  ``enq_out`` bit b on the same track as ``enq_in`` bit b             513
=====  =====  ====================  ==================================================================  ====

An M4 pin is 0.084 x 0.024 um. The partition's supply pins are 14 VDD and 14 VSS stripes on M6, 0.288 um wide,
across the core from x = 2.16 to 155.52 um on a 5.4 um pitch.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Timing is signed off at SS (0.63 V, 100 C), and power and IR drop
are analysed at the typical corner (0.70 V). The grid of ``efd_top`` is built by flow/efd_top/pdn.tcl with the
strap settings of flow/efd_top/config.mk.

=========  =========  ===========  =============  ==========  =================================  ================
Layer      Direction  Width (um)   Spacing (um)   Pitch (um)  Position of the first strap (um)   Extent
=========  =========  ===========  =============  ==========  =================================  ================
M1, M2     across     0.018        rails          0.54        on the rows                        rows
M3         up         0.09         0.072          2.7         VSS 0.300, VDD 0.462               spine, strips,
                                                                                                 channel
M5         up         0.12         0.072          2.7         on the flow-state macros           macros
M6         across     0.288        0.096          2.7         VSS 0.513, VDD 0.897               spine, strips,
                                                                                                 channel
M7         up         0.544        0.192          5.4         VSS 2.764, VDD 3.500               whole die
M8         across     2.0          1.0            6.0         VSS 1.000, VDD 4.000               whole die
M9         up         2.0          1.0            6.0         VSS 1.000, VDD 4.000               whole die
=========  =========  ===========  =============  ==========  =================================  ================

M7 joins the partitions' M6 supply pins. Over each partition one pair straddles the partition's centre line,
where the partition's current enters. Its straps stand 0.044 and 0.692 um from that line, with VDD the nearer in
the left column and VSS in the right ("Euclase-EFD specification", section "Floorplan"). In the routed DEF the
``VDD`` and ``VSS`` pin shapes lie where the straps meet the die edge. The grid is designed to be fed from above
through bumps on the M9 straps.

Bumps and feed areas
--------------------

The grid assumes bumps on a 50 um pitch in eight columns and four rows centred on the die, 16 for VDD and 16
for VSS, alternating as on a chessboard. Site (i, j), with i = 0 to 7 and j = 0 to 3, lies at
x = 33.332 + 50i um and y = 16.530 + 50j um and carries VDD when i + j is even. Eight columns rather than the
nine that fit put a column within 5 um of each partition's centre line.

Each bump is modelled as a feed area over a whole 16 um pad. Sign-off feeds each net at the points listed in
signoff/efd_top_bumps.toml, 176 for VDD and 168 for VSS, every 4 um along each M9 strap of that net under a pad.
The file is generated by flow/efd_top/ir_drop.tcl from the placed top. The pad size is an assumption of the
analysis (runs/top_place.rst). The IR figures below hold for bumps at these sites over each copy, and a different
bump map needs the analysis to be run again.

Power and IR drop
-----------------

=========================================  ===========================  ========================================================
Load                                       Power                        Run
=========================================  ===========================  ========================================================
``efd_part``, the bench's workload         29.2 mW                      whole sign-off run of the partition
``efd_top`` with its partitions, the       165.7 mW, of which 134.0 mW  whole sign-off run of the repaired top
bench's workload                           in partitions and macros
``efd_part``, peak workload                43.5 mW                      ``make checks`` (ir-report)
``efd_top`` with its partitions, peak      204.3 mW                     same
workload
``efd_top`` at 1.25 times peak             255.4 mW, 365 mA at 0.70 V   1.25 times the row above
=========================================  ===========================  ========================================================

The bench's workload is the +test=workload run of the testbench (3,840 ns at the typical corner, mode func).
The peak figures use the specification's activity estimate, with data inputs toggling half the cycles. The chip
carries two copies, so its load is twice each figure. The top's peak counts four partitions at 43.5 mW, eight
flow-state macros at 2 mW and 14.3 mW of its own cells.

=========================================  ==============================  =======  =========================================
Drop                                       Value                           Limit    Run
=========================================  ==============================  =======  =========================================
``efd_part``, the bench's workload         0.197% VDD, 0.190% VSS          0.4%     whole sign-off run of the partition
``efd_top``, the bench's workload          1.03% VDD, 1.02% VSS            2.0%     whole sign-off run of the repaired top
``efd_part``, 1.25 times peak              0.321% VDD, 0.371% VSS          0.5%     ``make checks`` (ir-report)
``efd_top``, 1.25 times peak               1.080% VDD, 1.018% VSS          2.5%     same
Both levels, 1.25 times peak               1.401% VDD, 1.389% VSS          3.0%     same
=========================================  ==============================  =======  =========================================

The limits at 1.25 times peak are each level's share of the drop at peak (0.4% and 2.0%) times 1.25. The drop
is measured from the bump feed areas, so the chip's own drop from its supply to the bumps adds to these
figures.

Clocks
======

===========  ==============  ==========================================================================
Clock        Frequency       What the chip must provide
===========  ==============  ==========================================================================
``clk``      1.2 GHz         Core clock, 833 ps, on the ``clk`` pin
``axi_clk``  600 MHz         ``clk`` divided by two outside the block, with every rising edge of
                             ``axi_clk`` on a rising edge of ``clk`` at the two pins. In ``shift`` it
                             must be the same 100 MHz clock as ``clk``.
``tck``      50 MHz          Test clock, asynchronous to both, 20 ns
===========  ==============  ==========================================================================

The constraints declare ``axi_clk`` as a clock generated from the ``clk`` pin, so every path between the two
domains is timed as synchronous with the pins' edges coincident. Skew between the two pins was not allowed
for in sign-off, and the crossing paths' own slack is not reported apart from the rest. The AXI4-Lite master
must run on ``axi_clk``. Skew up to the top's worst hold slack over all paths cannot make a path between the
domains fail, and larger skew was not analysed. That slack is 9.7 ps, with setup at +23.7 ps (whole sign-off
run of the repaired top).

Insertion delay
---------------

The insertion delays below are measured from each level's clock pins, with the driving cell that the constraints
set on them, and come from build/efd_top/clock_report.txt and build/efd_part/clock_report.txt. The make targets
``efd_top-clock-report`` and ``efd_part-clock-report`` write them, and ``make signoff`` runs both at its end. The
figures are from the repaired layouts of be9f8e5 (runs/interface_repairs.rst).
Each corner gives the minimum, mean and maximum over the registers, and the spread (maximum less minimum) is
listed for the slow, typical and fast corners in turn.

===================================  ===================  ===================  ===================  ================
Sinks                                Slow (ps)            Typical (ps)         Fast (ps)            Spread (ps)
===================================  ===================  ===================  ===================  ================
``efd_top``, ``clk`` registers       325.0, 353.1, 390.3  241.5, 262.2, 289.4  192.8, 211.0, 232.4  65.3, 47.9, 39.6
``efd_top``, ``axi_clk`` registers   370.6, 371.8, 373.1  271.9, 273.5, 274.9  213.8, 215.7, 217.3  2.5, 3.0, 3.5
``efd_top``, ``tck`` registers       143.8, 146.0, 150.8  110.2, 111.6, 115.3  91.2, 92.8, 95.9     7.0, 5.1, 4.8
``efd_part``, registers              152.3, 184.2, 205.7  113.7, 140.2, 155.1  91.8, 116.4, 127.1   53.4, 41.4, 35.3
``efd_part``, macro clock pins       190.1 to 202.9       145.0 to 153.4       119.5 to 126.2
===================================  ===================  ===================  ===================  ================

The top's tree reaches each partition's ``clk`` pin about one partition insertion delay earlier than its own
registers, so that the partitions' registers are clocked close to the top's. The clock report gives these
arrivals at the partitions' ``clk`` pins.

==========================  ==========  =============  ==========
Pin                         Slow (ps)   Typical (ps)   Fast (ps)
==========================  ==========  =============  ==========
``u_part0/clk``             185.9       140.4          113.9
``u_part1/clk``             186.7       140.1          113.5
``u_part2/clk``             177.8       133.9          108.3
``u_part3/clk``             177.9       134.7          109.8
==========================  ==========  =============  ==========

With the partition's own mean insertion delay added, the mean arrival at a partition's registers lies between
8.9 ps (``u_part2``, slow corner) and 19.3 ps (``u_part0``, fast corner) after the top's mean. Every partition's
registers are therefore clocked later than the top's. Flat timing covers the paths across the boundary (see
"Partition budgets").

On paths from ``clk`` to ``axi_clk`` registers the capturing registers are clocked 21.4 ps later than the
launching ones at the slow corner, 13.4 ps later at the typical corner and 6.6 ps later at the fast corner. From
``axi_clk`` to ``clk`` they are clocked 18.7 ps earlier at the slow corner, 11.8 ps earlier at the typical corner
and 5.3 ps earlier at the fast corner. Both lie within the 30 ps that the specification sets.

Budgets and the mean clock arrival
----------------------------------

A port budget is the delay outside the block, counted from the mean clock arrival at the block's registers.
The constraints take that reference from the sign-off command's helper (``at_mean_arrival``). Before the
clock tree it is the ideal clock. Once the tree is built it refers every input and output delay to the mean
arrival at the registers of that clock, at each corner. At the top the mean arrival of ``clk`` is 353.1 ps
after the pin edge at the slow corner, 262.2 ps at the typical corner and 211.0 ps at the fast corner (clock
report above). Sign-off's timer reads 351.6 ps at the slow corner on the same layout (whole sign-off run of the
repaired top).

An input with a budget of 330 ps must therefore be valid no later than 330 ps after the mean arrival, 683.1 ps
after the ``clk`` edge at the pin at the slow corner. Every minimum budget is 0, so an input must not change
before the mean arrival, and an output is guaranteed not to change before it. The budgets hold as given when
the chip's tree clocks the chip's own registers at the block's mean arrival, that is, when it reaches the
block's ``clk`` pin earlier than its own registers by the block's mean insertion delay. Any other offset moves
every budget of that clock by the same amount. ``axi_clk`` counts from the mean of its registers and ``tck``
from the mean of the TAP's.

Port budgets
============

Every input is driven in the constraints by a ``BUFx4_ASAP7_75t_R`` (pin Y), clock pins included, and every
output drives 10 fF. The chip's drivers must be at least that strong, and an output's load (wire and pins) must
stay within 10 fF, or the budgets no longer hold. Setup uncertainty is 25 ps and hold uncertainty 8 ps on
every clock, with 5% derates on cells and nets and 10% on the register-file macro. Budgets are in ps after the
mean clock arrival of the clock named. Minimum budgets are 0 everywhere.

===========================================  ========  ==========================  ===========================
Ports                                        Clock     func, mbist, capture        shift
===========================================  ========  ==========================  ===========================
``desc_valid``, ``desc_data``                clk       in 330                      not timed
``desc_ready``                               clk       out 375                     not timed
``steer_*``                                  clk       out 375                     not timed
``deq_valid``, ``deq_flow``                  clk       in 420                      not timed
``deq_ready``                                clk       out 375                     not timed
``enq_in_valid``, ``enq_in_data``            clk       in 330                      not timed
``enq_out_valid``, ``enq_out_data``          clk       out 375                     not timed
``s_axi_*`` inputs                           axi_clk   in 670                      not timed
``s_axi_*`` outputs                          axi_clk   out 670                     not timed
``tms``, ``tdi``                             tck       in 5,000                    in 5,000
``tdo``                                      tck       out 5,000                   out 5,000
``scan_in``                                  clk       not timed                   in 4,000
``scan_out``                                 clk       not timed                   out 4,000
``scan_en``                                  clk       held at 0                   held at 1, in 4,000
``rst_n``, ``s_axi_aresetn``                 none      833 to the synchronizers    5,000, between patterns
                                                       (func, mbist), 5,000
                                                       (capture)
``trst_n``                                   none      5,000                       5,000
===========================================  ========  ==========================  ===========================

The clock periods follow the mode. In ``func``, ``mbist`` and ``capture`` ``clk`` has 833 ps and ``axi_clk``
twice that (1,666 ps in the constraints). In ``shift`` both have 10 ns. ``tck`` has 20 ns in every mode.
``mbist`` is ``func`` with the BIST run bit held set, and ``capture`` is ``func`` with test mode set. In
``shift`` nothing captures the functional ports, so they are not timed.

The resets are asynchronous. The figures given for them are the bound on the path from the pin to the first
synchronizer stage (``set_max_delay -ignore_clock_latency``), not a budget outside the block. In ``shift`` and
``capture`` the synchronizers are bypassed, so the tester must change ``rst_n`` and ``s_axi_aresetn`` only
between patterns. ``trst_n`` clears the TAP directly, and any release is safe while ``tms`` holds the TAP in
Test-Logic-Reset.

Partition budgets
-----------------

The partition's budgets are internal to ``efd_top`` and matter only where its views are used on their own. They
are set in sdc/efd_part.sdc and signoff/efd_part.toml, and count from the mean clock arrival at the partition's
registers, which the top's tree makes the same as its own. The partition's timing views are written without
the input driver.

============  ===============================================================  ====================  ===================
Group         Ports                                                            func, mbist, capture  shift
============  ===============================================================  ====================  ===================
From the top  ``upd_*``, ``rst_n``, ``cfg_*``, ``drop_clear``, ``mbist_run``,  in 400                in 400
              ``test_mode``, ``enq_in_*``
To the top    ``res_*``, ``drop_count``, ``init_done``, ``mbist_done``,        out 500               out 500
              ``mbist_fail``, ``enq_out_*``
Scan          ``scan_in``                                                      not timed             in 5,500
Scan          ``scan_out``                                                     not timed             out 4,500
Scan          ``scan_en``                                                      held at 0             held at 1, in 5,000
============  ===============================================================  ====================  ===================

The partition table of "Euclase-EFD interface", derived in "Euclase-EFD specification, Clock trees and
partition budgets", gives other values for several of these ports (``cfg_*`` 500, ``res_*`` 550, status 450,
``enq_in_*`` 450, ``enq_out_*`` 495 and ``scan_out`` 4,000). The partition was signed off with the values
above in its whole sign-off run, with +31.4 ps of setup and +2.5 ps of hold. Its mean clock
arrival there is 183.6 ps at the slow corner and 116.7 ps at the fast corner, and its port registers lie within
31.0 ps of it. The earliest of them are in the first enqueue stage, which is clocked early on purpose
(runs/part_cells.rst). Flat timing of both routed netlists with each copy's parasitics passes in every mode with
+16.4 ps of setup and +4.4 ps of hold, so the difference does not reach the top's ports (``make checks``,
flat-timing, repaired layouts).

Resets and start-up
===================

``rst_n`` resets the core, ``s_axi_aresetn`` the AXI channel logic and ``trst_n`` the TAP. All three are active
low and asserted asynchronously. The two functional resets are released through two-flop synchronizers, and
the flops behind them reset synchronously or not at all, so ``clk`` and ``axi_clk`` must run while a reset is
asserted. What each reset alone clears, which ports it holds low and when they return are specified in
"Euclase-EFD interface, Resets".

The chip starts each copy as follows:

1. Start ``clk`` and ``axi_clk``. ``tck`` may stay stopped.
2. Assert ``rst_n``, ``s_axi_aresetn`` and ``trst_n`` together. Hold ``scan_en`` at 0 and drive
   ``enq_in_valid`` to known values.
3. Keep the resets asserted for several ``clk`` cycles. The testbench holds them for six edges at start-up and
   ``rst_n`` alone for four to six edges in mid-traffic, and no shorter assertion was simulated.
4. Release the resets. Their order and timing are free.
5. Wait for ``desc_ready`` and ``deq_ready``. The zero sweep writes zeros over every bank and flow-state macro
   in 128 cycles, and both ready outputs rise within 200 ``clk`` cycles of the release of ``rst_n``.
   ``STATUS[0]`` shows the end of the sweep. The AXI ready outputs rise within four ``axi_clk`` cycles of the
   later release of ``rst_n`` and ``s_axi_aresetn``.
6. Write the thresholds and the epoch length if their reset values do not suit.

``trst_n`` must be asserted at power-up, or ``tck`` run for five cycles with ``tms`` high. Until then the TAP
state is unknown, and test mode could open every clock gate and bypass the reset synchronizers. Holding
``trst_n`` low in mission mode keeps the TAP in Test-Logic-Reset with test mode and the BIST run bit clear.
The enqueue bus has no reset, and ``enq_out_valid`` becomes known two ``clk`` edges after ``enq_in_valid`` is.
The four-state check shows no control output unknown after this sequence, on the RTL, the synthesized top
and the routed netlists of both levels (``make checks``, xcheck, xcheck-netlist and xcheck-final, release
1.1).

The zero sweep also runs when a BIST run ends or is aborted by a TAP reset, and a flow clear sweeps the
flow-state table alone after a wait of 32 cycles. No port accepts a transfer during a sweep.

Traffic manager
===============

The block relies on the traffic manager of its detector for the following. Each duty is specified where the
table points.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Duty
     - "Euclase-EFD interface", section
   * - Hold each presented descriptor and notice unchanged until it is accepted.
     - Descriptors and decisions
   * - Take every decision in the cycle of ``steer_valid``, since the steering port has no ready.
     - Descriptors and decisions
   * - Take every enqueue word two edges after it entered, since the bus has no ready.
     - Enqueue bus
   * - Send one notice for each packet that leaves the priority queue, carrying the flow index that
       ``steer_flow`` gave it, and none for the bulk queue.
     - Dequeue notices
   * - Send every bulk packet within one epoch of its decision, at the shortest ``EPOCH_LENGTH`` in force
       since the decision.
     - Core reset
   * - Before BIST, present no descriptor or notice for 16 cycles, drain the priority queue, and drain the
       bulk queue or accept the overtaking.
     - BIST
   * - When asserting ``rst_n``, flush the priority queue and discard notices not yet accepted, and flush
       the bulk queue too or accept that a flow can overtake its own bulk packets.
     - Core reset
   * - Before a flow clear, stop descriptors at least 15 cycles before the write, drain the priority queue,
       and drain the bulk queue or accept the overtaking.
     - Registers

Test access
===========

TAP
---

Each copy has an IEEE 1149.1 TAP with a 4-bit instruction register, which captures 4'b0001. It holds BYPASS,
IDCODE and private instructions for test mode, the BIST run bit and the BIST status, whose codes, lengths and
IDCODE value are given in "Euclase-EFD interface, TAP". Both copies return the same IDCODE, so a chain of the two
tells them apart only by position. The block has no boundary-scan register. ``tdo`` changes on the falling edge
of ``tck``, has no enable output, and its value outside Shift-IR and Shift-DR is free, so a chip that shares a
``tdo`` line must gate it from its own view of the TAP state.

Scan
----

A scan chain of ``efd_top`` runs from ``scan_in[i]`` through a top segment and a lockup latch into chain i mod 4
of partition i div 4, and leaves that partition through a second lockup latch to ``scan_out[i]``. The figures
are from the routed netlists (``make checks``, scan-part and scan-top, repaired layouts).

==========  ======  ==================================================  ===============  =========================
Level       Chains  Length (flops)                                      Lockup latches   Inversion
==========  ======  ==================================================  ===============  =========================
efd_part    4       1,351, 1,350, 1,350, 1,350 (0.074% apart)           4                chain 0 inverts
efd_top     16      1,764, or 1,765 in chains 0, 4, 8 and 12, a top     101 at the top   chains 0, 4, 8 and 12
                    segment of 414 and one partition chain (0.057%                       invert
                    apart)
==========  ======  ==================================================  ===============  =========================

Every scan flop passes its scan input to its output inverted, so a chain with an odd number of flops inverts, and
an inverting chain delivers at ``scan_out`` the complement of the bit loaded at ``scan_in``. Some registers also
store the complement of the value that the RTL gives them (runs/register_polarity.rst). They are the south
enqueue stage of each partition (``u_enq_south``, which keeps its register names) and the registers whose names
end in ``_n`` at both levels, such as ``s3_value_n`` in the banks and ``steer_valid_n`` at the top. Shifted data
is therefore inverted, against the RTL's values, between such a register and a neighbour on the chain that stores
the true value. A pattern made from the routed netlist takes the flops as they are, but one written or read in
terms of the RTL's registers must complement the bits of these flops.

A load of the longest chain, 1,757 bits, takes 17.57 us at the 100 MHz shift clock. For scan:

1. With ``trst_n`` high, load ``TEST_MODE`` with 1 through the TAP. Test mode reaches ``clk`` through a
   two-flop synchronizer, so ``clk`` must run for two edges before the first pattern.
2. Drive ``axi_clk`` from the same 100 MHz source as ``clk`` while shifting.
3. Set ``scan_en`` to 1 and shift, with ``scan_in`` and ``scan_out`` inside their 4 ns budgets.
4. Capture with ``scan_en`` at 0, ``clk`` at 833 ps and ``axi_clk`` divided by two.

The second flops of the test-mode and BIST-run synchronizers are scan flops on the chains. In capture the
core's test mode is therefore the value that the pattern loaded there, and a pattern must load test mode set,
as the ``capture`` constraints assume. The shift simulation drives ``scan_in`` after each falling edge and
samples ``scan_out`` 1 ns after the falling edge, with ``axi_clk`` tied to ``clk``, ``trst_n`` low and
``scan_en`` high. In functional use ``scan_en`` must be tied to 0, and ``scan_in`` may be tied to any value.

Memory BIST
-----------

A March C- engine in each partition tests its six macros in parallel, and one at the top tests the eight
flow-state macros. All five are started and read through the TAP:

1. Make sure that the traffic manager has presented no descriptor or notice for 16 cycles and has drained its
   priority queue. It must also have drained its bulk queue, or accept that a flow's next packets can overtake
   its own bulk packets.
2. Load ``MBIST_RUN`` with 1. Once the run bit reaches ``clk``, ``deq_ready`` falls and ``desc_ready``
   follows a cycle later.
3. Read ``MBIST_STATUS`` until the five done bits are set. The status is static once they are, and holds the
   32 fail bits and the cycle count.
4. Load ``MBIST_RUN`` with 0. The tables were swept as soon as the engines stopped, and the ready outputs
   return once the run bit is clear and the sweep has ended.

A complete run shows a count of 770 ``clk`` cycles, or 771 when a core reset restarted the run, against the
specification's 20,000. At 1.2 GHz that is 0.64 us, about 32 ``tck`` cycles. The testbench reads the status
every 400 ``clk`` cycles. A TAP reset aborts a run and is followed by the sweep. The registers, counters and
epoch are kept through BIST. All 32 macros pass on the routed netlists of both levels (``make checks``,
bist-netlist, repaired layouts).

Hand-off views
==============

``make handoff`` writes the views of each level to build/handoff/efd_part and build/handoff/efd_top, with a
SHA-256 checksum list over every file. Each level gets:

- GDS of the routed layout, the top's with the partition merged in
- LEF abstract
- Liberty timing views at the slow, typical and fast corners, written without the constraints' input drivers
- routed netlist
- SPEF for each extraction corner
- routed database, in the place-and-route tool's own database format (plain OpenROAD does not read it)
- SDC for each mode (func, mbist, shift, capture) and each corner, with the budgets resolved to numbers and
  reference pins, so that no helper of the sign-off command is needed to read them. The mean clock arrival
  that a budget counts from is taken at a different register at each corner, so each corner has its own file.
  Each file was read back in the timer on the routed netlist and its SPEF, and gave the same worst setup and
  hold slack as the project's constraints
- reports of the pin check, in which the ports of each LEF and Liberty view equal the netlist's ports
- logs of the scan shift simulation through every chain, and of the BIST run through the TAP, on the routed
  netlists
- the IR report at 1.25 times peak

Estimates and items not checked
===============================

These figures rest on estimates:

- The register-file macro has a typical-only timing view. Every path through one of the 32 macros is an
  estimate, timed with 10% derates in place of 5% at every corner.
- Each macro counts as the specification's 2 mW. Sign-off reads the kit's macro view without its own internal
  power (scripts/macro_power_view.py), so every power and IR figure that includes macros is an estimate.
- Power at the bench's workload takes its activity from a run without cell delays, so glitch power is left
  out.
- The project's IR figures at 1.25 times peak use the specification's activity estimate, spread each
  partition's current over its cells and take the extraction rules' resistances for M8 and M9 rather than
  sign-off's. They read above sign-off's drop at the bench's workload at both levels, but do not stand in
  for it.
- The bump sites and the 16 um pad are the analysis's assumptions, not the chip's bump map.

These items were not checked:

- The sign-off command runs the DRC deck on a sample of windows, and markers in the rules that stock blocks
  also break are not judged. In the whole sign-off runs of the repaired layouts the partition's deck covered 36
  of its 128 windows and left 35,591 such markers, and the top's covered 160 of the die's 798 windows, the
  command's default, and left 351,860 such markers.
- The register-file macro has no layout in the kit. The GDS holds it as an empty cell, and DRC and LVS took it
  as its LEF pins.
- The kit has no antenna rules, so antennas were not checked.
- Skew between the ``clk`` and ``axi_clk`` pins has no budget of its own (see Clocks).
- No capture patterns were generated or simulated. Scan was checked by shifting through every chain.

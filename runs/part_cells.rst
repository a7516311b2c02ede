Cells added to the partition
============================

Synthesis gives the partition 25,222 cells beside its six macros, and the routed partition of release 1.0 had
31,493 placed cells. Layout added 4,576 buffers, 935 inverters and 384 tie cells (where synthesis had five) and
took out some synthesized logic. This record breaks the growth of 6,271 cells down, names what was a mistake and
gives the layout that followed, as the record of the cells added at the top does for the top.

Breakdown
---------

Each cell of the routed database was tagged with the first saved database of the flow that holds it, and each
added buffer or inverter was traced through the other added ones back to its source and forward to its sinks,
which name the nets it serves. The databases and logs are those of release 1.0's partition build. Synthesized
cells that a stage took out are counted against that stage, so each row adds up to the stage's net growth.

==============================  =====  =====  =====  ======  ======  =====  =====  ======  =======  =======  =====
Stage                           Ties   Port   Clock  Design  Setup   Hold   Inv.   Logic   Latches  Removed  Net
                                       bufs.  tree   repair  repair
==============================  =====  =====  =====  ======  ======  =====  =====  ======  =======  =======  =====
Floorplan, tie repair           384                                                                 -5       379
Port buffering                         1,271                                                                 1,271
Timing-driven placement                              539                    805                     -148     1,196
Scan stitching                         8                                                   4                 12
Placement repair                                     1                                                       1
Clock tree                                    408                                                            408
Setup repair after the tree                                  73             435    898              -811     595
Hold repair after the tree                                           1,932                                   1,932
Repair after global route                                    13             46     239              -152     146
Hold repair after global route                                       331                                     331
ECO on extracted wires                                                                                       0
Total                           384    1,279  408    540     86      2,263  1,286  1,137   4        -1,116   6,271
==============================  =====  =====  =====  ======  ======  =====  =====  ======  =======  =======  =====

Design repair is the buffering of large fanouts inside timing-driven placement, with 539 buffers and 805
inverters: the tree of ``scan_en`` (320 cells for 5,398 scan enables), that of ``rst_n`` (15) and those of wide
nets in the bank logic. Logic is the cones that setup repair rebuilt, and the inverters column holds all
inverters that repairs added. The clock tree is 396 buffers and the 12 buffers of the macro clock pins. No cell
was a crosstalk buffer.

The hold buffers serve these nets:

================================  ===============  ============
Nets                              After the tree   After global
                                                   route
================================  ===============  ============
Enqueue inputs                    1,026
Update and configuration inputs   331              64
Bank and release logic            492              218
Scan chains and ``scan_en``       75               43
Macro pins and ``rst_n``          8                6
================================  ===============  ============

Causes
------

Hold padding. The flow repaired hold against a margin of 10 ps on top of the 8 ps hold uncertainty, after the
tree and again after global route, and the repair pads paths that already pass. After global route one
endpoint missed hold by 3.2 ps and 17 more lay under the margin, and the repair put in 331 buffers. The ECO then
found nothing to repair (``eco: before, slow setup 16.9 hold 24.5, fast setup 184.1 hold 9.8``), and sign-off
read +9.0 ps. This was a mistake. Most of the hold buffers after the tree were needed, though: with the margin
at -0.5 ps, the same stage of the 1.0 database still found 716 endpoints missing hold and put in 1,860 buffers
in place of 1,932.

The enqueue inputs take two hold buffers a bit. Their input budget is 0 ps at least from the mean clock
arrival, and their registers sit behind the enqueue clock gate, which clocks them later than the reference
register. On the 1.0 layout at the fast corner, ``enq_in_data[508]`` launches at 96.9 ps and its register needs
the data at 128.5 ps (clock at 112.5 ps, 8 ps of uncertainty, 8.1 ps of hold time), so the port buffer's
12.5 ps leave it short and two buffers bring it to +10.7 ps. This is the budget, not a fault of the flow.
Clocking these registers earlier might save about one buffer a bit, which was not tried.

Crosstalk buffering. The partition's flow never switched off the router's crosstalk cures, but they added
nothing here. The placement, clock tree and global route stages of the 1.0 database were run again with the
cures off, and each gave the same cells and repair counts as before. They are off now as at the top, so that
both levels are built alike.

Tie cells. The flow's tie repair gives every tied pin a tie cell of its own. All 384 tie the write masks of the
six macros high, 64 pins a macro, which stand within 9.1 um of one another on the macro's pin edge, in the
strip that is kept for hold buffers and pin escapes. One tie cell a macro serves as well: a tie has no timing
arc and no Liberty limit, and sign-off's electrical check limits no fanout. The repair after placement splits
any shared tie again, whether it holds 4 or 64 pins (tried on the placed database), so the shared nets are
kept as they are. This was a mistake worth 378 cells. The tie cells of the ``scan_out`` ports stay one a port,
since the scan stitching takes each over.

Port buffers. Port buffering puts a buffer on every input and output but ``clk``, the four tied ``scan_out``
and the two inputs that the flow holds by case analysis: ``scan_en``, which its design repair buffers, and
``test_mode``, which every sign-off mode holds constant. The stitching adds one to each ``scan_in`` and
``scan_out``. Sign-off asks for a buffer at each port that switches, and no port buffer stands in series with
another. On 37 inputs of 1.0 (31 after the fix) the hold repair put its buffers between the port and the port
buffer, which is then part of the hold delay. None is spare.

ECO cells. The ECO stage did not set the flow's list of cells not to be used, so once it had hold to repair it
sized buffers into the kit's delay cells (``HB1xp67``, ``HB2xp67``) that the list bars. The first two rebuilds
had 779 and 832 of them. The stage now sets the list as the flow's own stages do.

Fix
---

- Hold is repaired before routing only where it misses (``HOLD_SLACK_MARGIN = -0.5``), and the ECO on extracted
  wires repairs hold to a 3 ps margin (``ECO_HOLD_MARGIN``) whenever the worst hold slack is under it.
- The router's settings (``ROUTER_SETTINGS_TCL``) are sourced before global placement and global route, through
  flow/efd_part/router.tcl.
- After the macros are placed, each macro keeps one tie cell for its tied pins (flow/efd_part/macro_ties.tcl),
  and those nets are left out of repair.
- The ECO sets the list of cells not to be used.

The partition was rebuilt with ``make efd_part-final NUM_CORES=8``. The ECO found one endpoint under zero and
repaired hold to the margin, then routed the changed nets without a marker::

    eco: before, slow setup 12.9 hold 16.0, fast setup 165.9 hold -0.8
    eco: after, slow setup 12.9 hold 23.2, fast setup 166.8 hold 7.9

The repair found three endpoints under 3 ps but went on to about 8 ps (363 buffers, 247 of them on enqueue
inputs), since a repair to a positive margin also pads ends that meet it. In a trial on the same routed
database, the clock's hold uncertainty was raised by the margin for the repair, which then aimed just under
zero: it took 3 buffers and left the flow's fast hold at +4.5 ps. That trial was not adopted, and sign-off was
not run on it.

==============================  =====  =====  =====  ======  ======  =====  =====  ======  =======  =======  =====
Stage, after the fix            Ties   Port   Clock  Design  Setup   Hold   Inv.   Logic   Latches  Removed  Net
                                       bufs.  tree   repair  repair
==============================  =====  =====  =====  ======  ======  =====  =====  ======  =======  =======  =====
Floorplan, tie repair           6                                                                   -5       1
Port buffering                         1,273                                                                 1,273
Timing-driven placement                              524                    843                     -145     1,222
Scan stitching                         8                                                   4                 12
Clock tree                                    245                                                            245
Setup repair after the tree                                  171            542    1,199            -1,052   860
Hold repair after the tree                                           1,588                                   1,588
Repair after global route                                                                                    0
ECO on extracted wires                                               363                                     363
Total                           6      1,281  245    524     171     1,951  1,385  1,199   4        -1,202   5,564
==============================  =====  =====  =====  ======  ======  =====  =====  ======  =======  =======  =====

The hold buffers after the tree now serve the enqueue inputs (1,026), the update and configuration inputs
(292), the bank and release logic (233) and the scan chains (34), and those of the ECO the enqueue inputs (247),
the update and configuration inputs (86), the scan chains (27) and the bank logic (3). The clock tree was not
changed, but with the new placement the tree builder gave most leaves 24 to 27 registers where 1.0's had 12 to
14, and built 233 buffers in place of 396. The flow's clock report (``make efd_part-clock-report``) gives the
registers a mean clock arrival of 167.2 ps at the slow corner and 103.5 ps at the fast one, against 165.3 and
104.0 ps in 1.0, so the top's balance to the partition's sinks moves by about 2 ps.

Sign-off
--------

The sign-off command's slack, electrical, placement, routing and size checks were run on the rebuilt layout
(``signoff run signoff/efd_part.toml -j 4 --only slack,electrical,placement,routing,size``, folder
build/signoff/pf.slack) and passed, as did a second run of the clocks, structure, LVS and equivalence checks
(build/signoff/pf.more)::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  electrical   25 of 25 items passed, 642 s
    PASS  slack        72 of 72 items passed, 644 s

    PASS  structure    7 of 7 items passed, 52 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  clocks       20 of 20 items passed, 1760 s

==============  ===============  ===============  ==============  ==============  ==============  ==============
Mode            Setup, SS        Setup, TT        Setup, FF       Hold, SS        Hold, TT        Hold, FF
==============  ===============  ===============  ==============  ==============  ==============  ==============
func            +19.7 ps         +145.9 ps        +178.9 ps       +22.8 ps        +14.3 ps        +7.7 ps
mbist           +19.7 ps         +145.9 ps        +178.9 ps       +22.8 ps        +14.3 ps        +7.7 ps
shift           +218.8 ps        +307.7 ps        +358.0 ps       +22.8 ps        +14.3 ps        +7.7 ps
capture         +19.7 ps         +145.9 ps        +178.9 ps       +22.8 ps        +14.3 ps        +7.7 ps
==============  ===============  ===============  ==============  ==============  ==============  ==============

The worst hold path at every corner is a scan path in bank 4 (``joined_slot[7]`` to ``entry_bytes[0][1]``,
pin SI), and the worst setup path runs from ``joined_valid[3]`` to ``s1_bytes[15]`` in bank 3.

=================================  ==================  ==================
Routed partition                   Release 1.0         After the fix
=================================  ==================  ==================
Placed cells                       31,493              30,786
Cell area                          4,420.2 um2         4,369.4 um2
Utilization                        53.13%              52.69%
Tie cells                          384                 6
Hold buffers, tree / route / ECO   1,932 / 331 / 0     1,588 / 0 / 363
Clock tree cells                   408                 245
Wire length                        217,936 um          213,641 um
Register clock, mean, slow / fast  165.3 / 104.0 ps    167.2 / 103.5 ps
Register clock spread, slow        12.3 ps             9.3 ps
Port registers from the mean       6.4 ps              6.0 ps
Flow's slow setup, fast hold       +16.9 ps, +9.6 ps   +12.9 ps, +7.9 ps
Sign-off setup, worst mode         +22.5 ps            +19.7 ps
Sign-off hold, worst mode          +9.0 ps             +7.7 ps
Router violations, routing rules   0, 0                0, 0
=================================  ==================  ==================

Growth over synthesis fell from 24.9% to 22.1%.

Not run
-------

The whole sign-off was not run, nor its power, IR, DRC, grid, gate simulation, crossings, constraint and
mutant checks on this layout. The project's own checks were not run either. Flat timing across the hierarchy
needs the top rebuilt on this partition's views, and neither the views nor the top were rebuilt. The
partition's hold at sign-off is 1.3 ps under that of 1.0. The recorded figures in runs/signoff.csv were not
renewed. The wire length now lies 1.97% under the recorded one and the cell area 1.15% under, so the record
check holds them only just.

Enqueue clock and the ECO's hold margin
---------------------------------------

The layout above still gave each enqueue data input two hold buffers after the tree, and the ECO padded 363
paths for three that missed its margin. Both were taken up in the next rebuild.

Cause
~~~~~

The clock gate of the first enqueue stage (``u_enq_north.u_gate.u_icg``) hangs on the tree buffer that also
drives the two main branches of the register tree, and the tree builder balanced its own branch (the gate and
three buffer levels) with them. Its 512 data registers were therefore clocked up to 6 ps after the mean, while
the enqueue inputs count their 0 ps minimum from the mean arrival. On the previous layout at the fast corner,
``enq_in_data[508]`` launches at 96.0 ps, with the reference register's clock, and reaches 109.4 ps behind its
port buffer, and its register needs it at 127.9 ps (clock at 113.5 ps, 8 ps of uncertainty, 6.5 ps of hold time), so every
bit needed about 20 ps of buffers.

The ECO repaired hold to a margin of 3 ps, and at any repair margin of zero or more the repair also pads ends
that already meet it. The ECO was run again in a scratch folder on the previous routed database, with the
clock's hold uncertainty raised by the 3 ps. At a repair margin of 0 it again put in 363 buffers and went on to +4.9 ps
against the raised uncertainty. At the flow's -0.5 ps it put in 2, and the flow's fast hold went from -0.8 to
+4.3 ps.

Fix
~~~

- Once the tree is built, the first enqueue stage's clock gate is moved one level up, onto the net that drives
  its old tree buffer (flow/efd_part/enqueue_clock.tcl, sourced in the tree's hook before the constraints are
  read again and timing is repaired). The gate is found by its cell type within ``u_enq_north``, and no
  position is used. The second stage stays where it was, since its outputs carry the 500 ps budget.
- The ECO raises each clock's hold uncertainty by ``ECO_HOLD_MARGIN`` for its repair alone, repairs at
  ``HOLD_SLACK_MARGIN``, and sets the uncertainty back before it writes 5_route.odb and 5_route.sdc. The value
  is read back from the session's own constraints. The rebuilt 5_route.sdc and 6_final.sdc hold the 8 ps of
  sdc/efd_part.sdc, and the timing views are written from sdc/efd_part.sdc itself.

The partition was rebuilt with ``make efd_part-final NUM_CORES=8``. The tree's hook logged
``enqueue_clock: u_enq_north.u_gate.u_icg moved from clknet_leaf_0_clk to clknet_0_clk``, and the hold repair
after the tree put in 1,114 buffers in place of 1,588. The repair after global route found one end at -0.8 ps
and put in 62. The ECO then had nothing to repair, so its new repair ran only in the scratch trial above::

    eco: before, slow setup 17.4 hold 22.5, fast setup 168.8 hold 6.0
    eco: nothing to repair

The enqueue registers are now the earliest of the partition, up to 20.7 ps before the mean at the slow
corner and 15.2 ps at the fast one. The net that the gate joined now also runs to the north edge, which slows
the whole tree slightly, so the mean clock arrival rose by 2 ps at the fast corner. The flow's timer, on the extracted wires of both layouts, gives these enqueue
paths:

==========================================  ==========  ==========
Enqueue path, flow's timer                  Before      After
==========================================  ==========  ==========
Inputs to the first stage, setup, SS        +183.9 ps   +160.9 ps
First stage to second, setup, SS            +447.3 ps   +482.8 ps
Second stage to outputs, setup, SS          +115.8 ps   +113.9 ps
Inputs to the first stage, hold, FF         +10.6 ps    +9.0 ps
First stage to second, hold, FF             +39.4 ps    +20.2 ps
==========================================  ==========  ==========

Sign-off
~~~~~~~~

``signoff run signoff/efd_part.toml -j 4 --only slack,electrical,clocks,placement,routing,size`` (folder
build/signoff/pf2.slack) passed::

    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  routing      6 of 6 items passed, 511 s
    PASS  electrical   25 of 25 items passed, 635 s
    PASS  slack        72 of 72 items passed, 636 s
    PASS  clocks       20 of 20 items passed, 2137 s

    port_skew/func/SS/clk 0.020709 ns (at most 0.04165), u_enq_north.out_data[84]$_DFF_P_/CLK at 0.1465,
    mean 0.1672; 0 of 1494 port registers over

The bar on port registers is 5% of the period (41.65 ps) at every corner, so the enqueue registers use half
of it.

==============  ===============  ===============  ==============  ==============  ==============  ==============
Mode            Setup, SS        Setup, TT        Setup, FF       Hold, SS        Hold, TT        Hold, FF
==============  ===============  ===============  ==============  ==============  ==============  ==============
func            +22.7 ps         +138.1 ps        +177.9 ps       +22.2 ps        +12.0 ps        +4.9 ps
mbist           +22.7 ps         +138.1 ps        +177.9 ps       +22.2 ps        +12.0 ps        +4.9 ps
shift           +260.1 ps        +334.6 ps        +379.0 ps       +22.2 ps        +12.0 ps        +4.9 ps
capture         +22.7 ps         +138.1 ps        +177.9 ps       +22.2 ps        +12.0 ps        +4.9 ps
==============  ===============  ===============  ==============  ==============  ==============  ==============

The worst hold path at the fast corner runs from ``upd_hash[2]`` to ``in_hash[2]``, and the enqueue inputs
follow at +5.4 ps. The worst setup path is the one in bank 3 named above.

=================================  ==================  ==================
Routed partition                   Before              After
=================================  ==================  ==================
Placed cells                       30,786              29,725
Cell area                          4,369.4 um2         4,283.9 um2
Utilization                        52.69%              51.95%
Hold buffers, tree / route / ECO   1,588 / 0 / 363     1,114 / 62 / 0
Enqueue data inputs, same          1,024 / 0 / 246     512 / 4 / 0
Enqueue bits with 1 / 2 / 3        0 / 266 / 246       508 / 4 / 0
Wire length                        213,641 um          212,239 um
Register clock, mean, slow / fast  167.2 / 103.5 ps    167.9 / 105.9 ps
Register clock spread, slow        9.3 ps              28.8 ps
Port registers from the mean       6.0 ps              20.7 ps
Flow's slow setup, fast hold       +12.9 ps, +7.9 ps   +17.4 ps, +5.9 ps
Sign-off setup, worst mode         +19.7 ps            +22.7 ps
Sign-off hold, worst mode          +7.7 ps             +4.9 ps
=================================  ==================  ==================

The enqueue rows count the hold buffers between each ``enq_in_data`` pin and its register. The register clock
rows are those of the flow's clock report (``make efd_part-clock-report``).

Not run
~~~~~~~

The whole sign-off was not run, nor its equivalence, LVS, structure, power, IR, DRC, grid, gate simulation,
crossings, constraint, record and mutant checks on this layout. The project's own checks were not run. The
ECO's new repair did not run in the project's flow, because the rebuilt layout met its margin before it. Flat
timing was not run, and neither the partition's views nor the top were rebuilt, although the partition's mean
clock arrival at the fast corner moved by 2 ps. Hold inside a block has read 4 to 6 ps worse in flat timing
than alone, which is about the block's whole hold slack now, so flat timing must be run on this layout. The
recorded figures in runs/signoff.csv were not renewed: the cell area now lies 3.1% and the wire length 2.6%
under the recorded ones, so the record check is expected to fail until they are.

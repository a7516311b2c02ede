Register polarity
=================

The kit's flip-flop (DFFHQN, and its scan twin SDFH) has only an inverted output. Synthesis keeps each register
at the polarity that the RTL gives it, because the equivalence proofs and sign-off's ``rtl`` check match each
register to the RTL's. A register that feeds only the next register or a port therefore cost one inverter for
each bit between its QN pin and the next D pin or the port. The enqueue bus paid two a bit, 1,024 in each
partition, and the top's delay lines towards the flow-state table paid one a bit at every edge.

scripts/register_polarity.py reads a synthesized netlist, finds each inverter whose input is a flop's QN and sorts
it by what its output drives, and by the register that drives it (the instance name without bit indices and the
mapper's suffix). A macro's or a hardened partition's input pin counts as a port, since the level cannot take the
inverter into either. An empty or cut-off netlist stops it with an error (``netlist ends inside a module``, ``no
module in the netlist``). On the unchanged RTL (commit e40f036, NUM_CORES=4) both synthesized netlists were
identical to the release's, and the script gave the first and third columns of the table below. Lines from its
report on the partition::

    flop to flop: 1252
    flop to port: 530
    flop to flop and logic: 615
    flop to logic: 1516
    flop to port and logic: 39

    register                                flop            port  flop and logic           logic  port and logic
    u_enq_north.out_data                     512               0               0               0               0
    u_enq_south.out_data                       0             512               0               0               0
    g_bank[*].u_bank.entry_lanes               0               0               0             360               0
    g_bank[*].u_bank.s3_value                  0               0             336               0               0
    g_bank[*].u_bank.s4_value                336               0               0               0               0

Change
------

A register that stores the complement loads the register before it straight from that register's QN pin, and
its own QN pin gives the true value. In each chain alternate stages now store the complement, under a name ending
in ``_n``, and a wire of the old name gives the true value to the logic that reads it. A complemented register
resets to the complement of its old value. The choice of which stages to complement was made by synthesizing
each arrangement and keeping the one with the fewest cells, unless it worsened synthesis's slack estimate.

=================  ==========================================================================================
Module             Registers that now store the complement
=================  ==========================================================================================
``efd_part``       The south enqueue row (``efd_enq_stage`` is unchanged, the partition passes it the
                   complement and inverts its output), ``placed_length_n``, ``last_epoch_n``
``efd_bank``       Stages 1, 3 and 5 of the read-to-write pipeline (``s1_*_n``, ``s3_*_n``, ``s5_value_n``),
                   valid bits excepted
``efd_release``    ``res_valid_n``, ``res_drop_n``, ``res_over_n``, which reset to ones
``efd_top``        ``in_epoch_n``, the update registers (``upd_valid_n``, ``upd_epoch_n``, ``hash_n``,
                   ``length_n``), the even edges of the flow-index, tag and epoch delay lines, the steering
                   outputs (``steer_valid_n``, ``steer_bulk_n``, ``steer_hash_n``, ``steer_tag_n``)
``efd_flow_pipe``  ``write3_data_n``
=================  ==========================================================================================

The delay lines are held in two arrays each: entry k of ``line_flow_n`` is edge 2k and entry k of
``line_flow`` is edge 2k + 1, and the same for ``line_tag`` and ``line_epoch``.

Results
-------

Synthesis ran through ``make efd_part-synth`` and ``make efd_top-synth`` at NUM_CORES=4. The top was
synthesized against release 1.0's routed partition views in both columns, so that only its own RTL differs.
Slack figures are synthesis's estimate with ideal clocks and wires.

==============================  ============  ============  ============  ============
Synthesized                     Partition     Partition     Top           Top
                                1.0           now           1.0           now
==============================  ============  ============  ============  ============
Cells                           25,228        23,223        36,086        34,075
Area (um2)                      5,152.4       5,062.4       31,536.1      31,457.6
Flops                           5,397         5,397         6,600 + 72    6,600 + 72
Inverters                       6,357         4,429         7,975         6,048
From QN to flop D pins only     1,252         0             2,082         235
From QN to ports only           530           2             621           5
From QN to flops and logic      615           1             653           594
From QN to logic only           1,516         2,045         1,588         2,213
From QN to ports and logic      39            39            95            95
Worst slack (ps)                -104.1        -70.7         -189.2        -114.9
Total negative slack (ps)       -6,574        -3,455        -83,183       -43,948
==============================  ============  ============  ============  ============

The 72 further flops at the top clear asynchronously (the TAP's and the reset synchronizers'). The area of the
top includes the four partitions at their 1.0 size. Logic that reads a complemented register now takes its QN
pin, and inverters that used to serve a register's next stage and its logic as well stay for the logic alone,
which is why the last class but one grew.

Arrangements measured and not kept:

- Complementing the bank's stages 2 and 4 instead of 1, 3 and 5 gave 23,300 cells, and other mixes up to 23,683.
- Complementing the flow-state pipeline's compute stage (``compute_pick``, ``compute_source``,
  ``compute_epoch``, together or one at a time) saved 135 to 760 more cells at the top, but the worst slack
  estimate fell to between -187 and -271 ps on the path into ``write1_data``, against -114.9 ps without it.
- Complementing the bank's queue entries (``entry_lanes``) or the partition's drop counter removed their
  inverters but added more cells in the logic around them (23,337 and 23,300 cells against 23,223). The notice
  buffer's flow indices did the same at the top (34,200 against 33,315, both with the compute stage
  complemented).

What stays: the descriptor's length and tag fields keep one inverter a bit (96), because their chains from the
input port to a partition pin or an output port hold an odd number of registers. The synchronizers (53 bits of
BIST status, and the first stage of each one-bit synchronizer and reset synchronizer) are unchanged, because their
stages are named in the constraints and the crossing configuration. The flow-state pipeline's first write keeps
its 512 inverters, because every arrangement of its three writes that removed them cost more in the forwarding
multiplexer that reads all three. The registered copies of the core reset keep theirs (4), because they load
from the reset synchronizer's bypass cell, which is kept as written, so a complement would only move the
inverter to their D pins. ``drop_clear`` (1) was not changed.

Proofs
------

===================  ===================  =================================  ==========
Job                  Golden               Candidate                          Verdict
===================  ===================  =================================  ==========
efd_part-equiv       partition RTL        placed partition, chains stitched  EQUIVALENT
efd_top-equiv        top RTL              synthesized top                    EQUIVALENT
partition from 1.0   1.0 partition RTL    synthesized partition              EQUIVALENT
top from 1.0         1.0 top RTL          synthesized top                    no answer
===================  ===================  =================================  ==========

The first two are ``make efd_part-equiv`` (with the partition placed at NUM_CORES=8, and ``scan_en`` held at 0)
and ``make efd_top-equiv`` (with the partitions as boxes). The other two ran from build/equiv_rtl with the
project's job files less the ``scan_en`` constant, and with release 1.0's RTL from commit e40f036 as the golden.
They are not part of the repository.

The third proof shows that the partition's ports behave exactly as in release 1.0. For the top the same
comparison, with the three resets named and registers that no reset sets left free, gave no answer within its
1,500 s budget (``no relation between the registers was found``, and no difference was traced). The top's port
behaviour therefore rests on the proof against its own RTL and on the bench.

The scan chains are stitched QN to SI by location, so the change leaves them as they were. ``make scan-part`` on
the placed partition passed with chain lengths 1,350, 1,349, 1,349 and 1,349 and inversions 0, 1, 1 and 1, the
same as release 1.0's routed partition. The shift check takes each chain's inversion from its flop count, so a
register's polarity never enters it.

Bench runs
----------

================  ===========================================================================
Run               Result
================  ===========================================================================
top front         design, coverage, bench 14 of 14, mutants 29 of 30 and 19 of 20, all passed
partition front   design, coverage, mutants 27 of 30 and 19 of 20, all passed
xcheck            XCHECK PASS on the RTL and on the synthesized top (``make xcheck-netlist``)
================  ===========================================================================

The top front is ``signoff run signoff/efd_top.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/signoff/pol.top.front`` and the partition front the same for signoff/efd_part.toml with ``--only
lock,design,coverage,mutants --out build/signoff/pol.part.front``. The lock check had nothing to compare.

The bench printed the same figures as release 1.0's run (4.0 updates and 1.7485 notices a cycle, drop rate
0.007703, latency 14, 770 BIST cycles). Release 1.0 had 28 of 30 and 19 of 20 at the partition and 29 of 30 and
19 of 20 at the top. The survivors now:

- Top 15 and 106 are release 1.0's 15 and 105 (the epoch counter's bit 30, and the notice buffer's fold
  compare).
- Partition 29 and 108 are release 1.0's 27 and 107.
- Partition 15 is new. It holds ``res_drop`` of lane 2 at 0. The top connects the partitions' ``res_drop``
  outputs to nothing, so no run of the top's bench can see it.
- Partition 16 is new. It clears the scrub flag of an issued entry as it enters stage 1, so a forced scrub
  passes the pipeline as an update with no packets and no bytes. By reading of the RTL it writes back the value
  that the scrub would have left (the bucket unchanged, or cleared when its tag is stale), at a cost of one
  write, but this was not proved.

Release 1.0's partition survivor 29 (a macro's read enable held high) was not drawn this time. The new
survivors call for tests of their own.

Not run
-------

The partition's layout past placement, the top's layout, timing sign-off at either level, gate-level simulation,
``make scan-top``, ``bist-netlist`` and the IR and flat-timing checks were not run on the changed RTL. The top was
not synthesized against views of the changed partition.

Interface repairs after release 1.1
===================================

Five faults of release 1.1 (d263ae9) broke "Euclase-EFD interface" or the integration manual, and the top's
ECO added its hold margin only when hold already failed. The repairs change the top's RTL alone, so the
partition's inputs are unchanged and its layout is the release's. The top was laid out again from synthesis in
one run. No ECO or metal change was made on the release database, so no such script or patch exists.

TAP reset
---------

Five TCK cycles with TMS high left test mode and the BIST run bit set, and a sixth cleared them. The TAP cleared
both bits, and loaded IDCODE into the instruction, while the state before the edge was Test-Logic-Reset, which
is the edge after the one that enters it. From Shift-DR, Pause-DR, Shift-IR, Pause-IR, Capture-DR and
Capture-IR the fifth edge is the entering one. The bits now clear when the next state is Test-Logic-Reset
(b67b0d2). The bench's ``tap_reset`` test gives five cycles from each of these states with ``tck`` then stopped
low, and checks at the enqueue bus that test mode is clear and at the ready outputs that the run bit is. On the
release RTL it failed in all ten cases::

    test mode, five tck cycles with tms high from SHIFT_DR: enq_out_data moved 43 times with no valid word while tck was stopped
    BIST run bit, five tck cycles with tms high from SHIFT_DR: desc_ready 0000 deq_ready 00 for 400 cycles while tck was stopped

Steering port at a core reset
-----------------------------

``steer_valid`` came from a register with a synchronous reset, so a core reset asserted between edges left the
decisions due at the next edge on the port, after ``desc_ready`` and ``deq_ready`` had fallen. The port is now
ANDed with the core reset synchronizer's output as the ready outputs are (0fc6189). The ``reset_steering`` test
asserts ``rst_n`` at six points of the cycle with every lane busy. On release 1.1 ``steer_valid`` was high at 24
of 24 lane edges with a decision due, and now at none. The bench's monitor had told the scoreboard of the reset
only after checking that edge's outputs, so it expected those decisions. It now resets the scoreboard first, and
the existing ``resets`` test also fails on release 1.1 (``edge 549 lane 0: steer_valid 1, expected 0``).

Starvation holds that let no notice issue
-----------------------------------------

The notice buffer chooses each macro's notice a cycle ahead, and a starved choice stays until it issues. In two
consecutive gaps of a lane, the choice made in the first was the notice issuing in it, which the second gap then
suppressed as already folded, so nothing issued. Three notices took five holds, six fifteen and ten twenty-two.
The choice now leaves out every entry whose row an operation issues on in that cycle or holds in its stage
(476965e). A first version with starved notices served round the buffer took eleven holds for ten notices,
because the oldest notice issued after its next hold was already due. Starved notices now issue oldest first.
The order of every pair of the 16 entries is kept in 120 flops, set as each entry is taken.

=====================================  ===================  ===================
``notice_holds`` case                  release 1.1          now
=====================================  ===================  ===================
1 notice                               1 hold               1 hold
3 notices                              5 holds              3 holds
6 notices                              15 holds             6 holds
10 notices                             22 holds             10 holds
12 notices                             not run              12 holds
=====================================  ===================  ===================

A notice that waits alone on a busy macro is written into it 146 edges after its acceptance, both before and
after the change. With oldest first, each hold's gap issues the oldest waiting notice of the macro, so a notice
behind at most 15 older ones is written within 146 + 15 x 16 = 386 edges, the bound that "Euclase-EFD
interface, Dequeue notices" now gives. The longest seen in the bench's cases was 194 edges (ten notices).
The test also probes each flow's decision as soon as there have been as many holds as notices, which fails on
release 1.1 (``flow 28a decided 0, expected 1``). The twelve notices run first on the ten's macro so that
buffer places which the ten do not take again hold flows of that macro; this catches an inverted urgency bit
in the oldest-first choice, which the first whole sign-off run of the repaired top had left among its
surviving mutants (25 of 30 caught against the bar of 26).

AXI reset and a completing write
--------------------------------

The AXI ready outputs were the reset synchronizer's asynchronously cleared output ANDed with their registers,
and the same outputs formed the handshake inside. A reset asserted within the setup window of the edge at which
a write completed reached the request flag, which has a synchronous reset, and the 46 capture bits, which have
none, along different paths, so the flag could rise over a torn address and value that the clk side then wrote.
The channel's handshake, request flag and capture enables now take the reset from one more flop on
``axi_clk`` (533d310), so its assertion reaches all of them at one edge. The output pins keep the asynchronous
AND, and also wait for that flop, so they still fall in the cycle of the reset and rise at the third
``axi_clk`` edge after the release, within the four cycles that the interface states. No simulation with ideal
clocks shows the fault. The reason of the reset constraint in sdc/efd_top.sdc now names every path that its
bound of one core cycle covers.

BIST status crossing
--------------------

Each engine set its done bit at the edge at which its fail bits took the compare of the last read, and the
top's cycle count made its last increment at the same edge. All 53 status bits reach ``tck`` through separate
two-flop synchronizers, so a capture within their arrival spread could show every done bit set with a stale
fail bit, or a count of 768 to 771. The top now shows each done bit two clk edges after it is set (d30d747). The
crossing bound of one core cycle keeps the fail bits and the count ahead of the done bits at every capture, and
the crossing waiver of signoff/efd_top.toml and the constraint's comment give that reason. The count stays 770.

The top's ECO margin
--------------------

The top's ECO entered its repair rounds only when hold slack was negative, so an ECO reached with +4.6 ps
added none of ECO_HOLD_MARGIN's 10 ps. Its first round now runs whenever hold slack is under that margin, as
the partition's does (bf6e6bf). The repaired top reached the ECO with hold missed in any case::


    eco: round 1 gives room to 49 cells at 7 markers, 243 nets routed again
    eco: markers left on 0 nets; before, slow setup 16.6 hold -78.9, fast setup 201.4 hold -54.0, 0 slew and load misses
    eco: timing round 1, 2727 nets routed again
    eco: after timing round 1, slow setup 16.4 hold 24.5, fast setup 201.4 hold 10.4, 0 slew and load misses

Layout
------

The partition's synthesis inputs did not change, so its stages were not run again, and its whole sign-off run
gave release 1.1's figures (4,221.5 um2 of cells, 29.23 mW, setup +31.4 ps, hold +2.5 ps, 28,320 placed cells).
The top was synthesized and laid out again with its floorplan, pins and power grid unchanged, on four threads
as before, in under five minutes.

A first layout, with starved notices served round the buffer instead of oldest first, was judged by a sign-off
run limited to the logic, layout and timing checks. It passed them, but with +1.1 ps of setup at the slow
corner on ``deq_valid[1]`` to the notice buffer's ready registers, where the ECO's hold repair had put a
45 ps delay cell on the shared input net. The layout of the oldest-first RTL reached the ECO with +16.6 ps of
setup and kept +16.4 ps after it, and was kept.

The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on that layout gave SIGNOFF PASS for the partition
and failed the top's mutant check alone, with 25 of 30 mutants caught against the bar of 26. The bench case
of twelve notices was then added (af63379), which catches the survivor in the oldest-first choice; the layout
did not change. The run renewed runs/signoff.csv (be9f8e5). Lines of the top's report::

    PASS  slack        84 of 84 items passed, 372 s
    PASS  clocks       44 of 44 items passed, 4022 s
    PASS  sdc          40 of 40 items passed, 4029 s
    FAIL  mutants      1 of 2 items passed, 1689 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The project's checks passed on the same layouts: reset X check, scan shift through every chain, BIST on both
routed netlists (32 of 32 macros in 770 cycles), SLVT share, IR at 1.25 times peak and flat timing::

    /work/main/build/efd_top/final.def with 4 x efd_part: 163226 cells, 30379 SLVT, 18.6% (limit 32%)
    chains 16, lengths 1764 to 1765, mean 1764.2, balance 0.057% (limit 2.0%)
    VDD levels: partition 0.321% and top 1.080%, 1.401% in total, limit 3.0%, pass
    func     slow         16.4          0.0       13.0          0.0
    func     fast        189.9          0.0        4.4          0.0
    FLAT TIMING PASS

Release run
-----------

Commit be9f8e5 was cloned into a new folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran for 78 minutes, after which ``make handoff`` passed its read-back and pin checks
in 2 minutes. The routed DEFs of both levels are byte for byte those of the working build. Both levels gave
SIGNOFF PASS with ``release: true``, the project's checks passed, and the top's mutants were 26 of 30 and 18 of
20::

    SIGNOFF PASS efd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1575 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS efd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's surviving mutants are 7, 13, 14 and 25 of the first draw and 103 and 111 of the control draw. The
bench's runs took 35.4 s in all in the top's run and 44.5 s in the partition's, which sign-off notes as over
the 40 s that it advises.

==========================================  ======================  ======================
Top, sign-off                               release 1.1             repaired
==========================================  ======================  ======================
Synthesized cells                           34,134                  36,068
Placed cells (all levels)                   46,952 (160,232)        49,946 (163,226)
Cell area                                   6,479.1 um2             6,822.4 um2
Setup, slow corner                          +30.0 ps                +23.7 ps
Hold, fast corner                           +6.9 ps                 +9.7 ps
Flat timing, setup and hold                 +26.0, +4.4 ps          +16.4, +4.4 ps
Port registers from the mean arrival        30.7 ps                 26.0 ps
Power with the partitions                   164.80 mW               165.72 mW
Power of the top's own cells                30.81 mW                31.73 mW
IR drop, the bench's workload               1.03%                   1.03%
Timed, excepted endpoints                   71,233, 7,943           72,413, 7,701
Lockup latches                              not read                101
Wire length                                 674,679 um              698,478 um
Bench notices a cycle                       1.7485                  1.8208
==========================================  ======================  ======================

The repairs cost 1,934 synthesized cells at the top. The order of the notice entries takes 120 flops, and the
choice of the oldest starved entry compares the macro of every pair of entries. The placed-cell aim, already missed by release 1.1, is missed by 3,226.

Not run or not shown
--------------------

- The AXI reset and BIST status repairs were not simulated with delays, and no test shows either fault. Their
  structure was read in the RTL, and sign-off's crossings check passed on the new netlist.
- The bound of 386 edges is derived, not measured. The bench's longest wait was 194 edges.
- The ``folded`` check in rtl/efd_flow_notice.v can no longer be true, because the choice leaves out every row
  with an operation issuing or in its stage, and the pending check looks at exactly those two stages one cycle
  later. This was reasoned from the RTL and not proved. The top's control mutant 111, which changes it,
  survives.
- No capture patterns, no DRC over the whole die, and no CI timing beyond what is stated.

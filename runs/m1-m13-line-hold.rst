Queue line hold, trials m1 to m13 and lp11a
===========================================

The queue's R stage picks a slot and reads both line register files in the
same cycle, and L loads ``l2req_line`` from their read data whenever it
loads. When ``l2req_ready`` stalls L, the request waits in R with the read
enables low, and L takes the line two or more edges after the read. The
kit's behavioural model of the register files sets the read data unknown on
every edge without a read, while the project's models held it, so every
simulation passed. The models now keep no read data over such an edge, and
the bench fails on the RTL without the mend, in 11 of its 12 runs (sign-off
``bench`` on release 1.1's copy before ``eco/line_hold.patch``)::

    fail run/test=workload: BENCH FAIL, after: MISMATCH cycle 321 (after reset 314):
         l2req line 0xcf93a9cb66 epoch 211, expected line 0xdb7963125d epoch 211
    fail run/test=backpressure: BENCH FAIL, after: MISMATCH cycle 617 (after reset 610):
         l2req line 0x45a2d1731a epoch 257, expected line 0x743834c446 epoch 257

The mend takes the line into 40 flops in the cycle after the pick, beside
the epoch that R already held for the same stall, and L loads from them.
With it the same bench passes all 15 items (91.0 % trained, squash 2,
restore 35 cycles). The stride-table, log and filter reads passed with the
new models unchanged, so the queue was the only place that used read data
late. Release 1.0 is left as it is, since its layout is the start of
release 1.1's ECO, and its function checks fail as listed in
``signoff/pending``.

The levels after it take the mend in three ways:

============  ============================================  ============
level         how                                           layout
============  ============================================  ============
l2pf_eco1     ECO 1 again from release 1.0's layout, with   e8
              the mend among its patches
l2pf_1200     the grade's flow from its RTL with the mend   g10
l2pf_1200_lp  lp10e from the RTL without the mend, then     lp11
              ECO 1's stages on it with the mend
============  ============================================  ============

Release 2.1's own flow on the new netlist (trial lp11a) moved its latency
as trial lp10h had: 309.6 to 380.6 ps at the slow corner, skew 71.0 ps, with
the ten epoch flops of queue slot 5 past 380 ps. The level now builds lp10e
from the old netlist, which gave its routed DEF again (SHA-1 e6b558ab...),
and mends it by ECO. The grade's flow took the new netlist without trouble
(g10: 322.6 to 361.5 ps, skew 38.9 ps, setup +5.8 ps and hold +12.4 ps at
the flow's end).

Clock of the new flops
----------------------

ECO 1's clock stage hangs each new flop on the nearest leaf of its own
gate. The queue's held gate had one leaf of 10 flops, and the 40 new flops
sit 35 um from it, where placement found room beside their cones. These
trials found how to clock them, on release 1.0's layout (e-trials) and from
m7 on also on lp10e:

=====  ==========================================================  ====================
trial  clock of the 40 new flops                                   latest flop, slow
=====  ==========================================================  ====================
m1     the gate's one leaf, now 50 flops                           480.2 ps
m2     four copies of the leaf buffer on the gate's output         447.3 ps, old sinks
                                                                   389 ps
m3     a copy of the whole branch (feed, gate, four leaves) at     438.5 ps
       the flops' start places
m4     m3 moved to the middle of its loads after legalization      433.0 ps
m5     four branch copies with a feed each, flops grouped again    368.6 ps, but a filter
       by their legal places                                       macro 370.9 ps and
                                                                   skew 60.1 ps
m6     one BUFx8 feed beside the gate's own                        405.8 ps
m7     that feed in the middle of the copies                       389.9 ps (lp 415.7)
m8     copies drive their flops directly, four copies              383.6 ps (lp 410.7)
m9     a copy for every group of up to 10, BUFx16f feed beside     386.3 ps (lp 393.0)
       the tree's buffer, ICGx1 copies
m10    copies two sizes up                                         380.9 ps (lp 386.6)
m11    BUFx16f feed in the middle of the copies                    367.1 ps (lp 378.3,
                                                                   skew 62.2 ps)
m12    BUFx24 feed                                                 366.4 ps (lp 384.6)
m13    up to eight copies a feed, each feed in their middle        366.7 ps (lp 375.0)
=====  ==========================================================  ====================

The causes, read from the clock paths: m1 overloaded a BUFx2; m2 and m3
drove long wires from beside the gate, and m2 slowed the gate itself for
its old sinks; m3 and m4 grouped the flops by their start places, which
legalization then moved by up to 64 um; m5 loaded the tree's BUFx16f above
with four feed wires and delayed its other sinks 11 ps; m6 to m10 spent
their time in the feed's wire (60 ps from beside the tree's buffer) or in a
clock stage too many (copies of the leaf buffer) or too weak (an ICGx1 took
100 ps into one flop 10 um away). On lp10e the new flops spread over 40 by
70 um, and one feed for 16 copies drove 69 fF (m11, m12).

m13 is what the ECO stages now do. The clock stage gives a gate that gains
more new flops than it had sinks copies of itself, with its enable and test
enable, each for a group no larger than the gate's leaves held on average.
The placement stage groups the flops again by their legal places (a flop
far from the rest gets a copy of its own), sizes each copy for its group and
puts it in the group's middle, and drives every eight copies from a BUFx24
in their middle, on the input net of the gate's own feed. The copies take
the layout's names for split gates, which the equivalence check folds back
into the gate.

Results
-------

=========================  ===================  ===================
figure                     e8 (release 1.1)     lp11 (release 2.1)
=========================  ===================  ===================
new flops, cells removed   216, 1,376           40, 41
copies of the held gate    9, under 2 feeds     16, under 2 feeds
insertion, slow            312.3 to 366.7 ps    316.1 to 375.0 ps
skew slow, fast, typical   54.4, 44.7, 46.0 ps  58.9, 41.2, 46.2 ps
flow's last setup, hold    +6.2, +12.6 ps       +0.6, +11.9 ps     
port check, setup          21.2 ps              5.4 ps
chains                     814 to 822           821 to 823
utilization, SLVT, hold    68.4 %, 14.7 %,      69.8 %, 20.1 %,
cells                      2.44 %               1.81 %
equivalence                EQUIVALENT           EQUIVALENT
=========================  ===================  ===================

e7 had 310.4 to 368.7 ps (skew 58.3 ps) and lp10e 315.4 to 372.9 ps (skew
57.5 ps). Release 2.1's skew is 1.1 ps from the limit. The whole sign-off of
all four levels is run r11 (``r11-line-hold.rst``).

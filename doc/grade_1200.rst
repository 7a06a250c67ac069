Puelo-L2PF 1.2 GHz grade
========================

The 1.2 GHz grade is release 1.1 run at 833 ps at the slow corner. It keeps
release 1.1's function cycle for cycle at the ports, its bench and reference
model, and release 1.0's outline, pins and LEF, so that it drops into the
same place on the floor. The level is called ``l2pf_1200``. This plan gives
the budgets at the new period, where each cut comes from, and the clock tree
and power grid that the grade builds differently from release 1.0. Everything
not named here is as the Puelo-L2PF specification describes it.

Targets
-------

The port budgets keep their share of the period (the figures at 952 ps times
833/952), and the register files' power scales with the clock.

==================================  ===========================  ==========================
item                                release 1.1                  grade
==================================  ===========================  ==========================
clock ``clk``, mode ``func``        952 ps                       833 ps
training inputs                     520 ps                       455 ps
``squash_*``, ``retire_*``, rst_n   480 ps                       420 ps
``l2req_*`` in and out              380 ps                       332.5 ps
``cfg_*`` in and out                420 ps                       367.5 ps
``scan_*``                          30 % of the period           30 % of the period
register files (mW)                 1.1, 0.5, 0.7                1.26, 0.58, 0.80
==================================  ===========================  ==========================

Uncertainty (30 ps setup, 8 ps hold), shift at 10 ns, the 2 % drop per
rail, at most 164,000 cells, M1 to M7 for signals, the insertion cap of 380 ps, skew of 60 ps with
macro pins, hold cells under 7 % of cell area, SLVT on at most 35 % of cells
and 16 chains within 10 % stay as they are. The neighbours keep their 380 ps
latency, so the project's port check times the new budgets against it. The
throughput and latency goals are release 1.1's in cycles (training at least
90 %, squash at most 3 cycles, restore at most 37), and the die stays at
30,179 um2.

Timing budgets
--------------

A budget is the period less the uncertainty, the port's delay and, for a
register-file path, the macro's read time (218 ps plus its 10 % derate) and
the capturing flop's setup. The used figure is the budget at 952 ps less the
slack of run r3 (release 1.0) or, for the log path, of layout e7 (release
1.1), where it is the worst path.

===========================================  =========  ===========  =========
path                                         used       budget at    cut
                                             at 952 ps  833 ps
===========================================  =========  ===========  =========
training inputs to T0                        344.6 ps   348 ps       none
``squash_*``, ``retire_*``, ``rst_n``        369.6 ps   383 ps       none
``l2req_ready`` to L and the pick enable     485.1 ps   470.5 ps     14.6 ps
table read to the B3 register (B2)           616.3 ps   538 ps       78.3 ps
log read to ``log_count``                    898.1 ps   803 ps       95.1 ps
===========================================  =========  ===========  =========

The logic between registers is not pipelined further, because every stage
that a port sees is fixed. A stage could only move where no port sees it,
and none of the paths above has such room: the B2 stage ends in the
register that the bypass of the next record reads, and the log read decides
in the same cycle whether the walk goes on. The cuts come from these
sources, in the order that the runs showed them.

Vt and sizing
   Release 1.0 used SLVT on 13.4 % of its cells against 35 % allowed. The
   flow's repair picks the Vt with the size, so the grade's repair may move
   more cells to SLVT where their paths need it. On the first trial at
   833 ps with release 1.0's scripts (run g1), repair swapped the Vt of
   6,012 cells at global route and met setup on estimated wires with
   1.7 ps to spare.

The B2 stride compare
   In run g1 the worst register-file path runs from a stride table's read
   data through the subtraction of the last address (13 full adders in a
   ripple chain, 362 ps) and an equality test of 13 bits (120 ps) to
   ``b3_repeats``. The grade's patch compares without forming the
   difference: the stride repeats when the address less the last address
   less the stored stride is 0 in 13 bits, which a carry-save adder and a
   test that each bit takes the carry that the bit below gives settle in a
   few gate levels. Whether the stride fits in 13 bits is found the same way
   from the high parts (equal, one above with a borrow, one below without
   one) and a 12-bit magnitude compare. Only the observed stride's own flop
   still waits for the subtraction. The patch changes no register, and the
   grade's RTL is proved equal to release 1.1's register by register
   (``make grade-rtl-equiv``).

The register files' clock
   On r3's worst path the register file's clock pin received the edge 58 ps
   after the B3 flop that captures its data, and in run g1 53 ps after. Every
   read path loses that gap and every write path gains it. The grade's
   clock tree brings the register files' clock pins to the early side of the
   sinks, within the skew limit, which gives the read paths (B2, the log
   read and the queue and filter reads) that time back. The write paths
   start at flops beside the macros and had more room (the filter and queue
   writes, and the B3 writes of table and log).

Placement of the bank logic
   Each bank's read-modify-write logic already takes an exclusive region of
   the channel between its two macros, so the read data travels at most a
   channel's width. The grade keeps the regions and the macro places, since
   the runs show no path that a different place would help.

The ``l2req_ready`` path
   The ready input enables the L flops and masks the issue pick. With the
   port cell at the pin and the L flops at the east edge, the path is short
   wire and a few gates, and in run g1 it met its budget with 113.8 ps
   against the mean clock arrival. The cut comes from sizing alone.

The training inputs
   Each lane's clock gate takes its enable from ``train_valid`` through one
   gate, and the gate's clock arrives early, since it sits above the flops
   in the tree. In run g1 the tree came out 52 ps earlier than release
   1.0's (mean 280 ps, where the neighbours clock at 380 ps), and the path
   missed by 8.9 ps against the neighbours although it met the mean-based
   budget by 89 ps. The designed tree of the next section holds the latency
   at the level of release 1.0's.

Clock
-----

The clock tree's upper levels are designed by script. A trunk runs from the
clock pin at mid-south to each bank channel, to the east end and to the west
strip, and the tree builder builds only the leaves below the trunk's ends.
Release 1.0 left the whole tree to the builder, whose latency moved 60 ps
between two netlists that differed a little (trials p24 and p25), and
release 1.1 sits at 58.3 ps of skew against 60 ps.

The trunk's levels, cells and places, the leaves and the measured latency
of two runs whose netlists differ are given in the run record of the trunk
and summarized here once they are measured.

Power and drop
--------------

At 833 ps the dynamic power of the cells and the clock rises with the clock,
and the register files take 34.24 mW (16 x 1.26 + 16 x 0.58 + 6 x 0.80). From
layout e7's 59.6 mW (clock 5.9, sequential 8.9, combinational 14.8, register
files 30.0 mW) that gives about 68 mW, 14 % more. The drop rises with it,
from e7's 10.0 mV on VDD to about 11.4 mV, still inside the 14 mV limit.

The split of the 14 mV between the parts of the path is release 1.0's. On r3
and e7 the rails and their via stack took 6.5 mV against their 5 mV share,
and at the grade's power they would take about 7.4 mV. A rail is fed at each
M5 strap, so its drop falls with the square of the strap pitch. The grade
puts its M5 straps at 3.6 um instead of 5.4 um, which takes the rails' share
to about 7.4 x (3.6/5.4)^2 = 3.3 mV, and adds half as many stacks again. The
straps then take about 10 % of the M5 tracks instead of 7 %. Each part is
measured again on the grade's layout, in the same way as on r3 and e7.

Verification
------------

The grade's RTL runs release 1.1's bench and reference model, unchanged, with
the sign-off command's coverage and mutants on the grade's RTL. The grade's
patch is proved equal to release 1.1's RTL at every register and port with
the open formal tools, so the ports see the same values in every cycle. The
routed netlist is proved equal to the grade's RTL, and the project's own
checks (insertion, port check against the neighbours, scan shift, floorplan,
wiring, layout figures) run on the grade's layout as on the releases'.

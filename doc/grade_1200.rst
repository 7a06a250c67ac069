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

Uncertainty (30 ps setup, 8 ps hold), shift at 10 ns, the 2 % drop per rail,
at most 164,000 cells, M1 to M7 for signals, the insertion cap of 380 ps,
skew of 60 ps with macro pins, hold cells under 7 % of cell area, SLVT on at
most 35 % of cells and 16 chains within 10 % stay as they are. The
neighbours keep their 380 ps latency, so the project's port check times the
new budgets against it. The throughput and latency goals are release 1.1's
in cycles (training at least 90 %, squash at most 3 cycles, restore at most
37), and the die stays at 30,179 um2.

Timing budgets
--------------

A budget is the period less the uncertainty and the port's delay, and for a
register-file path also the macro's read time (218 ps plus its 10 % derate)
and the capturing flop's setup (25 ps). The used figure is the budget at
952 ps less the slack of run r3 (release 1.0), or for the log path of layout
e7 (release 1.1). Port budgets count from this block's mean clock arrival,
as sign-off times them, but the project's port check times every input from
the neighbours' 380 ps. At a mean of 340 ps that takes 40 ps more from each
input, and gives each output 40 ps of hold at the slow corner.

===========================================  =========  =========  ==========  ===============
path                                         used at    budget at  against     against the
                                             952 ps     833 ps     the mean    neighbours
===========================================  =========  =========  ==========  ===============
training inputs to T0                        344.6 ps   348 ps     +3.4 ps     -36.6 ps
``squash_*``, ``retire_*``, ``rst_n``        369.6 ps   383 ps     +13.4 ps    -26.6 ps
``l2req_ready`` to L and the pick enable     485.1 ps   470.5 ps   -14.6 ps    -54.6 ps
``cfg_*`` inputs, ``cfg_out_ready``          399.0 ps   435.5 ps   +36.5 ps    -3.5 ps
L flops to ``l2req_*``                       342.3 ps   470.5 ps   +128.2 ps
``cfg_*`` outputs                            283.1 ps   435.5 ps   +152.4 ps
table read to the B3 register (B2)           616.3 ps   538 ps     -78.3 ps
log read to ``log_count``                    633.1 ps   538 ps     -95.1 ps
===========================================  =========  =========  ==========  ===============

These are release 1.0's path delays. The layout is repaired again at the new
budgets, so most of the port paths shrink by sizing alone, and the runs
give the grade's own figures. The logic between registers is not pipelined
further, because every stage that a port sees is fixed. A stage could only
move where no port sees it, and none of the paths above has such room: the
B2 stage ends in the register that the bypass of the next record reads, and
the log read decides in the same cycle whether the walk goes on. The cuts
come from these sources, in the order that the runs showed them.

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
   from the high parts (equal, one above with a borrow out of the low 12
   bits, or one below without one, each in 11 bits so that they wrap at the
   top of the 23-bit address), beside a 12-bit magnitude compare for the
   borrow. As in release 1.1, a stride that does not fit repeats only when
   the stored stride is 0. Only the observed stride's own flop still waits for
   the subtraction, through no compare after it. The patch changes no
   register, and the grade's RTL is proved equal to release 1.1's at every
   register, port and macro pin (``make grade-rtl-equiv``).

The log read
   The log read decides the walk's next step and the log pointers in one
   cycle, through up to four epoch compares in a row, each a 10-bit
   subtraction (run g3: 200 ps of the path). Its cut comes from the
   register files' clock and from sizing. A parallel prefix for the
   compares' borrow was tried on the RTL and left out: it gave the mutant
   check five survivors among its bit terms, on epoch cases that the bench
   does not reach.

The register files' clock
   On r3's worst path the register file's clock pin received the edge 58 ps
   after the B3 flop that captures its data, in run g1 53 ps after and in
   run g3 50 to 53 ps after. Every read path loses that gap, and every path
   that ends at a macro pin gains it. The grade's tree brings the stride
   table and log macros' clock pins to the early side of the sinks, within
   the skew limit, which gives the B2 and log read paths that time back.
   Their write side starts at flops in the bank channel beside the macros.
   The queue and filter macros stay at the flops' mean, because the issue
   pick, which ``l2req_ready`` enables, ends at the queue macros' read
   address, and the filter's F2 path runs from macro to macro.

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
release 1.1 sits at 58.3 ps of skew against 60 ps. On the grade's netlist
release 1.0's scripts gave a tree at a 280 ps mean (trial gt0), 60 ps below
release 1.0's, because the builder's tree at 833 ps came out shallower.

The trunk has five levels. The clock input buffer (BUFx12f) stands at the
pin, and one wire takes the clock up to a root buffer at the middle of the
core's height. The root drives a west and an east hub on the middle band,
each at the mean place of its five columns. Each column buffer stands on the
middle band at a bank slot's channel, at the east end or at the west strip,
and drives that column's two ends. There are 20 ends: one in each bank
channel, in the gap between the table and the log at half the table's
height, and two each at the east end and in the west strip, one for each
half of the core's height. All places come from the macros' places, found
by name. Every sink of the root net goes to its nearest end, whose buffer
then stands at the mean place of its sinks. The trunk's 34 cells are RVT
buffers.

A clock gate whose registers reach into another end, more than 20 um from
its main group, gets a copy with the same inputs for them, named as the lane
gates' copies are. The tree builder builds the branches behind the gates
first and then the leaves below each end, with a skew limit of 20 ps of its
own. Named in one call, the two kinds of net came out 254 ps apart, and
given the end nets alone the builder left the gated registers unbuilt.

Once the leaves stand, each trunk buffer, hubs first and ends last, takes
the size from BUFx4f to BUFx24 that brings the middle of the arrivals below
it nearest the median of the ends. The ends of the west strip and the east
end, which hold the port registers, aim 10 ps later than the others,
because every input is timed from the neighbours' 380 ps and the outputs
keep 90 ps of hold at the slow corner. Each register file has a BUFx12f of
its own, where release 1.0's BUFx4f gave its two clock pins about 150 ps of
slew. The stride-table and log register files' buffers then move up the
leaves as far as their clock pins stay no more than 5 ps before the
earliest flop. The queue and filter register files stay at the flops' mean.

The trunk's RVT cells scale between corners otherwise than the builder's
tree. The ratio of fast to slow mean insertion is 0.57 in trial gt6 against
0.544 in run r3, and typical to slow 0.72 against 0.70. So the grade's fast
and typical windows are the slow one scaled by its own ratios and widened
as release 1.0's are: 155 to 230 ps and 205 to 290 ps. The port check
computes the neighbours' fast latency from the grade's own ratio, and also
runs at release 1.0's ratio (206.8 ps), since the neighbours' trees are
built as release 1.0's was. The grade's own ratio gives the neighbours the
later fast clock, so it is the stricter of the two for output hold.

In trial gt6 the sinks arrive at 319.9 to 364.3 ps at the slow corner, mean
337.5 ps and skew 44.4 ps, at 172.9 to 212.0 ps at the fast corner and at
226.6 to 266.2 ps at the typical corner. The tables' read clock reaches them
6.1 ps before the B3 flops on average, where release 1.0's scripts had it
24.0 ps after, and the logs' clock reaches them 6.0 ps before
``log_count`` instead of 11.6 ps after. Between two netlists of the same RTL,
synthesized at medium and at high effort (trials gt7a and gt7c), the slow
latency moved 0.0 ps at its earliest sink, 4.7 ps at its latest and 4.5 ps
in its mean, where release 1.0's builder moved 60 ps between p24 and p25.
The high-effort netlist still passed the slow window and missed release
1.0's fast window at 16 flops of one stream entry (232.9 ps), whose
registers the placement spread 40 um along the west edge. The run record
of the trunk gives every trial.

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
straps then take about 10 % of the M5 tracks instead of 7 %. The reviewer's
point that the worst points lay at the east edge alone would have allowed
closer straps there only, but the rails' drop stands in every gap between
two straps, so the pitch changed everywhere. Global routing then used 32 %
of M5 with no overflow on any layer (trial g3).

Sign-off on the grade's layout (run r8) counts 70.7 mW on the workload at
the typical corner: clock network 10.3, sequential 10.2, combinational 15.8
and register files 34.4 mW, with 0.3 mW of leakage. That is 19 % above
e7's, more than the 14 % of the clock alone, because the trunk, the gate
copies and the larger register-file clock buffers add to the clock
network. The drop is 6.55 mV (0.94 %) on VDD and 6.99 mV (1.00 %) on VSS,
against e7's 10.0 and 8.0 mV. We measured the parts as on r3 and e7, with
sign-off's drop script run again by hand and one part at a time set to
1e-6 ohm.

=================================  ========  ==========  ==========  ==========
part                               budget    e7, VDD     r8, VDD     r8, VSS
=================================  ========  ==========  ==========  ==========
M8 mesh and the V8 arrays          2 mV      1.68 mV     0.75 mV     0.45 mV
M7 straps and V7                   2 mV      0.60 mV     0.57 mV     0.87 mV
M6 straps and V6                   2 mV      1.20 mV     0.18 mV     0.22 mV
M5 straps and V5                   2 mV      0.69 mV     0.32 mV     0.52 mV
register-file hookup (M4, V4)      1 mV      0.42 mV     0.46 mV     0.34 mV
rails and their stack (M1 to V3)   5 mV      6.51 mV     2.18 mV     3.85 mV
worst drop                         14 mV     10.02 mV    6.55 mV     6.99 mV
=================================  ========  ==========  ==========  ==========

Every part is within its share. The worst VDD point is now a clock buffer
beside bank 15 at the south edge (x = 199 um, y = 18 um), and the worst
VSS point is the clock buffer of a filter register file at the north edge
(x = 213 um, y = 119 um).

Results
-------

Make built the grade from a clean checkout in run r8 (layout g9), and the
sign-off command passed it with every check. The worst setup path is a log
read in bank 15, from the log's read data to ``log_head`` (+20.1 ps, an
estimate on the register file's typical view), and hold has 12.1 ps. The
port check against the neighbours passes with 5.5 ps of setup on the
training inputs and 31.4 ps of output hold at the fast corner. The sinks
arrive at 312.8 to 362.5 ps at the slow corner, skew 49.7 ps, and sign-off
reads 44.2 ps of clock skew and 20.1 ps at the port registers. SLVT stands
at 21.8 % of the cells, hold cells at 1.70 % of cell area, and the routed
layout fills 69.8 % of the core. Releases 1.0 and 1.1 built to their
routed DEFs in the same run.

Verification
------------

The grade's RTL runs release 1.1's bench and reference model, unchanged, with
the sign-off command's coverage and mutants on the grade's RTL. The grade's
patch is proved equal to release 1.1's RTL at every register and port with
the open formal tools, so the ports see the same values in every cycle. The
routed netlist is proved equal to the grade's RTL, and the project's own
checks (insertion, port check against the neighbours, scan shift, floorplan,
wiring, layout figures) run on the grade's layout as on the releases'.

Clock trunk of the 1.2 GHz grade (trials gt0 to gt8)
====================================================

The grade's clock tree is built in two parts. A trunk of 34 buffers, placed
and sized by script (``flow/l2pf_1200/clock_trunk.tcl``), runs from the clock
pin at mid-south to 20 ends: one in each bank channel, two at the east end
and two in the west strip. The ends come from the macros' places, found by
name. A bank's end lies in the gap between its table and its log at half
the table's height, and the east end and the west strip each get one end
for each half of the core's height. Every sink of the root net (flop, clock
gate, register-file clock buffer) goes to its nearest end, and each end
buffer then stands at the mean place of its sinks. Above the ends stand a
column buffer on the middle band for each bank slot, the east end and the
west strip, a west and an east hub at the mean place of their five columns,
a root at the middle of the core above the pin, and the clock input buffer
at the pin. The tree builder builds only the leaves, first behind the clock
gates and then below the ends. After the tree the trunk is evened out by
sizing (``flow/l2pf_1200/clock_finish.tcl``), and release 1.0's evening out,
constraints and repair follow. Every trial ran on four threads except
gt5's global and detailed routing, which ran on six.

Starting point and the first trunk
----------------------------------

gt0 is release 1.0's clock scripts on the grade's netlist. The builder gave
a tree of 206.8 to 237.5 ps, and even the smallest clock input buffer left
the latest sink at 308.2 ps, where release 1.0 aims at 352 ps::

    clock: input buffer BUFx2_ASAP7_75t_R at the clock pin, latest sink 308.2 ps estimated
    insertion: all       13171    260.6    311.2    280.2     50.6   295-380    12933          60   FAIL

The routed tree sits 60 ps below release 1.0's mean and misses the window
at 12,933 pins, and the worst path, ``train_valid[3]`` to a lane gate's
enable against the neighbours' clock, fails by 8.92 ps. gt0 and gt1 ran
before the grade's M5 straps moved to 3.6 um, and gt8b below repeats gt0
on the current floorplan.

The builder takes a list of nets, but builds each one on its own, balances
nothing across them and leaves the nets behind gates on them unbuilt. In a
session on gt0's placement, the end nets alone left the gated registers
with up to 393 ps of slew, and the end nets with the gated nets in one call
came out 254 ps apart. So the trunk script builds the gated branches in a
call of its own, and the flow's call then builds below the ends, where the
builder sees the gated branches and balances them. gt1 is that trunk with
release 1.0's skew limit of 40 ps. The slow corner passes with a mean of
344.8 ps, but 73 flops of the stream tracker and the ingress lanes arrive
after 215 ps at the fast corner (174.8 to 222.5 ps).

Causes and fixes
----------------

gt2 tightens the builder's limit to 20 ps, since the leaves below one end
are a small tree. Each end's sinks then lie within 3 to 18 ps of each
other, but the ends spread from 309.7 to 360.3 ps, and sizing the end
buffers alone took that only to 312.7 to 357.5 ps. The deep ends held a few
long branches behind gates. A lane gate of the west strip had four of its
registers in the middle of the block, 110 um away, and a counter gate of the
configuration unit stood 40 um from its registers at the east edge, so
their branches took 120 to 132 ps behind the gate, where most take 40 to
80 ps. gt3 gives a gate a copy, with the same inputs and named as the lane
gates' copies are, for the registers of another end that lie more than
20 um from its main group (59 copies in gt5, whose trunk script is gt3's).
Copies for every end, without the 20 um rule, made 186 copies and no better
a spread on estimated wires (306.5 to 358.6 ps against 308.6 to 355.9 ps).

After gt3 the east end stood out, at 340 to 352 ps against 313 to 337 ps for
the banks, because its column lies 56 um beyond the east hub and its ends
drive the queue's slot gates. gt4 evens out the whole trunk, hubs first and
ends last. Each buffer takes the size, from BUFx4f to BUFx24, that brings
the middle of the arrivals below it nearest the median of the ends, with its
own slew under 45 ps::

    clock: sinks of the trunk ends at 311.1 to 351.3 ps before the trunk is evened out
    clock: sinks of the trunk ends at 322.9 to 350.2 ps after the trunk is evened out

gt5 moves every register file's clock buffer up the leaves, a level at a
time and with the size that brings its pins earliest, while they stay no
more than 5 ps before the earliest flop. The grade's plan keeps the queue
and filter macros at the flops' mean, so gt6 does this for the stride
table and log macros alone::

    clock: bank register files at 317.9 to 335.8 ps, flops from 322.9 ps

Release 1.0's BUFx4f in front of each register file gave its two clock
pins, 50 fF, a slew of about 150 ps at the slow corner, so every trial from
gt1 on puts a BUFx12f there.

The grade's RTL patch arrived while gt6 was routing, and make synthesized
the patched RTL and ran the flow again from the floorplan. So gt6's figures
at the clock tree and global route are of the netlist before the patch
(70,166 cells after synthesis), and its routed figures of the patched one
(72,211 cells), with the same scripts.

Figures
-------

Insertion at the slow corner in ps, from the project's insertion report:
on the clock-tree database with estimated wires (CTS) and routed with
extracted wires. WNS and hold are the flow's own, at global route and at
its final report.

=====  ============================  ===================  ==============  ===================  ==============
trial  change                        CTS min-max, mean    global route    routed min-max,      routed WNS,
                                     (skew)               WNS, hold       mean (skew)          hold
=====  ============================  ===================  ==============  ===================  ==============
gt0    release 1.0's scripts         latest 308.2         +1.73, +10.24   260.6-311.2, 280.2   -8.92, +10.27
                                                                          (50.6), FAIL
gt1    trunk, limit 40 ps            317.1-358.6, 335.2   +12.23, +10.13  317.3-371.1, 344.8   +2.95, +9.86
                                     (41.5)                               (53.7), fast FAIL
gt3    limit 20 ps, gate copies      313.0-354.2, 331.5   +10.52, +10.41  not routed
                                     (41.2)
gt4    trunk evened out              322.1-350.5, 332.1   +17.93, +10.17  not routed
                                     (28.4)
gt5    all register files early      not read             +19.11, +10.19  not measured         +5.47, +9.70
gt6    bank register files early     not read             +18.74, +10.13  319.9-364.3, 337.5   +1.48, +10.05
                                                                          (44.4), patched RTL
=====  ============================  ===================  ==============  ===================  ==============

gt6's routed layout of the patched netlist passes all three corners and
the port check::

    insertion: flops     13095    322.3    364.3    337.6     42.0   295-380        0          60   PASS
    insertion: macros       76    319.9    359.2    331.9     39.3   295-380        0          60   PASS
    insertion: all       13171    172.9    212.0    192.0     39.1   150-215        0          60   PASS
    insertion: all       13171    226.6    266.2    244.0     39.6   205-280        0          60   PASS
    port func slow: PASS, setup 1.5 ps (cfg_* in-reg), hold 92.9 ps (l2req_* reg-out), neighbours at 380.0 ps
    port func fast: PASS, setup 171.0 ps (train_* in-reg), hold 33.9 ps (scan_* reg-out), neighbours at 216.2 ps

Its worst routed path is ``cfg_out_ready`` to ``u_cfg.cfg_in_ready``
against the neighbours' clock (+1.48 ps). At global route no net's slew
came within 72.4 ps of the 320 ps limit, and the routed report counts no
slew violation.

Latency with two netlists
-------------------------

gt7 builds the grade's RTL before the patch twice in fresh folders with
gt6's scripts: gt7a with the project's synthesis effort (medium, 70,166
cells) and gt7c with ``SYNTH_EFFORT=high`` (67,000 cells), nothing else
changed. The floorplan and clock stamps of the two folders differ only in
the netlist's hash. gt7a's placement differs from gt2's, which was made in
an earlier state of the work tree, so its figures differ from gt6's too.

=================  ========  ========  ========  ========  ==================  ===============
run                earliest  latest    mean      skew      fast, min-max       routed WNS, hold
=================  ========  ========  ========  ========  ==================  ===============
gt7a, medium       314.6     358.0     336.9     43.4      171.7-214.8, PASS   -7.25, +4.51
gt7c, high         314.6     362.7     341.4     48.1      171.6-232.9, FAIL   -20.40, +8.86
move               0.0       +4.7      +4.5
gt6, patched RTL   319.9     364.3     337.5     44.4      172.9-212.0, PASS   +1.48, +10.05
=================  ========  ========  ========  ========  ==================  ===============

With the trunk, the latency moved 4.5 ps in its mean and 4.7 ps at its
latest sink between the two netlists, and the patched RTL sits within
6.3 ps of gt7a at every figure. Release 1.0's builder moved 60 ps between
trials p24 and p25. gt7c misses the fast window at 16 flops of one stream
entry (``u_stream.g_entry[26].page_q``, up to 232.9 ps). High effort placed
that entry's 34 page registers 40 um along the west edge, 24 um from their
gate, and the builder's branch behind the gate put 110 fF on its first net,
which is slower, relative to the slow corner, at the fast corner. The trunk
is all RVT, and its ratio of fast to slow mean (0.567 on gt7a, 0.544 on
release 1.0's run r3) leaves the fast window only about 20 ps above the
tree's fast mean.

gt8 cut every gate's group of registers that spanned more than 30 um into
equal parts, as release 1.0 cuts the lane gates. On gt7a's netlist (gt8a)
the fast corner then came to 169.8 to 204.9 ps, but the routed WNS fell to
-17.43 ps on the ``cfg_*`` inputs against the neighbours, and on the high
effort netlist (gt8c) another stream entry missed the fast window (44 flops
up to 220.3 ps). The cut was taken out again, and gt6's scripts stand.

gt8b is release 1.0's scripts on gt7a's netlist and floorplan, for the
comparison without the trunk::

    clock: input buffer BUFx8_ASAP7_75t_R at the clock pin, latest sink 325.2 ps estimated
    insertion: all       13171    263.3    318.1    289.8     54.9   295-380     8519          60   FAIL

=====================  ==============  ==============  ==========================
run                    global route    routed          read clock, table and log
                       WNS, hold       WNS, hold       before B3 and log_count
=====================  ==============  ==============  ==========================
gt8b, release 1.0's    +2.23, +10.27   -16.17, +9.52   -24.0, -11.6
gt7a, trunk            +6.02, +10.01   -7.25, +4.51    +6.7, +6.6
gt6, patched RTL       +12.81, +10.10  +1.48, +10.05   +6.1, +6.0
=====================  ==============  ==============  ==========================

The last column is the mean over the banks, from the slow insertion
report, of the B3 flops' arrival less the table's read clock and of the
``log_count`` flops' arrival less the log's. With release 1.0's scripts
the read clock reaches the tables 24.0 ps after the flops that capture
their data, and with the trunk 6.7 ps before, so the read paths gain about
31 ps at the tables and 18 ps at the logs. Setup is better with the trunk
at both stages. Routed hold on gt7a is 5.0 ps worse than on gt8b, on the
input path ``train_paddr[165]`` to a lane flop. That is a path of the kind
whose delay cells are shortened after detailed routing, but we did not
check what that pass did to it, and the worst hold into the register files
was not read apart.

Not done or not checked
-----------------------

The fast window holds only about 20 ps above the tree's fast mean, and gt7c
misses it. Trunk cells of the builder's own SLVT family would lower the
fast mean, with the latency regained through the clock input buffer, but
that was not tried. The port check fails on gt7a by 7.2 ps (``train_*``
inputs) and could not run on gt7c, whose fast insertion report is missing.
The register files came only 5.7 ps ahead of the flops' mean on gt6's
routed layout, less than on estimated wires, and the read paths' slack was
judged by their clocks alone, not by their own reports. gt5 was not measured
with the insertion report, and gt2's global route figures were not kept.
The builder's evening out (release 1.0's hook) changed no cell in any trial.
Equivalence and scan checks were not run on the layouts with gate copies,
and sign-off was not run.

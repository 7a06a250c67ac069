Closure: training inputs, drop, the tree and the chains (p9 to p18)
====================================================================

The whole sign-off run on p8 left two misses: setup of -5.4 ps on 18
training inputs at the slow corner, and a static drop of 5.31 % on both
rails against 2 %. The port paths had not been timed against the
neighbors' 380 ps (review finding S2), insertion stood 2 ps under its cap,
and three scan chains carried hundreds of cells between their flops. Runs
p9 to p15 start from p8's RTL and outline; all ran on eight threads. Runs p9
to p14 were trials in the working tree, and p15 is commit 264ffab, which
gives the same layout as p14.

Training inputs
---------------

The worst setup path of p8 at the slow corner, as sign-off reported it::

   train_paddr[18] (in)                               0.8808
   input2022/Y (HB1xp67_ASAP7_75t_R)        0.0331    0.9139
   hold17767/Y (HB3xp67_ASAP7_75t_R)        0.0765    0.9904
   hold17768/Y (HB2xp67_ASAP7_75t_R)        0.0579    1.0483
   hold20450/Y (HB3xp67_ASAP7_75t_R)        0.0805    1.1288
   hold21246/Y (HB1xp67_ASAP7_75t_R)        0.0399    1.1687
   hold22472/Y (HB1xp67_ASAP7_75t_R)        0.0390    1.2078
   ...paddr[18]$_DFF_P_/CLK (SDFHx1)                  1.2495 (capture)
                                           -0.0054    slack (VIOLATED)

The five HB cells give 291 ps at the slow corner. At the fast corner the
same path had 83.8 ps of hold to spare, so hold repair had bought about
three times what it needed. The hold need itself, worked out on p8's routed
layout at the fast corner (sign-off's parasitics, its derates):

==========================================================  =========
part                                                        ps
==========================================================  =========
lane 0 capture clock after the reference sink, late         +29.7
against early derate (11.3 of it the branch itself)
clock uncertainty, hold                                     +8.0
library hold time of the flop                               -4.7
input buffer and wire (HB1xp67)                             -12.9
miss without delay cells, routed                            -20.1
miss as the flow saw it after the tree (estimated wires)    -44.2
flow's hold margin                                          +10
==========================================================  =========

The lane gates each clock 85 registers spread along the west edge. The tree
builder gave them two inverter levels (ICGx5, CKINVDCx16, INVx6 to x13),
which at the slow corner were balanced with the single-buffer branches
elsewhere but arrived 11 ps late at the fast corner.

Three fixes were tried:

1. p9 hung the four lane gates one buffer higher in the tree after it was
   built. The training registers then captured 17 ps before the mean at the
   slow corner and the flow's setup went to +10.0 ps, but the added load
   on the upper buffers delayed their other branches: insertion at the
   slow corner rose to 391.1 ps (the stream tracker), over the 380 ps cap,
   and skew to 64.4 ps. Dropped.
2. p10 split each lane gate into three by height before the tree, so that
   each got a single level. The training registers landed on the mean at
   both corners (335.1 against 336.0 ps slow, 179.8 against 180.2 ps
   fast), and sign-off's timing read +31.5 ps setup and +9.3 ps hold. But
   the tree builder's next trees (p11, p12) put them late at the fast
   corner again, and hold repair then bought 142 ps at the fast corner on
   ``train_epoch[26]`` where the routed wires needed 49 ps: -30.9 ps of
   setup against the neighbors in p12.
3. p13 keeps the split and takes the surplus back after detailed routing
   (``flow/route_eco.tcl``, hooked after detailed routing). With extracted
   wires, each input port's chain of delay cells is shortened, longest
   cell first, while fast-corner hold keeps 20 ps, and a cell that must
   stay steps down in size. The touched nets are routed again.

The worst training paths before and after, on the layout that sign-off
exported, with its parasitics and the functional constraints:

=====================  ===================================  ===================================
corner                 p8                                   p15
=====================  ===================================  ===================================
slow, setup            -5.4 ps, ``train_paddr[18]``, input  +62.6 ps, ``train_pc_hash[74]``,
                       buffer and five HB cells (324 ps)    two inverters, a buffer and one HB2
fast, hold             +58.1 ps into ``lane_valid[2]``;     +13.0 ps, ``train_paddr[101]``,
                       +83.8 ps on ``train_paddr[18]``      input buffer, an HB3 and an HB1
=====================  ===================================  ===================================

Without the split (trial p17, the rest as in p16) the tree ran over the cap
again: 329.3 to 390.3 ps at the slow corner, skew 61.0 ps. So the split
stays, although the later trees put the training registers late at the fast
corner once more and the step after routing does the rest.

The first version of that step, on p12's routed database, predicted 10 ps
of hold on each trimmed chain and found 1.1 ps after the new wires were
extracted, because taking a cell out joins two nets. It now keeps 20 ps.
On p13 it took 268 cells off 258 inputs and stepped 34 down in size; the
worst training input then had -7.4 ps against the neighbors, on
``train_valid[1]``, a path through four gates that no delay cell slowed::

   train_valid[1] (in)                         1.1   901.1
   input2214/Y (HB1xp67_ASAP7_75t_SL)         38.8   939.9
   _071987_/Y (INVx1_ASAP7_75t_SL)            25.9   965.8
   _072812_/Y (OR4x1_ASAP7_75t_SL)            42.5  1008.3
   _072813_/Y (AOI21x1_ASAP7_75t_SL)          62.8  1071.1
   rebuffer10664/Y (BUFx2_ASAP7_75t_SL)       64.1  1135.2
   u_ingress.lane_valid[1]$_DFF_P_/D          18.7  1154.0
                                                     -7.4 slack (VIOLATED)

Sign-off's mean-based budget passes it with about 36 ps, because this
tree's mean sits 43 ps below the neighbors' 380 ps. So from p14 the
layout's constraints, once the tree stands, also hold every input's setup
to a virtual clock at 380 ps, and repair works to the tighter budget. On
p14 the step took 335 cells off 323 inputs and stepped 57 down.

Drop
----

Sign-off's power on p8 was 279.5 mW: 5.9 mW clock network, 8.6 mW
sequential, 14.9 mW combinational, and 250.1 mW in the 38 register files.
The kit's register-file views carry a placeholder clock energy of 1.345 pJ
on each edge of ``rclk`` and ``wclk``, the same for all three sizes: 5.8 mW
a macro at 1.05 GHz, 220 mW in all. Sign-off adds the specification's
figure (1.1, 0.5 and 0.7 mW, 29.8 mW in all) on top, so each macro counted
twice, six to twelve times over. The drop followed the macros: 30 to 37 mV
in the macro rows, 4 to 6 mV in the middle band.

Sign-off's own drop script, rerun by hand on p8 with the register files at
the specification's power alone (59.2 mW), gave 7.56 mV (1.08 %) on VDD and
7.18 mV (1.03 %) on VSS, worst at a clock buffer beside the queue's east
register file. Setting one part of the path to no resistance at a time gave
each part's share of the VDD drop:

=================================  ==============
part made ideal                    worst drop
=================================  ==============
none                               7.56 mV
M8 and V8                          6.72 mV
M7 and V7                          7.01 mV
M6 and V6                          7.06 mV
M5 and V5                          6.94 mV
M4 and V4 (register-file hookup)   7.32 mV
M1 to M3 and V1 to V3 (rails)      3.93 mV
=================================  ==============

Half of the drop lies in the cell rails between two M5 straps. Each part
is inside the budget that the specification derives for it, so the grid
stays as it is. The sign-off views of the register files now have their
power groups taken out (``scripts/macro_lib.py``), so that each counts at
the specification's figure once.

Port paths against the neighbors
--------------------------------

``make port-check`` times every port path of both modes with the port
delays counted from a virtual clock at the neighbors' 380 ps (slow corner)
and 380 ps times this block's fast-to-slow insertion ratio (fast corner).
On p8 it found the training inputs 31.9 ps short at the slow corner: the
same delay cells, with the neighbors launching 21 ps after this block's
reference sink. Worst slack by run, in ps:

=====  ======================  ======================  =====================
run    setup, slow             hold, fast              result
=====  ======================  ======================  =====================
p8     -31.9 (``train_*``)     23.7 (``scan_out``)     miss
p10    15.1 (``l2req_ready``)  11.4 (``scan_out``)     pass
p12    -30.9 (``train_*``)     7.9 (``scan_out``)      miss
p13    -7.4 (``train_valid``)  7.9 (``scan_out``)      miss
p14    12.3 (``train_*``)      7.3 (``scan_out``)      pass
=====  ======================  ======================  =====================

The tree
--------

Runs p8 to p12 built the tree with the builder's skew limit of 40 ps. The
builder's own figure stayed at 44.3 ps, but routed insertion at the slow
corner varied from run to run with the placement. Trying other limits on
p11's placement (trees only, builder's estimate):

=====================================  ==================  ==========
setting                                latency             skew
=====================================  ==================  ==========
-max_skew 40 (p11)                     278.2-322.5 ps      44.3 ps
-max_skew 36, 34, 63                   278.2-322.5 ps      44.3 ps
-max_skew 32                           371.4-394.6 ps      23.3 ps
-max_skew 25                           391.9-413.9 ps      22.0 ps
=====================================  ==================  ==========

A limit that the builder cannot meet with its first tree makes it build a
deeper one that runs over the cap. So the tree keeps its limit of 40 ps and
is evened out after it stands (the builder's repair judged by skew alone,
which kept two rounds: 61.4 to 53.9 ps by its own measure). The register
files' clock pins then still arrived 25 ps before the flops' mean, so each
register file's clock buffer gets one more buffer ahead of it. Putting that
buffer in before the evening out left the repair nothing to gain (a trial
with skew 70.6 ps among the flops after routing).

Insertion at the slow corner, routed, every flop and register-file pin:

=====  =================  ======  =========================================
run    range              skew    tree
=====  =================  ======  =========================================
p8     332.8-377.9 ps     45.1    builder, limit 40 ps
p9     326.8-391.1 ps     64.4    lane gates one buffer up: over the cap
p10    314.6-356.1 ps     41.5    lane gates split
p11    283.0-343.9 ps     60.9    new scan order, same tree settings
p12    308.6-361.6 ps     52.9    evened out, register-file buffers
p14    308.8-360.1 ps     51.2    as p12, with the new constraints
=====  =================  ======  =========================================

The specification now states a window for each corner (slow 295 to 380 ps,
fast 150 to 215 ps, typical 205 to 280 ps), and the insertion report fails
a sink outside it.

Scan chains
-----------

The stitch was hooked after the flow's global placement without pins, which
the flow skips on this design because the floorplan places the pins. So
the stitch saw every flop unplaced at the origin, and the order by
location was the netlist's order. Chains 0 to 8 got whole banks and stayed
compact. Chain 10 got the ingress lanes and the filter, chain 13 the squash
unit and the stream tracker, chain 15 the rest of the tracker, and the
placement spread those across the die. Of the 526 cells on chain 10 only
13 were hold cells: 483 belonged to the functional fanout trees of
high-fanout flops, through which the shift path passed because the next
flop's scan input hung at a leaf.

The stitch now runs on the global placement before repair, refuses
unplaced flops, keeps the flops of one clock gate together within a strip,
and walks each 20 um band nearest first. Counted on the database after the
tree (p8 against the new order on p11's placement):

=====  ============================  ============================
chain  p8: cells (hold), hops        new: cells (hold), hops
=====  ============================  ============================
0      53 (8), 2,702 um              160 (4), 1,858 um
1      51 (3), 2,462 um              7 (4), 1,877 um
2      42 (9), 2,433 um              35 (11), 1,774 um
3      35 (4), 2,825 um              45 (12), 1,503 um
4      58 (7), 2,707 um              39 (12), 1,914 um
5      43 (6), 2,478 um              35 (17), 1,703 um
6      26 (3), 2,677 um              17 (10), 1,723 um
7      29 (5), 2,692 um              20 (12), 1,624 um
8      39 (5), 2,700 um              26 (24), 1,601 um
9      89 (3), 5,139 um              8 (2), 1,659 um
10     545 (6), 5,881 um             4 (4), 1,742 um
11     34 (3), 2,902 um              59 (24), 1,753 um
12     123 (14), 4,887 um            15 (10), 1,632 um
13     295 (31), 5,637 um            38 (17), 1,461 um
14     124 (2), 4,178 um             16 (8), 1,783 um
15     195 (19), 5,265 um            29 (14), 1,489 um
all    1,781 (128), 57,567 um        553 (185), 27,098 um
=====  ============================  ============================

Cells are the buffers and inverters between consecutive flops, hold cells
among them in brackets. Chain 0 now holds the high-fanout ingress flops, so
153 of its 160 cells are their functional trees. Hold cells on shift paths
rose from 128 to 185, because shorter hops leave less wire delay to cover
the difference between clock-gate branches. Every chain keeps 807 or 808
flops.

Last faults found by sign-off and the own checks
------------------------------------------------

The whole sign-off run on p15 (commit 264ffab, started with ``--record``)
failed one item of its ``electrical`` check::

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
   scan_out[10], scan_out[5], scan_out[7], scan_out[9]

The chains are now stitched after the ports were buffered. A chain's last
flop also drives functional logic, and where the scan output had no buffer
of its own (synthesis had tied it to a constant) the port met that logic
directly. The step after detailed routing now gives each such output a
BUFx2 beside its pin: nine scan outputs on p16, with timing unchanged
(setup +12.4 ps, hold +9.7 ps at the flow's report).

The equivalence check of p15's netlist gave no answer (exit 2): it found the
copies of the lane gates without partner. Its key for copied gates serves
only registers paired one to one, which the netlist's names don't allow. The
check now folds each copy back into its gate in its own copy of the
netlist, where the netlist shows the same enable, clock and test enable
through buffers of the same polarity, and refuses otherwise. p16's netlist
is then proven equal to the RTL.

Sign-off from a clean checkout (p18)
------------------------------------

Run p18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 005f9ce with an empty ``build/``, on eight threads: synthesis, the
flow to GDS, the whole sign-off command and then the project's own checks
and the hand-off views, in 64 minutes. Its flow figures equal p16's, which ran the
tree and routing on six threads. The command's last line::

   SIGNOFF PASS l2pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some of its report lines::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   ir drop/VDD pass 1.1651 % (at most 2), 8.16 mV at clkbuf_leaf_0_g_bank_5__..._clock (143.748, 120.15)
   ir drop/VSS pass 1.1471 % (at most 2), 8.03 mV at clkbuf_leaf_0_u_queue_u_ram_even_..._clock (235.386, 60.48)
   drc deck pass ran 258 rules
   figures: ... power_mw=58.375 period_ns=0.952 setup_slack_ns=0.042312 hold_slack_ns=0.009508 ...

The own checks that ``make signoff`` runs after the command all passed: the
four-state reset check, the route check against the empty pending list,
equivalence (proven, with the lane gates' copies folded), the scan shift
through all 16 chains, the floorplan and wiring checks, the layout figures,
the insertion report at three corners and the port check against the
neighbors. The self-tests of the own checks, which CI runs, were run on
p16's layout and each refused its planted fault.

The DRC deck ran on 65 of the die's 325 windows, as the command drew them.

Figures by run
--------------

=====  =======  ==========  =======  ========  =========  ==========  =======
run    commit   flow setup  hold     overflow  route DRC  hold cells  cells
=====  =======  ==========  =======  ========  =========  ==========  =======
p8     4ccb04d  -5.5        +9.9     773       0          4,952       90,168
p9     none     +10.0       +10.1    595       0          not kept    89,890
p10    none     +26.6       +9.6     800       0          3,864       88,985
p11    none     +37.1       +9.6     444       0          3,250       87,417
p12    none     +18.2       +10.4    471       0          4,088       88,519
p13    none     +23.7       +10.4    471       0          3,820       88,251
p14    none     +12.3       +9.7     368       0          3,690       87,638
p15    264ffab  +12.3       +9.7     368       0          3,690       87,638
p16    none     +12.3       +9.7     368       0          3,690       87,647
p17    none     +17.5       +7.8     545       0          4,774       89,365
p18    005f9ce  +12.3       +9.7     368       0          3,690       87,647
=====  =======  ==========  =======  ========  =========  ==========  =======

Hold cells are the cells named ``hold`` with a number in the routed
netlist, counted by ``make layout-figures``.

Puelo-L2PF integration notes
============================

These notes are for the L2 complex that places the prefetcher next to each
core's private L2. The block is one flat macro, ``l2pf``, of 242.46 x
124.47 um, with one clock, ``clk``, one synchronous reset and 16 scan
chains. Its ports and registers are specified in the Puelo-L2PF port and
register interface, and the design in the Puelo-L2PF specification. Every
figure here comes from the release build, run r3 (see the README, Release
1.0).

Release 1.0 has a fault in its queue and is left as it is, as the start of
release 1.1's ECO. A request that waits in the queue's read stage while
``l2req_ready`` is low leaves with a line taken from the register files'
read data two or more cycles after the read, which the register files do not
hold, so under back-pressure the L2 controller gets requests for arbitrary
lines, with the right epochs (design review, Q1). Release 1.0 should not be
integrated. Releases 1.1, 2.0 and 2.1 keep the line in flops, on layouts e8,
g10 and lp11 (run r11), with views of their own.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
routed database. The LEF abstract and the three Liberty views are also
committed under ``views/``, and sign-off checks that they equal the ones
that make builds.

===========================  ===================================================
file                         contents
===========================  ===================================================
``l2pf.gds``                 the merged layout, standard cells included
``l2pf.lef``                 the abstract: size, pins, supply pins, obstructions
``l2pf_slow.lib``,           timing views at the slow (SS, 0.63 V, 100 C), fast
``l2pf_fast.lib``,           and typical corners, one session a corner
``l2pf_typical.lib``
``l2pf_slow.spef`` ...       parasitics of each corner
``l2pf.v``                   the routed netlist with scan
``l2pf_func.sdc``,           the constraints of each mode, with the port budgets
``l2pf_shift.sdc``           resolved on the routed tree
``l2pf_scan.txt``            the scan chains: ends, length, order, polarity
``insertion_slow.txt`` ...   clock insertion of every flop and register-file
                             clock pin at each corner, with its window and skew
``l2pf_clock_tree.txt``      the clock tree's levels and cells
===========================  ===================================================

``make handoff-check`` holds the views to each other: the LEF's pins
against the routed DEF's, a Liberty arc for every port at each corner, and
the insertion reports against every clock sink of the netlist.

The Liberty views are written from the functional constraints without their
driving cells, so that no driver is counted into the arcs, and each corner
in a layout session of its own, so that no corner's delays reach another
corner's view. ``scan_en`` is left free in them, so they hold the arcs of
both modes. Each clock-to-output arc is given twice, and the group with an
``sdf_cond`` holds the earliest delays, which hold checks at the top use.

The setup, hold and clock-to-output arcs carry the block's 5 % derates
(0.95 early, 1.05 late), so the top must read the views without a derate
of its own on the ``l2pf`` instance. Only the clock-tree paths are nominal.

Every signal pin leads straight to one cell within 15 um of it, so the
pin's capacitance in the views is that cell's input and a few microns of
wire. For 534 pins the cell is a BUFx2. For 16 inputs it is a hold delay
cell (HB1 to HB3) that hold repair put in front of the input's BUFx2, next
to it. The 34 command inputs that the block ignores have no cell at all. The clock pin leads to the clock
input buffer (BUFx12f) at the pin. ``make view-compare`` times 22 ports of
each view in a wrapper beside the routed block under the same constraints,
once with sharp edges at the pins and once with the constraints' BUFx4 on
every input, ``clk`` included, and 5 fF on every output.

=======  ============  ============
corner   sharp edges   BUFx4 drivers
=======  ============  ============
slow     0.72 ps       0.47 ps
fast     0.32 ps       0.26 ps
typical  0.34 ps       0.34 ps
=======  ============  ============

The table gives the largest difference between view and block over the
ports' setup and hold slacks. Before the port cells stood at their pins
(release build r1), a training input whose buffer lay 114 um inside read
12.6 ps better hold in the view than in the block under a BUFx4.

The GDS holds the register files as empty cells named as in their LEF views
(``fakeregfile_128x64``, ``fakeregfile_32x46`` and ``fakeregfile_64x64``),
because the kit has no layout for them. The chip's merge must put the
register files' own layouts in under those names. Their timing views are
typical-only, so every figure on a register file's path is an estimate.

Outline, pins and layers
------------------------

=================================  ============================================
item                               value
=================================  ============================================
outline                            242.46 x 124.47 um, 2:1, origin lower left
core                               inset 1.08 um west and east, 2.43 um south
                                   and 1.89 um north
signal pins                        M4 on the west and east edges, M5 on the
                                   south edge, 0.024 um wide, 0.084 um deep
supply pins                        ``VDD`` and ``VSS`` on M9, 1.6 um straps
                                   from y = 2.151 to 122.319 um, 21.6 um
                                   apart (``VSS`` from x = 2.28 um, ``VDD``
                                   from x = 5.48 um)
obstructions                       M1 to M7 over the whole outline, and the
                                   block's 12 M8 straps (1.6 um, 21.6 um apart)
layers the block uses              M1 to M7 for signals, M1 and M2 for the
                                   cell rails, M5 to M9 for the grid
=================================  ============================================

The top must route nothing across the block on M1 to M7 and must not cross
the M8 straps, which the abstract lists. It reaches the signal pins from
outside the outline on their own layer. The block needs no keep-out of its
own around the outline, because its rows stop inside the core's inset, so
the top's cells may abut it. Every register file inside has a 1 um keep-out,
which the abstract covers.

Metal density fill is not inserted in the block on any layer. Filler and
decap cells are placed in every row. Fill is left to the chip, which must
fill the block's area with the merged GDS in place.

The pins lie as follows, generated from the committed LEF.

.. include:: pin_order.rst

Supplies and drop
-----------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The top joins
them on M9 over the block's straps listed above. The block's static drop
was analysed with those straps as ideal sources, on the sustained training
workload at the typical corner.

======================  ===================================================
figure                  value
======================  ===================================================
block power             58.6 mW (clock network 5.9, sequential 8.6,
                        combinational 14.1, register files 30.0 mW)
block's own drop        1.43 % (10.0 mV) on ``VDD``, 1.15 % (8.0 mV) on
                        ``VSS``
left for the top        0.57 % (4.0 mV) on ``VDD`` and 0.85 % (6.0 mV)
                        on ``VSS``, within the specification's 2 %
======================  ===================================================

The specification's 2 % holds for the whole path from the bumps, and the
drops of the two levels add, so the top must keep its own drop to the
block's M9 straps within what is left. The power and drop take
the register files at the specification's power (1.1, 0.5 and 0.7 mW a
macro), so they are estimates.

Clock
-----

``clk`` enters at the middle of the south edge (x = 121.212 um, M5) and
drives the clock input buffer (BUFx12f) at the pin, which drives one wire
of about 65 um to the tree's root near the centre of the block. The pin
presents 2.3 fF at the slow corner, and its largest allowed slew is
319 ps. The block was built and signed off with a BUFx4 driving the pin,
which gives a 19 ps edge there at the slow corner.

The tree reaches every flop and register-file clock pin within a window at
each corner. The insertion reports count from the input of that BUFx4 with
the late derate. The Liberty views give the tree's earliest and latest path
from the pin itself as a function of the slew at the pin, without derate,
so the top's own tree can be balanced against them.

========  ==========  =====================  ==============================
corner    window      insertion report       Liberty clock-tree path from
                      (r3, from BUFx4)       the pin, earliest at 0 ps
                                             slew, latest at 80 ps
========  ==========  =====================  ==============================
slow      295-380 ps  309.8-361.9 ps         269.8-357.1 ps
fast      150-215 ps  163.6-202.1 ps         143.7-201.2 ps
typical   205-280 ps  217.7-259.2 ps         189.7-258.7 ps
========  ==========  =====================  ==============================

Skew over all sinks is 52.1 ps at the slow corner, 38.5 ps fast and 41.6 ps
typical, within the specification's 60 ps. The clock network takes 5.9 mW on
the workload (typical corner, estimate).

The neighbors are clocked at 380 ps after the spine at the slow corner, and
the block's tree is held below that. The top should deliver ``clk`` to the
pin with a slew of 50 ps or less. Each 10 ps of extra slew at the pin adds
about 2.5 ps of insertion at the slow corner.

Timing at the boundary
----------------------

=====================================  ==================  ==================
port group                             input delay         output delay
=====================================  ==================  ==================
``train_*``                            520 ps
``squash_*``, ``retire_*``, ``rst_n``  480 ps
``l2req_*``                            380 ps              380 ps
``cfg_*``                              420 ps              420 ps
``scan_*``                             30 % of the period  30 % of the period
=====================================  ==================  ==================

The delays count from the block's mean clock arrival. Every input is driven
by a BUFx4 and every output loaded with 5 fF. With those, the worst slacks of
the functional mode in run r3, in ps, are as follows (``make port-mean``).

======================================  =====  =====  =====  =====
port group and direction                setup  hold   setup  hold
                                        slow   slow   fast   fast
======================================  =====  =====  =====  =====
``train_*`` in                          57.4   37.7   231.7  15.5
``squash_*``, ``retire_*``, ``rst_n``   72.4   47.7   238.1  15.3
``l2req_ready`` in                      56.9   119.7  288.3  40.3
``l2req_*`` out                         199.7  127.8  384.6  59.6
``cfg_*`` in                            103.0  79.6   305.6  35.4
``cfg_*`` out                           218.9  128.9  371.5  55.8
``scan_*`` in                           320.2  49.2   488.8  13.0
``scan_out*``                           309.9  119.5  476.1  55.0
======================================  =====  =====  =====  =====

The port paths are also timed against the neighbors' own clock, with the
same delays counted from a latency of 380 ps at the slow corner and
206.8 ps at the fast corner (the specification, Clock and test). In run
r3 the functional mode gives these worst slacks in ps (``make
port-check``).

======================================  =====  =====  =====  =====
port group and direction                setup  hold   setup  hold
                                        slow   slow   fast   fast
======================================  =====  =====  =====  =====
``train_*`` in                          17.8   127.7  209.9  63.2
``squash_*``, ``retire_*``, ``rst_n``   32.8   137.7  216.3  63.0
``l2req_ready`` in                      17.2   209.7  266.5  88.0
``l2req_*`` out                         266.8  65.1   420.4  25.7
``cfg_*`` in                            63.3   169.5  283.8  83.1
``cfg_*`` out                           286.0  66.3   407.2  22.0
``scan_*`` in                           280.5  139.2  467.0  60.7
``scan_out*``                           378.0  67.3   515.9  27.4
======================================  =====  =====  =====  =====

No path runs straight from an input to an output. Every output meets hold
against the neighbors by at least 22.0 ps at the fast corner, so the L2
controller never sees ``l2req`` change before it captures. Shift mode meets
setup by more than 6.5 ns, and its hold slacks equal those above.

``l2req_ready`` and ``cfg_out_ready`` act in the cycle they are presented:
they load the output flops and, for ``l2req_ready``, the next issue pick. The
L2 controller may hold them low for any time. A request held on ``l2req``
stays stable while ready is low, except that a squash may withdraw it, so
``l2req_valid`` can fall without a transfer. The controller must not treat
that as a protocol error.

Reset
-----

``rst_n`` comes from the L2 complex's reset synchronizer and must already be
synchronous to ``clk``, because the block registers it once and has no
synchronizer of its own. The controller drives the reset of the block and
must drop any reply it was waiting for. A command taken in the cycle whose
edge first samples ``rst_n`` low gets no reply. The command channel works
from the first cycle after reset, and training starts after the 128-cycle
sweep.

What the core must keep
-----------------------

The block trusts the core's epochs. Every release needs three rules:

* records arrive in program order of their epochs between squashes, lane 0
  first within a cycle,
* every epoch in flight, and every squash and retire epoch, stays within 511
  after the last retire epoch, and
* a record presented in the same cycle as a squash, or later, belongs to the
  correct path.

Release 1.0 also needs two further rules, which came from the protocol
models (specification, Protocol models) and which a server core breaks in
normal running:

* squash and retire epochs stay less than 512 after any record presented in
  the previous 256 cycles, and
* no retire younger than a squash is sent for 40 cycles after that squash.

Release 1.1 needs only the first three, because each bank tracks
retirement itself (interface, Retire tracking in release 1.1). Its ports,
pins and outline are those of release 1.0, and it has timing views of its
own layout (Release 1.1 in the README).

==========  =======================================
release     core rules needed
==========  =======================================
1.0         all five
1.1         the first three
==========  =======================================

Scan
----

Shift runs at up to 100 MHz with ``scan_en`` at 1, which also opens every
clock gate. ``scan_en`` must be 0 in normal operation. The 16 chains run
from ``scan_in[c]`` to ``scan_out[c]``, with 808 flops in chains 0 to 6 and
807 in chains 7 to 15. The ASAP7 scan flop has only an inverted output, so
every stage inverts, and chains 7 to 15 give their pattern back inverted.
``l2pf_scan.txt`` lists each chain's flops in shift order, with the value
that each flop holds against the bit shifted in, read from the routed
netlist. The chain order follows the placement, so it changes with any new
layout.

Release 1.1 adds 216 flops to the chains, on the chains nearest each new
flop: chain 0 holds 814 flops and chains 1 to 6 hold 822, and they give
their pattern back true, while chains 7 to 15 hold 821 and give it back
inverted, as in release 1.0. Its own ``l2pf_scan.txt`` lists the order and
polarity; a test program must take the one of the release that it tests.

In shift mode the scan ports keep the budgets of 30 % of the 10 ns period,
and the block meets setup by 6.66 ns at the slow corner and hold by 9.9 ps
at the fast corner. Capture uses the functional clock with ``scan_en`` at 0.

The 1.2 GHz grade
-----------------

The grade (level ``l2pf_1200``) is release 1.1's function at 833 ps at the
slow corner, in the same place on the floor. Its LEF is byte for byte
release 1.0's (``views/l2pf_1200/l2pf.lef``), so the outline, the pins and
their order, the layers, the supplies and the M8 straps are as above. Reset,
the ports' behaviour in every cycle and the core's rules are release 1.1's:
the first three rules of the interface, and nothing more.

What changes for the chip:

=====================================  ====================  ====================
item                                   release 1.1           grade
=====================================  ====================  ====================
clock, slow corner                     952 ps                833 ps
``train_*`` input delay                520 ps                455 ps
``squash_*``, ``retire_*``, ``rst_n``  480 ps                420 ps
``l2req_*`` in and out                 380 ps                332.5 ps
``cfg_*`` in and out                   420 ps                367.5 ps
``scan_*``                             30 % of the period    30 % of the period
register files' power (each)           1.1, 0.5, 0.7 mW      1.26, 0.58, 0.80 mW
views                                  ``views/eco1/``       ``views/l2pf_1200/``
=====================================  ====================  ====================

The neighbours keep their latency of 380 ps at the slow corner. The grade's
clock tree is designed in its upper levels, and its sinks arrive at 322.6
to 361.5 ps at the slow corner (mean 338.0 ps, layout g10, run r11), 174.2
to 211.0 ps at the fast corner and 229.3 to 264.4 ps at the typical corner.
Its ratio of fast to slow mean, 0.566, is higher than release 1.0's 0.544,
so the port check puts the neighbours at 215.2 ps at the fast corner, and
also at 206.8 ps, as for release 1.0. Against the neighbours the worst
slacks of the functional mode on g10 are as follows, in ps (``make
grade-port-check``).

======================================  =====  =====  =====  =====
port group and direction                setup  hold   setup  hold
                                        slow   slow   fast   fast
======================================  =====  =====  =====  =====
``train_*`` in                          9.7    149.4  170.6  74.7
``squash_*``, ``retire_*``, ``rst_n``   33.7   162.2  193.9  79.2
``l2req_ready`` in                      7.6    193.4  219.0  87.6
``l2req_*`` out                         211.4  91.6   354.1  36.8
``cfg_*`` in                            6.1    168.0  212.2  81.8
``cfg_*`` out                           205.5  89.4   331.3  34.2
``scan_*`` in                           189.6  157.2  380.8  68.3
``scan_out*``                           283.3  80.0   439.7  32.4
======================================  =====  =====  =====  =====

The grade's 16 chains hold the same flops as release 1.1's, stitched anew
on the grade's own placement: chains 0 to 14 have 821 flops and give the
pattern back inverted, and chain 15 has 820 and gives it back true. The
order of the flops differs from release 1.1's, and the grade's scan
description (``l2pf_scan.txt`` of ``make grade-handoff``) gives it. The
block takes 73.2 mW on the workload at the typical corner against release
1.1's 61.4 mW (sign-off's power, run r11, an estimate), of which the clock
network takes 10.9 mW, and its static drop is 0.94 % on VDD and 1.01 % on
VSS. The M5 straps stand at 3.6 um instead of 5.4 um, under the same M8
straps that the LEF shows. The register-file paths and power rest on typical-only views, as for
the releases, and are estimates.

Release 2.1
-----------

Release 2.1 (level ``l2pf_1200_lp``) is the 1.2 GHz grade with a leaner
clock tree and spare cells. Its function, clock, constraints, outline,
pins and LEF are release 2.0's, and its LEF is byte for byte release 1.0's
(``views/l2pf_1200_lp/l2pf.lef``), so nothing changes at the ports or in
the floorplan of the chip.

What changes for the chip:

=====================================  ====================  ====================
item                                   release 2.0 (g10)     release 2.1 (lp11)
=====================================  ====================  ====================
power on the workload, typical corner  73.2 mW               70.3 mW
of it the clock network                10.9 mW               8.6 mW
sinks at the slow corner               322.6 to 361.5 ps     316.1 to 375.0 ps
mean at the slow corner                338.0 ps              342.1 ps
sinks at the fast corner               174.2 to 211.0 ps     173.0 to 214.2 ps
worst port slack against neighbours    6.1 ps                5.4 ps
static drop, VDD and VSS               0.94 %, 1.01 %        0.91 %, 0.83 %
scan flops on the chains               13,135 (820 to 821)   13,163 (821 to 823)
spare cells                            none                  28 groups, 392 cells
views                                  ``views/l2pf_1200/``  ``views/l2pf_1200_lp/``
=====================================  ====================  ====================

Both are run r11's figures.
The power goal of release 2.1, 67.0 mW, is not met, and the level is not
signed off on that goal. The figures are sign-off's, from typical-only
register-file views, and are estimates.

The chains hold 28 more flops, the spare flops, which shift and capture
like any other. Chain 2 has 822 flops and gives the pattern back true, the
others 821 or 823 and give it back inverted. A test program takes the order and polarity from the
release's own ``l2pf_scan.txt``. Each spare group holds two NAND2x1, two
NOR2x1, two INVx2, a BUFx4f, an AOI22x1, an OAI21x1, an XOR2x1, an HB2xp67,
an HB4xp67 and a scan flop, all RVT, with their inputs on the group's
TIELOx1. ``l2pf_spares.txt`` gives every spare with its cell, place and
input nets. A metal-only fix of the block is made by the block's owner on
the routed database, and the chip then takes new GDS, netlist and views of
the block with the same LEF.

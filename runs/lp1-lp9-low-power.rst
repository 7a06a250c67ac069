Release 2.1, trials lp1 to lp9
==============================

The level ``l2pf_1200_lp`` runs the grade's flow at 833 ps on six threads
with its own steps on top. Trials lp1 to lp8 ran in build folders of their
own under ``/var/cache/lp-trials``, and lp9 is the level's layout in the
project's build folder at commit 6a6643a. Power is sign-off's
(``signoff run signoff/l2pf_1200_lp.toml --only power``, typical corner,
the sustained training workload), and insertion is the project's report.
The grade's figures are run r8's layout, read by run r9.

Where the power went
--------------------

Sign-off's instance table of run r9 summed by cell group put 7.73 mW of
the grade's 10.25 mW clock network in the tree builder's 1,807 buffers,
4.51 mW of it internal power. 912 of those buffers were BUFx12f in SLVT.
Release 1.1's whole tree took 2.39 mW of internal power once scaled to
833 ps. The plan (Puelo-L2PF 1.2 GHz grade, low-power base) gives the whole
breakdown.

lp1: the builder on RVT and LVT buffers at a 45 ps slew
-------------------------------------------------------

With ``-buf_list`` of RVT and LVT buffers and ``-max_slew 45`` the builder
made 2,024 buffers instead of 1,807, and the clock network rose to
12.0 mW. Insertion reached 391.9 ps and skew 72.5 ps::

    insertion: all   13199  319.5  391.9  355.7  72.5  295-380  527  60  FAIL

The builder buys a slower edge with more cells, not smaller ones, so this
was dropped.

lp3 and lp5: the builder's buffers sized after it
-------------------------------------------------

``clock_leaves.tcl`` takes every buffer that the builder made, lowest level
first, and gives it the smallest size that keeps its loads within a
tolerance of their arrival and their slew under 45 ps. lp3 (3 ps, sizes
only) made 867 of 1,413 buffers smaller, the clock network fell to 8.01 mW
and the total to 68.43 mW, with insertion 305.6 to 360.3 ps (skew 54.7 ps).
lp5 added a step to a slower threshold and a tolerance of 4 ps, and the
tolerance, added up along a path, took skew to 60.7 ps::

    insertion: flops  13123  305.8  366.5  332.8  60.7  295-380  0  60  FAIL

lp5 reached 68.30 mW, the lowest total of all trials. The sizing then had
to bound the registers below a buffer instead of its own loads: lp7 kept
every register no later than its trunk end's latest, and lp9 also allows
the 3 ps tolerance a level, so the early branches take the most.

lp6 and lp7: power recovery after routing
-----------------------------------------

``repair_timing -recover_power`` after routing was to step data cells down
where the extracted wires leave slack. With the grade's margin of 15 ps it
changed nothing, because the worst slack was 5.7 ps. At 0 ps, on wires
that the timer had not been given (lp6), it resized cells for 4,894 nets,
and the grade's repair then added them back. lp6 read 69.01 mW. On the
extracted wires (lp7, three tries) the sizing step stepped 40,298 cells
down with the worst slack at 5.3 ps, but the step after it lost 874 ps and
the tool took the whole recovery back::

    1s |  0 | 40298 | 0 | 0 | 0 | -2.3% |    5.281 |        0.0 |    0
    2fx|  0 | 40298 | 0 | 0 | 0 | -2.3% | -874.305 | -2789925.2 | 8700
    [INFO RSZ-9930] The repair is taken back (WNS -874.305, ...)

Limiting it to sizing, and holding the clock cells, did not keep it from
being taken back, so the step was dropped from the level.

lp7 and lp8: the builder's own spread
-------------------------------------

On lp7's placement the builder made 1,737 buffers where lp3's had made
1,413, 408 of them of fanout one that only balance the branches. The
clock network came out at 9.05 mW and the total at 69.84 mW. lp8 raised
the builder's skew limit from 20 to 30 ps, since the sizing only ever makes
an end's early branches later, and the builder made 1,602 buffers, with
skew 50.1 ps, but 69.41 mW.

Results
-------

=====================  ========  ======  ======  ======  ======  ======  ======
figure                 grade r8  lp1     lp3     lp5     lp7     lp8     lp9
=====================  ========  ======  ======  ======  ======  ======  ======
total (mW)             70.66     72.58   68.43   68.30   69.84   69.41   68.97
clock network          10.25     12.00   8.01    7.70    9.05    8.97    8.44 
sequential             10.17     10.17   10.13   10.16   10.14   10.04   10.15
combinational          15.81     15.98   15.85   16.00   16.22   15.98   15.95
register files         34.43     34.43   34.43   34.43   34.43   34.43   34.43
leakage (in the rest)  0.31      0.32    0.26    0.28    0.30    0.27    0.27 
tree buffers           1,807     2,024   1,478   1,478   1,809   1,602   1,602
insertion, slow (ps)   312.8 to  319.5   305.6   305.8   not     309.6   306.8
                       362.5     to      to      to      read    to      to
                                 391.9   360.3   366.5           359.7   365.0
skew, slow (ps)        49.7      72.5    54.7    60.7            50.1    58.2
=====================  ========  ======  ======  ======  ======  ======  ======

The builder's buffer count moved between 1,413 and 1,809 with the
placement alone (lp3 and lp7 differ only in the spares' places), and with
it the clock network by about 1.3 mW. That spread is as large as what is
left between the best trial and the goal.

lp9: the level's layout
-----------------------

lp9 is the level's layout as committed: the sizing bounded at each trunk
end's latest register or 3 ps a level, the builder at 30 ps, and no
recovery after routing. The sizing made 1,120 of the builder's 1,602
buffers smaller or slower (buffer area 288 to 182 um2). The whole sign-off
run on it (``make signoff-lp``) gives 29 checks passed and fails on the
goal, since ``record`` is only asked for by ``--record``::

    figures: ... power_mw=68.972 ... clock_power_mw 8.44 ...
    FAIL  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL l2pf_1200_lp (not signed off): 29 passed; failed: goals, record

Setup is met by 19 ps and hold by 12 ps at sign-off, skew is 46 ps
(sign-off) and 58.2 ps (own report, macro pins included), the port check
against the neighbours keeps 7.1 ps at both corner ratios, the drop is
1.09 % (every part within its share by the project's own measurement), and
every other own check passes. The goal stands in ``signoff/pending`` with
its figures and cause. Nothing of lp1 to lp8 was checked beyond what the
table gives.

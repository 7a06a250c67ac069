Release 2.1, trials lp10a to lp10i: power priced in the layout steps
====================================================================

Layout lp9 misses the level's power goal by 1.97 mW (68.97 against
67.0 mW). Its placement and repairs price timing and area only, and the
tree builder aims its leaves at the libraries' own slew of 33.4 ps, which
``clock_leaves.tcl`` then relaxes towards 45 ps by sizing. The trials
below take these on. They ran on six threads in folders of their own,
from the level's flow at commit e9aea60 with the changes given. Power is
sign-off's (``signoff run signoff/l2pf_1200_lp.toml --only power -D
level=FOLDER``), and insertion is the project's slow-corner report.

lp10a: placement and repairs price the workload's power
--------------------------------------------------------

The layout tool can price the power of a test in placement and in each
repair, from a VCD of the block's ports, here at 1 % of area for 1 % of
power. At that price the placer also lines registers up under their clock.
The VCD is the sustained workload's run of the grade's bench on its RTL
(``tb/power_vcd.sv``, 3,227 cycles, 9.2 MB). Each step from global
placement to detailed routing sets the price again, because the setting
ends with the tool's session.

Placement came out with 529 more cells and a worse estimate before the
tree (-153.1 ps against -128.8 ps), and the builder made 1,719 buffers
against lp9's 1,602. Even so the clock network drew 0.28 mW less and the
data path 0.51 mW less, 68.14 mW in all. The tree missed the skew limit
with the register files::

    insertion: flops     13123    315.2    374.9    342.5     59.6   295-380        0          60   PASS
    insertion: macros       76    311.9    374.6    329.0     62.6   295-380        0          60   FAIL
    insertion: all       13199    311.9    374.9    342.5     62.9   295-380        0          60   FAIL

The east end's branch (915 sinks) ran from 340.0 to 369.1 ps, where lp9's
ran from 330.5 to 354.8 ps, and a bank's register files came at 311.9 ps.
The make flow with the hook in the level's settings gave lp10a's routed
DEF to the byte (SHA-1 349b7c65).

lp10b: lp10a, and slack spent on power
--------------------------------------

With the placer and setup repair also allowed to give slack beyond the
target for area and power, the data path fell further (15.21 mW), but
the clock network rose to 8.79 mW and setup at the flow's last report
fell to +1.0 ps. Placement before the tree read -283.5 ps. The layout
was overwritten before its insertion was read.

lp10c and lp10d: the builder aims at 45 ps
------------------------------------------

With ``-max_slew 45`` the builder aims its leaves at the slew that the
sizing allows anyway. On lp9's placement (lp10c) it made 1,601 buffers,
and the clock network drew 7.85 mW, but the data path 16.00 mW. On
lp10a's placement (lp10d) it made 1,262 buffers and 68.14 mW, and the
slower edges took the latest register to 409.0 ps::

    insertion: all       13199    312.7    409.0    342.9     96.3   295-380      412          60   FAIL

lp10c's layout was overwritten before its insertion was read. lp1 had
shown the same lateness with slower buffers, so the slew aim stays the
libraries'.

lp10e to lp10g: the tree on lp10a's placement
---------------------------------------------

These ran the stages from the clock tree on, on lp10a's placed database.
The sizing's tolerance a level bounds how much later an early branch may
come than its trunk end's latest register. At 2 ps (lp10e) and 1 ps
(lp10f) the skew came back under the limit. A tighter builder limit of
25 ps (lp10g) did not: the builder then made the early branches earlier.

==========  ==================  ==========  ==========  ==========  =========
trial       change              earliest    latest      skew        power
==========  ==================  ==========  ==========  ==========  =========
lp10a       tolerance 3 ps      311.9       374.9       62.9        68.14
lp10e       tolerance 2 ps      315.4       372.9       57.5        68.31
lp10f       tolerance 1 ps      315.0       370.4       55.3        68.58
lp10g       builder at 25 ps    308.3       376.9       68.6        not run
==========  ==================  ==========  ==========  ==========  =========

lp10e keeps 2.5 ps of skew in hand and draws 0.66 mW less than lp9, so the
level now runs with the power pricing and a tolerance of 2 ps.

Latency with two netlists
-------------------------

Trial lp10h builds the level once more in a fresh folder with
``SYNTH_EFFORT=high`` and nothing else changed, as gt7c did for the
grade's trunk. Synthesis gave 68,752 cells against 72,211 at the
project's effort.

=============  ========  ========  ========  ========  ===========
run            earliest  latest    mean      skew      fast, latest
=============  ========  ========  ========  ========  ===========
lp10e, medium  315.4     372.9     340.5     57.5      211.4, PASS
lp10h, high    313.4     391.4     341.7     78.0      241.6, FAIL
move                     +18.5     +1.2
=============  ========  ========  ========  ========  ===========

The mean moved 1.2 ps, but the latest register 18.5 ps, and 355 sinks
fell outside the window, all late. They are the ``u_queue.l2req_line``
registers on the east end's branch, which is the branch that lp10a
already made late. The grade's trunk moved 4.7 ps at its latest sink on
the same kind of change (gt7), so the power pricing and the 2 ps
tolerance have made the east end's branch sensitive to the placement.
Release 2.1's layout meets its window, but a later netlist change can
miss it, and the level's insertion check will then fail. lp10h's power
was not run.

lp10i is lp9's flow (commit e9aea60, without the pricing and with 3 ps a
level) on the same high-effort netlist, in a fresh folder. It did worse::

    insertion: flops     13123    323.0    400.9    344.8     77.9   295-380      747          60   FAIL
    insertion: macros       76    320.2    365.4    336.2     45.2   295-380        0          60   PASS
    insertion: all       13199    320.2    400.9    344.7     80.7   295-380      747          60   FAIL

Against lp9 the mean moved 10.0 ps and the latest register 35.9 ps. The
747 late sinks are on other branches than lp10h's: 326 page registers of
stream entries (``u_stream.g_entry[2]``, ``[8]`` and ``[13]`` among them),
253 of bank 8 and 156 of the ingress lanes. So the level's leaf sizing, which
both flows share, makes the latest register depend on the placement, and
the power pricing is not its cause. The stage stopped at the slow corner's
report, so the fast and typical reports were not run.

Results
-------

=====================  ======  ======  ======  ======  ======  ======  ======
figure                 lp9     lp10a   lp10b   lp10c   lp10d   lp10e   lp10f
=====================  ======  ======  ======  ======  ======  ======  ======
total (mW)             68.97   68.14   68.48   68.38   68.14   68.31   68.58
clock network          8.44    8.16    8.79    7.85    7.91    8.44    8.68
sequential             10.15   10.11   10.06   10.10   10.12   10.09   10.11
combinational          15.95   15.45   15.21   16.00   15.67   15.35   15.37
register files         34.43   34.43   34.42   34.43   34.44   34.43   34.43
leakage (in the rest)  0.27    0.27    0.24    0.27    0.27    0.26    0.26
tree buffers           1,602   1,719   1,622   1,601   1,262   1,719   1,719
skew, slow (ps)        58.2    62.9    not     not     96.3    57.5    55.3
                                       read    read
setup, flow (ps)       +5.8    +8.6    +1.0    +1.1    +5.6    +6.0    +6.5
hold, flow (ps)        +11.9   +12.0   +10.1   +12.3   +12.4   +11.9   +12.2
=====================  ======  ======  ======  ======  ======  ======  ======

Sign-off's instance table, summed by cell group, puts lp10a's saving in
the repair buffers (7.93 to 7.11 mW) and the leaf buffers (5.94 to
5.73 mW), while the logic that the repairs rebuilt drew 0.32 mW more.

Each trial is one placement, and the builder's buffer count alone moved
the clock network by about 1.3 mW between placements in lp3 to lp8, so a
difference under that is not proven by one run. No trial came within
1.1 mW of the goal of 67.0 mW.

Release 1.0: hand-off views and the release run (r1)
=====================================================

Run r1 is the release build: a clean checkout of commit 107098a, ``make
signoff`` on eight threads (61 minutes), then ``make handoff`` and
``signoff run signoff/l2pf.toml --release`` on the same build. The layout
is that of run p18, because no flow input changed since: the routed DEF is
the same file (same checksum), the flow's last report gives the same
+12.2777 ps setup and +9.72177 ps hold, and every figure of the sign-off
report equals p18's except the simulator's run time.

Hand-off views before the release
---------------------------------

The views come from the routed database, one layout session a corner. Two
faults in them were found by the checks written for the release and fixed
before it.

``scan_en`` had no arcs. The first run of the view check failed at all
three corners with this line::

    lib slow inputs: FAIL, no setup_rising or hold_rising arc from clk: scan_en

The views were written from the functional constraints, which hold
``scan_en`` at 0 by case analysis, so the timing model dropped every path
from it. The views are now written with the scan enable free, so they hold
the arcs of both modes.

The outputs were 5 % optimistic. The view comparison times 18 ports of each
view in a wrapper beside the routed block, under the same constraints with
every port delay counted plainly from ``clk``. The inputs agreed within
0.4 ps, but every output's slack was better in the view:

=========  ==================  ==================  ====================
corner     outputs, setup      outputs, hold       after the fix, worst
=========  ==================  ==================  ====================
slow       +23.4 to +26.1 ps   +22.1 to +23.8 ps   0.46 ps
fast       +11.8 to +13.6 ps   +11.4 to +12.9 ps   0.27 ps
typical    +16.1 to +18.1 ps   +15.2 to +16.8 ps   0.37 ps
=========  ==================  ==================  ====================

Writing the view again from the same session without derates changed its
setup and hold arcs (``cfg_in_valid`` setup 32.91 to 13.25 ps) but left its
clock-to-output arcs as they were (``l2req_valid`` 457.86 and 483.49 ps).
So the layout tool derates the checks and not the delays: the block's late
arrival at ``l2req_valid``, 525.97 ps, is 1.05 times the view's 501.12 ps.
The hand-off now scales the clock-to-output tables by the constraints'
derates (0.95 for the earliest delays, 1.05 for the latest), and the top
reads the views without a derate of its own.

The clock port's driver. The insertion reports count from the input of the
BUFx4 that the constraints put on ``clk``, and give 308.8 to 360.1 ps at
the slow corner. The views give the tree from the pin itself, without
derate: 244.6 to 309.2 ps at a sharp edge. With the derates and no driver
the latest sink is 324.6 ps, so the driver adds about 35 ps. The views
stay without the driver, so that the top's own driver is counted once, and
the integration notes give both figures.

The first clean-checkout run (commit 4b4ccbe) was stopped when sign-off's
``rebuilt`` check failed with ``there is no file build/handoff/l2pf.lef``,
because ``make signoff`` built the views only after the sign-off command.
The views now come first.

Results
-------

``make signoff`` on commit 107098a ends with::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  slack        36 of 36 items passed, 1274 s
    PASS  clocks       10 of 10 items passed, 2546 s
    PASS  ir           2 of 2 items passed, 2930 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every check of the project's own that it runs afterwards passes:

====================  ==================================================
check                 result
====================  ==================================================
``check-route``       0 router violations, flow setup +12.3 ps, hold +9.7 ps
``equiv``             the routed netlist is equal to the RTL
``scan-check``        16 chains of 807 to 808 flops, shifted through
``layout-figures``    utilization 66.5 %, SLVT 14.8 %, hold cells 2.09 %
``insertion``         every sink inside its window at each corner
``port-check``        worst setup 12.3 ps, hold 13.2 ps against the neighbors
``port-mean``         worst setup 57.4 ps, hold 14.0 ps against the mean
``handoff-check``     LEF, Liberty and insertion reports pass at each corner
``view-compare``      largest difference 0.46 ps (slow)
``pin-order-check``   the table matches the committed LEF, 585 pins
====================  ==================================================

``runs/signoff.csv`` as written by this run equals the committed one.

The release run, ``signoff run signoff/l2pf.toml -j 4 --release`` on the
same build after ``make handoff``, ends with:

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2780 s
            note: the deck ran on 65 of the die's 325 windows; --seed draws others
            note: 58213 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2pf: 30 passed; not applicable: frozen, antenna, levels, faults

It took 49 minutes with four jobs. The release bars add the ``record``
check, which compares the run's main figures with ``runs/signoff.csv``.

The committed LEF was read by OpenROAD (``read_lef``, 587 pins and 19
obstruction shapes) and the three Liberty views by OpenROAD and Yosys
(``read_liberty``) without an error, by hand after the release.

Not run or weak
---------------

* The view comparison covers 18 ports at sharp input edges, no drivers and
  5 fF loads. With the constraints' BUFx4 on every input, ``clk`` included
  (``VIEW_DRIVERS=1 make view-compare``, run on r1's layout after the
  release), most ports differ by 1 to 3 ps and ``squash_valid`` is 10.9 ps
  optimistic for hold at the slow corner, 6.3 ps at the fast one and
  8.4 ps at the typical one. Its input buffer (BUFx4) stands at x = 95 um,
  so the pin carries 25.8 fF of wire, which the view lumps into the pin.
  With a 40 ps slew on every input the view was up to 3.6 ps optimistic
  (``squash_valid`` setup), in a single trial outside the check.
* The scaling of the clock-to-output tables assumes one derate for cells
  and wires and that no output is launched by a register file. All 133
  outputs' worst paths start at flops, which was looked at only at the slow
  corner.
* The GDS holds the register files as empty cells.

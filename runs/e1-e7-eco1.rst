Functional ECO 1 on release 1.0's routed database (t6, e1 to e7)
================================================================

The ECO stages (``eco/eco1.mk``, ``flow/eco1_*.tcl``) take release 1.0's
finished database (run r3's layout, rebuilt to its routed DEF, SHA-1
75fd0a60fbf876f665b537ca8c195d80916bc117, before each trial) and change it
for the patched RTL: synthesis of the patched copy with release 1.0's script
and settings, the cone compare (``scripts/eco_cones.py``), the patch and
sweep, the new flops on their clock leaves and scan chains, placement of the
new cells only, incremental routing with repair, fill and GDS. Every trial
ran on eight threads. Trials e1 to e3 ran on work that was committed after
them, in c07dc81, and their databases are gone; their figures are the ones
read from their logs and reports at the time. Trial t6 ran in an earlier
stop on uncommitted work; only the figures below are known of it.

The patch
---------

The same in every trial from e2 on::

    eco_cones: 32278 endpoints, 7644 of other structure, 480 of them changed in function
      (464 registers, 0 clock gate enables, 16 macro inputs, 0 ports), 176 registers added,
      16 renamed, 4515 cells in the new cones, 1744 nets of the layout reused (166 through an inverter)
    eco: 1279 cells of the old cones removed
    eco: 176 scan flops and 4737 cells added
    eco: 16 chains of 818 to 819 flops

Synthesis of the patched RTL gives 69,654 cells (release 1.0: 66,848), 176
more registers. The changed endpoints are the banks' log pointers and
counts, the walk's state, ``overwrite_event``, ``scan_head_kept`` and the
log macros' write enables; no port and no clock gate changes.

t6 and e1: hold buffers on the new flops' paths
-----------------------------------------------

The patch first hung each new flop on its gate's net at the root of the
tree; the clock stage moved it to a leaf only after placement. Placement's
repair (which in this tool repairs hold with setup) saw the new flops
launch about 300 ps early and added hold buffers on their outputs, which
became setup misses once the flops were on their leaves. e1's worst path
after the clock stage::

    g_bank[8].u_bank.walk_behind/QN -> hold21832 ... hold21837 (six HB cells, 657 ps)
      -> eco1_076292 ... -> g_bank[8].u_bank.log_count[3]/D     slack -535.9 ps

Fix: the clock and scan stage runs ahead of placement (``eco1-clock``
before ``eco1-place``). Trial t6, with the old order, routed with setup at
-855.7 ps after repair (-994 before) and 1,316 overflowing edges.

e2: a reused net with a constant function
-----------------------------------------

e2 reached -193.6 ps (TNS -40,470 ps) at placement. The worst paths ran
from the log macro through bank 0's new cones to a gate at (172, 36) um,
130 um from the bank, and back through a chain of eight inverters that
repair had added for the wire. That gate's net had been reused for a net of
bank 0's new cone because both had the same signature over the random
patterns; the reused one was a wide OR over the configuration unit's
counters and event flops, which is 1 on every pattern. Fix: the compare
matches a net only for the same function of the same leaves, and never
takes a function that is constant over the patterns.

e3: cells pulled by nets that all banks share
---------------------------------------------

e3 reached -106.9 ps (TNS -10,204 ps). Bank 0's new cells again stood near
(157, 84) um, pulled by the reset flop's root net, which every bank's new
cones load: each new cell starts at the mean of the pins on its nets, and
that net's pins lie all over the die. Fix: start places leave out nets of
over 16 pins, and each input of a new cell on a net that release 1.0
buffered joins the branch of that buffer tree whose driver lies nearest
(hold buffers lead no branch); 347 inputs moved.

e4: setup met, outputs late
---------------------------

e4 (commit cd0a5ab) met setup at placement (+19.8 ps, TNS 0), and routed
with no router marker and an empty DRC report; the flow's final report read
+0.6 ps. A whole sign-off run of the ECO level on it (commit 069cd9b)
passed every check but ``record`` (no row yet). The project's own checks
then showed every output port about 200 ps later than in release 1.0: the
ports against the block's mean arrival missed by 16.7 ps (``l2req_*``
out; release 1.0: +199.7 ps), because the repair after routing had put 926
hold buffers ahead of the output ports, where the session's output holds
read as missed. Fix: that repair leaves port paths out of hold repair (the
patch changes none, and sign-off times them).

e5: output holds read on an ideal clock
---------------------------------------

e5 (commit b03fc27, views at 97d0289) routed with setup at +6.6 ps in the
flow's final report, its own checks of the ports against the block's mean
and the neighbours passed, and its views were committed. CI then failed on
it: the route check read the flow's last hold slack at -49.7 ps (TNS
-3,768 ps, 124 endpoints), all on output ports. The ECO stages read the
layout constraints once, on a clock not yet propagated, and the constraints
measure the tree's mean arrival when they are read, so the output hold
budget came out at -99.6 ps (release 1.0's route stage: -32.4 ps) against a
register chosen on the ideal clock. That is also why e4's repair had put
hold buffers ahead of the outputs. A whole sign-off run of e5 was started
and cut short when the machine stopped. Fix (commit 0f5b50f): the stages
read the constraints a second time with the clock propagated on estimated
wires, as release 1.0's clock tree stage does; the budget is now -32.2 ps.

e6: results
-----------

e6 (commit 0f5b50f) was the layout of release 1.1 until e7. The flow's final report
reads setup +0.5 ps and hold +12.7 ps, TNS 0 on both; the router left no
marker. Before and after, from the project's checks on each layout (r3's
figures for release 1.0, e6's from ``make eco1-checks`` on commit
0f5b50f):

========================================  ===============  ===============
figure                                    release 1.0, r3  ECO, e6
========================================  ===============  ===============
cells without taps and fill               81,711           87,634
cell area (um2)                           11,510.5         12,094.7
hold buffers (share of cell area)         2.29 %           2.43 %
SLVT share of cells                       13.4 %           13.7 %
utilization, routed                       66.7 %           68.7 %
insertion, slow corner (ps)               309.8 to 361.9   310.8 to 367.4
skew at the flops and macros, slow (ps)   52.1             56.6
skew, fast corner (ps)                    38.5             38.5
ports against the neighbours, setup (ps)  17.2             26.9
ports against the neighbours, hold (ps)   22.0             22.2
scan chains                               807 to 808       818 to 819
flow's final setup slack (ps)             +17.2            +0.5
flow's final hold slack (ps)              +10.3            +12.7
view comparison, largest (ps)             0.72             0.72
========================================  ===============  ===============

Sign-off's own figures for e6 are in ``signoff.csv`` (level
``l2pf_eco1``) and the README's targets table for release 1.1.

r5: both levels from a clean checkout
-------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 0f5b50f, with the lock beside it, took 65 minutes. It built release
1.0 to r3's routed DEF (SHA-1 75fd0a60fbf876f665b537ca8c195d80916bc117) and
the ECO to the same routed DEF as e6 in the work tree (SHA-1
bfb4b7e52c5c054064eca1528f2571d76ebc3368), and ended::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS l2pf_eco1: 30 passed; not applicable: antenna, levels, faults, record
    frozen: ports, pins, pin_order, outline, clock_tree, placement 0 changes;
      0 frozen.except names that match no change
    goals: cells_added 7218 (at most 8500), cells_removed 1553 (at most 1700),
      cells_moved 0 (at most 0), nets_rerouted 14379 (at most 16800)

Every check of the project's own on both layouts passed after it. The
mutant check on the patched copy caught 30 of 30 and 18 of 20 in control
(bar 14); survivors 105 (bank 7's pointer clock gate enable held at 1) and
109 (the same-cycle retire term of bank 6's behind flag held at 0) are
listed in the README. Sign-off's figures:

========================================  ===============  ===============
figure                                    release 1.0, r3  ECO, r5 (e6)
========================================  ===============  ===============
synthesis cells                           66,810           69,616
registers                                 12,919           13,095
setup slack, slow corner (ps)             +40.7            +16.2
hold slack, fast corner (ps)              +9.9             +12.2
clock skew (ps)                           47.0             51.8
port register skew (ps)                   19.3             19.9
clock slew, typical (ps)                  32.9             49.4
static drop VDD / VSS                     1.43 / 1.15 %    1.43 / 1.15 %
power at TT (mW)                          58.6             59.7
routed wire (mm)                          874.9            915.4
stock DRC markers not judged              57,958           58,929
========================================  ===============  ===============

The worst setup path now runs from bank 0's ``overwrite_event`` to a
counter of the configuration unit, through new cells of the patched cone.
The clock slew rose on the leaves that took the new flops (worst at bank
15's ``newest_epoch[9]``, limit 60 ps).

e7: the pointers' clock gate
----------------------------

The mutant check of r5 left two control mutants alive. The search for a
case that tells bank 7's pointer clock gate, held open, from the design
found a fault of the patched RTL: the newest check can ask to empty the log
in a cycle with no record, walk or scan, and the gate then stays closed and
the emptying is lost. A new bench case (E12) shows it on r5's RTL::

    MISMATCH cycle 3951 (after reset 3944): register 0x024 read 0x00000004, expected 0x00000003
    MISMATCH cycle 3975 (after reset 3968): line 0x03aa30cd5a (entry 0 kept) was not sent
    CASE E12 fail: retires at E + 3 and E + 514 in consecutive cycles after a lone record at E + 1, ...

The newest check now opens the gate too (commit c529c11), and E12 passes.
The ECO stages ran again on it (commit 654ba4e)::

    eco_cones: 32278 endpoints, 7651 of other structure, 496 of them changed in function
      (464 registers, 16 clock gate enables, 16 macro inputs, 0 ports), 176 registers added,
      16 renamed, 4529 cells in the new cones, 1787 nets of the layout reused (210 through an inverter)
    eco: 1355 cells of the old cones removed
    eco: 176 scan flops and 4801 cells added, 3381 nets touched

The flow's final report reads setup +3.2 ps and hold +12.6 ps, and every
check of the project's own passes. The routed DEF has SHA-1
75b917d03e576225a7584a59a95ca03d6ea48ac1.

r6: both levels from a clean checkout, release 1.1's layout e7
--------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 654ba4e, with the lock beside it, built release 1.0 to r3's routed
DEF and the ECO to e7's, and ended::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS l2pf_eco1: 30 passed; not applicable: antenna, levels, faults, record
    goals: cells_added 5938 (at most 8500), cells_removed 1629 (at most 1700),
      cells_moved 0 (at most 0), nets_rerouted 12036 (at most 16800)

Every check of the project's own passed on both layouts. The mutant check
caught 30 of 30 and 19 of 20 in control; survivor 108 holds at 0 the term
of bank 6's behind flag that a retire in the squash's cycle sets, which we
take as equivalent (specification, Verification). The drop's parts were
measured again on e7 (specification, Power). Figures, with r3 for release
1.0 and e6 for the layout before the gate fix:

========================================  ===============  ===============  ===============
figure                                    release 1.0, r3  ECO, r5 (e6)     ECO, r6 (e7)
========================================  ===============  ===============  ===============
synthesis cells                           66,810           69,616           70,003
cells without taps and fill               81,711           87,634           86,278
cell area (um2)                           11,510.5         12,094.7         11,979.5
setup slack, slow corner (ps)             +40.7            +16.2            +23.9
hold slack, fast corner (ps)              +9.9             +12.2            +12.0
insertion, slow corner (ps)               309.8 to 361.9   310.8 to 367.4   310.4 to 368.7
skew at flops and macros, slow (ps)       52.1             56.6             58.3
sign-off clock skew (ps)                  47.0             51.8             52.4
clock slew, typical (ps)                  32.9             49.4             48.2
ports against the neighbours (ps)         17.2 / 22.0      26.9 / 22.2      19.7 / 22.0
hold buffers / SLVT share                 2.29 / 13.4 %    2.43 / 13.7 %    2.45 / 14.1 %
static drop VDD / VSS (mV)                10.0 / 8.0       10.0 / 8.0       10.0 / 8.0
power at TT (mW)                          58.6             59.7             59.6
routed wire (mm)                          874.9            915.4            910.4
========================================  ===============  ===============  ===============

e7's worst setup path runs from bank 8's log register file to its
``log_count``, so it rests on the register file's typical-only view. Its
skew of 58.3 ps among the flops is 1.7 ps under the limit.

r7: the release run of release 1.1
----------------------------------

On r6's build, after ``git pull`` to commit ea5ec27 (documents, run records
and r6's ``signoff.csv``) and ``make handoff eco1-handoff``, the release run
``signoff run signoff/l2pf_eco1.toml -j 4 --release`` took 34 minutes and
ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2pf_eco1: 31 passed; not applicable: antenna, levels, faults

Its figures equal r6's.

Protocol models and CI at the end
---------------------------------

The new machine had no model checker; with the ``rumur`` package installed,
``make model THREADS=4`` on commit 1471cba took 19 minutes. Every run of
both releases' models passed (the longest 188 s), and each broken variant
failed, as before. The pointers' clock gate is not in the models, so these
runs say nothing about the fault that e7 fixes. ``HOME= .ci/run`` from a
clean clone of 1471cba ended with ``ci: 39 passed, 0 failed`` in 20
minutes.

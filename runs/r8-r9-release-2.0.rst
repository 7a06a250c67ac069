Release 2.0, runs r8 and r9
===========================

r8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone
of commit 7bfce79, with an empty build folder, on this machine. About 20
minutes in, while release 1.0's sign-off ran, the clone was pulled to
9c735f2, which changes only the equivalence check's fold of clock gate
copies (``tools/merge_gate_copies.py`` and ``tools/equiv.sh``) and its
self-test. On layout g9 that fold had stopped, because repair had rebuilt
the enable of a lane gate and of its copy in two ways (a NAND of two
inverters against an inverted NOR). The fold now compares the two enable
cones' Liberty functions on every value of the nets where they meet. The
run took 111 minutes and ended with exit 0::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS l2pf_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS l2pf_1200: 30 passed; not applicable: antenna, levels, faults, record

It rebuilt every level to the layout that the working build had made:

=========  ==========  ========================================
level      layout      routed DEF, SHA-1
=========  ==========  ========================================
l2pf       r3          75fd0a60fbf876f665b537ca8c195d80916bc117
l2pf_eco1  e7          75b917d03e576225a7584a59a95ca03d6ea48ac1
l2pf_1200  g9          7d1b047eeffd70342a8b238f074a1349e6f61202
=========  ==========  ========================================

The project's own checks passed on all three. On the grade: the route check
(flow setup +5.5 ps, hold +12.4 ps, no router violation), equivalence of
the routed netlist to the grade's RTL (EQUIVALENT, 70 gate copies folded),
the scan shift through 16 chains of 818 and 819 flops, the floorplan and
wiring checks, the layout figures, the insertion reports at three corners,
the port check at both corner ratios, the reset check, the proof of the
grade's RTL against release 1.1's and the pin table of the grade's LEF.

Grade figures
-------------

=============================  ==============================================
figure                         r8 (sign-off unless named)
=============================  ==============================================
setup, func, slow              +20.1 ps, bank 15 log read to ``log_head``
hold, func, fast               +12.1 ps
setup, shift, slow             +6.67 ns
clock skew, port skew          44.2 ps, 20.1 ps (limit 41.7 ps)
clock slew                     24.3 ps at the typical corner
insertion, slow (own)          312.8 to 362.5 ps, mean 334.1 ps
port check (own)               setup 5.5 ps, hold 31.4 ps at the fast corner
IR drop                        0.94 % VDD (6.55 mV), 1.00 % VSS (6.99 mV)
power                          70.7 mW: clock 10.3, sequential 10.2,
                               combinational 15.8, register files 34.4
cells                          72,173 synthesized, 89,260 placed
utilization (own)              69.8 % routed
SLVT, hold cells (own)         21.8 % of cells, 1.70 % of cell area
mutants                        100 % and 100 % with the fit test's bench,
                               100 % and 95 % by the main bench alone
=============================  ==============================================

The drop's parts were measured on r8's drop scripts, rerun by hand with one
part at a time at 1e-6 ohm (the plan, Power and drop, gives the table). The
rails take 2.18 mV on VDD and 3.85 mV on VSS of their 5 mV share, where e7
took 6.51 mV on VDD.

r9
--

r9 is the release run of the grade on r8's build, after ``git pull`` to
commit bd7812c (documents and r8's ``signoff.csv``) and ``make handoff
eco1-handoff grade-handoff``, which found every view up to date::

    signoff run signoff/l2pf_1200.toml -j 4 --release
    SIGNOFF PASS l2pf_1200: 31 passed; not applicable: antenna, levels, faults

It took 27 minutes, with ``lock``, ``rebuilt`` and ``record`` (17 figures
within 2 % of r8's) among the passed checks. At a release the command
counts the mutants by the design's own bench alone, and one control mutant
of the fit test survives there::

    note: survivor 93 (control): ... g_bank[9].u_bank.macro_high_below stuck at 1 in
      'macro_borrow ? macro_high_above : macro_high_below', in the logic of g_bank[9].u_bank.macro_fits

The grade's directed bench of the fit test catches it (17 of its cases fail
on it), and r8, which counts that bench, caught all 50 mutants. The release
bars (85 % and 70 %) hold with it alive: 30 of 30 and 19 of 20.

Not run here: CI on these commits from a clean clone, and the grade's part
of it as one piece. Every target of that part ran in the working build.

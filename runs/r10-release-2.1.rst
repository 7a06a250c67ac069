Release 2.1, run r10
====================

r10 is the whole build of all four levels from a clean clone of commit
18d66d0, with an empty build folder, on a machine that had replaced the
one of the earlier runs. The four layouts were built side by side first
(``make macro-libs eco-sources grade-sources``, then ``make grade-finish``,
``make lp-finish`` and ``make finish eco1-finish`` at once, each at its
level's own thread count), and then ``make signoff SIGNOFF_FLAGS=--record``
ran on the same build. The commits after 18d66d0 change only documents,
``runs/signoff.csv``, the layout picture and one row of the project's own in
``signoff/pending`` that no check reads. The layouts took 12 minutes,
the sign-off runs and checks 140 minutes, 152 minutes in all (9,108 s).
The build folder reached 24.7 GB and the machine's memory 20.6 GB in use,
sampled every 15 s. Make ended with exit 0, because the sign-off command
exits 0 on an open goal that ``signoff/pending`` lists::

    SIGNOFF PASS l2pf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS l2pf_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS l2pf_1200: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF OPEN l2pf_1200_lp (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

Release 2.1 is therefore not signed off. Its one open item is the power
goal::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 68.31 (at most 67) [open: 68.31 mW against 67.0 (trial lp10e, ...]

Every level was rebuilt to the layout of its release:

============  ==========  ========================================
level         layout      routed DEF, SHA-1
============  ==========  ========================================
l2pf          r3          75fd0a60fbf876f665b537ca8c195d80916bc117
l2pf_eco1     e7          75b917d03e576225a7584a59a95ca03d6ea48ac1
l2pf_1200     g9          7d1b047eeffd70342a8b238f074a1349e6f61202
l2pf_1200_lp  lp10e       e6b558ab5d6ed24c844f88afe49f106c75db9204
============  ==========  ========================================

The project's own checks passed on all four layouts: the reset check, the
route check, equivalence of the routed netlist to the RTL (EQUIVALENT on
each), the scan shift through every chain, the floorplan and wiring
checks, the layout figures, the insertion reports, the port checks, the
drop's parts, the hand-off views and the pin tables, and on the grade and
release 2.1 the proof of the grade's RTL against release 1.1's. The drop's
parts of release 1.0 and 1.1 pass because four rows of ``signoff/pending``
list their rails.

Release 2.1 figures
-------------------

=============================  ==============================================
figure                         r10 (sign-off unless named)
=============================  ==============================================
setup, func, slow              +17.9 ps, bank 15 log read to ``log_head``
hold, func and shift, fast     +11.8 ps
setup, shift, slow             +6.66 ns
clock skew, port skew          49.2 ps, 24.6 ps (limit 41.7 ps)
clock slew                     36.1 ps at the typical corner (limit 60 ps)
insertion, slow (own)          315.4 to 372.9 ps, mean 340.5 ps, skew 57.5 ps
insertion, fast (own)          171.7 to 211.4 ps, skew 39.7 ps
insertion, typical (own)       224.7 to 269.6 ps, skew 44.9 ps
port check (own)               setup 6.0 ps (``train_*`` in), hold 29.1 ps
                               at the fast corner, at both corner ratios
IR drop                        0.90 % VDD (6.28 mV), 0.81 % VSS (5.66 mV)
drop's parts (own)             rails 3.84 mV VDD, 3.02 mV VSS of 5 mV; whole
                               8.00 and 6.89 mV
power                          68.31 mW: clock 8.44, sequential 10.09,
                               combinational 15.35, register files 34.43,
                               leakage 0.26 within them
cells                          72,173 synthesized, 89,785 instances routed
utilization (own)              69.5 % routed, spares included
SLVT, hold cells (own)         20.0 % of cells (17,928 of 89,747), 1.78 % of
                               cell area (3,447 cells)
scan (own)                     16 chains of 820 and 821 flops, 13,123 flops
spares (own)                   392 cells in 28 groups
mutants                        100 % and 100 % with the fit test's bench,
                               100 % and 95 % by the main bench alone
=============================  ==============================================

The drop's parts read 27 % (VDD) and 22 % (VSS) above sign-off's whole
drop on the same layout, as on the earlier levels.

What was not run
----------------

r10 was not a release run (``--release``), since release 2.1 misses its
goal, so ``lock`` and ``record`` were not applicable; ``--record`` wrote
the figures of all four levels to ``runs/signoff.csv``, where only release
2.1's rows are new.

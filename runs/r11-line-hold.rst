All four levels with the queue line hold, run r11
=================================================

r11 is the whole build of all four levels from a clean clone of commit
5cc6a54, with an empty build folder and the lock folder beside the
checkout. The four layouts were built side by side first (``make
macro-libs eco-sources grade-sources``, then ``make grade-finish``, ``make
lp-line-finish`` and ``make finish eco1-finish`` at once), which took
13 minutes (796 s), and then ``make signoff SIGNOFF_FLAGS=--record`` ran on
the same build. While release 1.0's sign-off ran, the checkout was moved
forward twice with ``git pull``: to be57b96, whose commits change only
documents and the views of releases 1.1, 2.0 and 2.1, which were written by
``make eco1-handoff grade-handoff lp-handoff lp-spares`` on this build so
that sign-off's ``rebuilt`` check compares them, and to b6eb508, which adds
two rows of ``signoff/pending`` for release 1.0.
The layouts took 13 minutes and the sign-off runs and checks 126 minutes,
139 minutes in all (8,340 s); the build folder reached 25.0 GB and the
machine's memory 20.7 GB in use, sampled every 15 s. Make ended with exit 2,
because release 1.0's sign-off failed and its drop parts could not run.

Each level was built to the layout of its release::

    l2pf          r3     75fd0a60fbf876f665b537ca8c195d80916bc117
    l2pf_eco1     e8     60f05bde4be83814f1d3ee053bcfc7c1eb79f890
    l2pf_1200     g10    1b0b87cf9d1bdd9334dbdcb3ffc40a9025a33636
    l2pf_1200_lp  lp10e  e6b558ab5d6ed24c844f88afe49f106c75db9204 (the ECO's start)
                  lp11   bbeb93b74ac314beb81f0331c3669792f1ae30cc

The same DEFs came out of the trials in the working build (m13, g10).

Verdicts::

    SIGNOFF FAIL l2pf (not signed off): 22 passed; failed: power, ir, goals;
         open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS l2pf_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS l2pf_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN l2pf_1200_lp (not signed off): 29 passed; open: goals;
         not applicable: antenna, levels, faults, record

Release 1.0
-----------

Release 1.0 is left with the queue fault, and with the register-file models
that keep no read data its bench fails in 11 of 12 runs, its gate-level runs
likewise, and coverage and mutants cannot run. Those four checks were
listed in ``signoff/pending``. Power, drop and the goals' throughput figures
also need the workload run and failed with it::

    ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL,
                  after: MISMATCH cycle 321 (after reset 314): l2req line 0xce8b19c985
                  epoch 211, expected line 0xdb7963125d epoch 211
    ERROR goals   bench_train_pct: this run measured no figure bench_train_pct

Rows for power, ir and goals were added to ``signoff/pending`` after the run
(commits b6eb508 and a544d17). With them, ``signoff run signoff/l2pf.toml --only power,ir,goals`` on a
working build of the same layout gave SIGNOFF PARTIAL with all three open,
so a whole run of release 1.0 now ends SIGNOFF OPEN on the fault's rows. The project's own checks on
r3's layout passed up to the drop's parts (reset check, route check,
equivalence, scan shift, floorplan and wiring, layout figures, insertion,
port check), which stopped make for want of the power table. The drop's
parts, their self-test, the hand-off views and the pin table did not run in
r11; on the working build of the same layout ``make handoff pin-order-check``
passed afterwards (views within 0.72 ps of the block, 0.47 ps with
drivers). The drop's parts of release 1.0 stay unmeasured.

Release 1.1, layout e8
----------------------

SIGNOFF PASS with 30 checks, ``frozen`` and ``lock`` among them, and every
check of the project's own passed: route check, equivalence (EQUIVALENT),
scan shift through 16 chains of 814 to 822 flops, floorplan and wiring,
layout figures, insertion, port check (21.2 ps), drop parts (rails 7.14 and
6.22 mV, listed), the except list (1,376 removed cells), the pin table.

==========================  ===========================================
figure                      r11
==========================  ===========================================
setup, func, slow           +22.5 ps, a bank retire epoch to bank 9's
                            ``log_count``
hold, both modes, fast      +12.2 ps
setup, shift, slow          +6.66 ns
clock skew, port skew       50.0 ps, 20.4 ps; clock slew 47.1 ps
IR drop                     1.45 % VDD (10.1 mV), 1.15 % VSS (8.1 mV)
power                       61.4 mW: clock 6.0, sequential 9.0,
                            combinational 15.9, register files 30.4
size of the change          6,268 cells added, 1,650 removed, 0 moved,
                            13,111 nets rerouted
coverage, mutants           100 % lines and branches; 100 % and 95 %
                            (survivor 108 as before)
==========================  ===========================================

The grade, layout g10
---------------------

SIGNOFF PASS with 30 checks, and every check of the project's own passed:
reset check, route check, equivalence, scan shift through 16 chains of 820
and 821 flops, floorplan and wiring, layout figures, insertion (322.6 to
361.5 ps), both port checks (6.1 ps setup against the neighbours, hold
40.8 ps at release 1.0's corner ratio), drop parts (rails 3.78 and
4.26 mV), the proof of the grade's RTL against release 1.1's and the pin
table.

==========================  ===========================================
figure                      r11 (g9 in run r8)
==========================  ===========================================
setup, func, slow           +16.7 ps, bank 8's log read to ``log_count``
                            (+20.1 ps)
hold, both modes, fast      +12.2 ps (+12.1 ps)
setup, shift, slow          +6.65 ns
clock skew, port skew       36.1 ps, 17.3 ps (44.2, 20.1 ps); clock slew
                            25.7 ps
IR drop                     0.94 % VDD, 1.01 % VSS (0.94 %, 1.00 %)
power                       73.2 mW: clock 10.9, sequential 10.3,
                            combinational 17.1, register files 35.0
                            (70.7 mW)
cells                       71,464 synthesized, 89,248 routed
coverage, mutants           100 % lines and branches; 100 % and 100 %
                            with the fit test's bench
==========================  ===========================================

g10's power is 2.5 mW above g9's, 0.6 mW of it in the clock network and
1.3 mW in the data cells, on a new placement with 40 more flops; its cause
was not analysed further. Release 2.1's power goal,
67.0 mW, stays 5 % below g9's 70.7 mW, as the limits give it.

Release 2.1, layout lp11
------------------------

SIGNOFF OPEN on the power goal alone, and every check of the project's own
passed: reset check, route check, equivalence, scan shift through 16 chains
of 821 to 823 flops, floorplan and wiring, layout figures, insertion (316.1
to 375.0 ps, skew 58.9 ps), both port checks (5.4 ps), drop parts (rails
3.76 and 3.02 mV), the grade's RTL proof, the pin table and the spare
report::

    OPEN  goals        4 of 5 items passed
            fail power_mw: 70.323 (at most 67)

==========================  ===========================================
figure                      r11 (lp10e in run r10)
==========================  ===========================================
setup, func, slow           +10.2 ps, queue ``r_slot`` to the odd line
                            macro's read address (+17.9 ps)
hold, both modes, fast      +11.7 ps (+11.8 ps)
clock skew, port skew       50.6 ps, 25.0 ps (49.2, 24.6 ps); clock slew
                            36.2 ps
IR drop                     0.91 % VDD, 0.83 % VSS (0.90 %, 0.81 %)
power                       70.32 mW: clock 8.58, sequential 10.22,
                            combinational 16.56, register files 34.96
                            (68.31 mW)
cells                       71,464 synthesized, 90,484 routed
==========================  ===========================================

All three mended levels draw more power than their layouts before the
mend: release 1.1 61.4 against 59.6 mW, the grade 73.2 against 70.7 mW,
release 2.1 70.3 against 68.3 mW. The register-file models now give
unknown read data after an edge without a read, and sign-off's activity run
(Verilator with ``--x-assign unique``) gives it a new random value at every
idle edge: bit 0 of bank 0's log read data toggles at 35 % of the clock's
rate on release 2.1's workload, where the log is read seldom. The logic
behind idle register files counts those toggles, which a macro that holds
its data would not make. The rise was not split between this and the
layouts' own changes.

Puelo-L2PF 1.2 GHz grade, low-power base
========================================

Release 2.1 is the 1.2 GHz grade with its clock power recovered and spare
cells added for metal-only changes. It keeps the grade's RTL, bench,
reference model, clock, constraints, outline, pins and LEF, so it drops into
the same place on the floor and behaves the same at every port, cycle for
cycle. The level is called ``l2pf_1200_lp``. Its only new target is the
power on the sustained training workload, at most 67.0 mW at 833 ps, which
is 5 % below release 2.0's 70.7 mW. Every other limit is the grade's. This
plan gives the breakdown of release 2.0's power, the cuts taken from it,
and the spare cells.

Where release 2.0's power goes
------------------------------

The figures come from the instance table of sign-off's power report on
release 2.0's layout (run r9 on build r8, typical corner, workload at
833 ps), summed by cell group. Internal power is the cells' own, and the
switching power of a net is counted at its driver, so the switching figure
of a clock buffer holds the wire and pins that it drives.

======================================  ======  ========  =========  =======  =======
group                                   cells   internal  switching  leakage  total
======================================  ======  ========  =========  =======  =======
trunk (input buffer, hubs, columns,     35      0.25      0.35       0.00     0.60
ends)
register-file clock buffers             38      0.27      1.12       0.00     1.40
clock gates                             353     0.27      0.14       0.00     0.41
clock gate copies                       70      0.07      0.05       0.00     0.11
leaf buffers of the tree builder        1,807   4.51      3.15       0.07     7.73
**clock network**                                                             **10.25**
flops                                   13,095  8.76      1.37       0.04     10.17
logic from synthesis                    57,146  3.50      4.04       0.13     7.66
repair buffers and resized cells        12,851  1.21      6.17       0.07     7.45
hold cells                              3,316   0.19      0.27       0.00     0.47
port cells                              550     0.10      0.13       0.00     0.23
register files (specification's power,  38                                    34.43
and their pins)
**total**                                                                     **70.66**
======================================  ======  ========  =========  =======  =======

All figures are in mW. The register files are fixed by the specification,
and the data cells match release 1.1's once scaled by 952/833. The clock
network is what grew: release 1.1 spent 5.85 mW on it at 952 ps, 6.69 mW
at 833 ps, so the grade's tree costs 3.6 mW more than its clock rate
explains. Most of that is internal power in the leaf buffers (4.51 mW
against 2.0 mW for release 1.1's tree scaled). The builder made 1,807
buffers for 13,133 sinks, and 912 of them are BUFx12f in SLVT (3.2 mW),
because it aims at the libraries' own slew of 33 ps and reached slews near
20 ps at the registers. A BUFx12f takes about three times the energy of a BUFx4f of the same
threshold in each transition, and its input pin is 2.5 fF against 1.1 fF,
which the level above also pays for. SLVT adds about a quarter more than
LVT at the same size.

The rest of the clock is near its floor. The register-file clock buffers'
switching power is the macros' own clock pins (76 pins of about 25 fF). The
trunk is 35 cells. Most of the flops' 8.8 mW of internal power is at their
clock pins, and 11,270 of the 13,095 flops already sit behind a clock gate.

Cuts
----

Each cut was tried on a layout of its own before it was kept (trials lp1 to
lp10i in the run records of release 2.1). The level's layout is lp10e.

==========================================  ===========  ==========================================
cut                                         expected     kept, and why
==========================================  ===========  ==========================================
leaf buffers sized to their load, same      -2.0 to      kept: -2.2 mW of clock power on lp3; on
threshold, each buffer's loads within 3 ps  -2.5 mW      lp9 bounded at each end's latest
                                                         register, -1.8 mW; 2 ps a level since
                                                         lp10e, which keeps the skew in limit
leaf buffers to the slowest threshold that  -0.3 to      kept with the sizing, -0.1 mW (lp5)
keeps the loads within 4 ps                 -0.5 mW
data cells stepped down in size or          -0.5 to      dropped: the router's repair took every
threshold on the extracted wires            -1.0 mW      recovery back whole (lp6, lp7)
tree builder limited to RVT and LVT cells   -1.5 mW      dropped: the builder made 2,024 leaves
at a 45 ps slew aim                                      instead of 1,807, clock power rose by
                                                         1.7 mW and insertion reached 392 ps (lp1)
register-file clock buffers to the slew     -0.1 mW      not taken: the bank buffers are sized
limit                                                    to clock the tables early, which the
                                                         read paths need
fewer clock gate copies                     -0.05 mW     not taken: the copies keep their ends
                                                         within the skew limit
a looser skew target for the builder        unknown      kept at 30 ps: 1,602 buffers instead
                                                         of 1,737 on the same placement (lp8)
more clock enables in the RTL               under 1 mW   not taken: 86 % of the flops are gated
                                                         already, and the gain is below the
                                                         cost of a proof and a bench change
placement and every repair priced on the    not          kept: -0.66 mW against lp9 on lp10e,
workload's power (a VCD of the ports)       estimated    -0.60 mW of it combinational
the same, with slack beyond the target      not          dropped: clock power rose to 8.79 mW
spent on power                              estimated    and setup fell to +1.0 ps (lp10b)
tree builder at a 45 ps slew aim, all       not          dropped: -0.5 mW of clock power, but
thresholds                                  estimated    insertion to 409.0 ps (lp10d)
==========================================  ===========  ==========================================

The leaf sizing runs after the builder and before the grade's own steps on
the tree (``flow/l2pf_1200_lp/clock_leaves.tcl``). It takes every buffer
that the builder made, lowest level first, so that a level sees the smaller
loads below it. Each buffer takes the smallest size of its own threshold,
then the slowest threshold at that size, with which the registers below it
come no later than the latest register of their trunk end, or 2 ps later
at most, and the slew at its loads stays under the aim (45 ps). So the
early branches of an end take the most, and a late branch grows by 2 ps a
level at most. At 3 ps the east end's branch came late enough on a
power-priced placement to break the skew limit (lp10a). The grade's steps then even out the trunk as before, which
brings the ends back to one arrival, and the insertion report holds every
sink to the window and the skew limit.

The gain does not come from margin. Setup and hold stay met at both
corners, the port check stays at or above zero, and insertion, skew and the
clock slew stay within their limits. The trunk is the grade's, built by the
same script, but its latency is no longer as stable between netlists as
the grade's (runs gt7a and gt7c). Built from a netlist of high synthesis
effort (lp10h), the level's tree moved 1.2 ps in its mean but 18.5 ps at
its latest register, to 391.4 ps, past the window, on the east end's
branch. The grade's moved 4.7 ps there. lp9's flow, without the power
pricing, took the same netlist to 400.9 ps on other branches (lp10i), so
the leaf sizing is the likely cause. A later netlist change can miss the
insertion limit, and the level's insertion check will show it.

Spare cells
-----------

A later fix must be possible in metal alone, so the base carries spare
cells in 28 groups (``flow/l2pf_1200_lp/spares.tcl``). Each group holds two
NAND2x1, two NOR2x1, two INVx2, a BUFx4f, an AOI22x1, an OAI21x1, an XOR2x1,
two delay cells (HB2xp67 and HB4xp67) and one scan flop (SDFHx1), all RVT,
with a TIELOx1 that ties every input. The delay cells are there because a
changed path into a register file needs 50 ps of hold, as the base's own
write paths do.

================  ======  =================================================
place             groups  where
================  ======  =================================================
bank channels     16      between each bank's table and log, at half the
                          table's height, beside the read-modify-write logic
middle band       8       halfway between the north and south banks of each
                          column, beside the banks' control and the buses
east end          4       between the filter and queue macros and the east
                          edge, spread over its height, beside the queue,
                          the filter and the control registers
================  ======  =================================================

The places are found by query from the macros, as the clock trunk finds
its ends. The spares go in after global placement, before the chains are
stitched, and detailed placement then legalises them where they stand. The
gates and tie cells are held from repair, which would remove them as
unused. The spare flops are not held, because the tree builder stops on a
held flop. They hang on the clock like any other flop, take their end of
the trunk by place, join the scan chains and are tested with them, and
their data input is tied low. The 28 groups are 392 cells, 45 um2 or
0.16 % of the core, against the utilization bound of 72 %.

A metal-only change connects a spare by cutting its inputs from the tie
net and routing them to the new logic, and routing its output, on a copy of
the routed database in the ECO flow that release 1.1 used. A spare flop
used that way keeps its clock and scan connection. ``make lp-spares``
writes every spare with its cell, name, place and input nets
(``l2pf_spares.txt`` among the hand-off views).

Results
-------

The level's layout lp10e takes 68.31 mW (clock network 8.44, sequential
10.09, combinational 15.35 and register files 34.43 mW), so the goal of
67.0 mW is missed by 1.3 mW. That is the best figure of three attempts:
the builder on slower cells (lp1), the builder's buffers sized after it
(lp3 to lp9), and power priced in placement and every repair (lp10a to
lp10g). Every other target is met on lp10e. The builder's buffer count
moved between 1,262 and 1,809 with the placement and its settings, and
the clock power by about 1.3 mW with it, which is as large as what is
left. The rest would have to come from clock enables in the RTL, which
this release does not change, or from a slower tree without lp10d's late
branches. The goal stands in ``signoff/pending`` with these figures, and
the hand-off goes on from lp10e.

Puelo-L2PF design review
========================

The plan was reviewed against the requirements by reviewers who had no part
in it, from three sides: ordinary operation, limits and mode changes, and the
budgets. Each finding below came with a concrete failing case. The plan was
changed as the fix column says, and each finding has the test or run that
shows the fix. A second reading of the plan and the requirements added the
findings marked S. The status column says whether that test or run exists
and passes, for the layout of the release run r3. Since the register-file
models keep no read data over an edge without a read (row Q1), release
1.0's own bench fails at its first stalled request, and the bench runs
behind these statuses pass on release 1.1's RTL (run r11). Bench cases print ``CASE`` lines in the
runs of the self-checking testbench, and the layout runs are listed in the
table of runs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A bank trains 0.2275 records a cycle, so 32 log records cover 141
       cycles. With retire 128 cycles behind and a log that dropped records
       when full, training fell to 85 %.
     - serious
     - The log is circular and a new record overwrites the oldest, so
       training never waits for retire. Overwrites are counted.
     - bench run ``workload`` with retire 128 or more cycles behind,
       reporting ``train_pct``
     - passes, 91.0 %
   * - R2
     - Stride 64, confidence 7, last address A. A wrong-path access at A+64
       trains the entry. The walk restores stride and confidence but the
       last address stays A+64, so the correct-path access at A+64 computes
       stride 0 and clears the confidence.
     - serious
     - A resync bit in each entry, set by the walk. The next hit reloads only
       the last address. The last address field drops to 23 bits.
     - bench run ``resync``: prefetching resumes on the second correct-path
       access
     - passes (CASE R2)
   * - R3
     - With ``l2req_ready`` registered, the output flops either send a
       request twice or drop valid every other cycle. ``cfg_out_ready`` has
       the same fault.
     - serious
     - Both ready inputs drive their output flops' load enables directly,
       within the 542 ps and 502 ps budgets.
     - bench run ``backpressure`` (one transfer a cycle, no duplicate) and
       the ``l2req_ready`` path in the placed timing report
     - passes (CASE R3); ``l2req_ready`` paths meet timing at placement (p4)
   * - R4
     - Candidates at lines 0x100 and 0x204 share ``line[1:0]`` and so need one
       filter macro in one cycle. A 256-byte stride sends every pair there.
     - moderate
     - The merge takes a second candidate only if its ``line[1:0]`` differs.
     - bench run ``filter``: two PCs of 256-byte stride in one cycle
     - passes (CASE R4)
   * - R5
     - A candidate dropped by a full queue was still written to the filter,
       so its line stayed blocked until replaced.
     - moderate
     - The tag is written only when the queue takes the candidate. Lines that
       a squash cancels stay in the filter, and that loss is counted.
     - bench run ``filter``: fill the queue with ready low, then the dropped
       line is proposed and sent
     - passes (CASE R5)
   * - R6
     - The squash compare missed the filter, the stream tracker and the
       queue read in progress, so a wrong-path candidate in F1 left 6 cycles
       after the squash.
     - serious
     - The squash reaches every stage that holds a record or a candidate in
       the same cycle, and masks that cycle's issue pick.
     - bench run ``squash`` (candidates in every stage, ready high and low,
       ``squash_cycles`` at the port)
     - passes (CASE R6), 2 cycles
   * - R7
     - ``cfg_in_ready`` came from a flop on the registered reset, so it stayed
       high for two cycles after ``rst_n`` fell and a command taken then never
       got its reply.
     - serious
     - The handshake flops take the raw ``rst_n`` at the first edge that
       samples it low, and a transfer that completes at that edge is discarded
       without a reply.
     - bench run ``reset`` (command and request in the cycle ``rst_n`` falls,
       access in the first cycle after reset)
     - passes (CASE R7)
   * - R8
     - A gated control register sees no clock during reset, because no
       command is taken then, and keeps an unknown value.
     - serious
     - Every clock gate is open while reset is asserted.
     - four-state reset simulation: no control output unknown after reset
     - passes (``make xcheck``)
   * - R9
     - Records 90, 95, 105 and 110, squash at 100. The walk stops on 95 in the
       cycle that a squash at 92 arrives. The new epoch was taken after the
       stop, so 95 was never undone.
     - moderate
     - The stop test uses the older of the held epoch and the one compared in
       that cycle, and a squash right after a walk starts a new one.
     - bench run ``squash`` (this exact case) and the bank pipeline protocol
       model
     - passes (CASE R9) and in the bank model
   * - R10
     - About 3,600 cells (430 um2) per bank against 397 um2 beside the macros
       at a 26 um bank pitch: 108 % before scan, hold and clock cells. The
       core size also left out scan flops.
     - serious
     - The channel holds only the read-modify-write, bypass and log-write
       logic, and each bank takes a region of the middle band at about 60 %.
       The outline is sized with scan flops.
     - placed trial floorplan, its density map and the floorplan check
     - routed (r3), floorplan check passes. The channel now holds only the
       logic at the macro pins, in an exclusive region, because a region of
       channel and band together overflowed at global route (p5)
   * - R11
     - ICGx1 takes 42 to 90 ps into its load at the slow corner, so flops
       behind a gate balanced at the gate's pin arrive 58 to 80 ps late.
     - moderate
     - The tree's sinks are flops and macro clock pins, and gates sit inside
       the tree sized to their load.
     - insertion and skew report over every flop and macro clock pin
     - passes (r3): 309.8 to 361.9 ps at the slow corner, skew 52.1 ps with
       the register-file pins included
   * - R12
     - 91.0 % over 4,872 of 5,000 cycles reads 88.7 % when the 128-cycle sweep
       is counted.
     - minor
     - The workload measures from a counter snapshot taken after the sweep.
     - bench run ``workload`` (``train_pct``)
     - passes (CASE R12)
   * - S1
     - Last retire 99, epochs 100 to 611 in flight. They lie within 511 of
       each other, but ``(611 - 99) mod 1024 = 512``, so a squash at 99 reads
       611 as older: its queued prefetch survives and the walk stops at it.
     - serious
     - The core's guarantee is that every live epoch, squash and retire
       epochs included, lies within 511 after the last retire epoch.
     - bench run ``epochs`` (the boundary at 511)
     - passes (CASE S1)
   * - S2
     - Port budgets count from this block's mean clock arrival, but the
       neighbors are clocked at 380 ps. A 200 ps tree makes ``l2req`` change
       100 ps before the controller captures, a hold failure at any
       frequency, and ``l2req_ready`` really has 362 ps.
     - serious
     - The tree is held to a window at each corner that ends at 380 ps, port
       paths are also checked against clocks with the neighbors' 380 ps
       latency at both corners, and the layout's constraints hold input setup
       and output hold to that clock too. A clock input buffer is sized for
       the tree's latency.
     - clock-tree run and the port check against the neighbors' latency
     - passes (r3): tree held to a window of 295 to 380 ps at the slow
       corner, mean 339.6 ps; every port path of both modes meets setup and
       hold against the neighbors' clock (worst 17.2 ps setup, 22.0 ps hold)
   * - S3
     - A copy loop loads lines 0 to 3 of a page on lanes 0 to 3, then 4 to 7.
       If the lowest lane sets the last line, no record is ever adjacent, so
       a perfect stream is never found. The rule was unwritten.
     - moderate
     - The confidence rises once if any lane is adjacent, the highest
       matching lane sets the last line, and missing lanes on one page
       allocate one entry.
     - bench run ``stream``
     - passes (CASE S3, CASE A1)

Release 1.1
-----------

Release 1.1 drops two rules that release 1.0 asks of the core and tracks
retirement in the bank instead (specification, Retire tracking in release
1.1). The change was reviewed again by a reviewer who had no part in it and
got only the specification, the interface and the change. The first two
rows are the faults that the change itself closes, as the protocol models
found them with the two rules taken out. The review found no case that
breaks the change within the core's rules. Its findings were about what the
documents said, and the documents were fixed as the table says. The status
column is for the patched RTL and bench on the copy that ``make
eco-sources`` builds. Rows M3 and B1 came later, from the two mutants that
the sign-off command's mutant check left alive on the copy. M3 is a fault of
the patched RTL that neither model could show, since they have no clock
gates.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M1
     - Retire at 2, then a squash at 513. A record with epoch 0 that has
       retired but is still in B3 or in the log reads as younger than 513,
       so the walk undoes a correct-path update.
     - serious
     - The log is emptied once its newest record has retired, a record
       written after it has retired leaves the log empty, and the walk stops
       at a retired record. A retired record in B3 may still be cancelled,
       which loses training only.
     - both protocol models (release 1.1 runs); bench cases E4, E3, E6, E7
       and E9
     - passes
   * - M2
     - Squash at 0, a retire at 3 (new-path epochs) and a squash at 514
       during the walk. The older of 0 and 514 reads as 514, so the walk
       stops at a wrong-path record with epoch 3 and leaves its update.
     - serious
     - A retire at or past the walk's epoch makes the walk behind: a later
       squash keeps the walk's epoch, retires stop nothing, and the log left
       behind is emptied.
     - both protocol models; bench cases E5, E1, E2 and E10
     - passes
   * - V1
     - The core's window rule measured every epoch from the most recent
       retire, a retire counting itself, so it did not bound the step of a
       retire. A record at 10, a retire that jumps from 0 to 600 and a
       squash at 650 undo a retired correct-path update, because the newest
       check never sees a retire within 511 of the record.
     - moderate
     - The interface now says that a retire epoch lies within 511 after the
       retire before it, and that the first retire after reset lies in the
       window of the epochs before it. Jumps of 512 or more cannot be told
       from small ones, so no design change can catch them.
     - the bench's refusal of a retire outside the window after the last
       retire; the models move a retire at most the window
     - passes (refusal in place)
   * - V2
     - The interface still described release 1.0's walk, so ``RESTORE_LAST``
       and ``STATUS`` differed from it. With a retire at 50 before a squash
       at 60 and a newest record at 40, release 1.1 starts no walk, gives
       ``RESTORE_LAST`` 3 and trains the next record.
     - moderate
     - The interface gives the retire tracking rules and the values of
       ``RESTORE_LAST`` they lead to.
     - bench cases P2 (now 3), E8 and E9, and the ``OVERWRITE`` count in E6
     - passes
   * - V3
     - The specification pointed to an interface section that did not exist
       yet, still said the core rules must be agreed, and gave 11 flops a bank
       where 8 banks need 11 a table and log pair.
     - minor
     - The specification was rewritten for release 1.1, and both models were
       run again with the change.
     - ``make model``
     - passes
   * - V4
     - A bench writer could not tell whether the newest check runs in the
       compare cycle, whether a retire at the walk's epoch counts as past it,
       whether behind carries over to the next walk, or what
       ``RESTORE_LAST`` a walk that stops at a retired record gives.
     - minor
     - The interface answers each: yes, yes, no (decided afresh at every
       start), and 4 when the newest record stops the walk.
     - bench cases E8, E10 and E9
     - passes
   * - M3
     - A bank holds one record at E+1 and sits idle. A retire at E+3 reaches
       it, and the newest check asks to empty the log, but the log pointers'
       clock gate is closed (no record, walk or scan pending), so the
       emptying is lost. A retire at E+514 in the next cycle makes E+1 read
       younger again, and a squash at E+514 undoes the retired correct-path
       update.
     - serious
     - The newest check also opens the pointers' clock gate.
     - bench case E12, which fails on the RTL before the fix (``RESTORE_LAST``
       4 for 3, the entry's update undone)
     - passes
   * - B1
     - No case saw whether a walk that stops behind empties the log. With
       the behind flag never set by a retire in the squash's cycle, the walk
       stops at the same record and only its emptying is lost.
     - minor
     - Case E11 stops such a walk in every bank just before a retire at
       E+516 and then squashes at E+516.
     - bench case E11, which fails with that flag held at 0 in one bank on
       the RTL before M3's fix. With that fix the newest check empties the
       log one cycle after such a walk stops, and the flag makes no
       difference at the ports (specification, Verification).
     - passes; the mutant survives as equivalent

1.2 GHz grade
-------------

The plan of the 1.2 GHz grade (Puelo-L2PF 1.2 GHz grade) was reviewed by a
reviewer who had no part in it and got only the specification, the
interface and the plan. The reviewer checked the stride compare's
arithmetic on 500,000 random and edge cases and found it right, and found
the budgets of the table, the goals in cycles, the shift margin, the reset
gating margin and the SLVT share sound. The rows below are the faults shown.
The status column is for the grade's layout of run g9, which run r8 built again from a clean checkout, and its RTL.
Layout g10, which carries the queue line hold (Q1 below), passed the same
checks in run r11, with its own figures in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The input budgets were counted from this block's mean clock arrival,
       but the port check times inputs from the neighbours' 380 ps. At a
       340 ps mean that costs 40 ps: training inputs +3.4 become -36.6 ps,
       ``squash_*`` -26.6, ``l2req_ready`` -54.6 and the ``cfg_*`` inputs
       (a row the table lacked) -3.5 ps, on release 1.0's path delays.
     - serious
     - The table gives both figures for every port group, and the plan
       names the cut for each. The tree's mean is set by the trunk, close
       to the neighbours' latency, within the window and the output hold
       that the fast corner leaves.
     - ``make grade-port-check`` at both corners in both modes
     - passes, worst setup 5.5 ps (``train_*``) against the neighbours
   * - G2
     - Moving the register files' clock early costs every path that ends at
       a macro pin. The queue's read address and enable come from the issue
       pick, which ``l2req_ready`` enables (-14.6 ps by the table), and the
       filter's F2 path runs from one macro to another, so it gains nothing.
     - serious
     - Only the stride-table and log macros are brought early. The queue and
       filter macros stay at the flops' mean.
     - timing of every path that ends at a macro pin, and the port check on
       ``l2req_ready``
     - passes: stride-table and log clocks 6 ps ahead of their capturing
       flops (trial gt6), ``l2req_ready`` 15.9 ps against the neighbours
   * - G3
     - A trunk fixed before the leaves exist balances nothing between its
       ends. A lane gate of the west strip under one end against a bank's
       gate and leaf under another differ by a cell level, about 35 to 40 ps
       at the slow corner, on top of the builder's 44 ps, and scan links
       between ends carry that offset as hold at the fast corner.
     - serious
     - The leaves are built first, each end's mean is measured, and the
       trunk's ends are trimmed to match before routing.
     - the insertion report at three corners on two netlists that differ
       a little, and scan shift hold at the fast corner
     - passes: skew 49.7 ps slow; 4.5 ps move of the mean between two
       netlists (trials gt7a, gt7c); shift hold as the functional mode's
   * - G4
     - The neighbours' fast latency is 380 ps times this block's own ratio
       of fast to slow mean. A designed trunk changes that ratio: at 0.50
       instead of r3's 0.544 the neighbours' fast latency falls from
       206.8 ps to 190 ps and output hold is judged 16.8 ps too kindly.
     - moderate
     - The grade's port check is also run with the neighbours at release
       1.0's ratio (206.8 ps at the fast corner).
     - ``make grade-port-check`` with the fast latency from both ratios
     - passes: output hold 31.4 ps at the grade's ratio (215.1 ps), 39.7 ps
       at release 1.0's (206.8 ps)
   * - G5
     - The register files have a typical view only. If they slowed like the
       cells (typical to slow 0.70), a read would take 311 ps at the slow
       corner, not 240 ps, and the B2 and log paths would fail.
     - moderate
     - None in the layout: the 10 % derate is the specification's for a
       typical-only view. Every register-file path figure is marked as an
       estimate, and the integration notes say so.
     - none; open as an estimate
     - open
   * - G6
     - (a) The plan did not state the repeat rule when the stride does not
       fit (then the entry repeats only if its stored stride is 0), (b) nor
       that the high parts' +1 and -1 wrap in 11 bits (last address
       0x7ffff0, next 0x000010), and (c) the observed stride's own flop
       still waits for the ripple subtraction.
     - moderate
     - The plan states (a) and (b), which the RTL does as release 1.1, and
       the grade's proof holds the patch equal to release 1.1 at every
       register. (c) is timed in the runs.
     - ``make grade-rtl-equiv``; the table-read paths to
       ``b3_observed_stride`` in the runs
     - passes
   * - G7
     - The bench never steps an entry by 4 KB or more, so mutants of the fit
       test survive it, and the proof's black-boxed macros must have their
       pins compared.
     - moderate
     - A directed bench of the fit test's edges and beyond (differences
       +4095, -4097, stride plus k x 8192 with and without a borrow, the
       top and bottom of the 23-bit space) is an extra bench of the grade.
       The proof compares every net at a macro pin, since the macros are
       cells of both designs.
     - ``tests/stride_fit_tb.sv`` (41 cases), the sign-off mutant check,
       ``make grade-rtl-equiv``
     - passes; with the extra bench no mutant of 50 survives. The sign-off
       command leaves an extra bench out at a release
   * - G8
     - The budget table's log row counted the read into its budget while the
       others did not, the outputs, ``cfg_*`` and clock gate enables were
       missing, and the log path's cut had no source.
     - minor
     - The table is redone on one definition with every port group, and
       the log path's cut is named.
     - the plan's table against the runs
     - fixed
   * - G9
     - The power estimate leaves out leakage from more SLVT cells and the
       added repair cells.
     - minor
     - The drop is taken from the sign-off power of the grade's layout.
     - the sign-off power and drop checks on the grade
     - passes: 70.7 mW, 19 % above e7's; drop 0.94 % VDD, 1.00 % VSS (run
       r8)
   * - G10
     - M5 straps at 3.6 um everywhere take about 10.7 % of M5 instead of
       7.1 %, and in a 7 um bank channel two strap pairs where one stood.
     - minor
     - Kept everywhere: the rails' drop stands in every gap between straps,
       and routing shows no congestion on M5.
     - global route congestion by layer and the drop's parts
     - passes: M5 32 % used, no overflow (g3); rails 2.18 mV of their 5 mV
       share on VDD, 3.85 mV on VSS (r8)

Release 2.1, low-power base
---------------------------

The plan of release 2.1 (Puelo-L2PF 1.2 GHz grade, low-power base) was
reviewed by a reviewer who had no part in it and got the specification,
the interface, the grade's plan, the new plan and the level's limits. The
rows below are the faults shown. The status column is for the level's
layout of trial lp10e, signed off in run r10. Layout lp11, lp10e with the
queue line hold by ECO, passed the same checks in run r11 with a skew of
58.9 ps, and its power is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - The kept cuts do not reach 67.0 mW on the plan's own figures: 70.66
       less 2.2 for the leaf sizing and 0.5 to 1.0 for the recovery of data
       cells gives 67.5 to 68.0 mW, and the spare flops and a slower edge at
       the flops' clock pins add to it.
     - serious
     - Sign-off's power on the complete level decides, and a further cut
       is tried if it misses.
     - sign-off's power check and the goal ``power_mw`` on run r10
     - open: 68.31 mW on lp10e (68.97 mW on lp9); lp10a and lp10d drew
       68.14 mW but missed skew or insertion; recovery after routing and a
       looser builder gave nothing, and the goal stands in
       ``signoff/pending``
   * - L2
     - The power recovery after routing ran with the port cells unlocked,
       after the grade's repair had released them, and repair before had
       moved such cells by up to 79 um.
     - moderate
     - The recovery step held the port cells again until its own repair had
       run. The step was later dropped, because the tool took every
       recovery back (trials lp6, lp7).
     - ``flow/l2pf_1200_lp/`` has no step after the grade's route repair
     - fixed
   * - L3
     - A metal-only change that puts a spare gate between a flop and a
       register-file input needs about 50 ps of hold, and no group held a
       delay cell.
     - moderate
     - Every group holds an HB2xp67 and an HB4xp67.
     - ``l2pf_spares.txt`` of ``make lp-spares``
     - fixed
   * - L4
     - The limits give the log register file 0.58 mW, where 0.5 mW x
       952/833 is 0.571 mW (and the table 1.26 for 1.257), so the power
       counts 0.18 mW more than the specification's scaled figure.
     - minor
     - None: the limits file is locked, and release 2.0's 70.7 mW, on which
       the goal's 5 % is taken, counts the same figures.
     - the goal ``power_mw``
     - open, listed in ``signoff/pending``
   * - L5
     - The east-end spares were aimed between the east macros' west edge
       and the core edge, which lies over the queue and filter macros.
     - minor
     - The groups stand between the macros' keep-out on the east side and
       the core edge.
     - ``l2pf_spares.txt`` of trial lp10e
     - fixed
   * - L6
     - The sizing held each buffer's own loads within 4 ps, and the
       tolerances add up along a path: a register behind three buffers can
       move 12 ps.
     - minor
     - The sizing bounds every register below a buffer against its trunk
       end's latest, with 2 ps at most added a level, and the insertion
       report judges the result.
     - ``make lp-insertion``
     - passes: skew 57.5 ps at the slow corner (lp10e); lp5, with 4 ps
       a buffer on its loads, missed with 60.7 ps, and lp10a, with 3 ps a
       level on a power-priced placement, with 62.9 ps
   * - L7
     - The plan said the BUFx12f leaves drove about 20 registers each, but
       912 such leaves would then drive more registers than the block has.
     - minor
     - The plan gives the builder's buffer and sink counts instead.
     - the plan's breakdown against r9's power table
     - fixed

Queue line hold
---------------

The register files' read data was found to be relied on past the cycle
after a read, by comparing the queue's issue stages with the kit's
behavioural model of the register files. The mend is a patch of its own on
top of release 1.1's patches (``eco/line_hold.patch``), which the grade and
release 2.1 take with them. The status column is for the levels as make
builds them now.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - Q1
     - Stride only, threshold 0, distance 1, six records of one PC at A to
       A+320 with ``l2req_ready`` low for 13 cycles. The second request is
       picked while L holds the first, so it waits in R with the register
       files' read enable low, and L then loads its line from read data two
       edges after the read. The kit's model holds no read data over such an
       edge, so ``l2req`` carries an undefined line with the right epoch,
       and so does every request that waits in R through a stall.
     - serious
     - R takes the line into 40 flops in the cycle after the pick, beside
       the epoch that it already held there, and L loads from them. The
       project's register-file models now keep no read data over an edge
       without a read, as the kit's model does.
     - every bench run with ``l2req_ready`` low at times; 11 of the 12 runs
       fail on release 1.0's RTL with the new models
     - passes on releases 1.1, 2.0 and 2.1 (run r11, bench and gatesim);
       open on release 1.0, which is left as it is

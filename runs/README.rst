Runs
====

One row for each run of the flow or the sign-off command that decided
something. Slack is at the slow corner (setup) and the fast corner (hold),
in ps: before the clock tree for placement runs, at global route for a run
that stopped in routing, and at the flow's final report for a run that
reached the GDS. Overflow is the tracks that global routing left over
capacity, and DRC the violations that detailed routing left. Cells are the
standard-cell instances without fill, taps, ties and repair buffers
included; synthesis cells are in the records. A run on RTL between two
commits names the later one. Runs p5 to p8 ran on eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
   * - p1
     - 27121f3
     - placement
     - -227.9
     - -14,128
     - not read
     - not run
     - not run
     - 17,774
     - 77,344
   * - p2
     - 8307c95
     - placement
     - -127.2
     - -8,819
     - -5.3
     - not run
     - not run
     - 17,763
     - 77,498
   * - p3
     - 87c66db
     - placement
     - -40.4
     - -408
     - -15.8
     - not run
     - not run
     - 18,662
     - 82,915
   * - p4
     - dc5a11c
     - placement
     - -17.5
     - -17.5
     - -15.0
     - not run
     - not run
     - 18,697
     - 82,301
   * - p5
     - 1caf3e7
     - detailed routing, stopped with unrouted nets
     - -284.2
     - -26,731
     - -5.6
     - 34,504
     - 1,619
     - 19,729
     - 92,348
   * - p6
     - d8af0a4
     - GDS
     - +11.9
     - 0
     - -7.2
     - 505
     - 0
     - 19,359
     - 89,937
   * - p7
     - 5918c9b
     - GDS
     - -64.9
     - -829
     - -67.0
     - 484
     - 0
     - not kept
     - not kept
   * - p8
     - 4ccb04d
     - GDS, whole sign-off
     - -5.5
     - -41
     - +9.9
     - 773
     - 0
     - 19,434
     - 90,168
   * - p9
     - trial before 264ffab
     - GDS
     - +10.0
     - 0
     - +10.1
     - 595
     - 0
     - 19,408
     - 89,890
   * - p10
     - trial before 264ffab
     - GDS, sign-off timing
     - +26.6
     - 0
     - +9.6
     - 800
     - 0
     - 19,394
     - 88,985
   * - p11
     - trial before 264ffab
     - GDS
     - +37.1
     - 0
     - +9.6
     - 444
     - 0
     - 19,211
     - 87,417
   * - p12
     - trial before 264ffab
     - GDS
     - +18.2
     - 0
     - +10.4
     - 471
     - 0
     - 19,256
     - 88,519
   * - p13
     - trial before 264ffab
     - GDS
     - +23.7
     - 0
     - +10.4
     - 471
     - 0
     - 19,231
     - 88,251
   * - p14
     - trial before 264ffab
     - GDS
     - +12.3
     - 0
     - +9.7
     - 368
     - 0
     - 19,185
     - 87,638
   * - p15
     - 264ffab
     - GDS, whole sign-off
     - +12.3
     - 0
     - +9.7
     - 368
     - 0
     - 19,185
     - 87,638
   * - p16
     - trial before 3781048
     - GDS
     - +12.3
     - 0
     - +9.7
     - 368
     - 0
     - 19,186
     - 87,647
   * - p17
     - trial, rejected
     - GDS
     - +17.5
     - 0
     - +7.8
     - 545
     - 0
     - 19,331
     - 89,365
   * - p18
     - 005f9ce
     - GDS, whole sign-off from a clean checkout
     - +12.3
     - 0
     - +9.7
     - 368
     - 0
     - 19,186
     - 87,647

   * - r1
     - 107098a
     - GDS, hand-off views, whole sign-off and release run from a clean
       checkout
     - +12.3
     - 0
     - +9.7
     - 368
     - 0
     - 19,186
     - 87,647
   * - p19
     - 4bd2f33
     - global route, port cells not yet held
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - p20
     - 4bd2f33
     - GDS, root buffer at the clock pin
     - -10.9
     - -11
     - +10.1
     - not read
     - 0
     - not read
     - not read
   * - p21
     - 4bd2f33
     - GDS, port check run
     - +7.2
     - 0
     - +9.9
     - not read
     - 0
     - not read
     - not read
   * - p22
     - 4bd2f33
     - GDS, clock input buffer
     - +1.9
     - 0
     - +9.2
     - not read
     - 0
     - not read
     - not read
   * - p23
     - 4bd2f33
     - GDS, output hold to the neighbors
     - +19.7
     - 0
     - +9.9
     - not read
     - 0
     - not read
     - not read
   * - p24
     - 4bd2f33
     - GDS, hand-off views (six threads)
     - +17.2
     - 0
     - +10.3
     - 474
     - 0
     - 19,246
     - 88,653
   * - r2
     - a4cd19f
     - GDS, hand-off views and whole sign-off from a clean checkout,
       SIGNOFF FAIL (structure)
     - +17.2
     - 0
     - +10.3
     - 474
     - 0
     - 19,246
     - 88,653
   * - p25
     - 92c07a5
     - GDS, inner nets of new port buffers
     - +31.9
     - 0
     - +10.5
     - not read
     - 0
     - not read
     - not read
   * - p26
     - 92c07a5
     - GDS, p24's layout with port nets renamed
     - +17.2
     - 0
     - +10.3
     - 474
     - 0
     - 19,246
     - 88,653
   * - r3
     - 92c07a5
     - GDS, hand-off views, whole sign-off and release run from a clean
       checkout
     - +17.2
     - 0
     - +10.3
     - 474
     - 0
     - 19,246
     - 88,653
   * - r4
     - 0d0d658
     - release 1.0 rebuilt from a clean checkout with the ECO's first
       commits: GDS, hand-off views, whole sign-off (r3's routed DEF)
     - +17.2
     - 0
     - +10.3
     - 474
     - 0
     - 19,246
     - 88,653

   * - t6
     - work tree before c07dc81
     - GDS of the ECO on release 1.0's routed database (earlier stop; new flops at the tree's root during
       placement's repair, reused nets from anywhere on the die)
     - -855.7
     -
     - +10.3
     - 1,316 edges
     - 0
     -
     -
   * - e1
     - work tree before c07dc81
     - ECO placement, new flops still at the tree's root while repair ran
     - -416.2 (-535.9 once on their leaves)
     - -52,548
     -
     -
     -
     -
     -
   * - e2
     - work tree before c07dc81
     - ECO placement, clock and scan stage ahead of placement's repair
     - -193.6
     - -40,470
     -
     -
     -
     -
     -
   * - e3
     - work tree before c07dc81
     - ECO placement, no reuse of nets whose function is constant over the patterns, leaves matched too
     - -106.9
     - -10,204
     -
     -
     -
     -
     -
   * - e4
     - cd0a5ab
     - ECO to GDS: start places without nets of over 16 pins, inputs on the nearest branch of a buffered net;
       whole sign-off of the ECO level at 069cd9b (SIGNOFF FAIL on the missing record only); outputs 200 ps
       late behind hold buffers
     - +19.8 placed, +0.6 final
     - 0
     - +12.3 (sign-off)
     - 434 edges
     - 0
     - 19,863
     - 95,071
   * - e5
     - b03fc27
     - ECO to GDS, hold repair after routing on register paths only; hand-off views (97d0289). The flow's
       last report missed hold on the outputs (port budgets read on an ideal clock), and CI failed on it;
       its whole sign-off run was cut short by a stop of the machine
     - +6.6 final
     - 0
     - -49.7
     - 434 edges
     - 0
     - 19,831
     - 94,662
   * - e6
     - 0f5b50f
     - ECO to GDS, constraints read again on the propagated clock
     - +0.5 final
     - 0
     - +12.7
     - 387 edges
     - 0
     - 19,830
     - 94,576
   * - r5
     - 0f5b50f
     - both levels from a clean checkout: release 1.0 (r3's routed DEF) and the ECO (e6's routed DEF), hand-off
       views, whole sign-off of each (SIGNOFF PASS for ``l2pf`` and ``l2pf_eco1``), own checks;
       ``signoff.csv`` written
     - +0.5 final, +16.2 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 387 edges
     - 0
     - 19,830
     - 94,576
   * - e7
     - 654ba4e
     - ECO to GDS with the newest check opening the pointers' clock gate (c529c11); release 1.1's layout
     - +3.2 final
     - 0
     - +12.6
     - 254 edges
     - 0
     - 19,715
     - 93,220
   * - r6
     - 654ba4e
     - both levels from a clean checkout on e7: SIGNOFF PASS for ``l2pf`` and ``l2pf_eco1``, own checks,
       ``signoff.csv`` written
     - +3.2 final, +23.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 254 edges
     - 0
     - 19,715
     - 93,220
   * - r7
     - ea5ec27
     - release run of level ``l2pf_eco1`` on r6's build (``--release``): SIGNOFF PASS, 31 passed, ``lock`` and
       ``record`` included
     - +23.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 254 edges
     - 0
     - 19,715
     - 93,220
   * - g1
     - 83374ba
     - grade, release 1.1's RTL with release 1.0's scripts at 833 ps, to GDS; tree at a 280 ps mean, below its
       window
     - -8.9 final
     - -35.9
     - +10.3
     - 377 edges
     - 0
     - not read
     - 92,473
   * - g3
     - 83374ba
     - grade with the stride compare patch, a first trunk and M5 straps at 3.6 um, to GDS; port check -0.6 ps
     - not read
     - not read
     - not read
     - 202 edges
     - 0
     - not read
     - not read
   * - g5
     - 5580c27
     - grade with the trunk's final scripts, to GDS; port check +1.5 ps
     - +1.5 final
     - 0
     - +10.1
     - not read
     - 0
     - not read
     - not read
   * - g6
     - 5580c27
     - port ends aimed 10 ps later; port check -11.2 ps on the ``cfg_*`` inputs
     - -11.2 final
     - -11.2
     - +6.2
     - not read
     - 0
     - not read
     - not read
   * - g7
     - 5580c27
     - repair of both corners on extracted wires after routing; 31 port cells off their pins
     - +5.7 final
     - 0
     - +11.9
     - not read
     - 0
     - 20,314
     - 98,375
   * - g9
     - 7bfce79
     - port cells locked from the clock tree on; the grade's committed views
     - +5.5 final
     - 0
     - +12.4
     - not read
     - 0
     - 20,164
     - 96,202
   * - r8
     - 7bfce79
     - all three levels from a clean checkout: SIGNOFF PASS for ``l2pf``, ``l2pf_eco1`` and ``l2pf_1200``, own
       checks, ``signoff.csv`` written; the grade on g9's layout
     - +20.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - not read
     - 0
     - 20,164
     - 96,202
   * - r9
     - bd7812c
     - release run of level ``l2pf_1200`` on r8's build (``--release``): SIGNOFF PASS, 31 passed, ``lock`` and
       ``record`` included
     - +20.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - not read
     - 0
     - 20,164
     - 96,202
   * - lp1
     - 6a6643a (before)
     - release 2.1 trial: the builder on RVT and LVT buffers at 45 ps; 72.58 mW, insertion to 391.9 ps
     - +6.6 final
     - 0
     - +12.2
     - not read
     - 0
     - not read
     - not read
   * - lp3
     - 6a6643a (before)
     - release 2.1 trial: the builder's buffers sized, 3 ps on their loads; 68.43 mW, skew 54.7 ps
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - lp5
     - 6a6643a (before)
     - release 2.1 trial: sizing with a slower threshold, 4 ps; 68.30 mW, skew 60.7 ps over the limit
     - +5.7 final
     - 0
     - +12.3
     - not read
     - 0
     - not read
     - not read
   * - lp7
     - 6a6643a (before)
     - release 2.1 trial: sizing bounded at each end's latest register; 69.84 mW; power recovery after routing
       taken back by the tool
     - +4.4 final
     - 0
     - +12.3
     - not read
     - 0
     - not read
     - not read
   * - lp8
     - 6a6643a (before)
     - release 2.1 trial: the builder at 30 ps; 69.41 mW, skew 50.1 ps
     - +0.5 final
     - 0
     - +10.3
     - not read
     - 0
     - not read
     - not read
   * - lp9
     - 6a6643a
     - level ``l2pf_1200_lp`` (release 2.1), whole sign-off: 29 passed, ``goals`` failed on power (68.97 mW
       against 67.0)
     - +19 (sign-off)
     - 0
     - +12 (sign-off)
     - not read
     - 0
     - 20,071
     - 89,780
   * - lp10a
     - e9aea60 (before)
     - release 2.1 trial: placement and repairs price the workload's power; 68.14 mW, skew 62.9 ps over the limit
     - +8.6 final
     - 0
     - +12.0
     - not read
     - not read
     - not read
     - not read
   * - lp10b
     - e9aea60 (before)
     - release 2.1 trial: lp10a, and slack spent on power; 68.48 mW
     - +1.0 final
     - 0
     - +10.1
     - not read
     - not read
     - not read
     - not read
   * - lp10c
     - e9aea60 (before)
     - release 2.1 trial: the builder aims at 45 ps on lp9's placement; 68.38 mW
     - +1.1 final
     - 0
     - +12.3
     - not read
     - not read
     - not read
     - not read
   * - lp10d
     - e9aea60 (before)
     - release 2.1 trial: lp10a's placement and the builder at 45 ps; 68.14 mW, insertion to 409.0 ps
     - +5.6 final
     - 0
     - +12.4
     - not read
     - not read
     - not read
     - not read
   * - lp10e
     - 686e066
     - release 2.1 trial: lp10a's placement, tolerance 2 ps a level; 68.31 mW, skew 57.5 ps; the level's layout
     - +6.0 final
     - 0
     - +11.9
     - not read
     - not read
     - not read
     - not read
   * - lp10f
     - e9aea60 (before)
     - release 2.1 trial: tolerance 1 ps a level; 68.58 mW, skew 55.3 ps
     - +6.5 final
     - 0
     - +12.2
     - not read
     - not read
     - not read
     - not read
   * - lp10g
     - e9aea60 (before)
     - release 2.1 trial: the builder at 25 ps; skew 68.6 ps over the limit, power not run
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - lp10h
     - 686e066
     - release 2.1 trial: lp10e's flow on a high-effort netlist; insertion to 391.4 ps, skew 78.0 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - lp10i
     - e9aea60
     - release 2.1 trial: lp9's flow on the high-effort netlist; insertion to 400.9 ps, skew 80.7 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - r10
     - 18d66d0
     - all four levels from a clean checkout: SIGNOFF PASS for ``l2pf``, ``l2pf_eco1`` and ``l2pf_1200``,
       SIGNOFF OPEN for ``l2pf_1200_lp`` on its power goal (68.31 mW), own checks, ``signoff.csv`` written
     - +17.9 (sign-off)
     - 0
     - +11.8 (sign-off)
     - not read
     - 0
     - 20,069
     - 89,785
   * - g10
     - 317fe34
     - the grade's flow on the RTL with the queue line hold; insertion 322.6 to 361.5 ps, skew 38.9 ps; the level's layout
     - +5.8 final
     - 0
     - +12.4
     - not read
     - 0
     - not read
     - not read
   * - lp11a
     - 317fe34
     - release 2.1's flow on the RTL with the line hold; insertion 309.6 to 380.6 ps, skew 71.0 ps, over the limit
     - +7.4 final
     - 0
     - +10.3
     - not read
     - 0
     - not read
     - not read
   * - m1
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): 40 new flops on their gate's one leaf; latest 480.2 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m2
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): four copies of the leaf buffer on the gate; 447.3 ps, the gate's old sinks 389 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m3
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): a copy of the branch at the flops' start places; 438.5 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m4
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): m3 moved to its loads after legalization; 433.0 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m5
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): four branch copies with a feed each, flops regrouped; a filter macro 370.9 ps, skew 60.1 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m6
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): one BUFx8 feed beside the gate's own; 405.8 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m7
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): that feed in the copies' middle; 389.9 ps, lp10e 415.7 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m8
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): copies drive their flops directly; 383.6 ps, lp10e 410.7 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m9
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): a copy for every group of 10, feed beside the tree's buffer; 386.3 ps, lp10e 393.0 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m10
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): copies two sizes up; 380.9 ps, lp10e 386.6 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m11
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): BUFx16f feed in the copies' middle; 367.1 ps, lp10e 378.3 ps with skew 62.2 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m12
     - 4ef038a (before)
     - ECO clock trial for the queue line hold on release 1.0's layout (from m7 also on lp10e): BUFx24 feed; 366.4 ps, lp10e 384.6 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - m13 / e8
     - 4ef038a
     - ECO 1 with the line hold from release 1.0's layout, up to eight gate copies a BUFx24 feed; insertion 312.3 to 366.7 ps, skew 54.4 ps; release 1.1's layout
     - +6.2 final
     - 0
     - +12.6
     - not read
     - 0
     - not read
     - not read
   * - m13 / lp11
     - 4ef038a
     - the same ECO stages on lp10e with the line hold; insertion 316.1 to 375.0 ps, skew 58.9 ps; release 2.1's layout
     - +0.6 final
     - 0
     - +11.9
     - not read
     - 0
     - not read
     - not read
   * - r11
     - 5cc6a54
     - all four levels from a clean checkout with the queue line hold: SIGNOFF FAIL for ``l2pf`` (the fault's
       checks, three without pending rows then), PASS for ``l2pf_eco1`` and ``l2pf_1200``, OPEN for
       ``l2pf_1200_lp`` on power (70.32 mW), own checks, ``signoff.csv`` written
     - +10.2 (sign-off, lp11)
     - 0
     - +11.7 (sign-off, lp11)
     - not read
     - 0
     - not read
     - 90,484

``signoff.csv`` holds the main figures of the latest whole sign-off run. The
sign-off command writes it when run with ``--record`` (run p18, commit
005f9ce, SIGNOFF PASS), and its ``record`` check compares later runs with
it. Run r1 (commit 107098a) wrote it again with the same figures, and run
r3 (commit 92c07a5) with those of the layout with port cells at their pins.
It now holds run r11's figures of all four levels; release 1.0's have no
power or bench figures, since its workload run fails.

Records
-------

* First placements of the full RTL (p1 to p3): the long paths that the RTL
  then fixed.
* Placement that meets the trial goal (p4).
* First routes: the channel's mouth (p5, p6).
* Register-file clocks on the tree (p7, p8).
* First whole sign-off run (p8).
* Closure: training inputs, drop, the tree and the chains (p9 to p18).
* Release 1.0: the hand-off views and the release run (r1).
* Port cells at their pins and the tree's latency (p19 to p26).
* Release 1.0 again, on the layout with port cells at their pins (r2, r3).
* Functional ECO 1 on release 1.0's routed database (t6, e1 to e7, r5 to r7; ``e1-e7-eco1.rst``).
* The 1.2 GHz grade's clock trunk and its latency between two netlists (gt0 to gt8c; ``g-trunk.rst``).
* The 1.2 GHz grade from its first layout to the one that is released (g1 to g9; ``g1-g9-grade.rst``).
* Proof that release 1.1's surviving mutant is equivalent (``formal-survivor.rst``).
* Release 2.0: the whole build from a clean checkout and the grade's release run (r8, r9;
  ``r8-r9-release-2.0.rst``).
* Release 2.1: the clock power and the spare cells (lp1 to lp9; ``lp1-lp9-low-power.rst``).
* Release 2.1: power priced in the layout steps, and the latency between two netlists (lp10a to lp10i;
  ``lp10-power-pricing.rst``).
* Release 2.1: the whole build of all four levels from a clean checkout (r10; ``r10-release-2.1.rst``).
* The queue line hold: the grade's new layout, release 2.1's latency, and the clock of the new flops in the
  ECO stages (g10, lp11a, m1 to m13; ``m1-m13-line-hold.rst``).
* All four levels with the queue line hold from a clean checkout (r11; ``r11-line-hold.rst``).

Sizes
-----

=====  =================  ===========  =========  ====================
BANKS  synthesized cells  logic cells  registers  run, commit
=====  =================  ===========  =========  ====================
16     60,836             60,549       11,857     p1, 27121f3
16     66,810             66,643       12,919     p4, dc5a11c
8      48,227             not read     not read   trial, before 87c66db
=====  =================  ===========  =========  ====================

The 8-bank figure comes from a trial synthesis on the RTL before the timing
fixes, whose core had to be widened to 231.7 x 115.8 um (55 %) for the
macros to fit.

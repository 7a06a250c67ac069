First placements of the full RTL (p1 to p3)
===========================================

The first synthesis of the whole design at ``BANKS = 16`` gave 60,836 cells
(60,549 logic cells, 11,857 registers). The plan's estimate is 82,000, and
16 is already the largest bank count, so ``BANKS`` stays at 16 and the
estimate is corrected in the specification. With the timing fixes below the
count rose to about 68,000 cells.

The floorplan came out as planned: table and log macros in two rows facing
their channels, the filter and queue macros at the east end, and the bank
regions in the middle band (``place.png`` in the placement reports). The
slow-corner slack after placement was far from the goal of -48 ps.

p1: -227.9 ps
-------------

The worst endpoints were the merge's F1 registers and the queue's R-stage
epoch::

   u_merge.g_pick[0].epoch_q[6]/D      -227.9
   u_queue.r_epoch[2]/D                -163.2
   u_merge.g_pick[1].epoch_q[6]/D      -137.1
   g_bank[13].u_bank.candidate_valid/D -129.3

The merge found its second pick only after the first pick's ``line[1:0]``
was known, and the queue multiplexed 128 slot epochs with the pick's one-hot
in the pick cycle. Later snapshots of the stream tracker reached -293 ps on
the page compare of four lanes against 32 entries followed by allocation.

p2: -127.2 ps
-------------

::

   g_bank[3].u_bank.candidate_valid/D  -127.2  from u_cfg.stride_distance[2]
   g_bank[14].u_bank.b3_repeats/D       -93.1  from g_bank[14].u_bank.b3_hit
   u_queue.r_epoch[0]/D                 -77.9  from u_squash.east_kill_epoch[3]
   u_merge.g_pick[1].line_q[10]/D       -65.8  from g_bank[9].u_bank.candidate_epoch[4]

The stride distance register sits in the control unit at the east edge and
fed every bank's candidate adder across the die. The bank's bypass from B3
back into B2's classification was also too deep.

Fixes
-----

* Each bank and the stream tracker keep a registered copy of their
  settings. The interface now says that the datapath uses a written value
  one cycle after its reply appears.
* Bank: B2 stores three times the stride, so B3 needs one three-input add,
  the page check splits at bit 12, and the stride of a bypassed entry is
  worked out in T1 against both B2 and B3.
* Merge: the second pick is worked out for all four values of
  ``line[1:0]`` in parallel and selected late.
* Queue: R keeps the picked slot number and reads that slot's epoch in its
  own cycle, and the pick's effect on the valid bits and head is applied a
  cycle later.
* Stream tracker: the T0 lanes are compared with the entry pages a cycle
  early, and only the entry allocated in the previous cycle is corrected.
* The training, squash and retire input flops no longer take the raw reset,
  which cost 7 ps from the south-edge pin.

================  ========  ========  ========
run               p1        p2        p3
================  ========  ========  ========
WNS (ps)          -227.9    -127.2    -40.4
TNS (ps)          -14,128   -8,819    -408
placed cells      77,344    77,498    82,915
================  ========  ========  ========

At p3 every remaining violation was in the bank (``b2_bypass_stride`` of
bank 0 at -40.4 ps). The queue's squash compare still moved between -60 and
+8 ps from one placement to the next, because one register fed about 1,300
compare inputs, so the squash unit now keeps nine more copies for the queue.

Not checked in these runs: the clock tree, hold after repair, routing and
the shift mode, which the flow does not time before the chains are stitched.

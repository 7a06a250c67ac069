Placement that meets the trial goal (p4)
========================================

Commit dc5a11c, ``make place`` on four threads, synthesis to placed DEF in
about three minutes.

Synthesis gave 66,810 cells by the sign-off count (66,643 logic cells) and
16,509 um2 with the macros, 12,919 of the
cells being registers, which the floorplan swaps for scan flops. The outline
is 242.46 x 124.47 um (core 240.30 x 120.15 um), 2:1, which is 62.0 %
synthesized utilization with scan. Placement ends at 82,301 instances,
taps, ties and repair buffers included, and 64.8 % utilization by the
floorplan check. SLVT cells are 8.3 % of the 75,359 placed standard cells,
counted by hand from the cell names in the placed DEF.

At the slow corner with ideal clocks the worst slack is -17.5 ps on a single
endpoint, inside the trial goal of -48 ps::

   u_stream.candidate_events[0]/D           -17.5
   g_bank[13].u_bank.candidate_valid/D       19.7
   u_merge.g_pick[1].line_q[6]/D             23.4
   u_merge.g_pick[1].line_q[20]/D            25.2
   u_stream.candidate_valid[0]/D             26.1

The change from p3 is the queue's own squash copies (one per group of 16
slots and one for R and L), which took the queue's cancel paths out of the
list. The failing endpoint counts the stream tracker's proposals of a cycle
for the counters. Hold at the fast corner is -15.0 ps before the clock tree
and any hold repair.

The density map (``doc/images/place.png``) shows the channels beside the
table macros as the densest places, and the middle band near 60 %. The
floorplan check passes (utilization, keep-outs, pin sides, macro rows and
orientations, routing layers), and the early sign-off on the placed DEF
checks the constraints and taps in both modes.

Not run: clock tree, routing, the shift mode's timing, and the whole
sign-off.

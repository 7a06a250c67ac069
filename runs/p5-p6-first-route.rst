First routes: the channel's mouth (p5, p6)
==========================================

Run p5 (commit 1caf3e7) was the first run of the whole flow: scan chains
stitched after the first global placement, the clock tree, repair on the
built tree, global and detailed routing. It ran on eight threads.

The tree came out at 276 to 330 ps of latency with 54.6 ps of skew, and
hold repair after it added 4,180 buffers. Global routing then left a fifth
of the die over what detailed routing can fill::

   [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill, up to 142% near (87.8, 33.1) um.
   [INFO GRT-9011] Tightest area (87.8, 33.1) (90.1, 35.3) um: 142% of what detailed routing can fill; 22.7% of the die is above 100%.

Setup at global route fell to -284 ps (TNS -26.7 ns), and detailed routing
stopped after 34 minutes with 1,619 violations, 63 of them opens, so the
flow wrote no routed database.

The congestion report binned in 10 um squares showed where: vertical
overflow in two strips just inside the macro rows (y = 30 to 40 um and 80
to 90 um) along the whole bank area, and hardly any in the middle band.
The nets there were the banks' own: read data and compare logic, write data
into the macros, and the T1, B2 and B3 registers. A trial with a lower band
density (0.45) gave the reason in one line::

   [WARNING GRT-1285] 9095 nets must cross the edge of the area from (15.4, 0.0) to (242.5, 34.8) um,
   but at these settings the router counts 8679 tracks across it, so the route can't finish.

Every bank register stood in one inclusive region that covered both its
channel and its band, so the placer spread each bank's logic over both
sides of the channel's mouth, and other logic filled the channels as well.
Each bank's read-modify-write then crossed the mouth several times.

Fix (commit d8af0a4): the logic between a bank's macro pins and the nearest
registers, found by tracing the pins' nets (about 790 cells a bank, a
third of the channel), goes into an exclusive channel region, and only the
bank's other registers keep the inclusive band. The regions steer global
placement and are released after it, so that repair, clock and hold buffers
can still be placed beside the macros.

==============================  ==================  ==================
figure                          p5 (1caf3e7)        p6 (d8af0a4)
==============================  ==================  ==================
tree latency, skew (builder)    276-330 ps, 54.6    294-321 ps, 27.1
global route overflow           34,504 tracks       505 tracks
die above capacity              22.7 %              3.1 %
setup at global route           -284 ps             +13.1 ps
hold at global route            -5.6 ps             +10.3 ps
detailed route                  1,619 left, 34 min  0 left, 47 s
setup, hold at final report     not reached         +11.9 ps, -7.2 ps
==============================  ==================  ==================

Run p6 reached a GDS, but its equivalence check failed: the clock-tree step
had hung 63 of the 76 macro clock pins on leaf nets behind clock gates, so
those register files were clocked only when some unrelated register group
was enabled. Run p7 mends that and is the first pass that the sign-off
command judges.

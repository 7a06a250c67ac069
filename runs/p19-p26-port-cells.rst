Port cells at their pins and the tree's latency (p19 to p26)
============================================================

Run r1's views matched the routed block within 0.46 ps when the comparison
drove the inputs with sharp edges. With the constraints' BUFx4 on every
input, ``clk`` included, they did not. The comparison, run by hand on r1's
layout with four more ports, gave::

    port                setup block  setup view    diff  hold block  hold view    diff
    squash_valid              513.9       510.1   -3.81      -193.4     -182.6   10.87
    train_pc_hash[25]         494.6       488.2   -6.48      -216.5     -203.9   12.62
    train_pc_hash[51]         522.4       519.5   -2.85      -221.5     -214.1    7.43
    view compare slow: FAIL, largest difference 12.62 ps, limit 2.0 ps, clock propagated
    on both sides, the constraints' drivers on every input

Every other input read about 3 ps off in the same direction. The cause is
where the first cell behind a pin stands. Global placement put each port's
buffer anywhere between the pin and the logic behind it: 114 um inside for
``train_pc_hash[25]``, 95 um for ``squash_valid``, and 106 pins more than
15 um from their cell. The clock pin ran 70 um to the tree's root. A view
lumps such a wire into the pin's capacitance, so the top's driver sees one
load where the block sees a resistive line, and the view comes out late by
the driver's extra delay: better hold, worse setup.

Runs
----

p19 placed every port's buffer at its pin before the first repair, and gave
a BUFx2 to each port without one. Repair after the tree took several of
them out again: at global route ``squash_valid`` reached a slew buffer
83 um inside and ``train_pc_hash[72]`` to ``[75]`` reached their old
buffers 98 to 123 um inside. The port cells are now one size (BUFx2) and
kept from repair, which still buffers the wire behind them.

p20 also moved the tree's root buffer to the clock pin. Its output then
drove the 70 um wire to the second level, with a 132 ps slew at its far end
and 37.7 ps of wire delay, and the flow ended at -10.9 ps of setup::

    Startpoint: l2req_ready (input port clocked by neighbours)
    Endpoint: u_queue.u_r_gate.u_icg
    ...
                132.09   37.65 1022.43 ^ clkbuf_2_3__f_clk/A (BUFx24_ASAP7_75t_R)
    ...
                                -10.92   slack (VIOLATED)

p21 left the root where the tree builder put it. Setup and hold met in the
flow (+7.2 and +9.9 ps), but the tree came out 20 ps earlier than r1's,
because the evening out now kept no round: 290.2 to 340.0 ps at the slow
corner (mean 317.2 ps), 160 flops under the window's 295 ps. The port
check against the neighbours then failed::

    port func fast: MISS, setup 196.8 ps (train_* in-reg), hold -8.0 ps (cfg_* reg-out),
    neighbours at 207.6 ps

The tree's latency has moved with the placement from run to run (slow
means of 318 to 357 ps in p8 to p17), and the port check is where it
shows. So p22 gave the tree a clock input buffer at the pin, sized among
BUFx2 to BUFx16f so that the latest sink at the slow corner comes nearest
352 ps on estimated wires. It also leaves the clock port a load that a view
describes exactly. The buffer took a BUFx6f (350.7 ps estimated), and the
routed tree came to 300.7 to 352.8 ps, but the ``cfg`` outputs still
missed hold against the neighbours by 3.0 ps at the fast corner.

The layout's constraints had held only the inputs' setup to the neighbours'
clock. p23 also holds every output's hold to it once the tree stands. The
gap between the neighbours' capture and this tree's mean scales with the
corner, and the constraints of one session serve both, so each output's
minimum delay carries the fast corner's gap (about 28 ps). The slow
corner's larger gap is left to the port check, because its delays are about
twice the fast ones. p23 met every timing check, but the view check
failed: the 34 command inputs that nothing reads had each been given a
port buffer, which left them read without an arc::

    lib slow inputs: FAIL, no setup_rising or hold_rising arc from clk: cfg_in_data[7:4],
    cfg_in_data[31:12], cfg_in_data[47:44], cfg_in_data[61:56]; 451 read inputs besides clk
    with 417 setup_rising and 417 hold_rising arcs from clk, 0 unread

p24 skips ports that nothing reads. Everything passed, and the views
matched the block with drivers::

    view compare slow: PASS, largest difference 0.47 ps, limit 2.0 ps, clock propagated
    on both sides, the constraints' drivers on every input

Its routed DEF is the same file as that of the eight-thread clean-checkout
build of commit 4bd2f33, which p24 ran on six threads.

Release run r2 on that layout then failed sign-off's structure check (see
the record of r2 and r3). The scan step names a scan input's net after the
port (``scan_in[0]``), and when the port moved to its new buffer's net,
that name stayed on the inner net, which sign-off's netlist writer printed
as the port itself. p25 kept the port on its own net and moved the logic to
a new one. That changed the placement enough for the tree builder to build
a different tree, 60 ps later, which no input buffer can take back::

    [INFO CTS-0901]  Latency 358.0 - 383.4 ps, skew 25.4 ps, largest slew at a register 46.7 ps
    insertion: all       12995    368.5    426.3    389.6     57.9   295-380    11729          60   FAIL

p26 connects the cells as p24 did and renames the two nets once the buffer
stands. Its layout is p24's cell for cell (every placement line of the DEF
is the same, and only net names differ), with the same flow slacks and
byte-identical views, and sign-off's structure, LVS and equivalence checks
pass on it. It is the layout of release run r3.

=================================  ======  ======  ======  ======  ======  ======  ======
figure                             r1      p20     p21     p22     p23     p24     p25
=================================  ======  ======  ======  ======  ======  ======  ======
flow setup, ps                     +12.3   -10.9   +7.2    +1.9    +19.7   +17.2   +31.9
flow hold, ps                      +9.7    +10.1   +9.9    +9.2    +9.9    +10.3   +10.5
slow insertion, earliest, ps       308.8   not     290.2   300.7   298.8   309.8   368.5
                                           read
slow insertion, latest, ps         360.1   not     340.0   352.8   350.4   361.9   426.3
                                           read
port check, worst hold, ps         13.2    not     -8.0    -3.0    +33.6   +22.0   not
                                           run                                     run
view with drivers, worst, ps       12.62   not     not     not     not     0.47    0.67
                                           run     run     run     run
pins beyond 15 um of their cell    106     not     not     not     not     0       1
                                           run     run     run     run
=================================  ======  ======  ======  ======  ======  ======  ======

p26 gives p24's figures throughout.

The count of pins beyond 15 um comes from the floorplan check, which now
holds every pin's one cell within 15 um; it was first run on r1's and p24's
layouts. For p20 to p23 the port cells were placed by the same step as in
p24 and were not counted. In p25 the cell of ``rst_n`` ended 18.9 um away.

Not run or weak
---------------

* The tree builder's latency moves with small changes of the netlist: p25
  differed from p24 only in which net kept the logic behind 37 new
  buffers, and its tree came out 60 ps later. The clock input buffer can
  only add delay, so such a tree fails the insertion check, as p25's did.
* The clock input buffer adds at least 6 ps to the tree (BUFx16f, the
  strongest choice). A tree that comes out as late as p24's before the
  buffer (BUFx12f chosen, 363.6 ps estimated) has little room left under
  the 380 ps cap: p24's latest sink is 361.9 ps routed. The insertion check
  fails a run that goes over.
* The neighbours' gap that the constraints give the outputs is the fast
  corner's. The slow corner's hold against the neighbours is left to the
  port check (65.1 ps in p24).
* The view comparison with drivers covers 22 ports. The floorplan check
  covers every pin's cell position but not the wire's layer.

1.2 GHz grade, trials g1 to g9
==============================

The grade's flow ran in build/l2pf_1200 on release 1.0's outline and pins at
833 ps. g1 ran on four and eight threads, the rest on six (the grade's
fixed count) unless the table says otherwise. The trunk's own trials gt0 to
gt8 are in the run record of the clock trunk.

g1: release 1.1's RTL with release 1.0's scripts
------------------------------------------------

Synthesis gave 70,166 cells. At global route repair met setup on estimated
wires with 1.7 ps, after swapping the Vt of 6,012 cells. Routed, the only
miss was a training input against the neighbours' clock::

    Startpoint: train_valid[3] (input port clocked by neighbours)
    Endpoint: u_ingress.g_lane[3].u_gate.u_icg_part2
    -66.72  896.26   library setup time
             -8.92   slack (VIOLATED)

The cause is the tree: at 833 ps the builder's tree came out 60 ps below
release 1.0's, at 260.6 to 311.2 ps (mean 280.2 ps), so 12,933 sinks missed
the 295 ps edge of the window and every input lost 100 ps against the
neighbours. The worst register-file path, from a stride table's read data
to ``b3_repeats``, had 7.6 ps against the mean. It ran through a ripple
chain of full adders (362 ps) and a 13-bit compare (120 ps), and the
table's clock reached the macro 53 ps after the B3 flop.

g3: the stride compare patch, a first trunk, M5 straps at 3.6 um
-----------------------------------------------------------------

The grade's patch tests the stride's repeat and fit without forming the
difference. The table read to ``b3_repeats`` went from 7.6 to 25.9 ps, with
the 12-bit borrow compare now the longest part of it, and the log read to
``log_count`` had 25.6 ps, both with the macros still 50 to 53 ps late.
The trunk of that time put the sinks at 316.4 to 360.3 ps (mean 334.8 ps),
all three windows passed, and the port check missed by 0.6 ps on the
``cfg_*`` inputs against the neighbours. Global routing took 32 % of M5 with
the closer straps, and no layer overflowed.

A parallel prefix for the borrow of the epoch compares and of the fit test
was tried next on the RTL. The mutant check on it left five survivors among
the prefix's bit terms, on epoch cases that the bench does not reach, so it
was taken out again and the patch stands as in g3.

g5 to g7: the final trunk, the port ends and the repair after routing
----------------------------------------------------------------------

g5 has the trunk's final scripts: the sinks at 319.9 to 364.3 ps (mean
337.5 ps, skew 44.4 ps), the stride-table and log clocks 6 ps before their
capturing flops, and the port check passing by 1.5 ps on the ``cfg_*``
inputs. It repeats the trunk's trial gt6 exactly.

g6 aims the ends of the port registers 10 ps later than the others. The
tree moved little (316.8 to 358.8 ps), but the placement and repair after
the tree changed, and the port check missed by 11.2 ps. The path runs from
``cfg_out_ready`` to ``u_cfg.cfg_in_ready``, where hold repair on estimated
wires had put three HB1 cells (110 ps) behind the logic, while the routed
path kept 45 ps of hold at the fast corner. Release 1.0's step after routing
only shortens delay chains that start at a port, so it did not see them.

g7 repairs both corners once more on extracted wires after that step, with
a 5 ps setup margin and the flow's 10 ps hold margin. Three rounds took the
flow's worst setup from -11.2 to +5.7 ps and kept hold at 11.9 ps::

    route_eco: overflow 0.0 edges 0 violations 0 setup -11.21142578125 hold 6.1949615478515625
    [INFO RCX-0911] Round 3 kept: setup slack 5.725, total 0.000, hold slack 11.917, pins at or over limits 0.

g8 and g9: the port cells held at their pins
--------------------------------------------

On g7 the floorplan check of the routed layout failed on 31 port cells that
stood 15.4 to 79.4 um from their pins (``train_pc_hash`` bits of the bank
select, ``rst_n``, ``squash_valid``, ``cfg_in_valid``, scan ports and some
``l2req_line`` outputs), and the view comparison missed by 3.58 ps at the
typical corner with drivers. Locking them during the repair after routing
(g8) changed nothing: the repairs after the tree had already moved them,
by 72 moves that the clock tree stage's log reports. g9 locks every port
cell from the start of the clock tree stage until the repair after routing
has run. With the cells at their pins the routed layout came out of
routing at +2.8 ps before that repair, which then took it to +5.5 ps::

    route_eco: overflow 0.0 edges 0 violations 0 setup 2.830078125 hold 10.157180786132812 tns 0.0
    check_floorplan: pass, utilization 69.8%, 13095 scan flops

Figures
-------

Slack in ps from the flow's last report (setup at the slow corner, hold at
the fast), insertion at the slow corner from the project's insertion
report, port check against the neighbours' clock.

=====  ============================  ============  ==============  =================  ==========
trial  change                        routed WNS,   insertion       fast corner        port check
                                     hold          (mean, skew)
=====  ============================  ============  ==============  =================  ==========
g1     release 1.0's scripts         -8.92, +10.3  260.6-311.2     not reached        not run
                                                   (280.2, 50.6)
g3     patch, first trunk, M5 3.6    not read      316.4-360.3     176.3-209.4        -0.6
                                                   (334.8, 43.9)
g5     final trunk                   +1.48, +10.1  319.9-364.3     172.9-212.0        +1.5
                                                   (337.5, 44.4)
g6     port ends 10 ps later         -11.21        316.8-358.8     170.5-208.9        -11.2
                                                   (335.6, 42.0)
g7     repair after routing          +5.71, +11.9  316.8-358.8     170.5-208.9        +5.7
                                                   (335.6, 42.0)
g9     port cells locked             +5.49, +12.4  312.8-362.5     169.7-207.3        +5.5
                                                   (334.1, 49.7)
=====  ============================  ============  ==============  =================  ==========

g2 and g4 ran while the trunk's scripts were being written (g4 stopped in
the clock tree stage), and g8 repeated g7's figures. In g9 the port check
at release 1.0's corner ratio (neighbours at 206.8 ps at the fast corner)
passes with hold 39.7 ps, and at the grade's own ratio with 31.4 ps.

Not shown here
--------------

Whether the 10 ps of the port ends helped is not known from one pair of
runs, since g6's placement moved the paths by more than that. The figures
of the sign-off command are in the release record. A partial sign-off run on
g7 (placement, size, structure, grid, frozen, electrical, slack, routing,
macros) passed each of those checks, before g7 was left for its port
cells.

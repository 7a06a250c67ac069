Release 1.0 on the layout with port cells at their pins (r2, r3)
================================================================

Runs r2 and r3 are release builds of the layout that trials p19 to p26
settled: every port's cell at its pin, a clock input buffer sized for the
tree's latency, and output hold held to the neighbors' clock. Each started
from a clean checkout with ``make signoff`` on eight threads and an empty
``build/``.

r2: a net that kept a port's name
---------------------------------

Run r2 (commit a4cd19f) passed every check but one::

    FAIL  structure    5 of 7 items passed, 51 s
            fail undriven: 21 undriven nets and pins not listed under [[allow]] what = "undriven":
            hold17166.A, scan_in_0__port.A, scan_in_10__port.A, scan_in_11__port.A, ...
            fail drivers: 21 nets with drivers that can fight not listed under [[allow]]
            what = "drivers": scan_in[0], scan_in[10], scan_in[11], scan_in[12], ...
    SIGNOFF FAIL l2pf (not signed off): 27 passed; failed: structure

The scan step had created each scan input's net under the port's own name,
``scan_in[0]``. The port cell step then gave the port a new net and left
that name on the inner net, between the new buffer and the chain's first
flop. The netlist that sign-off writes from the database printed the inner
net as the port bit itself, so the buffer drove the port and its input,
now on a net that the writer left unconnected, had no driver::

    BUFx2_ASAP7_75t_R scan_in_0__port (.A(scan_in_0__port_net),
       .Y(scan_in[0]));

Commit 92c07a5 renames the two nets once the buffer stands, the port's net
after the port and the inner one after the buffer. The layout stays that of
r2 cell for cell (trial p26).

r3: results
-----------

``make signoff`` on commit 92c07a5 took 35 minutes and ends with::

    PASS  slack        36 of 36 items passed, 762 s
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  clocks       10 of 10 items passed, 1594 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  mutants      2 of 2 items passed, 1765 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2pf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare there, because that checkout had no lock
folder beside it. Every check of the project's own that it runs afterwards
passes:

====================  ==================================================
check                 result
====================  ==================================================
``check-route``       0 router violations, flow setup +17.2 ps, hold +10.3 ps
``equiv``             the routed netlist is equal to the RTL
``scan-check``        16 chains of 807 to 808 flops, shifted through
``check-floorplan``   placed and routed DEF, every pin's cell within 15 um
``layout-figures``    utilization 66.7 %, SLVT 13.4 %, hold cells 2.29 %
``insertion``         every sink inside its window at each corner
``port-check``        worst setup 17.2 ps, hold 22.0 ps against the neighbors
``port-mean``         worst setup 56.9 ps, hold 13.0 ps against the mean
``handoff-check``     LEF, Liberty and insertion reports pass at each corner
``view-compare``      0.72 ps with sharp edges, 0.47 ps with drivers (slow)
``pin-order-check``   the table matches the committed LEF, 585 pins
====================  ==================================================

The committed LEF and pin-order table are those of r1, because no pin
moved, and the Liberty views are those of commit a4cd19f, which r3 rebuilt
byte for byte. The figures that ``runs/signoff.csv`` keeps moved as
follows from r1:

======================  ==========  ==========
figure                  r1          r3
======================  ==========  ==========
setup slack             +42.3 ps    +40.7 ps
hold slack              +9.5 ps     +9.9 ps
cell area               11,450 um2  11,511 um2
power                   58.37 mW    58.57 mW
wire length             869,641 um  874,907 um
======================  ==========  ==========

The worst setup path is now a register file's read path (bank 9's table to
its B3 register), so it rests on the typical-only view. The static drop on
VDD rose from 1.17 % to 1.43 % (10.0 mV), with its worst point at the east
edge, where the output port cells now stand. The sign-off skew reading is
47.0 ps (49.5 ps in r1).

The release run
---------------

``make handoff`` and then ``signoff run signoff/l2pf.toml -j 4 --release``
ran on the same build, from a copy of the checkout placed beside the lock
folder, and took 34 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1984 s
            note: the deck ran on 65 of the die's 325 windows; --seed draws others
            note: 57958 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2pf: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check compared the run's main figures with the
``runs/signoff.csv`` that ``make signoff`` had just written.

CI (``.ci/run`` with an empty ``HOME``) from a clean clone of commit
92c07a5 ended with ``ci: 30 passed, 0 failed`` in 13 minutes. Commit
fc01f6e rewords two comments in flow scripts; its flow, run again from
placement on eight threads, gave r3's routed DEF with the same checksum.

Not run or weak
---------------

* The drop's parts were not measured again on r3 (the specification,
  Power, gives those of p8).
* The view comparison covers 22 ports at each corner, with 5 fF loads on
  the outputs.
* The GDS holds the register files as empty cells.

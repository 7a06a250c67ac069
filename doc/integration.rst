Puelo-L2PF integration notes
============================

These notes are for the L2 complex that instantiates the prefetcher next to
each core's private L2. The ports and registers are specified in the
interface document, and the design in the specification.

Connections
-----------

=============================  ==================================================
side                           connection
=============================  ==================================================
west edge                      the core's four load pipes (``train_*``), its
                               squash and retire ports (``squash_*``, ``retire_*``)
east edge                      the L2 controller's request port (``l2req_*``) and
                               its 64-bit command channel (``cfg_*``)
south edge, centre             ``clk`` from the L2 complex spine
south edge                     ``rst_n`` from the L2 complex's reset synchronizer,
                               ``scan_en`` and the 16 scan chains
=============================  ==================================================

``rst_n`` must already be synchronous to ``clk``: the block registers it once
and has no synchronizer of its own. ``scan_en`` must be 0 in normal
operation, because it also opens every clock gate.

What the core must keep
-----------------------

The block trusts the core's epochs. Besides program order between squashes,
the core must keep every epoch in flight, and every squash and retire epoch,
within 511 after the last retire epoch, keep squash and retire epochs less
than 512 after any record presented in the previous 256 cycles, and send no
retire younger than a squash for 40 cycles after that squash. The last two
rules come from the protocol models (specification, Protocol models) and
must be agreed with the core team. A record presented in the same cycle as a
squash, or later, must belong to the correct path.

Timing at the boundary
----------------------

=====================================  ==================  ==================
port group                             input delay         output delay
=====================================  ==================  ==================
``train_*``                            520 ps
``squash_*``, ``retire_*``, ``rst_n``  480 ps
``l2req_*``                            380 ps              380 ps
``cfg_*``                              420 ps              420 ps
``scan_*``                             30 % of the period  30 % of the period
=====================================  ==================  ==================

The delays count from the block's mean clock arrival. Every input is driven
by a BUFx4 and every output loaded with 5 fF. The neighbors are clocked at
380 ps after the spine. The block's own tree is held to a window of 295 to
380 ps at the slow corner (150 to 215 ps fast, 205 to 280 ps typical). In run
p18 it reaches every flop and register-file clock pin 308.8 to 360.1 ps after
the clock port at the slow corner (mean 336.3 ps), 155.8 to 197.3 ps at the
fast corner and 211.2 to 252.3 ps at the typical one.

The port paths are also timed against the neighbors' own clock, with the
delays above counted from a latency of 380 ps at the slow corner and
201.0 ps at the fast corner (the specification, Clock and test). In run p18
the functional mode gives these worst slacks in ps.

======================================  =====  =====  =====  =====
port group and direction                setup  hold   setup  hold
                                        slow   slow   fast   fast
======================================  =====  =====  =====  =====
``train_*`` in                          12.3   146.2  198.2  61.1
``squash_*``, ``retire_*``, ``rst_n``   32.2   173.4  220.8  73.4
``l2req_ready`` in                      40.8   182.9  270.0  85.7
``l2req_*`` out                         292.2  64.1   437.3  19.5
``cfg_*`` in                            63.7   190.0  277.8  84.4
``cfg_*`` out                           306.1  49.4   418.3  13.2
``scan_*`` in                           231.6  157.5  452.0  68.8
``scan_out*``                           378.1  59.0   510.2  22.8
======================================  =====  =====  =====  =====

No path runs straight from an input to an output. Every output meets hold
by at least 13.2 ps at the fast corner, so the L2 controller never sees ``l2req`` change before it captures. Shift
mode meets setup by more than 6.5 ns, and its hold slacks equal those
above.

``l2req_ready`` and ``cfg_out_ready`` act in the cycle they are presented:
they load the output flops and, for ``l2req_ready``, the next issue pick. The
L2 controller may hold them low for any time. A request held on ``l2req``
stays stable while ready is low, except that a squash may withdraw it, so
``l2req_valid`` can fall without a transfer. The controller must not treat
that as a protocol error.

Reset
-----

The controller drives the reset of the block and must drop any reply it was
waiting for. A command taken in the cycle whose edge first samples ``rst_n``
low gets no reply. The command channel works from the first cycle after
reset, and training starts after the 128-cycle sweep.

Hand-off views
--------------

``make handoff`` collects them in ``build/handoff``: the GDS, the LEF
abstract, the scan-inserted netlist, both modes' constraints, and for each of
the slow, fast and typical corners a Liberty view, its SPEF and the insertion
report over every flop and register-file clock pin. Each corner's view is
written in a session of its own, from the functional constraints without
their driving cells, so that no corner's delays leak into another view and
no driver is counted into the arcs. The register-file macros have only a
typical timing view, so every timing figure on their paths rests on that
view with a 10 % derate and is an estimate.

Scan
----

The 16 chains run from ``scan_in[c]`` to ``scan_out[c]`` with 807 or 808
flops each, with ``scan_en`` high and the clock running. Each stage inverts,
so a chain of odd length (chains 7 to 15) gives its pattern back inverted.
The chain order is fixed by placement, so it is read from the hand-off
netlist and not given here.

Puelo-L2PF specification
========================

Puelo-L2PF is the L2 prefetcher that sits between one core and its private
L2. It watches the loads that the core executes, learns a stride for each load
PC in sixteen stride-table banks, catches plain sequential streams in a small
tracker, and sends line prefetches to the L2 controller. When the core
squashes, the prefetches that the wrong path caused are cancelled and each bank
undoes its own training from an undo log. The block is a single clock domain
at 1.05 GHz (952 ps at the slow corner) in ASAP7, implemented flat as one
level named ``l2pf`` with 38 register-file macros.

The stride detection follows Speculative Prefetching (Jegou and Temam),
section 3.1: a table indexed by the load's PC keeps the last address and the
last stride, and a repeated stride predicts the next address. Here that table
is split into banks mapped by PC hash, and each entry also keeps a confidence
so that a stride must repeat before it proposes.

The ports, the access-type codes, the register map, the counters and every
cycle that a testbench can see are fixed in the Puelo-L2PF port and register
interface. This document gives the design behind them, its sizes
and margins, and the decisions that the plan left open. The 1.2 GHz grade
of release 1.1 (level ``l2pf_1200``) has a plan of its own, Puelo-L2PF
1.2 GHz grade, which names what it changes.

Main sizes
----------

==============================  ==========  ======================================
item                            value       derivation
==============================  ==========  ======================================
records per cycle               4           the core's four load pipes
stride-table banks (``BANKS``)  16          16 or 8 only, both within 8 to 16
stride-table entries            2,048       16 macros of 128 words
undo-log records                512         16 logs of 32 records
stream-tracker entries          32          flops
filter lines                    512         4 macros x 64 sets x 2 ways
queue slots                     128         2 macros x 64 words
training rate, 4 records/cycle  91.0 %      ``16 x (1 - (15/16)^4) / 4``
training rate at 8 banks        82.8 %      ``8 x (1 - (7/8)^4) / 4``
log cover per bank              141 cycles  32 records / 0.2275 records a cycle
squash to last younger request  2 cycles    limit 3, see Squash
squash to end of restore        35 cycles   limit 37, see Restore
==============================  ==========  ======================================

Each bank accepts one record every cycle, so the training rate is the
probability that a record is the lowest lane on its bank. With uniform PC
hashes a bank sees at least one of four records with probability
``1 - (15/16)^4 = 0.2275`` and trains exactly one of them, which gives
``16 x 0.2275 / 4 = 91.0 %``. The throughput goal is 90 %, so the banks may
lose no cycle to hazards in that workload: back-to-back and one-apart records
on one entry take the entry from a bypass, and the log never stalls training.

Pipeline
--------

A record takes ten cycles from the west pins to the earliest request on the
east pins. One stage is one cycle.

=====  ======  =====================  ==============================================
stage  cycle   where                  work
=====  ======  =====================  ==============================================
T0     t+1     west strip             input flops, access-type filter, bank select
T1     t+2     bank input             lowest lane wins its bank, table read issued
B2     t+3     bank channel           tag compare, new stride, confidence, log record
B3     t+4     bank channel           table and log write, candidate address, page
M      t+5     middle band            merge picks up to two candidates
F1     t+6     east                   filter read
F2     t+7     east                   filter compare and write, enqueue
Q      t+8     east                   issue pick of the oldest valid slot
R      t+9     east                   queue read
L      t+10    east edge              ``l2req`` output flops
=====  ======  =====================  ==============================================

The stream tracker works on the four T0 lanes in its own stage S (``t+2``), and
its candidates join the merge a cycle later.

We write the table from the B3 register rather than from the B2 logic, so the
read-modify-write path runs from the macro's read data to a flop and the write
path starts at a flop. The price is a second bypass: a record two cycles behind
another on the same entry reads the macro at the edge that writes it, so it
takes the entry written in the previous cycle from a register instead.

Units
-----

Ingress (``l2pf_ingress``) holds the T0 flops at the west edge. It keeps
only records of a training type, selects each record's bank from the PC hash,
and picks the lowest lane for each bank. The 4:1 lane multiplexer of each bank
sits here, and the result is registered at the bank as T1.

Bank (``l2pf_bank``, one per ``BANKS``) holds the stride-table macro, the log
macro, the read-modify-write pipeline with its two bypass registers, the walk
and the retire scan. The word layouts are given under Memories. With eight
banks each bank holds two table and log pairs split by ``pc_hash[3]``, so each
table macro keeps its own log and the restore time does not change.

Stream tracker (``l2pf_stream``) keeps 32 pages in flops with a last line, a
direction and a 2-bit confidence. It looks up all four lanes every cycle and
follows the rules of the interface document. The highest lane that touches a
page sets its last line, and the confidence rises at most once per cycle, so
a copy loop that loads four consecutive lines a cycle is found after one
cycle per confidence step.

Merge (``l2pf_merge``) collects up to ``BANKS + 4`` candidates and picks up to
two with a round-robin pointer. The second pick needs a different
``line[1:0]``, so the two picks use different filter macros and never carry
the same line.

Filter (``l2pf_filter``) remembers 512 recently enqueued lines in 4 macros of
64 sets by two ways. A tag is written only when the queue takes the
candidate, so a line that a full queue dropped can be proposed again. A line
whose request a squash cancels stays in the filter until it is replaced,
which costs that prefetch on the correct path. The loss is counted with the
cancellations.

Queue (``l2pf_queue``) holds 128 slots, even slots in one macro and odd in the
other, so both picks can be written in one cycle. Valid bits and epochs are
in flops, so a squash can cancel every younger slot in one cycle. It issues
the oldest valid slot, one per cycle, through the read stage R and the output
flops L. ``l2req_ready`` loads L and enables the pick in the same cycle, so a
continuous request stream needs no bubble. In the cycle after a pick, R
offers L the slot's line from the macro and its epoch from the slot's flops,
and copies both into 50 flops of its own, from which L loads after a stall.
Release 1.0 lacks the line's copy and loads the line from the macro's read
data, which is wrong once L has stalled (design review, Q1).

Control (``l2pf_cfg``) decodes command packets, holds the registers and the
twelve counters, measures the restore time, and runs the post-reset sweep.

Squash and retire (``l2pf_squash``) registers ``squash_*`` and ``retire_*``
at the west edge and keeps one second-stage copy for each bank, one for the
stream tracker and one for the east end, so each copy can be placed near the
logic it feeds.

Memories
--------

All memories are the kit's 1R1W register files with both clocks on ``clk``,
each behind ``l2pf_ram_1r1w``. Their contents are unknown after reset. The
table and the filter are cleared by the sweep, while the queue and the log
keep their valid state in flops and need no clearing. Read data is good only
in the cycle after the read: the kit's model sets it unknown at every edge
without a read, and so do the models in ``macros/`` that every simulation
of the project uses. Logic that needs a word longer keeps it in flops.

==============  ==================  =====  =========================================================
memory          macro               count  word
==============  ==================  =====  =========================================================
stride table    fakeregfile_128x64  16     [63] valid, [62] resync, [61:49] tag, [48:26] last
                                           address, [25:13] stride, [12:10] confidence, [9:0] epoch
undo log        fakeregfile_32x46   16     [45:39] index, [38:29] epoch, [28:16] old tag,
                                           [15:3] old stride, [2:0] old confidence
queue           fakeregfile_64x64   2      [39:0] line, [40] source (1 stream), [63:41] zero
filter          fakeregfile_64x64   4      [63] way 0 valid, [62:32] way 0 tag ``line[38:8]``,
                                           [31] way 1 valid, [30:0] way 1 tag
==============  ==================  =====  =========================================================

The table index is ``pc_hash[10:4]`` and the tag ``pc_hash[23:11]``. The
stride is kept in 13 signed bits because a stride of 4 KB or more can never
propose inside the page. The epoch field of an entry records the last record
that wrote it. The logic does not read it back, and it fills a word that the
macro has anyway.

A restore writes the entry with a mask: tag, stride, confidence, valid and
resync. The log has no room for the old last address, so the restore sets
resync, and the next hit reloads the address instead of computing a stride
from a wrong-path address. An entry that was empty before the squashed update
comes back valid with the swept tag 0, stride 0 and confidence 0. It cannot
propose, and the next record that maps there replaces it.

Epochs, squash and restore
--------------------------

An epoch is 10 bits, compared modulo 1024 with the window of 511 given in the
interface document. We tightened the core's guarantee from "within 512 of
each other" to "within 511 after the last retire, squash and retire epochs
included". With the looser rule a full flush could leave a record 512 after
the squash epoch, which the compare then reads as older, so a wrong-path
prefetch would issue and the walk would stop early.

A squash at ``E`` that arrives in cycle ``s`` is registered at the west edge
(edge ending ``s``) and again in its second-stage copies (edge ending
``s+1``). In cycle ``s+2`` every stage that holds a record or a candidate
compares its epoch with ``E`` and cancels what is younger, and the queue's
pick of that cycle is masked by the same compare. A younger request that L
holds is withdrawn at the end of ``s+2``. Counted edge by edge:

==========  ================================================================
cycle       event
==========  ================================================================
s           squash at the port; a younger request may be on ``l2req``
s+1         squash in the west-edge flop; L may still present a younger request
s+2         copies at every stage; compare and cancel; last cycle a younger
            request can be presented (and transferred if ready is high)
s+3         ``l2req`` shows only requests that are not younger
==========  ================================================================

So the worst case is 2 cycles against the limit of 3. Records that arrived
in cycle ``s`` or ``s+1`` belong to the correct path but may be cancelled in
T1, B2 or the stream stage, which only costs training.

Each bank then walks its log from the newest record, one record per cycle.
The log read for position ``k`` is issued in cycle ``s+2+k`` and examined in
``s+3+k``, and a younger record restores its entry at the end of that cycle.
Thirty-two younger records are examined in cycles ``s+3`` to ``s+34``, and the
bank trains again from ``s+35``: 35 cycles against the limit of 37, at any
bank count, because every table macro has its own log.

A second squash during a walk joins it with the older of the two epochs. The
record examined in the cycle of the second compare is tested against that
older epoch, so a walk that was about to stop on a record between the two
epochs goes on and restores it. A retire that arrives during a walk only
updates the held retire epoch, and the head scan resumes when the walk ends,
because the correct path may already reuse the epochs of records that the
walk has yet to undo.

The log is circular. When it is full, a new record overwrites the oldest
and training goes on, so a slow retire never costs training. A squash then
undoes at most the 32 youngest records of each log, and overwrites are
counted.

Retire tracking in release 1.1
------------------------------

Release 1.1 is a functional ECO on release 1.0's layout. It drops the two
extra rules that release 1.0 asks of the core (interface document, What the
core guarantees), because a server core breaks both in normal running. The
bank now tracks retirement itself. The rules are stated in the interface
document (Retire tracking in release 1.1). Here is why they are enough.

Without the rules, two things go wrong. A record that has retired but is
still in B3 or in a log can fall 512 or more behind the retire epoch, where
it reads as younger again and a squash cancels or undoes it. And after a
squash the core retires new-path epochs that the wrong-path records still in
the log also carry, so comparing those epochs with a retire epoch, or with a
later squash epoch that lies past such a retire, says nothing about the old
path.

The fix rests on one invariant: the newest record in a log has not retired.
A record that is not retired lies within 511 after the retire epoch, so all
compares against it are exact. The newest check compares the newest record
with the held retire epoch every cycle, and each new retire epoch moves at
most 511 past the last one that was compared, so the compare that first
finds the record retired is still exact, and the whole log, all of it older,
is dropped at once. B3 compares its record with the held epoch for the same
reason. A record presented in cycle ``t`` is in B3 in ``t+4``, when the held
epoch is that of a retire presented in ``t+1`` at the latest, one retire
past the record's own window. Because each record is written while its
predecessor is not retired, two neighbours in a log are always less than 512
apart. A walk reaches a record only after undoing its newer neighbour, which
is on the wrong path and younger than the squash, so every record that a walk
examines lies within 511 of the walk's epoch and its compare is exact. The
one exception is the first record examined, the newest, which a retire that
arrives with the squash or in the next cycle can retire. The undo test
therefore also compares the record with the held and the arriving retire.

A retire that reaches the walk's epoch while the walk runs belongs to the
new path. From then on the walk is behind: retires no longer stop it, a
later squash cannot be older than the walk's epoch (its epoch lies at or
after such a retire), so the walk keeps its own, and what the walk leaves in
the log is older than that retire and is dropped. This closes the second
sequence below, where the older of 0 and 514 read as 514.

The retire scan still frees the head one record every two cycles. A head
that falls 512 behind the retire epoch reads as younger, so the scan stops
there until the log empties or overwrites it. Those records have retired,
so that costs log room only. The change adds 11 flops to each table and log
pair (the newest epoch and the behind flag), 176 at 16 banks, with their
compare and pointer logic, and leaves every port, latency and limit as it
was. A walk can only get shorter or not start, so the 35 restore cycles
still hold.

Protocol models
---------------

Squash recovery was model-checked with two small Murphi models before the
bank RTL was written, at the smallest size where requests collide: one bank
with two table entries, a 3-record log and 3-bit epochs (younger means
``(a - b) mod 8`` in 1 to 3). ``make model`` runs them.

The bank model follows the bank cycle by cycle: T1, B2 and B3, the table
with real tag, stride and confidence updates, both bypass sources, the
compare cycle, the circular log with overwrite, the walk with a second
squash joining it, and the retire scan with its discard rules. It checks
that once the bank trains again every entry holds the tag, stride and
confidence it had before the oldest squashed update (unless that log record
was overwritten), that no squashed record is written after its compare,
that a walk never undoes a correct-path update, and that every walk ends
within its bound. The message model carries only epochs, from the core
through the two squash stages to the bank, the merge, F1, F2, a 2-slot queue,
R and L, with ``l2req_ready`` free. It checks that nothing younger than a
squash is left after its compare cycle, that nothing on the correct path is
cancelled except in S and T1, that restores run newest first, and that the
bank always returns to training.

====================================  =========  =======
run                                   states     seconds
====================================  =========  =======
bank, 3 kinds, 3 records, 1 squash    1,392,005  92
bank, 2 kinds, 3 records, 2 squashes  1,896,593  97
bank, 2 records, 1 squash, 2 retires  929,683    97
messages, largest of four runs        535,097    63
====================================  =========  =======

The models leave out lanes and conflicts, the sweep, the stream tracker's
state, filter hits, merge drops, thresholds, distances, the page check, the
counters and the entry's epoch field. Each run stops after at most three
records, two squashes and two retires, so longer histories and repeated
wrap-round of the log are not explored, and no liveness property was run
(the bound on the walk stands in for it). A variant whose walk stops one
record early fails both models.

The models found two sequences in which the rules as first written undo the
wrong updates. Both come from epochs that wrap round:

* Retire at 2, then a squash at 513, which lies within 511 after the retire.
  A record with epoch 0 that has retired but is still in B3 or in the log
  reads as younger than 513, so it is cancelled or undone.
* Squash at 0, then a retire at 3 (reused correct-path epochs) and a squash
  at 514 during the walk. The older of 0 and 514 reads as 514, so the walk
  stops at a wrong-path record with epoch 3 and leaves its update in place.

Release 1.0 closed both by two further rules on the core, given in the
interface document: no squash or retire epoch lies 512 or more after a
record presented in the previous 256 cycles, and for 40 cycles after a
squash every retire epoch is the squash epoch or older. ``make model`` still
shows that release 1.0's bank breaks without either (the first sequence
with the first rule taken out, the second with the second). The models also
settled these readings:

* A record and a squash in the same cycle are judged against the retire
  presented in that cycle.
* The retire scan compares with the retire epoch held in the cycle of the
  compare, and only an overwrite can change the oldest record during a scan.
* A bank holds no retire epoch until the first retire after reset.
* A restore sets valid even on an entry that was empty before the squashed
  update.

For release 1.1 both models take the two rules out of what the core may
send, and model the retire tracking cycle by cycle: the newest epoch, the
write check, the walk's retire test against the held and the arriving
retire, and the behind flag with its effect on a joining squash. The checker
no longer counts a wrong-path record as retired when a later retire reaches
its epoch, since such a retire belongs to the correct path. Two more
properties are checked: the log is only ever emptied of records that have
retired, and a record or candidate that a compare cancels on the correct
path has retired. That second property replaces release 1.0's "nothing on
the correct path is cancelled except in S and T1", because a retired
record or candidate can now read as younger than a squash. Cancelling it
loses training or a prefetch only, which we accept rather than tracking
retirement in every stage. Taken out one at a time, each part of the
tracking fails a model: without the newest check and without the walk's
retire test both models undo a correct-path update, and without the
behind flag both empty a log that still holds a wrong-path record.

=================================================  =========  =======
release 1.1 run                                    states     seconds
=================================================  =========  =======
bank, 2 kinds, 2 records, 1 squash, 2 retires      1,271,946  50
bank, 2 kinds, 2 records, 2 squashes, 1 retire     987,410    35
bank, 2 kinds, 2 records, 2 squashes, 2 retires    4,983,001  203
bank, 2 kinds, 3 records, 1 squash, 1 retire       4,488,375  172
bank, 3 kinds, 3 records, 1 squash                 1,392,005  70
messages, 2 records, 2 squashes, 1 retire          659,975    38
messages, 2 records, 1 squash, 2 retires           887,947    48
messages, 3 records, 1 squash, 1 retire            1,952,237  95
=================================================  =========  =======

Each run takes under five minutes on four threads (the seconds above). The
message model with two squashes and two retires ran past five minutes and
was cut, so two squashes with two retires are checked in the bank model
only, and three records with two squashes were not run in either. A retire that moves 512 or
more at once is outside the core's rules and is not modelled.

Reset and clock gating
----------------------

``rst_n`` comes from the L2 complex's reset synchronizer and is synchronous.
The top registers it once as the internal reset. The handshake flops take
the raw port value into their D inputs instead, so no port offers or accepts
a transfer in any cycle after the first edge that samples ``rst_n`` low. The
input flops of the training, squash and retire ports need no reset of their
own: whatever they take in a reset cycle meets a stage that the internal
reset still holds in the next cycle, and the path from the south-edge reset
pin to the west strip stays out of the 442 ps input budget. Gating ``cfg_in_ready`` combinationally with the raw
reset was rejected because the reset arrives 480 ps into the cycle, which
with the 420 ps output budget and 30 ps uncertainty leaves 22 ps.

Every register group with an enable is clocked through ``l2pf_clock_gate``
(ICGx1 with its test enable on ``scan_en``). Each gate's enable is ORed with
the internal reset, so every gate is open while reset is asserted and a gated
register still takes its synchronous reset.

Floorplan
---------

The outline is a 2:1 rectangle, wider than tall, so data flows from west to
east. The planned size gives the core as follows.

=====================================  ==========  ==================================
item                                   area (um2)  note
=====================================  ==========  ==================================
16 table macros (8.36 x 33.6)          4,494
16 log macros (6.08 x 16.8)            1,634
6 queue and filter macros (8.36 x 28)  1,404
standard cells, 82,000 x 0.12          9,840       plan estimate, scan flops included
total at 63 % utilization              27,576      core about 235 x 117 um
=====================================  ==========  ==================================

The plan's estimate of 82,000 cells was high. The first synthesis at 16
banks gave 60,836 cells, and the timing fixes that followed brought it to
66,810 cells (run p4, 66,643 logic cells), with 8,976 um2 of standard cells
before scan and 10,352.9 um2 once every flop is a scan flop. Sixteen is the
largest bank count, so it stays, and the design is neither padded nor cut.

The outline is fixed at RTL freeze from the frozen RTL's synthesized area.
The standard cells with scan and the 7,533.1 um2 of macros need 28,391 um2
at 63 %, which is 238.3 x 119.1 um at 2:1. Whole rows, and a row count that
keeps the tallest macro on the track grid, give a core of 240.30 x 120.15 um
(445 rows, 28,872 um2, 61.9 %) and a die of 242.46 x 124.47 um
(30,179 um2).

* West strip: the 366 west pins (training, squash, retire) and the T0 flops,
  then the crossbar.
* Banks 0 to 7 stand along the north edge and banks 8 to 15 along the south
  edge, west to east, each macro flush with its edge. A bank's table macro is
  flipped (MY) so that its pins face east, and its log macro stays R0 with
  pins facing west, so both face one channel that holds the bank's
  read-modify-write, bypass and log-write logic.
* The logic between a bank's macro pins and the nearest registers (the read
  data's compare and write-back, and the logic and registers that drive the
  macro inputs) is found by tracing the macro pins' nets, about 790 cells a
  bank, and placed in an exclusive region in the channel, which it fills to
  about a third. The bank's other registers (input flops, walk and retire
  control, candidate address) take an inclusive region of the middle band
  next to its channel at about 60 % density. Only the stage boundaries then
  cross the channel's mouth. The regions steer global placement and are
  released after it, so that repair, clock and hold buffers can still be
  placed beside the macros. The middle band also carries the training bus
  from the crossbar, the candidate bus back to the merge, the stream tracker
  and the merge.
* East end: the filter and queue macros, then the ``l2req`` and ``cfg`` flops
  at the east edge (184 pins). The clock enters at mid-south, and the scan
  ports and ``rst_n`` sit on the south edge.
* Every macro has a 1 um keep-out and is placed by script from a query of the
  netlist, on the placement grid.
* Every port's first cell, or an output's last, is a BUFx2 at its pin, or
  for 16 inputs a hold delay cell that hold repair put beside it. Global
  placement had put these buffers anywhere between the pin and the logic,
  up to 114 um inside (run r1), and a Liberty view lumps such a wire into
  the pin's capacitance, so the top's driver saw the wrong load (see the
  integration notes). The buffers are placed at the pins before the first
  repair, ports without one get one, and repair leaves them as they are and
  buffers the wire behind them. The floorplan check holds each within 15 um
  of its pin.

As built (run r3), the routed block holds 81,711 cells besides taps and
fill, against 66,810 after synthesis, because repair, the clock tree and
hold repair add cells. The standard cells take 11,511 um2 and the macros
7,533 um2, a utilization of 66.7 % of the core. The
pins lie as planned: 366 on the west edge and 184 on the east edge on M4,
and 35 on the south edge on M5 (the integration notes list their order).
The routed layout is the picture in the README.

Clock and test
--------------

The clock feeds one balanced tree whose sinks are every flop and every macro
clock pin. Clock gates sit inside the tree, sized to their load, so gated and
free flops are balanced at their own clock pins. Every sink must arrive
inside the window of its corner, and skew is at most 60 ps, macro pins
included. Arrival here is the latest arrival of the rising edge, with the
functional constraints' derates and extracted wires. It counts from the
input of the BUFx4 that the constraints put in front of ``clk``, which adds
about 35 ps at the slow corner to the delay from the pin itself.

=======  ==========  ==============  ==============
corner   window      run p18         run r3
=======  ==========  ==============  ==============
slow     295-380 ps  308.8-360.1 ps  309.8-361.9 ps
fast     150-215 ps  155.8-197.3 ps  163.6-202.1 ps
typical  205-280 ps  211.2-252.3 ps  217.7-259.2 ps
=======  ==========  ==============  ==============

The upper edge at the slow corner is the insertion cap of 380 ps. The fast
and typical windows are the slow one scaled by the ratio of mean insertions
(0.53 and 0.70 in run p18), widened by a few ps.

The core-side and L2-controller neighbors are balanced to 380 ps at the slow
corner. The port budgets count from this block's mean clock arrival, so a
tree much shorter than 380 ps would make the outputs change early at the
neighbors and shift the input budgets by the difference. We therefore hold
the tree to the window and also time every port path against a virtual
clock of the neighbors. It has the period, waveform and uncertainty of
``clk``, and every port delay keeps its value but counts from this clock.
Its source latency is 380 ps at the slow corner. At the fast corner it is
380 ps times the ratio of this block's mean insertion at the fast corner to
that at the slow corner, as the insertion reports give them, because both
trees are built from the kit's clock buffers and wires. For run r3 that is
380 x 184.8 / 339.6 = 206.8 ps. The check covers both modes at both corners,
and a negative slack fails it.

The window's lower edge is set by output hold at the fast corner. An output
flop launches at its own clock arrival and the neighbor captures at its
latency, so the outputs lose hold as this tree gets shorter than the
neighbors'. At the fast corner that loss is the corner ratio times the gap at
the slow corner, about 0.53 ps for each ps. In run p18 the tree's slow mean
is 336.3 ps and the worst output hold against the neighbors is 13.2 ps at
the fast corner (the ``cfg`` outputs), so the whole tree could come about
25 ps earlier. A lower edge of 295 ps at the slow corner, 14 ps under the
earliest sink of p18, keeps about half of that in hand. A short tree
costs input setup in the same way, because inputs launch at the neighbors'
latency and are captured at this block's own arrival.

The tree's latency moves with the placement (slow means from 317 to 357 ps
over the runs so far), so the layout does not leave the port paths to it.
Once the tree stands, the layout's constraints hold every input's setup to
the neighbors' virtual clock at 380 ps, and every output's hold to the gap
between the neighbors' capture and this tree's mean at the fast corner,
which is the fast mean times 380 ps over the slow mean, less the fast mean
(about 28 ps). Timing repair then works to the tighter budgets. One set of
constraints serves both corners in the flow, so the slow corner's larger
gap is left to the port check, where its delays, about twice the fast
corner's, cover it. Without the input rule, run p13 missed by 7.4 ps against
the neighbors on ``train_valid[1]``, a path through logic that sign-off's
mean-based budget passed with room, and without the output rule run p22
missed by 3.0 ps on the ``cfg`` outputs. The tree also gets a clock input
buffer sized for its latency, as described below. In run r3 the slow mean
is 339.6 ps, and the worst output hold against the neighbors is 22.0 ps at
the fast corner (the ``cfg`` outputs).

The tree is built as follows. Each register file gets a clock buffer of its
own beside its clock pins before the tree is built, so that the tree reaches
it as one more branch of the register tree and balances it with the flops
around it. Each clock gate is sized to the registers behind it (ICGx1 up to
8, ICGx2 up to 16, ICGx3 up to 32, ICGx4 up to 64, ICGx5 above), and the
tree builder balances the gated branches against the free ones with a skew
limit of 40 ps of its own. Clock wires are estimated on M5. After the tree
the constraints are read again, so that the port budgets count from the
tree's mean arrival, and setup and hold are repaired with the tree in place.
Hold repair runs at the fast corner with a 10 ps margin and may use the HB
delay cells.

The builder holds its own skew to about 44 ps, which routing took to 61 ps
at the slow corner (run p11). A tighter limit (25 or 32 ps) made it build a
deeper tree whose latency ran over the 380 ps cap (371 to 414 ps before
routing). So the tree is evened out once it stands, with the builder's own
repair judged by skew alone, which brought the flops to 53 ps after routing
(run p12). The register files' clock pins still arrived about 25 ps before
the flops' mean, so each register file's clock buffer then gets one more
buffer (BUFx2) ahead of it.

Last, a clock input buffer is put at the clock pin, ahead of the root, and
sized from BUFx2 to BUFx16f so that the latest sink at the slow corner comes
nearest 352 ps on estimated wires (run r1 had 348 ps estimated and 360.1 ps
routed). It takes over the wire from the pin to the root, so the pin itself
has only the buffer's input as its load, which a Liberty view describes
exactly. It adds at least 6 ps (BUFx16f). Moving the tree's own root to the
pin instead left that wire to the root's output, with a 132 ps slew at the
second level, and cost 10.9 ps of setup (run p20).

Hold repair works on estimated wires, after the tree and again at global
route, and on the input ports it bought up to three times the delay that the
routed wires need at the fast corner. On a training input of run p12 it put
142 ps where 49 ps were wanted, which cost 330 ps of that input's setup at
the slow corner and 31 ps of setup against the neighbors. So right after
detailed routing, with extracted wires, each input port's chain of delay
cells is shortened, longest cell first, while fast-corner hold keeps 20 ps
(the 10 ps margin, and 10 ps for the joined wire that the estimate does not
see). Only chains whose setup slack at the slow corner is under 80 ps are
touched, and the changed nets are routed again.

Each training lane's clock gate clocks the 85 input registers of its lane,
spread along the west edge. Built as one gate, it got a subtree of two
inverter levels, which arrived 24 ps after the tree's mean at the fast
corner though balanced at the slow one. The input paths then needed hold
delay at the fast corner that cost them their setup at the slow corner (run
p8). So before the tree is built each lane gate is split into three gates
with the same inputs, one for each third of its registers by height, and
each gets a single level like the other gated branches.

The tree as built in run r3 is listed by ``make handoff``
(``l2pf_clock_tree.txt``). The clock pin sits at the middle of the south
edge, and the clock input buffer (BUFx12f) stands at the pin. One wire of
about 65 um takes the clock from it to the root buffer (BUFx8) near the
centre of the block. From the input buffer the tree has eight levels of
cells. The top four are the trunk (33 cells, mostly BUFx8 to BUFx24). The
clock gates sit at levels 5 to 7, 361 of them, most at level 6, and the
flops hang at levels 6 to 8 behind them or behind leaf buffers. Each
register file is reached through its BUFx2 and its own BUFx4f. The tree
also holds 26 HB delay cells.

=====  =====  =====  ================================================
level  cells  sinks  cells
=====  =====  =====  ================================================
1      1      0      clock input buffer BUFx12f, at the pin
2      1      0      root buffer BUFx8
3      4      0      BUFx6f to BUFx24
4      27     0      BUFx2 to BUFx24, mostly BUFx16f and BUFx24
5      268    0      90 clock gates (ICGx2 to ICGx5), leaf buffers
6      770    5,158  265 clock gates, mostly ICGx2, and leaf buffers
7      530    7,726  6 clock gates and leaf buffers
8      11     111    leaf buffers
=====  =====  =====  ================================================

The 1,612 cells of the tree include 361 clock gates and the 76 buffers in
front of the register files. Run p18's tree had 1,302 cells in seven levels
with the same gates: the tree builder's structure moves with the placement
too. The clock network takes 5.9 mW on the sustained training workload
at the typical corner, about a tenth of the block's power (sign-off's power
check, run r3; an estimate, because the register files count at the
specification's power).

Scan
----

Scan replaces every flop with a scan flop after the floorplan and stitches
16 chains by location after the first global placement. The flops are cut
into 16 vertical strips of equal count (807 or 808 flops), and each chain
runs north through its strip's west half and back south through its east
half, so that both ends lie near the south edge. No chain ends on a flop
that takes its data straight from an input port. ``scan_en`` reaches the
flops through a buffer tree. The layout's constraints leave ``scan_en``
free, so the flow sees the shift paths and repairs their hold too, while
sign-off holds it in each mode. The ASAP7 scan flop has only an inverted
output, so a chain of odd length gives its pattern back inverted, and the
shift check allows for it.

Shift runs at 100 MHz (the mode ``shift``, a 10 ns period). Its paths are
short, from one flop's output to the next one's scan input, so shift
meets setup by 6.6 ns at the slow corner, and its hold slack equals the
functional mode's (run r3). Each scan input and output has a BUFx2 of its
own at its pin, like every other port. ``make handoff`` writes the chains as the
routed netlist has them (``l2pf_scan.txt``): for each chain its ends, its
length, its flops in shift order and the value that each flop holds
against the bit shifted in. Chains 0 to 6 have 808 flops and chains 7 to
15 have 807, within the specification's 10 %.

Power
-----

Cell rails run on M1 and M2, the mesh on M8 and M9, and straps on M5 to M7
between them. Signals stay on M1 to M7.

=====  =====================================  ====================
layer  use                                    width, pitch (um)
=====  =====================================  ====================
M1,M2  cell rails, joined by a via row        0.018, one row
M5     vertical straps, also over the macros  0.12, 5.4
M6     horizontal straps                      0.288, 5.4
M7     vertical straps                        0.544, 10.8
M8     horizontal mesh                        1.6, 21.6
M9     vertical mesh, the block's pins        1.6, 21.6
=====  =====================================  ====================

The register files' supply pins run east to west on M4 across each macro,
so the M5 straps cross them and reach them with two-cut vias. A rail reaches
M5 through a via stack of three, three and two cuts (V2, V3, V4). Between
straps the arrays are 2 cuts (V5), 28 cuts (V6), 147 cuts (V7) and 196 cuts
(V8).

The block's 2 % static drop budget (14 mV at 0.7 V) is its own share and is
analysed with the block's M9 straps as the feed. The register files count
at the specification's power, 1.1 mW for each table macro, 0.5 mW for each
log and 0.7 mW for each queue and filter macro, 29.8 mW in all. The kit's
register-file views also carry a placeholder clock energy of 1.345 pJ on
each edge of both clocks, the same for all three sizes, which at 1.05 GHz
is 5.8 mW a macro. Sign-off adds the specification's figure to the view's
own, so the views that it reads have their power groups taken out
(``scripts/macro_lib.py``) and each macro counts once. Run p8 counted both,
279.5 mW with 250.1 mW of it in the macros.

The power is sign-off's, from the sustained training workload of the
testbench (four records a cycle at the signed-off period) on the routed
netlist with extracted wires, at the typical corner. Run p8 counted the
register files twice; runs p18, r3 and e7 count them at the specification's
figure.

=================  ==========  ==========  ==========  ==========  ========================================
part               run p8      run p18     run r3      run e7      note
=================  ==========  ==========  ==========  ==========  ========================================
clock network      5.9 mW      5.7 mW      5.9 mW      5.9 mW      tree, gates and register clock pins
sequential         8.6 mW      8.7 mW      8.6 mW      8.9 mW
combinational      14.9 mW     14.0 mW     14.1 mW     14.8 mW
register files     250.1 mW    30.0 mW     30.0 mW     30.0 mW     the specification's 29.8 mW, and their pins
total              279.5 mW    58.4 mW     58.6 mW     59.6 mW
=================  ==========  ==========  ==========  ==========  ========================================

We split the 14 mV between the parts of the path from the M9 straps to a
cell as below. The measured share of each part is how much the worst drop
falls when that part's layers get a resistance of 1e-6 ohm (the analysis
refuses zero), with the register files at the specification's power. Runs
p8, r3 and e7 measured it in sign-off's own drop script. On run p8
(59.2 mW in all) the worst point was a clock buffer at the queue's east
register file, 7.56 mV (1.08 %) on VDD, and 7.18 mV (1.03 %) on VSS.

=================================  ========  ==========  ==========  ==========
part                               budget    run p8      run r3      run e7
=================================  ========  ==========  ==========  ==========
M8 mesh and the V8 arrays          2 mV      0.84 mV     1.68 mV     1.68 mV
M7 straps and V7                   2 mV      0.55 mV     0.60 mV     0.60 mV
M6 straps and V6                   2 mV      0.50 mV     1.23 mV     1.20 mV
M5 straps and V5                   2 mV      0.62 mV     0.69 mV     0.69 mV
register-file hookup (M4, V4)      1 mV      0.24 mV     0.43 mV     0.42 mV
rails and their stack (M1 to V3)   5 mV      3.63 mV     6.53 mV     6.51 mV
worst VDD drop                     14 mV     7.56 mV     10.02 mV    10.02 mV
=================================  ========  ==========  ==========  ==========

``make drop-parts`` measures the table for the level that make runs for,
on both nets: it reads the power of sign-off's run of that level
(``build/signoff/<name>/power/instances.tsv``) with the register files at
the limits file's ``[power.macro_mw]`` on top, feeds each net at its own M9
straps, and solves once as is and once per part (``flow/drop_parts.tcl``,
one session a net). ``scripts/check_drop.py`` judges each part
against its share and the whole drop against 14 mV, and a miss fails
unless ``signoff/pending`` lists its key, ``drop_<part>_<net>_<level>``.
Sign-off therefore runs before the drop parts. On the layouts of build r8
this reads higher than sign-off's whole drop: 11.1 against 10.0 mV on VDD
and 10.2 against 8.0 mV on VSS for release 1.0, 8.3 against 6.6 mV and 7.3
against 7.0 mV for the 1.2 GHz grade. Almost all of the difference lies in
the rails, and the worst points are sign-off's or their neighbours. The
total power is sign-off's to the microwatt, and a denser feed or another
source model moved nothing, so the cause is not known. It is a weakness of
the measurement, and the rows of ``signoff/pending`` for releases 1.0 and
1.1 give its figures.

The whole sign-off run on p18 reads 1.17 % (8.2 mV) on VDD and 1.15 % on
VSS. On r3 (release 1.0) and e7 (release 1.1) it reads 1.43 % (10.0 mV) on
VDD and 1.15 % (8.0 mV) on VSS. We measured the parts again on both, in
the same way, with the drop script of each sign-off run rerun by hand and
one part at a time set to 1e-6 ohm (the analysis refuses zero). The worst
VDD point of both lies at the east edge (x = 235 um, y = 90 um), beside the
queue's register files, where the output port cells now stand. There the
rails take 6.5 mV, more than the 5 mV share that we gave them, while the
whole drop stays 4 mV under the limit and the straps use less than their
shares. Most of that drop lies in the rails between two M5 straps, which a
wider rail can't help because the rails are the cells' own. Closer M5
straps would take signal tracks from M5, which carries the macro channels'
wiring, so the grid stays as it is and the rails' share is left over
budget. On VSS the worst point is a clock buffer at the same edge (8.0 mV
on both runs), where the rails take 4.7 mV. Making M6 ideal there raises
the worst VSS figure by 0.2 mV, which is about the resolution of this way
of splitting the drop.

Timing budgets
--------------

============================================  =======================================  ===========
path                                          budget at the slow corner                slack, r3
============================================  =======================================  ===========
training inputs to T0                         952 - 520 - 30 = 402 ps                  57.4 ps
``squash_*``, ``retire_*``, ``rst_n`` inputs  952 - 480 - 30 = 442 ps                  72.4 ps
``l2req_ready`` to L and the pick enable      952 - 380 - 30 = 542 ps                  56.9 ps
L flops to ``l2req_*``                        542 ps                                   199.7 ps
``cfg_*`` inputs, ``cfg_out_ready``           952 - 420 - 30 = 502 ps                  103.0 ps
``cfg_*`` outputs                             502 ps                                   218.9 ps
table read to B3 register (B2)                952 - 30 - 240 read - 25 setup = 657 ps  40.7 ps
squash copy to queue valid bits               one cycle, after two register stages
whole block, any path                         952 - 30 = 922 ps                        40.7 ps
============================================  =======================================  ===========

The table read is the macro's 218 ps with the 10 % derate that its
typical-only view carries. Port budgets count from the mean clock arrival.
The port slacks are the worst of each interface in the functional mode
(``make port-mean``), and the last row is sign-off's worst setup slack. In
run r3 that worst path is a B2 path, from a stride table's read data in
bank 9 to the bank's B3 register, so it rests on the typical-only view and
is an estimate, as is every slack on a register file's path. In run p18
the worst path (42.3 ps) ran between flops.
Cells and nets carry 5 % OCV, uncertainty is 30 ps for setup and 8 ps for
hold, and every port is driven by a BUFx4 and loaded with 5 fF. Vt use is LVT
and RVT, with SLVT on at most 35 % of cells.

Decisions the plan left open
----------------------------

* Access types: loads, floating-point loads and software prefetches train.
  Atomic, uncacheable and page-walk loads are ignored, because their
  addresses do not predict later demand.
* A stride that does not fit in 13 signed bits is taken as 0, which never
  proposes.
* Counters lag their events by two cycles, so the increments of all banks can
  be registered before they are added.
* A control write reads back from the cycle its reply appears, and the
  datapath uses it one cycle later, because each bank and the stream tracker
  keep a registered copy of their settings next to the logic that uses them.
  The stride registers are read in B2 and B3 and the stream registers in S.
* A distance of 0 turns that source's proposals off.
* The filter replaces in FIFO order within a set: the new tag goes into way 0
  and way 0 moves to way 1.
* Cancelled queue slots stay occupied until the head passes them, and the
  head jumps to the tail when nothing valid remains.
* The retire scan reads the head every other cycle. That is twice the
  fastest rate at which a bank can fill its log, so a regular retire keeps
  the log short.

Verification
------------

The reference model in ``model/`` was written from the interface document
before the RTL and steps once a cycle from the port inputs. The top-level
testbench checks every ``l2req`` transfer and every control reply against it,
and checks the handshakes itself. Its twelve runs take about 2.5 s of
simulation together.

===============  ================================================================
run              what it covers
===============  ================================================================
workload         four records a cycle with uniform PC hashes, retire 128 cycles
                 behind, counters snapshot after the sweep (``train_pct``, R1, R12)
squash           squashes with candidates in every stage, ready high and low, a
                 full log, the double squash (R6, R9, ``squash_cycles``,
                 ``restore_cycles``), and the walk status
reset            reset in mid-traffic with a command and a request in the cycle
                 ``rst_n`` falls, and an access in the first cycle after (R7)
backpressure     ``l2req_ready`` and ``cfg_out_ready`` random and held low, and
                 one transfer a cycle with ready high (R3), two seeds
control          every register, error replies, settings written mid-traffic on
                 the exact B2, B3 and S cycles of a record
resync           the restored entry reloads its address and resumes (R2)
filter           two 256-byte strides in one cycle (R4), a line dropped by a full
                 queue sent later (R5)
stream           sequential lanes on one page (S3), several missing pages
epochs           the window at 511 (S1) and the two sequences from the protocol
                 models at the edge of the core's rules
retire           retire far behind, log overwrites, a retire held during a walk
===============  ================================================================

The bench also refuses a stimulus that breaks one of the core's rules, so a
test cannot pass on inputs that the core would never send. The sign-off
command adds coverage and mutants on these runs.

Release 1.1's reference model and bench are patches (``eco/model.patch``,
``eco/tb.patch``) that ``make eco-sources`` applies to a copy beside the
patched RTL. The patched bench keeps every run and case of release 1.0 and
refuses only stimuli that break the first three core rules. Its new cases
run inside the same twelve runs:

=====  ========  ============================================================
case   run       what it covers
=====  ========  ============================================================
E1     squash    a new-path retire 10 cycles after the squash, during a walk,
                 in one bank and in all 16, and one past every logged record
E2     squash    a second squash (E+514) joining such a walk: the walk keeps E
E10    squash    a joining squash with a retire at its own epoch in the cycle
E11    squash    a walk made behind that way stops just before a retire 511
                 past its epoch, then a squash there: the log must be empty
P3     epochs    a squash 512 or more after a record of the last 256 cycles
P4     epochs    a retire younger than the squash 40 cycles after it
E3     epochs    the retire epoch advancing four a cycle for 300 cycles with
                 records in every log, then a squash
E4     epochs    retire at 2, squash at 513, a retired record at 0 in every log
                 and in B3, the retire one cycle before and with the squash
E5     epochs    squash at 0, retire at 3, squash at 514 during the walk
E6     retire    the newest record retires and the log empties (no overwrite)
E7     retire    records written after they have retired
E8     retire    a squash in the cycle the newest check empties the log
E9     retire    the walk stops at a retired record that reads younger
E12    retire    the newest check in an idle bank, then a retire 511 later in
                 the next cycle and a squash there
=====  ========  ============================================================

On the copy the bench passes all twelve runs (15 of 15 items). Two
mutants of the control logic first survived there. One held the log
pointers' clock gate open, and looking for a case that tells it apart found
a fault of the patched RTL: the newest check could ask to empty the log in
a cycle when nothing else opened that gate, and the emptying was lost
(design review, M3). The check now opens the gate too, and case E12 fails
without that. With it, every pointer register holds its value in a cycle
when the gate is closed (no B3 record, no walk, no scan and no newest
check), so holding the gate open changes nothing.

The other never set the behind flag at a walk's start or join. Case E11
caught it on the RTL before the gate fix, where the log left by such a walk
stayed until a retire 511 later made it read younger. With the fix it
survives again. Such a flag needs a retire at the squash epoch in the
squash's cycle (the core's rules put no retire past it), so the held retire
is at or past every record that the walk leaves, and the newest check
empties the log one cycle after the walk stops. A record written in that
cycle is kept either way, and no port shows the cycle between. We take the
gate mutant as equivalent by this reasoning. The behind-flag mutant is
proved equivalent by ``make formal-survivor``: sby compares one bank with
its mutated copy from reset by k-induction, under the core's rules on
squash and retire epochs, with ``scan_en`` at 0 and the register files
left free, and two bounded runs reach the states where the copies differ
(run record: Proof of release 1.1's surviving control mutant). The proof
covers the RTL, not a netlist.
Coverage and the mutant figures of the release are in the README.

Project checks that the sign-off command does not make, each shown to fail
once on a bad input by its own self-test target:

=======================  =============================================================
check                    what it holds
=======================  =============================================================
``xcheck``               four-state reset simulation: no control output unknown after
                         reset, gated registers read back their reset values (R8)
``check-floorplan``      placed DEF: utilization, keep-outs, pin sides, macro rows and
                         orientation, routing layers in the settings, 16 chains traced
                         and balanced within 10 % (R10)
``check-wiring``         routed DEF: no signal wire above M7, none on M1 beyond pins
``check-flow-selftest``  the flow's own stops on constraints, macros and supplies
``check-route``          router DRC count and the flow's last slack against
                         ``signoff/pending``
``equiv``                the flow's last netlist equal to the RTL, ``scan_en`` at 0
``scan-check``           every chain traced, then a pattern shifted through all 16 in
                         a four-state gate-level simulation, inverted where a chain's
                         length is odd
``layout-figures``       utilization, SLVT share of cells, hold-buffer share of cell
                         area, chain lengths and balance
``insertion``            clock arrival at every flop and register-file clock pin at
                         the slow, fast and typical corners, one session a corner,
                         against the corner's window and the skew limit (R11, and a
                         hand-off view)
``port-check``           every port path of both modes at the slow and fast corners
                         against the neighbors' clock, worst setup and hold by port
                         group, against ``signoff/pending`` (S2)
``formal-survivor``      release 1.1's surviving behind-flag mutant equal to the
                         patched bank by k-induction, both states where the copies
                         differ reached
``grade-rtl-equiv``      the grade's RTL equal to release 1.1's at every register,
                         port and macro pin
``make model``           the protocol models, outside CI
=======================  =============================================================

Hold buffers are the cells that hold repair names ``hold`` and a number.
The HB delay cells that port buffering and rebuffering also use are not
counted as hold buffers. The insertion report measures arrival at the
register files' clock pins. Their Liberty views give no clock delay inside
the macro, so none is added.

Flat timing across a hierarchy does not apply, because the block is one
level.

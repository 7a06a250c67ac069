Puelo-L2PF port and register interface
========================================

This is what the L2 prefetcher shows at its ports and registers, cycle by
cycle, so that a testbench or a reference model can be written from it
alone. The design itself is described in the Puelo-L2PF specification.

Conventions
-----------

All ports are synchronous to the rising edge of ``clk``. Cycle ``n`` is the
clock period in which a port value is presented; it is sampled at the edge
that ends cycle ``n``. "At the end of cycle ``n``" means at that edge, and a
register written there shows its new value from cycle ``n + 1``.

A record, squash or retire presented in cycle ``t`` is said to arrive in
cycle ``t``. Lane ``i`` of a training field occupies bits ``[W*i +: W]``.

An epoch is 10 bits. Epoch ``a`` is *younger* than ``b`` when
``(a - b) mod 1024`` lies in 1 to 511. *Not younger* is the negation, and
the *older* of two epochs ``a`` and ``b`` is ``b`` when ``a`` is younger than
``b``, else ``a``.

Ports
-----

======================  ===  =====  =====  ==============================================
port                    dir  bits   edge   function
======================  ===  =====  =====  ==============================================
``clk``                 in   1      south  clock, 952 ps in normal operation
``rst_n``               in   1      south  synchronous reset, active low
``train_valid``         in   4      west   one record per lane
``train_paddr``         in   184    west   46-bit physical address per lane
``train_pc_hash``       in   96     west   24-bit PC hash per lane
``train_epoch``         in   40     west   10-bit youngest ROB epoch per lane
``train_type``          in   20     west   5-bit access type per lane
``squash_valid``        in   1      west   squash everything younger than ``squash_epoch``
``squash_epoch``        in   10     west
``retire_valid``        in   1      west   everything up to ``retire_epoch`` has retired
``retire_epoch``        in   10     west
``l2req_valid``         out  1      east   a line request is offered
``l2req_ready``         in   1      east   the L2 controller takes it
``l2req_line``          out  40     east   line address (``paddr[45:6]``)
``l2req_epoch``         out  10     east   epoch of the record that caused the request
``cfg_in_valid``        in   1      east   command beat offered
``cfg_in_ready``        out  1      east   command beat taken
``cfg_in_data``         in   64     east   command packet
``cfg_out_valid``       out  1      east   reply beat offered
``cfg_out_ready``       in   1      east   reply beat taken
``cfg_out_data``        out  64     east   reply packet
``scan_en``             in   1      south  scan shift enable, 0 in normal operation
``scan_in``             in   16     south  scan chain inputs
``scan_out``            out  16     south  scan chain outputs
======================  ===  =====  =====  ==============================================

Every output comes from a flop. ``l2req_ready`` and ``cfg_out_ready`` are
the only inputs that act in the cycle they are presented (they load the
output flops).

Access types
------------

Only loads that the core executes on the ordinary cacheable path train.
Records of any other type are ignored by the whole block and are not
counted.

=====  ================  ======  ==========================================
code   name              trains  meaning
=====  ================  ======  ==========================================
0x00   ``LOAD``          yes     integer load
0x01   ``LOAD_FP``       yes     floating-point or vector load
0x02   ``PREFETCH_SW``   yes     software prefetch instruction
0x03   ``LOAD_LOCKED``   no      load-reserved or atomic load
0x04   ``LOAD_IO``       no      uncacheable or device load
0x05   ``PAGE_WALK``     no      page-table walker load
0x06+  reserved          no
=====  ================  ======  ==========================================

What the core guarantees
------------------------

* Records arrive in program order of their epochs between squashes: the
  epochs of successive records never decrease (in the modular sense above),
  and within a cycle, lane 0 comes first.
* Let ``R`` be the most recent retire epoch. Every epoch carried by a record
  in flight, and every squash and retire epoch, is ``R`` or lies within 511
  after ``R`` (``(x - R) mod 1024 <= 511``). For a retire, ``R`` is the
  retire before it, so a retire epoch moves at most 511 at a time. Before the
  first retire after a reset, all epochs presented, the first retire epoch
  included, lie within such a window.
* After a squash at ``E`` presented in cycle ``s``, every record presented in
  cycle ``s`` or later belongs to the correct path and carries ``E`` or a
  younger epoch. A record presented before cycle ``s`` with an epoch younger
  than ``E`` is on the wrong path.

Release 1.0 also needs these two rules:

* The block holds a record for up to 256 cycles after it is presented
  (in its log, until a retire frees it). No squash or retire epoch lies 512
  or more after the epoch of a record presented in the previous 256 cycles.
* For 40 cycles after a squash at ``E`` is presented, every retire epoch is
  ``E`` or older than ``E``.

Release 1.1 needs only the first three. A server core breaks the last two in
normal running: it retires new-path epochs within 40 cycles of a mispredict,
and at four instructions a cycle its retire epoch moves about 1,024 in 256
cycles. Release 1.1 instead tracks retirement in each bank (Retire tracking
in release 1.1, below).

The second rule is stricter than "all epochs in flight lie within 512 of
each other". It keeps a squash at ``R`` able to cancel an epoch 511 after
``R``, which the looser rule would miss at a distance of 512. The last two
rules keep retired records that the block still holds, and the walk of a
squash, out of reach of a later epoch that wraps round to them.

Training
--------

A record presented in cycle ``t`` with ``train_valid`` high and a training
type moves through these stages. All per-record decisions are made exactly
in the cycle given here.

=====  =========  =====================================================
cycle  stage      what happens
=====  =========  =====================================================
t      port
t+1    T0         input flops; counted as offered; bank conflict
t+2    T1, S      bank input; busy test; table read; stream tracker
t+3    B2         stride-table read-modify-write decision
t+4    B3         table write and log write; stride candidate formed
t+5    M          merge (earliest for a stride candidate)
t+6    F1         filter read
t+7    F2         filter compare, filter write, enqueue
t+8    Q          earliest issue pick
t+9    R          queue read
t+10   L          earliest cycle with ``l2req_valid`` high
=====  =========  =====================================================

A stream candidate is formed in cycle ``t+2`` and reaches the merge in cycle
``t+3``.

Bank selection
~~~~~~~~~~~~~~

With ``BANKS = 16`` the bank is ``pc_hash[3:0]``. With ``BANKS = 8`` the
bank is ``pc_hash[2:0]``, and ``pc_hash[3]`` selects one of the bank's two
table and log pairs, which behave as two independent banks that share one
input. In every case the table index is ``pc_hash[10:4]`` and the tag is
``pc_hash[23:11]``.

Of the records in T0 that select the same bank, the lowest lane wins and the
others are dropped and counted as conflicts. Records of every lane are
offered to the stream tracker, conflicts or not.

Busy banks
~~~~~~~~~~

A bank (or table and log pair) is *busy* in a cycle when the post-reset
sweep is running, when it is walking its log after a squash, or when a
squash is being compared in that cycle (see below). A record that reaches T1
of a busy bank is dropped and counted as busy.

Stride table update
~~~~~~~~~~~~~~~~~~~

Each table entry holds a valid bit, a resync bit, a 13-bit tag, the last
address ``paddr[22:0]``, a 13-bit signed stride in bytes, a 3-bit confidence
and the epoch of the record that last wrote it. Each record's B2 stage sees
the entry as every older record left it. With the entry ``E`` and the
record's address ``A``:

* Miss (``E`` invalid or its tag differs): the entry becomes the record's tag
  and ``A[22:0]``, stride 0, confidence 0, resync 0.
* Hit with resync set: only the last address is reloaded and resync is
  cleared. Stride and confidence stay.
* Hit: the new stride is ``A[22:0] - E.last`` taken modulo ``2^23``; if it
  does not fit in 13 signed bits (-4096 to 4095) it is taken as 0. If it
  equals the stored stride, the confidence rises by one, saturating at 7.
  Otherwise the stride is replaced and the confidence cleared. The last
  address becomes ``A[22:0]``.

Every record that is written also writes the entry's epoch field with its own
epoch, and sets valid.

A hit whose new stride equals the stored one *proposes* when all of these
hold in its B2 cycle: the stride is not 0, the new confidence is at least the
stride threshold, the stride enable is set, and the stride distance (read in
its B3 cycle) is not 0. The candidate address is ``A + distance * stride``
(46-bit arithmetic, stride sign-extended). It is dropped unless it lies in
the same 4 KB page as ``A`` (bits 45 to 12 equal). The candidate carries
line ``(A + distance * stride)[45:6]`` and the record's epoch.

Undo log
~~~~~~~~

Every record written in B3 also appends one record to its bank's log: the
table index, the record's epoch, and the entry's old tag, stride and
confidence. The log holds 32 records. When it is full, the new record
overwrites the oldest, which is counted as an overwrite.

Stream tracker
~~~~~~~~~~~~~~

The tracker holds 32 entries, each with a valid bit, a page
(``paddr[45:12]``), a last line (``paddr[11:6]``), a direction (up or down)
and a 2-bit confidence. In cycle ``t+2`` it takes all four lanes of T0 that
carry a training type, in one step:

* For each valid entry, the *matching lanes* are those whose page equals the
  entry's page, and the *adjacent lanes* are the matching lanes whose line is
  one above or one below the entry's last line (no wrap at 0 or 63).
* If some lane is adjacent, let ``h`` be the highest adjacent lane and
  ``d`` the direction from the old last line to lane ``h``'s line. If ``d``
  equals the stored direction the confidence rises by one, saturating at 3.
  Otherwise the direction becomes ``d`` and the confidence becomes 1. The
  confidence rises at most once per cycle.
* If some lane matches, the last line becomes the line of the highest
  matching lane.
* An entry with an adjacent lane proposes when its new confidence is at least
  the stream threshold, the stream enable is set and the stream distance is
  not 0. The proposed line is the new last line plus (up) or minus (down)
  the stream distance, if that lies in 0 to 63. The candidate carries the
  entry's page and that line, the epoch of the highest matching lane, and
  goes to the merge as stream source ``m``, where ``m`` is that lane.
* Lanes whose page matches no entry are *missing*. If any lane is missing,
  the lowest missing lane allocates the entry at the round-robin pointer
  (which then advances by one, modulo 32): valid, its page, the line of the
  highest lane on the same page, direction up, confidence 0. Other missing
  pages in that cycle are not tracked. An allocation overwrites the entry
  even if another lane matched it in the same cycle; a proposal that the old
  entry made in that cycle still goes out.

The tracker ignores records during the post-reset sweep and records that a
squash compare cancels. Its entries are not restored by a squash.

Merge
~~~~~

The merge sees, in each cycle, the candidates formed in the previous cycle:
one per bank (sources 0 to ``BANKS - 1``) and one per stream lane (sources
``BANKS`` to ``BANKS + 3``). A round-robin pointer, 0 after reset, names the
first source to look at. The first pick is the first candidate at or after
the pointer in circular order. The second pick is the next candidate after
the first, in the same circular order, whose ``line[1:0]`` differs from the
first pick's. The pointer then moves to the source after the first pick. If
there is no candidate, the pointer stays. Candidates that the squash compare
cancels take no part in the picks and do not move the pointer. Every other
candidate is dropped and counted as a merge drop. The two picks never carry the same line.

Filter
~~~~~~

The filter has 4 banks of 64 sets with two ways, chosen by ``line[1:0]``
(bank) and ``line[7:2]`` (set). Each way holds a valid bit and the partial
tag ``line[38:8]``. The picks of cycle ``f`` are looked up in cycle ``f+2``
(F2), and each sees the filter as every earlier pick left it. A pick that
matches a valid way is dropped and counted as a filter hit. Any other pick
goes to the queue, and only if the queue takes it is its tag written: the
new tag goes into way 0 and the old way 0 moves to way 1.

Queue and issue
~~~~~~~~~~~~~~~

The queue has 128 slots in a circular order, with a head and a tail. Its
*occupancy* is the number of slots from head to tail, valid or cancelled.

* In F2, the first pick that misses the filter is enqueued if the occupancy
  at the start of the cycle is below 128, and the second if the occupancy
  plus the first's enqueue is below 128. Otherwise the pick is dropped and
  counted as a full drop. An enqueued pick fills the slot at the tail, which
  advances, and is valid from the next cycle.
* The *read stage* R and the *output stage* L (``l2req_*``) each hold at most
  one request. L loads when it holds nothing at the start of the cycle or
  ``l2req_ready`` is high in that cycle; it then takes R's request (if R holds one that is not cancelled in
  this cycle) or becomes empty. A request is transferred in every cycle in
  which ``l2req_valid`` and ``l2req_ready`` are both high.
* R loads when it is empty or L loads. If it loads, the oldest valid slot
  (the first valid slot at or after the head, in circular order) that is not
  cancelled in this cycle is *picked*: it becomes invalid, the head moves to
  the slot after it, and R holds that request from the next cycle. If no
  slot is picked, R becomes empty. A request in R that the compare cancels
  while L does not load leaves R empty, and no slot is picked in that cycle.
* When no slot is picked and no slot remains valid after the cycle's
  cancellations, the head moves to the tail as it was at the start of the
  cycle. Cancelled slots otherwise stay occupied until the head passes them.

A request therefore reaches ``l2req`` two cycles after it is picked, and with
``l2req_ready`` held high the port carries one request in every cycle in
which the queue has one. While ``l2req_valid`` is high and ``l2req_ready``
low, the request holds steady, except that a squash may withdraw it.

Squash
------

A squash at ``E`` arriving in cycle ``s`` is *compared* in cycle ``s+2``. In
that cycle, everything whose epoch is younger than ``E`` is cancelled: stream
tracker lanes in S, bank records in B3, candidates in the merge, picks in F1
and F2, valid queue slots, the request in R, and the request in L, unless it
is transferred in that cycle, when it counts as issued. A
cancelled request in L that is not transferred in that cycle is withdrawn:
``l2req_valid`` is low in cycle ``s+3``, and L loads again from cycle
``s+3`` on (it counts as full in ``s+2``, so R holds its request). The
issue pick of cycle ``s+2`` is taken only among slots that are not
cancelled. Cancelled candidates and requests are counted as cancelled.
Records in T0 are not compared.

Therefore no request younger than a squash is presented on ``l2req`` after
cycle ``s+2``, so the number of cycles from a squash at the port to the last
cycle in which ``l2req_valid`` can present a younger request is at most 2.

In the compare cycle, every bank is busy: its T1 and B2 records are dropped
(counted as busy) whatever their epoch, and a younger B3 record is cancelled
(counted as busy). A B3 record that is not younger is written and logged
normally.

Restore walk
~~~~~~~~~~~~

If the B3 record was written in the compare cycle, the bank has nothing to
undo and takes training again from cycle ``s+3``. Otherwise the bank walks
its log from the newest record, one record per cycle: the record in position
``k`` (``k = 0`` is the newest) is *examined* in cycle ``s+3+k``.

* If the examined record is younger than the walk's epoch, its entry is
  restored at the end of that cycle: tag, stride and confidence from the log,
  valid and resync set, last address and epoch field left as they were. The
  record leaves the log.
* If it is not younger, the walk stops. The record stays in the log, and the
  bank takes training again from the next cycle.
* If the restored record was the oldest in the log, the walk also ends, and
  the bank takes training again from the next cycle.
* An empty log at the compare cycle ends the walk at once: the bank takes
  training again from cycle ``s+3``.

With ``n`` younger records the bank is therefore busy up to cycle ``s+3+n``
when a record stops the walk, or ``s+2+n`` when the log runs out. A full log
of 32 younger records ends its walk in cycle ``s+34``, and training resumes
in cycle ``s+35``.

A second squash compared while the bank walks does not restart the walk. Its
epoch joins the walk's epoch as the older of the two, and the record examined
in that same cycle is tested against that older epoch. A squash compared in
the first cycle after a walk ends starts a new walk.

Retire
------

A retire at ``R`` arriving in cycle ``r`` is taken by every bank at the end
of cycle ``r+2``, replacing the previous retire epoch. While the bank is not
busy and holds a retire epoch and its log is not empty, it scans the head of
its log at one record every two cycles: in cycle ``c`` it reads the oldest
record, and in cycle ``c+1`` it frees it if the record's epoch is not younger
than the retire epoch. The result is discarded (and the record kept) if the
bank is busy in cycle ``c+1``, if the oldest record changed at the end of
cycle ``c``, or if a log write in cycle ``c+1`` overwrites. The next read
can follow in cycle ``c+2``. A retire that arrives during a walk is therefore
held until the walk ends.

Retire tracking in release 1.1
------------------------------

Without the last two rules, a record that the block still holds can end up
512 or more behind the retire epoch, where its epoch reads as younger again,
and after a squash the core can retire correct-path epochs that the
wrong-path records still in a log also carry. Release 1.1 keeps the log free
of the first and the walk clear of the second. Everything in Restore walk and
Retire above holds, with these additions. Each table and log pair of a bank
follows them on its own.

In a bank, the *held* retire epoch ``H`` in cycle ``c`` is that of the latest
retire that arrived in cycle ``c-3`` or earlier, and a retire arriving in
cycle ``c-2`` is the *arriving* retire of cycle ``c``. A bank holds no retire
epoch until the first retire after reset, and then skips every test below
that reads ``H``.

* Newest check. In every cycle in which the bank is not walking and its log
  is not empty, the compare cycle ``s+2`` included, the epoch of the newest
  record is compared with ``H``. If it
  is not younger, every record in the log has retired, and the log is
  emptied at the end of the cycle. A record written by B3 in the same cycle
  is then the only record left.
* Write check. A B3 record that is written and not younger than ``H``
  updates its entry as usual, but the log is empty at the end of that cycle,
  its own undo record included. An overwrite is counted only when B3 writes
  to a full log that is not emptied in that cycle.
* Walk start. A compare starts a walk only if the log is not empty, B3 writes
  nothing and the newest check of that cycle does not empty the log.
* Behind. A retire epoch ``A`` is *at or past* the walk's epoch ``W`` when
  ``W`` is not younger than ``A``, so a retire at ``W`` itself counts. A walk
  is behind in every cycle after one of its cycles, from its start cycle
  ``s+2`` on, whose arriving retire is at or past ``W``. Every new walk
  starts with behind decided this way, whatever the walk before it left. A second squash
  compared during a walk joins the walk's epoch only if it is older than
  ``W`` and the walk is not behind, counting a retire at or past ``W`` that
  arrives in that cycle. A squash that joins decides behind afresh from its
  own epoch and that cycle's arriving retire.
* Undo test. The examined record is undone only if it is younger than the
  walk's epoch (after any join in that cycle) and, unless the walk is behind,
  it has not retired: it is younger than ``H``, and
  younger than the arriving retire when one arrives with ``W`` younger than
  it. A record that is younger than the walk's epoch but has retired stops
  the walk, and the log is emptied at the end of that cycle.
* Walk end. A walk that stops at a record empties the log if it is behind
  or that cycle's arriving retire is at or past ``W`` (after any join in that
  cycle). A walk that stops otherwise leaves that record as the newest.
* Retire scan. A scan result is discarded when the log was emptied in the
  cycle of the read or of the free.

``STATUS``, ``RESTORE_LAST`` and ``OVERWRITE`` keep their definitions and
follow these walks. A log that the newest check empties in the compare
cycle starts no walk, and a walk that stops at a retired record is busy up
to that cycle as if the record were not younger. So a squash whose logs all
empty that way gives a ``RESTORE_LAST`` of 3, and one that stops at a
retired newest record gives 4.

A retired record in B2 or B3, or a retired candidate further on, can read as
younger than a later squash whose epoch wraps round to it, and is then
cancelled. That loses a training record or a prefetch only. A log record
that a walk skips because it has retired was never on the wrong path.

Post-reset sweep
----------------

The sweep clears the stride tables and the filter. It runs in cycles 1 to
128 after a reset (cycle 0 is defined under Reset). Every bank is busy for
those cycles, so a record presented in cycle 127 or later is the first that
can train. The stream tracker also ignores records that reach S in cycle 128
or earlier.

Control channel
---------------

A command is a single 64-bit beat, accepted in a cycle in which
``cfg_in_valid`` and ``cfg_in_ready`` are both high. Every accepted command
gets exactly one reply, in order, offered on ``cfg_out`` and transferred in a
cycle in which ``cfg_out_valid`` and ``cfg_out_ready`` are both high.

========  ===========  =====================================================
bits      command      reply
========  ===========  =====================================================
[63:62]   opcode       status: 0 done, 1 error
[61:56]   ignored      0
[55:48]   tag          the command's tag
[47:44]   ignored      0
[43:32]   address      the command's address
[31:0]    write data   read data; 0 for a write or an error
========  ===========  =====================================================

Opcode 0 reads and 1 writes. Opcodes 2 and 3, an address that is not in the
register map, and a write to a read-only register give an error reply and
change nothing.

A command *takes effect* in the cycle before its reply first appears on
``cfg_out``. A read returns the register as it stands in that cycle. A
written register reads back its new value from the cycle in which the reply
appears, and the datapath uses the new value from the cycle after that. With
``cfg_out_ready`` held high, a command accepted in cycle ``c`` is replied to
in cycle ``c+2``, and one command is accepted in every cycle. From cycle 1
after reset, ``cfg_in_ready`` is high in exactly the cycles that begin with
fewer than two accepted commands whose reply has not yet appeared on
``cfg_out``, so at most two commands wait behind the reply on ``cfg_out``.

Where register values are used
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stride enable and stride threshold are read in a record's B2 cycle, the
stride distance in its B3 cycle, and the stream enable, threshold and
distance in its S cycle.

Register map
------------

Addresses are byte addresses of 32-bit registers. Bits not listed read as 0
and ignore writes.

=======  ================  ====  ==========  ==========================================================
address  name              type  reset       fields
=======  ================  ====  ==========  ==========================================================
0x000    ``ID``            RO    0x4C325046  block identifier
0x004    ``CONFIG``        RO    see fields  [7:0] ``BANKS``, [15:8] 32, [31:16] 1
0x010    ``CTRL``          RW    0x3         [0] stride enable, [1] stream enable
0x014    ``DISTANCE``      RW    0x204       [3:0] stride distance, [11:8] stream distance
0x018    ``THRESHOLD``     RW    0x202       [2:0] stride threshold, [9:8] stream threshold
0x020    ``STATUS``        RO    0x0         [0] sweep running, [1] a bank walked in the previous cycle
0x024    ``RESTORE_LAST``  RO    0x0         restore cycles of the latest squash
0x028    ``RESTORE_MAX``   RO    0x0         largest ``RESTORE_LAST`` since reset
0x100    counters          RO    0x0         see below
=======  ================  ====  ==========  ==========================================================

A bank *walks* from the compare cycle ``s+2`` up to the last cycle in which
its walk keeps it busy (the sweep is not a walk). ``RESTORE_LAST`` is the number of cycles from
the most recent squash at the port (cycle ``s``) to the first cycle ``a``,
from ``s+3`` on, in which no bank walks, counted as ``a - s``. A squash with
nothing to undo anywhere gives 3, and a log whose newest record is not
younger gives 4. The new value reads back from cycle ``a+2``, and
``RESTORE_MAX`` keeps the largest value since reset. A squash that arrives
at the port in cycle ``a`` or earlier restarts the measurement from its own
cycle, and the earlier one is not written.

Counters
~~~~~~~~

Each counter is 32 bits, wraps, and is cleared by reset. Each counts the
events of the cycle named, and a counter's value in cycle ``p`` includes
every event up to cycle ``p - 2``.

=======  =================  =================================================
address  counter            counts, per cycle
=======  =================  =================================================
0x100    ``OFFERED``        records of a training type in T0
0x104    ``TRAINED``        records written in B3
0x108    ``CONFLICT``       records dropped in T0 because a lower lane took the bank
0x10C    ``BUSY``           records dropped at a busy bank, and bank records
                            dropped or cancelled by a squash compare
0x110    ``CANDIDATES``     candidates formed (bank B3 and stream S)
0x114    ``MERGE_DROP``     candidates not picked by the merge and not cancelled
0x118    ``FILTER_HIT``     picks dropped in F2 by a filter hit
0x11C    ``ENQUEUED``       picks enqueued in F2
0x120    ``FULL_DROP``      picks dropped in F2 because the queue was full
0x124    ``ISSUED``         transfers on ``l2req``
0x128    ``CANCELLED``      candidates and requests cancelled by a squash
0x12C    ``OVERWRITE``      log records overwritten because a log was full
=======  =================  =================================================

For every record of a training type, ``OFFERED`` counts it once and exactly
one of ``TRAINED``, ``CONFLICT`` and ``BUSY`` counts it, once the pipeline
is empty. Every candidate is counted once by ``MERGE_DROP``, ``FILTER_HIT``,
``FULL_DROP``, ``CANCELLED`` or, once it has left the block, ``ISSUED``.
The training rate of a workload is the growth of ``TRAINED`` over the growth
of ``OFFERED``, measured between two reads.

Reset
-----

Reset takes effect at the first edge that samples ``rst_n`` low. From the
next cycle, ``l2req_valid``, ``cfg_out_valid`` and ``cfg_in_ready`` are low
for as long as ``rst_n`` is low and in cycle 0. Cycle 0 is the first cycle
in which ``rst_n`` is high again.

* A command accepted or a request transferred in the cycle whose edge first
  samples ``rst_n`` low is discarded without a reply. The L2 controller,
  which drives the reset, drops any reply it was waiting for.
* Training records, squashes and retires presented in a cycle with ``rst_n``
  low are ignored. Those presented in cycle 0 or later are taken.
* ``cfg_in_ready`` may rise from cycle 1, so the control channel works from
  the first cycle after reset ends. Register values return to their reset
  values, every counter is cleared, the queue, logs and stream tracker are
  emptied, and the sweep runs in cycles 1 to 128.

Cases where requests meet
-------------------------

==================================================  ============================================================
case                                                outcome
==================================================  ============================================================
several lanes select one bank in a cycle            lowest lane trains, the rest count as conflicts
several lanes on one stream page in a cycle         one confidence step at most, highest lane sets the line
lanes missing on several pages in a cycle           lowest missing lane allocates one entry, others ignored
back-to-back or one-apart records on one entry      each sees the entry as the earlier record left it
two candidates for one line in a cycle              the merge picks only one, the other is a merge drop
one line from two sources in nearby cycles          the later pick hits the filter, once the first is enqueued
squash, retire and training in one cycle            all taken; the squash compare in ``s+2`` governs the records
two squashes during one walk                        the walk continues with the older epoch (1.1: unless behind)
retire of a new-path epoch during a walk (1.1)      walk behind, a later squash keeps its epoch, log emptied at the end
newest log record retires (1.1)                     log emptied at the end of that cycle
squash compared as a walk stops                     tested against the older epoch in that cycle (no loss)
``l2req_ready`` low while a squash arrives          a younger held request is withdrawn in ``s+2``
command in the cycle reset starts                   no reply, no effect
records in cycle 0, command in cycle 1 after reset  taken and served normally
==================================================  ============================================================

Proof of release 1.1's surviving control mutant
================================================

The sign-off command's mutant check left one control mutant of release 1.1
alive, number 108. It holds at 0 the term that sets bank 6's behind flag at
a walk's start or join, ``retire_valid && !is_younger(kill_epoch,
retire_epoch)``. The specification (section Verification) takes it as
equivalent by reasoning. ``make formal-survivor`` now proves it
equivalent with sby, by k-induction from reset, and the proof closed::

    SBY  4:22:39 [survivor_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY  4:22:39 [survivor_prove] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY  4:22:39 [survivor_prove] summary: successful proof by k-induction.
    SBY  4:22:39 [survivor_prove] DONE (PASS, rc=0)

How
---

Every bank is the same module, so we prove one ``l2pf_bank`` (``BANKS =
16``, one table and log pair) against a copy that ``formal/mutate_bank.py``
makes at build time from the patched source. The script holds the term at
0 and renames the module, and stops unless each change happens exactly
once. Both copies sit in one miter with the same inputs and start from the
same arbitrary state, with the internal reset low in the first cycle. The
miter compares all eight output ports and both register file write ports in
every cycle. The clock gates use the bench's model of the kit's gate, a
latch and an AND, so the solver takes two steps a clock cycle. The register
files are cut out. Each read returns a free word, one word for both copies
when both read one address in one cycle. That is sound because the write
ports are part of the proof. Up to the first write mismatch both files hold
the same words, and any other word a read may return only adds behaviour.

Induction needs the copies related, so the miter also asserts, and the
proof shows, that all registers but six stay equal and that the six differ
only as the specification's reasoning says. A walk made behind at its start
or join may not be behind in the mutant until the next retire, and its walk
epoch is then the held retire epoch. Where the original empties the log as
such a walk stops, the mutant keeps the stopped record and its newest check
empties the log one cycle later, and the head read it issues in that cycle
is thrown away. Two bounded runs must reach both of these states, and did
(``reach_behind`` at step 11 and ``reach_emptying`` at step 13, five and
six cycles after reset), so the proof does not pass around them.

Assumptions
-----------

Only these are assumed. ``scan_en`` is 0 (normal operation in the port and
register interface). The internal reset is low in the first cycle and free
after it. No squash or retire arrives in the cycle after a reset cycle,
because the squash unit clears its second flops then. A retire lies within
511 after the retire before it, and a squash within 511 after the latest
retire, a retire in the squash's own cycle included (the interface's second
rule, read as the bench reads it). Before the first retire after a reset,
squashes and the first retire lie in one window of 512. The squash unit
delays squashes and retires by two cycles alike, so these rules hold at the
bank as at the port. Records, the sweep and the settings are free, and the
register file contents are any the two copies share.

The squash rule matters. With it dropped for a squash that arrives with a
retire, the same bounded check finds a port mismatch on the held-at-0 copy
in the sixth cycle. A retire past the squash epoch in the squash's cycle
makes the bank's walk behind, so it undoes a logged record that the held
retire has already passed, and the mutant stops there instead. The core
never sends that, since a record younger than the squash is on the wrong
path and cannot have retired.

Self-test and times
-------------------

``make formal-survivor-selftest`` holds the same term at 1, compares the
ports only, and keeps the log's words from its write port so that the
trace is one the real log could give. ABC's ``bmc3`` finds a mismatch in
the sixth cycle. A record that has retired reads as younger than a squash
after the epochs wrap, and the held-at-1 copy restores it where the bank
stops and empties the log::

    SBY  4:23:35 [survivor_selftest] summary:   failed assertion l2pf_bank_miter.port_table_write_enable
      at l2pf_bank_miter.sv:238.5-238.76 step 11

Tools were Yosys 0.69+post with its built-in SystemVerilog frontend, SBY
v0.68, Yices 2.7.0 and ABC 1.01, each run on one thread. The proof took 52
s, ``make formal-survivor`` with both reach runs 2 minutes 42 s, and the
self-test 1 minute 50 s.

What was not shown
------------------

The proof covers the RTL with the bench's gate model, not a netlist, and
only inputs that keep the core's rules. It says nothing for ``scan_en``
high, where the retire gate loads ``retire_epoch`` in every cycle. ABC's
``pdr`` on the same miter was stopped undecided after 30 minutes and is not
part of the result. The earlier survivor, bank 7's pointer clock gate held
open, was not taken up here.

# Puelo-L2PF

Puelo-L2PF is the per-core L2 stride and stream prefetcher of our server
processor. It takes four executed-load records a cycle from the core, learns a
stride for each load PC in sixteen stride-table banks, catches sequential
streams in a 32-entry tracker, filters recently sent lines, and issues one
line request a cycle to the L2 controller. On a squash it cancels every
younger request within two cycles and each bank undoes its own training from
an undo log. It is one flat ASAP7 block, `l2pf`, at 1.05 GHz (952 ps at the
slow corner) with 38 register-file macros.

![Routed layout of run r3](doc/images/layout.png)

Run r3's routed layout (release 1.0, commit 92c07a5): register-file macros
in teal, standard-cell rows in dark grey, the clock tree in yellow from the
`clk` pin through its buffers to the clock gates and leaf buffers, and in
purple on its last nets to the flops and register files. Signal wires are
left out.

The stride-table and log macros stand in two rows along the north and south
edges, each bank's pair facing its channel, with the filter and queue macros
at the east end. The middle band between the rows holds each bank's other
registers, the stream tracker and the merge. Signals are routed on M2 to M7
([every routed wire](doc/images/route.png)). The pictures are made by
`flow/layout_picture.tcl` and `flow/picture.tcl` (`make route-picture`) from
run r3's routed DEF and copied here.

Release 1.0 is signed off, and so is release 1.1, a functional ECO on
release 1.0's layout, at level `l2pf_eco1` (see Release 1.1), and release
2.0, release 1.1's function at 1.2 GHz in the same outline and pins, at
level `l2pf_1200` (see Release 2.0). Release 2.1, the grade with less
clock power and spare cells (level `l2pf_1200_lp`), misses its power goal
and is not signed off (see Release 2.1). Only SIGNOFF PASS of the `signoff`
command counts as signed off.

## Release 1.0

Release 1.0 is commit 92c07a5. From a clean checkout of it, `make signoff`
(which builds the hand-off views first) ends with SIGNOFF PASS (28 checks
passed, 6 not applicable, `lock` among them because that checkout had no
lock folder beside it), and every check of the project's own that it runs
afterwards passes. The release run, `signoff run signoff/l2pf.toml
--release` on that build after `make handoff`, ends with SIGNOFF PASS (30
passed, 4 not applicable: `frozen`, `antenna`, `levels` and `faults`,
which have nothing to judge in this block), its `lock` and `record` checks
included. Both are recorded in `runs/` (run r3,
`runs/r2-r3-release-1.0.rst`). The commits after 92c07a5 change only
documents, run records and the wording of two comments in flow scripts.

An earlier release build, r1 (commit 107098a), passed the same way, but its
Liberty views were up to 12.6 ps optimistic for hold once an input was
driven, because port buffers stood up to 114 um inside the pins. The
layout now puts every port's cell at its pin (runs p19 to p26), and a
first release build of that layout, r2, failed sign-off's structure check
on a net name, which commit 92c07a5 fixes.

The hand-off views are built by `make handoff` into `build/handoff` from the
final routed database, and checked there (`make handoff-check`, `make
view-compare`). The integration notes (`doc/integration.rst`) describe them.

| view | file | committed |
|---|---|---|
| merged GDS, register files as empty cells under their LEF names | `l2pf.gds` | no |
| LEF abstract, supply pins on M9, M1 to M7 closed | `l2pf.lef` | `views/l2pf.lef` |
| Liberty at the slow, fast and typical corners, written without driving cells, one session a corner | `l2pf_slow.lib`, `l2pf_fast.lib`, `l2pf_typical.lib` | `views/` |
| scan-inserted netlist | `l2pf.v` | no |
| scan description: each chain's ends, length, flop order and polarity | `l2pf_scan.txt` | no |
| parasitics of each corner | `l2pf_slow.spef`, `l2pf_fast.spef`, `l2pf_typical.spef` | no |
| constraints of each mode, port budgets resolved on the routed tree | `l2pf_func.sdc`, `l2pf_shift.sdc` | no |
| insertion report of every flop and register-file clock pin at each corner | `insertion_slow.txt`, `insertion_fast.txt`, `insertion_typical.txt` | no |
| clock tree's levels and cells | `l2pf_clock_tree.txt` | no |

Sign-off's `rebuilt` check proves the committed LEF and Liberty views equal
to the ones that make builds, and the pin-order table of the integration
notes is generated from the committed LEF (`make pin-order`, checked by
`make pin-order-check`). The Liberty views agree with the routed block's
own port timing within 0.72 ps with sharp edges at the pins and within
0.47 ps with the constraints' BUFx4 on every input (22 ports at each
corner, `make view-compare`, slow corner the worst).

Open items of the release, each with its figure and reason:

- The two extra rules on retire epochs that the protocol models needed must
  still be agreed with the core (specification, Protocol models).
- Metal density fill is not inserted, on any layer. Fill is left to the
  chip.
- Sign-off's DRC deck ran on 65 of the die's 325 windows and passed there;
  57,958 markers in rules that stock blocks break too are not judged by it.
- The register files have no layout in the kit: the GDS holds them as empty
  cells, and their timing views are typical-only with a 10 % derate, so
  every timing, power and drop figure that involves them is an estimate.
  Sign-off's worst setup path (+40.7 ps) starts at a stride table's read
  data, so it is an estimate too.
- The tree builder's latency moves with small changes of the netlist (60 ps
  between trials p24 and p25). The clock input buffer can add delay but not
  take it away, and the release's latest sink is 361.9 ps against the cap of
  380 ps.

## Release 1.1

Release 1.1 drops the two rules on retire epochs that release 1.0 asks of
the core, because a server core breaks both in normal running. The core now
needs only the first three rules (interface, What the core guarantees), and
each bank tracks retirement itself (specification, Retire tracking in
release 1.1). It is a functional ECO on release 1.0's routed database, so
its ports, pins, outline, clock tree and every unchanged cell stay as they
are.

Release 1.0's RTL, bench, model and scripts are unchanged, and make still
builds release 1.0 to run r3's routed DEF (SHA-1 75fd0a60fb...). The ECO's
RTL, model and bench changes are patches under `eco/`, which make applies to
a copy in `build/eco1/src`. The ECO stages (`eco/eco1.mk`,
`flow/eco1_*.tcl`) then run from release 1.0's finished database:

1. synthesis of the patched RTL with release 1.0's script and settings;
2. a compare of the register cones of both netlists (496 changed endpoints,
   all in the banks, 16 of them clock gate enables, 176 new flops, 4,529
   cells in the new cones), and the patch, which carries the new cones into
   the routed database, reuses 1,787 of its nets and removes the 1,355 dead
   cells of the old cones;
3. each new flop on the nearest leaf of its own gated clock and into a scan
   chain near it (16 chains of 818 and 819 flops);
4. placement of the new cells only, every cell of release 1.0 locked;
5. incremental routing of the touched nets, repair on extracted wires,
   fill and GDS.

The clock tree is not rebuilt. Layout e7 (commit 654ba4e) is release 1.1's.
From a clean checkout of that commit, `make signoff` built both levels
(release 1.0 to r3's DEF, the ECO to e7's DEF, SHA-1 75b917d03e...) and
ended with SIGNOFF PASS for `l2pf` (29 passed) and for `l2pf_eco1` (30
passed, `frozen` among them), and every check of the project's own passed on
both layouts (run r6, `runs/e1-e7-eco1.rst`). The release run, `signoff
run signoff/l2pf_eco1.toml --release` on that build after `make handoff
eco1-handoff` at commit ea5ec27, ended with SIGNOFF PASS (31 passed, 3 not
applicable: `antenna`, `levels` and `faults`), its `lock` and `record`
checks included (run r7). Release 1.1 is commit ea5ec27, and the commits
after it change only documents, the README's picture and its make target.

An earlier layout, e6, had passed the same way (run r5), before the mutant
check's survivors led to a fault of the patched RTL. The newest check could
ask to empty the log while the pointers' clock gate stayed closed, so the
emptying was lost, and a retire 511 later let a squash undo a retired update
(design review, M3). The newest check now opens the gate, and bench case
E12 fails without that.

The ECO level's [frozen] table in `signoff/l2pf_eco1.toml` starts from
release 1.0's routed DEF and keeps ports, pins, pin order, outline, clock
tree and placement. Its exceptions are the 1,355 removed cells (listed by
`make eco1-except` from the patch stage's report and held there by `make
eco1-except-check`), the 176 new flops on the tree and one flop a bank that
keeps its place under a new name. Sign-off found no other change.

![Routed layout of run e7](doc/images/layout_eco1.png)

Layout e7 (release 1.1, commit 654ba4e), drawn as release 1.0's picture
above by `make eco1-picture`: the macro rows and channels are release
1.0's, and so is the clock tree, with the 176 new flops on its leaves.

The views of release 1.1 are built by `make eco1-handoff` into
`build/eco1/handoff`, with the same view checks as release 1.0's, and the
LEF and Liberty views are committed in `views/eco1/` (`make
eco1-release-views`) under [[rebuilt]] of `signoff/l2pf_eco1.toml`. The LEF
is the same file as release 1.0's, and `make eco1-pin-order-check` holds it
to the integration notes' pin table. Its Liberty views agree with the routed
block within 0.72 ps with sharp edges and 0.46 ps with drivers. The scan
chains are longer and their polarity differs from release 1.0's
(integration notes, Scan).

## Release 2.0 (the 1.2 GHz grade)

Release 2.0 is a faster grade of release 1.1, level `l2pf_1200`: release
1.1's function cycle for cycle at the ports, at 833 ps at the slow corner
(1.2 GHz), in release 1.0's outline and pins, so that it drops into the same
place on the floor with the same LEF. The port budgets keep their share of
the period (release 1.1's times 833/952), and the register files' power
scales with the clock. Its plan is the document Puelo-L2PF 1.2 GHz grade,
reviewed as rows G1 to G10 of the design review.

Releases 1.0 and 1.1 stay as they were and still build to r3's and e7's
routed DEFs (SHA-1 75fd0a60fb... and 75b917d03e...), which make showed again
after the grade's changes to the Makefile and the shared scripts. The
grade's RTL is release 1.1's patched copy with `grade/rtl.patch` on top,
which make applies to a copy in `build/l2pf_1200/src`. Its bench and model
are release 1.1's, unchanged. The grade's make include (`grade/l2pf_1200.mk`)
runs release 1.0's Makefile again in `build/l2pf_1200` at six threads with
the grade's constraints (`constraints/l2pf_1200/`), settings and scripts
(`flow/l2pf_1200/`). What changed, and why:

1. The stride compare of B2 tests the repeat and the fit of the stride
   without forming the difference, since the ripple subtraction and compare
   took 482 ps of the worst register-file path (run g1). `make
   grade-rtl-equiv` proves the grade's RTL equal to release 1.1's at every
   register, port and macro pin with Yosys, and a directed bench of the fit
   test (`tests/stride_fit_tb.sv`) joins the grade's bench.
2. The clock tree's upper levels are designed: a trunk of 34 buffers from
   the pin to each bank channel, the east end and the west strip, placed and
   sized by script, with the tree builder on the leaves alone. The
   stride-table and log macros take their clock on the early side, the
   port registers' ends aim 10 ps late. Between two netlists of the same RTL
   the mean latency moved 4.5 ps, where release 1.0's builder moved 60 ps.
3. The port cells are locked at their pins from the clock tree stage until
   routing ends, and the routed layout is repaired once more at both corners
   on extracted wires (`flow/l2pf_1200/route_repair.tcl`).
4. The M5 straps stand at 3.6 um instead of 5.4 um, for the rails' share of
   the drop at the grade's power.

From a clean checkout of commit 7bfce79, `make signoff` built all three
levels (release 1.0 to r3's DEF, release 1.1 to e7's and the grade to
layout g9's, SHA-1 7d1b047eef...) and ended with SIGNOFF PASS for `l2pf`
(29 passed), `l2pf_eco1` (30 passed) and `l2pf_1200` (30 passed, `frozen`
among them), and every check of the project's own passed on the three
layouts (run r8, 111 minutes on eight and six threads). The equivalence
check's fold of clock gate copies was taught, at 20 minutes into that run,
to accept a copy whose enable logic repair had rebuilt (commit 7c41d6b),
and the run took that script for its own checks. The release run, `signoff
run signoff/l2pf_1200.toml --release` on that build after `git pull` to
commit bd7812c (documents and r8's `signoff.csv`) and `make handoff
eco1-handoff grade-handoff`, ended with SIGNOFF PASS (31 passed, 3 not
applicable: `antenna`, `levels` and `faults`), its `lock` and `record`
checks included (run r9, 27 minutes). Release 2.0 is commit bd7812c, and the
commits after it change only documents and run records.

![Routed layout of run g9](doc/images/layout_1200.png)

Layout g9 (the grade, built again in r8), drawn as release 1.0's picture
by `make grade-route-picture`: the macro rows and channels are release
1.0's, and the clock trunk's spine runs along the middle band from the pin
at mid-south to the bank columns, the west strip and the east end.

The grade's views are built by `make grade-handoff` into
`build/l2pf_1200/handoff` with release 1.0's view checks, and its LEF and
Liberty views are committed in `views/l2pf_1200/` (`make
grade-release-views`) under [[rebuilt]] of `signoff/l2pf_1200.toml`. The
LEF is byte for byte release 1.0's, and the Liberty views agree with the
routed block within 0.88 ps with sharp edges and 0.63 ps with drivers. The
integration notes say what changes for the chip (The 1.2 GHz grade).

## Release 2.1 (the grade's low-power base)

Release 2.1, level `l2pf_1200_lp`, is the 1.2 GHz grade with its clock
power cut and spare cells for metal-only fixes. It keeps the grade's RTL,
bench, model, constraints, outline, pins and LEF, and runs the grade's flow
(`grade/l2pf_1200_lp.mk`) with the steps in `flow/l2pf_1200_lp/` on top.
Its plan, with release 2.0's power broken down by cell group, is the
document Puelo-L2PF 1.2 GHz grade, low-power base, reviewed as rows L1 to
L7 of the design review.

1. Placement and every repair price the sustained workload's power as
   well as timing and area, from a VCD of the block's ports that the
   grade's bench writes (`tb/power_vcd.sv`). The data path fell by
   0.6 mW.
2. After the tree builder, each of its buffers takes the smallest size and
   slowest threshold with which the registers below it stay no later than
   the latest of their trunk end, or 2 ps later a level, with their slew
   under 45 ps (`clock_leaves.tcl`). The builder's own skew limit is 30 ps.
   The clock network fell from 10.25 to 8.44 mW.
3. 28 groups of spare cells (common gates, two delay cells and a scan flop,
   inputs tied) stand in the bank channels, the middle band and the east
   end, placed by query (`spares.tcl`). The spare flops join the chains.
   `make lp-spares` writes every spare with its cell, name and place, and
   the list is committed with the views.

**Release 2.1 is not signed off.** Its power goal, 67.0 mW (5 % below
release 2.0), is missed: the level's layout, trial lp10e, takes 68.31 mW.
Three attempts failed, each in the run records
(`runs/lp1-lp9-low-power.rst`, `runs/lp10-power-pricing.rst`): the
builder on slower RVT and LVT cells (72.58 mW), the builder's buffers
sized after it (68.97 mW on lp9), and power priced in placement and
repairs (68.14 to 68.58 mW, the lowest two missing skew or insertion).
Recovery of the data cells after routing was taken back whole by the
repair. The builder's buffer count moves between 1,262 and 1,809 with the
placement and its settings, and the clock power by 1.3 mW with it. The goal
stands in `signoff/pending`. Every other check of sign-off passes on
lp10e, and so does every check of the project's own: run r10, `make
signoff` from a clean checkout of commit 18d66d0, gave SIGNOFF PASS for
`l2pf`, `l2pf_eco1` and `l2pf_1200` and SIGNOFF OPEN for `l2pf_1200_lp`
(`runs/r10-release-2.1.rst`). It and CI from clean clones of commits
7a36d66 and 4644de4 rebuilt release 1.0, 1.1 and 2.0 to r3's, e7's and g9's routed
DEFs and release 2.1 to lp10e's (SHA-1 e6b558ab5d...). The hand-off views are
lp10e's, committed in `views/l2pf_1200_lp/` under [[rebuilt]] of
`signoff/l2pf_1200_lp.toml`; the LEF is byte for byte release 1.0's.

![Routed layout of trial lp10e](doc/images/layout_1200_lp.png)

Layout lp10e as run r10 rebuilt it, drawn as the grade's picture by `make
lp-route-picture`. It
differs from the grade's mainly below the trunk's ends.

## Targets and results

### Release 1.0

Figures are from run r3, the release build: `make signoff` from a clean
checkout of commit 92c07a5, unless the row says otherwise. Sign-off figures
come from its whole sign-off run, the other layout figures from the
project's own checks that it ran on the same layout. Every timing figure on
a register file's path rests on its typical-only view with a 10 % derate
and is an estimate, and so do the power and drop figures, which take the
register files at the specification's power.

| target | specification | result | source |
|---|---|---|---|
| clock, slow corner | 952 ps, setup slack >= 0 | met, +40.7 ps worst in mode `func` (a register file's read path, estimate) | sign-off `slack`, r3 |
| hold, fast corner | >= 0 | met, +9.9 ps worst, both modes at both corners | sign-off `slack`, r3 |
| scan shift | 100 MHz | met (mode `shift`, both corners, setup +6.66 ns) | sign-off `slack`, r3 |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | sign-off `sdc`, r3 |
| port budgets | 520, 480, 380, 420 ps | in the SDC, from the tree's mean arrival; also met against the neighbors' 380 ps clock, worst setup 17.2 ps and hold 22.0 ps | sign-off `sdc`, `make port-check`, r3 |
| insertion delay | <= 380 ps to every flop and SRAM clock pin, slow corner | 309.8 to 361.9 ps (mean 339.6 ps), inside the window of 295 to 380 ps | `make insertion`, r3 |
| skew | <= 60 ps, macro pins included | 52.1 ps slow, 38.5 ps fast, 41.6 ps typical; sign-off reads 47.0 ps clock skew and 19.3 ps at the port registers (limit 47.6 ps) | `make insertion`, sign-off `clocks`, r3 |
| hold buffers | < 7 % of cell area | 2.29 % (4,091 cells, 263.6 of 11,510.5 um2) | `make layout-figures`, r3 |
| SLVT share | <= 35 % of cells | 13.4 % (10,976 of 81,711 cells) | `make layout-figures`, r3 |
| utilization | 63 % at RTL freeze | 61.9 % synthesized with scan, 66.7 % routed | outline and `make layout-figures`, r3 |
| static IR drop | <= 2 % per rail | 1.43 % VDD (10.0 mV), 1.15 % VSS (8.0 mV) | sign-off `ir`, r3 |
| power | (workload) | 58.6 mW on the sustained training workload at TT: clock 5.9, sequential 8.6, combinational 14.1, register files 30.0 mW | sign-off `power`, r3 |
| scan | 16 chains, balanced within 10 % | 16 chains of 807 and 808 flops, shift simulated through all | `make scan-check`, r3 |
| routing | M1 to M7 signals, M8 and M9 power | no signal above M7, no router violation, sign-off `drc` passes (its deck on 65 of 325 windows) | `make check-wiring`, sign-off `routing` and `drc`, r3 |
| equivalence | routed netlist equal to the RTL | proven with `scan_en` at 0, after the copies of the lane clock gates are folded back into their gates | `make equiv` and sign-off `equiv`, r3 |
| training rate, 4 records a cycle | >= 90 % | 91.0 % (`FIGURE train_pct`) | sign-off `bench`, r3 |
| squash to last younger request | <= 3 cycles | 2 (`FIGURE squash_cycles`) | sign-off `bench`, r3 |
| squash to end of restore | <= 37 cycles | 35 (`FIGURE restore_cycles`) | sign-off `bench`, r3 |
| coverage (sign-off's bar) | 90 % of lines and branches | 100 % of 804 lines and of 200 branches | sign-off `coverage`, r3 |
| mutants (sign-off's bar) | 26 of 30, 14 of 20 in control | 100 % (30 of 30), 100 % in control (20 of 20) | sign-off `mutants`, r3 |
| outline | die at most 30,179 um2 | 242.46 x 124.47 um, 30,179 um2 | sign-off `placement`, r3 |
| standard cells | 82,000 planned (estimate) | 66,810 synthesized (66,643 logic cells), 81,711 routed without taps and fill | synthesis and sign-off `placement`, r3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed, 6 not applicable | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, r3, commit 92c07a5 |
| release | SIGNOFF PASS with `--release` | SIGNOFF PASS: 30 passed, 4 not applicable | `signoff run signoff/l2pf.toml --release`, r3 |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS, insertion | built and checked: LEF pins equal the DEF's, every port has its arcs, every clock sink is reported, views within 0.72 ps of the block, 0.47 ps with drivers | `make handoff`, sign-off `rebuilt`, r3 |

### Release 1.1

Figures are from run r6, `make signoff` from a clean checkout of commit
654ba4e, on layout e7. The same estimates hold as for release 1.0. Rows
that release 1.0's table holds and the ECO cannot change (uncertainty,
outline, the shift clock's budgets) are left out.

| target | specification | result | source |
|---|---|---|---|
| clock, slow corner | 952 ps, setup slack >= 0 | met, +23.9 ps worst in mode `func` (bank 8's log register file to its `log_count`, estimate) | sign-off `slack`, r6 |
| hold, fast corner | >= 0 | met, +12.0 ps worst, both modes at both corners | sign-off `slack`, r6 |
| scan shift | 100 MHz | met (mode `shift`, both corners, setup +6.65 ns) | sign-off `slack`, r6 |
| port budgets | 520, 480, 380, 420 ps | in the SDC; against the neighbors' 380 ps clock worst setup 19.7 ps and hold 22.0 ps | sign-off `sdc`, `make eco1-port-check`, r6 |
| insertion delay | <= 380 ps, slow corner | 310.4 to 368.7 ps (mean 340.1 ps) | `make eco1-insertion`, r6 |
| skew | <= 60 ps, macro pins included | 58.3 ps slow, 39.5 ps fast, 44.4 ps typical; sign-off reads 52.4 ps clock skew and 19.9 ps at the port registers (limit 47.6 ps) | `make eco1-insertion`, sign-off `clocks`, r6 |
| hold buffers | < 7 % of cell area | 2.45 % (4,605 cells, 293.6 of 11,979.5 um2) | `make eco1-layout-figures`, r6 |
| SLVT share | <= 35 % of cells | 14.1 % (12,157 of 86,278 cells) | `make eco1-layout-figures`, r6 |
| utilization | at most 70 % routed | 68.3 % | `make eco1-layout-figures`, r6 |
| static IR drop | <= 2 % per rail | 1.43 % VDD (10.0 mV), 1.15 % VSS (8.0 mV); parts measured again, rails 6.5 mV against their 5 mV share (specification, Power) | sign-off `ir`, r6 |
| power | (workload) | 59.6 mW at TT: clock 5.9, sequential 8.9, combinational 14.8, register files 30.0 mW | sign-off `power`, r6 |
| scan | 16 chains, balanced within 10 % | 16 chains of 818 and 819 flops, shift simulated through all | `make eco1-scan-check`, r6 |
| routing | M1 to M7 signals, M8 and M9 power | no signal above M7, no router violation, sign-off `drc` passes (65 of 325 windows) | sign-off `routing` and `drc`, r6 |
| equivalence | ECO netlist equal to the patched RTL | sign-off `equiv` against the patched RTL's synthesis, and `make eco1-equiv` against the patched RTL, both with `scan_en` at 0 | r6 |
| training rate, squash, restore | >= 90 %, <= 3, <= 37 cycles | 91.0 %, 2, 35 | sign-off `bench` on the patched copy, r6 |
| coverage | 90 % of lines and branches | 100 % of 832 lines and of 211 branches | sign-off `coverage`, r6 |
| mutants | 26 of 30, 14 of 20 in control | 100 % (30 of 30); 95 % in control (19 of 20), survivor 108 proved equivalent by `make formal-survivor` | sign-off `mutants`, r6 |
| frozen layout | ports, pins, pin order, outline, clock tree, placement | 0 changes besides the listed exceptions | sign-off `frozen`, r6 |
| size of the change (goals) | cells added <= 8,500, removed <= 1,700, moved 0, nets rerouted <= 16,800 | 5,938 added, 1,629 removed, 0 moved or resized, 12,036 nets rerouted | sign-off `frozen` and `goals`, r6 |
| standard cells | | 70,003 synthesized, 86,278 routed without taps and fill | sign-off, r6 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed, 4 not applicable | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, r6 |
| release | SIGNOFF PASS with `--release` | SIGNOFF PASS: 31 passed, 3 not applicable | `signoff run signoff/l2pf_eco1.toml --release`, r7 |
| hand-off views | as release 1.0 | built and checked, LEF equal to release 1.0's, views within 0.72 ps of the block, 0.46 ps with drivers | `make eco1-handoff`, sign-off `rebuilt`, r6 |

Hold buffers are the cells that hold repair inserts and names `hold` with a
number. Flat timing across a hierarchy does not apply: the block is one
level.

### Release 2.0 (the 1.2 GHz grade)

Figures are from run r8, `make signoff` from a clean checkout of commit
7bfce79, on the grade's layout g9, and from the project's own checks on it.
The register-file figures are estimates, as for the releases.

| target | specification | result | source |
|---|---|---|---|
| clock, slow corner | 833 ps, setup slack >= 0 | met, +20.1 ps worst in mode `func` (bank 15's log register file to its `log_head`, estimate) | sign-off `slack`, r8 |
| hold, fast corner | >= 0 | met, +12.1 ps worst, both modes at both corners | sign-off `slack`, r8 |
| scan shift | 100 MHz | met (mode `shift`, both corners, setup +6.67 ns) | sign-off `slack`, r8 |
| uncertainty | 30 ps setup, 8 ps hold | in both modes' SDC | sign-off `sdc`, r8 |
| port budgets | 455, 420, 332.5, 367.5 ps | in the SDC; against the neighbors' 380 ps clock worst setup 5.5 ps (`train_*`) and hold 31.4 ps (`cfg_*` out, fast); at release 1.0's corner ratio hold 39.7 ps | sign-off `sdc`, `make grade-port-check`, `make grade-port-check-release-ratio`, r8 |
| insertion delay | <= 380 ps, slow corner | 312.8 to 362.5 ps (mean 334.1 ps) | `make grade-insertion`, r8 |
| skew | <= 60 ps, macro pins included | 49.7 ps slow, 37.6 ps fast, 39.5 ps typical; sign-off reads 44.2 ps clock skew and 20.1 ps at the port registers (limit 41.7 ps) | `make grade-insertion`, sign-off `clocks`, r8 |
| latency between two netlists | (plan) | mean moved 4.5 ps, latest sink 4.7 ps (release 1.0's builder: 60 ps) | trials gt7a and gt7c |
| hold buffers | < 7 % of cell area | 1.70 % (3,316 cells, 210.8 of 12,428.9 um2) | `make grade-layout-figures`, r8 |
| SLVT share | <= 35 % of cells | 21.8 % (19,449 of 89,260 cells) | `make grade-layout-figures`, r8 |
| utilization | 63 % at RTL freeze, in release 1.0's outline; at most 72 % routed (the grade's own bound) | 64.0 % of the core by the grade's synthesized cells with scan flops, 69.8 % routed | the floorplan's outline line, `make grade-layout-figures`, r8 |
| outline and pins | release 1.0's | 0 changes to ports, pins, pin order and outline; LEF byte-equal to release 1.0's | sign-off `frozen`, `make grade-pin-order-check`, r8 |
| static IR drop | <= 2 % per rail | 0.94 % VDD (6.55 mV), 1.00 % VSS (6.99 mV); every part within its share, rails 2.18 and 3.85 mV of 5 mV | sign-off `ir`, parts measured by hand on r8 |
| power | (workload) | 70.7 mW at TT: clock 10.3, sequential 10.2, combinational 15.8, register files 34.4 mW | sign-off `power`, r8 |
| scan | 16 chains, balanced within 10 % | 16 chains of 818 and 819 flops, shift simulated through all | `make grade-scan-check`, r8 |
| routing | M1 to M7 signals, M8 and M9 power | no signal above M7, no router violation, sign-off `drc` passes (65 of 325 windows) | sign-off `routing` and `drc`, `make grade-check-wiring`, r8 |
| equivalence | routed netlist equal to the grade's RTL | sign-off `equiv` and `rtl`; `make grade-equiv` EQUIVALENT with `scan_en` at 0 (70 gate copies folded); `make grade-rtl-equiv`: the grade's RTL equal to release 1.1's | r8 |
| training rate, squash, restore | >= 90 %, <= 3, <= 37 cycles | 91.0 %, 2, 35 | sign-off `bench` and `goals`, r8 |
| coverage | 90 % of lines and branches | 100 % of lines and branches | sign-off `coverage`, r8 |
| mutants | 26 of 30, 14 of 20 in control | 100 % and 100 % with the fit test's bench (r8); 100 % and 95 % (19 of 20) by the main bench alone, which binds at a release, survivor 93 caught by the fit test's bench | sign-off `mutants`, r8 and r9 |
| standard cells | at most 164,000 | 72,173 synthesized, 89,260 routed without taps and fill | sign-off, r8 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed, 4 not applicable | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, r8 |
| release | SIGNOFF PASS with `--release` | SIGNOFF PASS: 31 passed, 3 not applicable (`lock` and `record` included) | `signoff run signoff/l2pf_1200.toml --release`, r9 |
| hand-off views | GDS, LEF, Liberty at three corners, scan netlist and description, SPEF, SDC, insertion reports | built and checked, views within 0.88 ps of the block (0.63 ps with drivers) | `make grade-handoff`, sign-off `rebuilt`, r8 |


### Release 2.1 (the grade's low-power base)

Figures are from run r10, `make signoff` from a clean checkout of commit
18d66d0 on layout lp10e, unless the row says otherwise. The register-file
figures are estimates, as for the releases. Targets not in the table are
release 2.0's and met as the project's checks show.

| target | specification | result | source |
|---|---|---|---|
| power | at most 67.0 mW on the workload | **missed**: 68.31 mW at TT (clock 8.44, sequential 10.09, combinational 15.35, register files 34.43, leakage 0.26 within them); release 2.0 70.66 | sign-off `power` and `goals`, r10 |
| clock, slow corner | 833 ps, setup slack >= 0 | met, +17.9 ps | sign-off `slack`, r10 |
| hold, fast corner | >= 0 | met, +11.8 ps, both modes | sign-off `slack`, r10 |
| port budgets against the neighbours | >= 0 | worst setup 6.0 ps (`train_*` in), at both corner ratios | `make lp-port-check`, `make lp-port-check-release-ratio`, r10 |
| insertion delay | <= 380 ps, slow corner | 315.4 to 372.9 ps (mean 340.5 ps) | `make lp-insertion`, r10 |
| skew | <= 60 ps, macro pins included | 57.5 ps slow, 39.7 ps fast, 44.9 ps typical; sign-off 49.2 ps | `make lp-insertion`, sign-off `clocks`, r10 |
| latency between two netlists | (plan) | **unstable**: with a netlist of high synthesis effort the mean moved 1.2 ps and the latest register 18.5 ps, to 391.4 ps, past the window | `make lp-insertion`, trials lp10e and lp10h; lp9's flow on that netlist to 400.9 ps (lp10i) |
| hold buffers | < 7 % of cell area | 1.78 % (3,447 cells) | `make lp-layout-figures`, r10 |
| SLVT share | <= 35 % of cells | 20.0 % (17,928 of 89,747 cells) | `make lp-layout-figures`, r10 |
| utilization | at most 72 % routed | 69.5 % routed, spares included | `make lp-layout-figures`, r10 |
| static IR drop | <= 2 % per rail, every part within its share | 0.90 % VDD, 0.81 % VSS; parts within shares (rails 3.84 and 3.02 mV of 5) | sign-off `ir`, `make lp-drop-parts`, r10 |
| scan | 16 chains within 10 % | 16 chains of 820 and 821 flops, shift simulated through all | `make lp-scan-check`, r10 |
| equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl`; `make lp-equiv` equal | r10 |
| coverage, mutants | as the grade | 100 % lines and branches; mutants 100 % of 30 and 100 % of 20 control with the fit test's bench, 100 % and 95 % by the main bench alone | sign-off, r10 |
| outline and pins | release 1.0's | 0 changes; LEF byte-equal | sign-off `frozen`, `make lp-pin-order-check`, r10 |
| sign-off | SIGNOFF PASS | **not reached**: SIGNOFF OPEN, 28 passed, `goals` open on power | `make signoff`, r10 |
| spare cells | a mix of gates and flops, inputs tied, a report | 392 cells in 28 groups, 45 um2; `views/l2pf_1200_lp/l2pf_spares.txt` | `make lp-spares`, r10 |

## RTL freeze and outline

The RTL is frozen as it stands at commit dc5a11c, the RTL of runs p4 to p8.
The runs of the first full pass called for no RTL change. From here on an
RTL change needs a reason from a report, a review finding or a failing test.

The outline follows from the synthesized area at 63 %: 10,352.9 um2 of
standard cells with every flop counted as its scan flop, plus 7,533.1 um2 of
macros, gives 28,391 um2, which at 2:1 is 238.3 x 119.1 um. The floorplan
script then takes whole rows and the track step that keeps the tallest macro
on the grid, which gives the outline that every run since p4 has used:

| item | value |
|---|---|
| core | 240.30 x 120.15 um (445 rows), 28,872 um2 |
| die | 242.46 x 124.47 um |
| die_area_um2 | 30,179 |
| utilization at that core | 61.9 % synthesized with scan |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the port and register interface, the integration notes and the design review |
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the three register files, with the pins of their LEF views |
| `model/`, `tb/` | the reference model, the self-checking testbench and the reset check |
| `protocol/` | the squash-recovery protocol models |
| `eco/` | release 1.1's RTL, model and bench changes as patches, and the make rules of the ECO stages |
| `grade/` | the 1.2 GHz grade's RTL patch on release 1.1 and its make rules |
| `tests/` | the grade's directed bench of the stride fit test |
| `formal/` | the proof of release 1.1's surviving control mutant |
| `constraints/` | one SDC per mode, `func` and `shift`, and the layout's constraints; the grade's in `constraints/l2pf_1200/` |
| `flow/` | floorplan, pins, macros, bank regions, power grid, scan, clock tree, checks, reports and pictures; the grade's settings, clock trunk and repair after routing in `flow/l2pf_1200/` |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed LEF abstract and Liberty views of release 1.0, written by `make handoff`, those of release 1.1 in `views/eco1/` and those of the grade in `views/l2pf_1200/` |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The build needs the tools listed in `tools/`, the OpenROAD flow scripts with
the ASAP7 platform, OpenROAD, KLayout, Verilator, Yosys with its SystemVerilog
reader and SBY with Yices (for the grade's RTL proof and the survivor
proof), the Rumur model checker (for `make model` only, the `rumur`
package), and the `signoff` command,
which is the project's sign-off and must be installed. `build/` holds every
result and can be a link to a scratch disk. Flow stages run on eight threads
(`THREADS`), the grade's on six (`GRADE_THREADS` in `grade/l2pf_1200.mk`),
and their results repeat at a fixed count (run r8 rebuilt all three levels'
routed DEFs): the clean-checkout run r1 gave the
same routed DEF as run p18 on another machine, and trial p24 on six threads
the same routed DEF as the eight-thread build of its commit.

| command | what it does |
|---|---|
| `make ci` | the test command, with an empty `HOME`, in three parts side by side (the grade's and release 2.1's outputs follow the releases' part). At eight threads, for release 1.0: sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the flow at full size through detailed routing and the GDS, the route check against `signoff/pending`, equivalence, the scan shift, floorplan, wiring, figures, insertion and port checks with their self-tests, the early sign-off on the placed DEF, the hand-off views with their checks and self-tests, and sign-off's comparison of the committed views with the built ones; then for release 1.1 the same function checks on the patched copy, the ECO stages, the except-list check, the project's checks on the ECO layout, its hand-off views and pin table, and sign-off's `frozen` and `rebuilt` checks, and the survivor proof with its self-test. At six threads, for the grade: sign-off's function checks on the grade's RTL, the RTL proof against release 1.1's with its self-test, the flow through detailed routing and the GDS, the route check, equivalence, the reset, scan, floorplan, wiring, figures, insertion and both port checks, the early sign-off, the hand-off views with the pin table, and sign-off's `frozen` and `rebuilt` checks. At six threads, for release 2.1: the grade's checks on its layout, both port checks, the spare report, the early sign-off, the pin table and sign-off's `frozen` and `rebuilt` checks. Once a layout's final is written, CI deletes its intermediate databases, and once its checks have run, its parasitics and hand-off GDS, because the four layouts with all their files fill about 17 GB and a CI machine ran out of space at 995 s. Release 1.0's and 1.1's part alone took 20 minutes from a clean clone of commit d810de1; all three parts side by side took 28 minutes (1,680 s, "ci: 74 passed, 0 failed") from a clean clone of commit 4644de4 with `.ci/run` and an empty `HOME`, on 15 cores, and the build folder's largest size, sampled every 15 s, was 9.2 GB, with 14.2 GB of memory in use at most (30 minutes and the same sizes from a clean clone of 7a36d66) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stage by stage; each stage is redone only when its inputs change |
| `make signoff` | for each level in turn (`signoff-l2pf`, `signoff-eco1`, `signoff-grade`, then `signoff-lp`), the flow or the ECO stages, the hand-off views, the whole sign-off run (about 30 minutes with four jobs; one such run at a time), then the project's own checks; 65 and 71 minutes in all for r5 and r6 (two levels), 111 minutes for r8 (three levels), and for r10 (four levels) 140 minutes after the four layouts had been built side by side in 12 minutes. `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv` |
| `make eco1-finish` | the ECO stages from release 1.0's finished database to the ECO's GDS in `build/eco1` (about five minutes once release 1.0 is built); `make eco1-checks` runs the project's checks on that layout, and `make eco1-<check>` one of them |
| `make eco1-handoff`, `make eco1-release-views` | release 1.1's hand-off views in `build/eco1/handoff` with their checks, and the copy of its LEF and Liberty views into `views/eco1/` |
| `make eco1-except`, `make eco1-except-check` | writes the [frozen] except list of `signoff/l2pf_eco1.toml` from the patch stage's report, and fails where the committed list differs |
| `make port-check`, `make port-mean` | every port path of both modes at the slow and fast corners, against the neighbors' 380 ps clock and against the block's own mean arrival |
| `make handoff` | the hand-off views in `build/handoff` (see Release 1.0), then their checks: `make handoff-check` (LEF against the DEF, arcs for every port, every clock sink in the insertion reports) and `make view-compare` (22 ports of each Liberty view against the routed block, with sharp edges and with the constraints' drivers, within 2 ps) |
| `make release-views` | copies the built LEF and Liberty views into `views/` and generates the pin-order table `doc/pin_order.rst`, for a release commit; `make pin-order-check` holds the table to the committed LEF |
| `make picture`, `make route-picture` | pictures of the placed and the routed design |
| `make model` | the protocol models of both releases with their broken variants (about twenty minutes on four threads, outside CI) |
| `make grade-finish`, `make grade-<target>` | the grade's flow to its GDS in `build/l2pf_1200`, and any target of the Makefile on the grade (`grade-checks`, `grade-handoff`, `grade-port-check`, `grade-route-picture`, ...); `make grade-release-views` copies its views into `views/l2pf_1200/` |
| `make lp-finish`, `make lp-<target>` | release 2.1's flow to its GDS in `build/l2pf_1200_lp`, and any of the grade's targets on it (`lp-checks`, `lp-handoff`, `lp-spares`, `lp-route-picture`, ...); `make lp-release-views` copies its LEF, Liberty views and spare report into `views/l2pf_1200_lp/` |
| `make drop-parts` | the static drop of each net as is and with each part of the supply path made ideal, judged against its share; reads the level's sign-off power, so it runs after sign-off (`eco1-drop-parts`, `grade-drop-parts`, `lp-drop-parts` for the other levels), with `make drop-parts-selftest` |
| `make grade-rtl-equiv` | the proof that the grade's RTL equals release 1.1's at every register, port and macro pin (about two minutes), with a self-test |
| `make formal-survivor`, `make formal-survivor-selftest` | the proof of release 1.1's surviving mutant (about 3 minutes) and its self-test, the same term held at 1, which must give a port mismatch (about 2 minutes) |

## Open items and weak points

- Release 1.0 needs two rules on retire epochs that a server core breaks
  in normal running (specification, Protocol models). Release 1.1 drops
  them.
- Release 1.1's mutant check leaves one control mutant alive, 19 of 20
  caught against a bar of 14: 108 holds at 0 the term of bank 6's behind
  flag that a retire in the squash's cycle sets. `make formal-survivor`
  proves it equivalent to the patched bank by k-induction (sby with
  Yices), under the core's rules on squash and retire epochs, with
  `scan_en` at 0 and the register files left free. The proof covers the
  RTL, not a netlist, and ABC's pdr left the same miter undecided after
  30 minutes. The survivor before it, bank 7's pointer clock gate held
  open, led to the fault that layout e7 fixes, and is equivalent on the
  fixed RTL by reasoning only (specification, Verification), which no tool
  has proved.
- The grade's margins are small: 5.5 ps of setup on the training inputs
  against the neighbours and 20.1 ps on the worst register-file path,
  which rests on a typical-only view (design review, G5). Its fast-corner
  mean stays about 20 ps under the edge of release 1.0's fast window, and
  a netlist synthesized at high effort missed that edge at 16 flops (trial
  gt7c); the grade's own window takes it. Aiming the port registers' trunk
  ends 10 ps later was not shown to help, because the placement after it
  moved the paths by more (trials g5, g6).
- The grade's release run counts the mutants by the main bench alone, which
  leaves one control mutant of the fit test alive (19 of 20); the grade's
  directed bench catches it, but the sign-off command leaves an extra bench
  out at a release.
- The grade was signed off twice, from the clean checkouts of runs r8 and r10, and its release run (r9) once.
- The protocol models have no clock gates, so they could not show that
  fault. Only the bench at the RTL covers the gates' enables.
- The drop's parts are measured by `make drop-parts` for every level, from
  the power of that level's sign-off run. On release 1.0's and 1.1's
  layouts the rails take 7.2 mV on VDD and 6.3 mV on VSS against their
  5 mV share (whole drop 11.1 and 10.2 mV of 14), and four rows of
  `signoff/pending` list them. The measurement reads 4 to 27 % above
  sign-off's whole drop on the same layouts, nearly all of it in the
  rails, for a cause not found (specification, Power).
- Release 2.1 misses its power goal: 68.31 mW on its layout lp10e against
  67.0 mW. The two trials at 68.14 mW missed skew or insertion. The tree
  builder's buffer count moves with the placement and its settings by up to
  550 buffers and the clock power by about 1.3 mW, and power recovery of
  the data cells after routing was taken back whole by the repair each
  time it was tried. The goal stands in `signoff/pending`. Release 2.1's
  skew is 57.5 ps at the slow corner by the project's report (limit
  60 ps), and its setup against the neighbours 6.0 ps.
- Release 2.1's latency is not stable between netlists: with a netlist of
  high synthesis effort and nothing else changed (trial lp10h), its mean
  moved 1.2 ps but its latest register 18.5 ps, to 391.4 ps, past the
  380 ps limit, and 355 registers of the east end's branch fell outside
  the window. The grade's trunk moved 4.7 ps there. A later netlist change
  on this level can fail its insertion check. lp9's flow, without the
  power pricing, did worse on the same netlist (trial lp10i, latest
  register 400.9 ps on other branches), so the leaf sizing that both
  share is the likely cause.
- CI deletes each layout's intermediate databases and parasitics once they
  are used, to stay within a CI machine's disk, so a failing CI step
  leaves fewer files to read than a local build.
- The limits of release 2.0 and 2.1 give the log register file 0.58 mW
  and the table 1.26 mW, where the specification's figures times 952/833
  give 0.571 and 1.257 mW, so their power counts 0.18 mW more. The limits
  are locked, and release 2.0's 70.7 mW, on which the goal's 5 % was taken,
  counts the same figures. The row `limits_macro_power_l2pf_1200` of
  `signoff/pending` lists it.
- `make signoff` exits 0 when a level ends SIGNOFF OPEN on a goal that
  `signoff/pending` lists, as release 2.1 does, so its exit status alone
  does not show sign-off. The README and run r10 give each level's line.
- Release 1.1's worst setup path has 23.9 ps (release 1.0: 40.7 ps), its
  skew among the flops is 58.3 ps (limit 60 ps), and its clock slew rose to
  48.2 ps (limit 60 ps) on leaves that took new flops. A later ECO has less
  room.
- The databases of ECO trials t6 and e1 to e3 are gone; their figures are
  the ones read from their logs at the time.
- Metal density fill is not inserted: the flow's density-fill step is off.
  Filler and decap cells are placed. Fill is left to the chip.
- Sign-off's DRC deck ran on 65 of the die's 325 windows, as the command drew
  them, and passed there; 57,958 markers (58,438 on release 1.1) in 14 rules
  that stock blocks break too are not judged by it.
- Power and drop take the register files at the specification's power: the
  kit's views carry a placeholder clock energy, which the sign-off views drop
  (`scripts/macro_lib.py`). Paths through the register files rest on their
  typical-only timing views.
- The clock tree's latency moves with the placement from run to run (slow
  corner means from 318 to 357 ps in runs p8 to p17, and a 60 ps jump
  between trials p24 and p25, whose netlists differed only in which net
  kept the logic behind 37 port buffers). A clock input buffer sized after
  the tree can add 6 to 45 ps but take none away. The insertion report
  holds every run to its window, and the port check against the neighbors
  guards what the window is for.
- The layout's constraints hold output hold to the neighbors' clock with
  the fast corner's gap only. The slow corner's gap is larger and is left to
  the port check (65.1 ps of hold in r3).
- The view comparison covers 22 ports. The floorplan check holds every
  pin's cell within 15 um of the pin, which is what kept the views exact.
- Hold repair on estimated wires overshoots on input ports; the step after
  detailed routing takes the surplus back on extracted wires.
- Hold cells on scan shift paths rose from 128 to 185 with the new stitch
  order (counted after the tree on trial p11's placement), because the
  shorter hops cover less skew between clock-gate branches.
- The equivalence check folds the layout's copies of the lane clock gates
  back into their gates before it compares (`tools/`), after proving from
  the netlist that they share enable, clock and test enable.

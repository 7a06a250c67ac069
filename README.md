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

Four levels are built. Release 1.1, a functional ECO on release 1.0's
layout at level `l2pf_eco1`, and release 2.0, release 1.1's function at
1.2 GHz in the same outline and pins at level `l2pf_1200`, are signed off
(run r11). Release 2.1, the grade with less clock power and spare cells
(level `l2pf_1200_lp`), misses its power goal and is not signed off.
Release 1.0 (level `l2pf`) has a fault in its queue, which the other three
mend, and is left as it is, with its function, power and drop checks failing and listed in
`signoff/pending`: it should not be integrated. Only SIGNOFF PASS of the
`signoff` command counts as signed off.

The fault: a request that waits in the queue's read stage while
`l2req_ready` is low took its line from the register files' read data two
or more cycles after the read, which the register files do not hold, so
under back-pressure `l2req` could carry an arbitrary line. The register
files' models in `macros/` now keep no read data over an edge without a
read, as the kit's model, and the bench fails on release 1.0's RTL with
them. The mend, `eco/line_hold.patch`, keeps the line in flops beside its
epoch (design review, Q1; `runs/m1-m13-line-hold.rst`).

## Release 1.0

**Release 1.0 carries the queue fault above and is not to be integrated.**
Its RTL, bench and layout stay as they were, because its routed database is
the start of release 1.1's ECO and its outline and pins are every level's.
With the register-file models that keep no read data, 11 of its 12 bench
runs fail at the first request that waited through a stall, and so do its
gate-level runs; coverage and mutants cannot run without a passing bench.
These four checks stand in `signoff/pending`. Power, drop and the
goals' throughput figures need the same workload run, so run r11 gave
SIGNOFF FAIL for `l2pf` on them; they now stand in `signoff/pending` too,
and a partial run with those rows shows them open. Everything below was true
of release 1.0 before the models changed.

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
RTL, model and bench changes are patches under `eco/`, ECO 1's three and
then the queue line hold, which make applies to a copy in
`build/eco1/src`. The ECO stages (`eco/eco1.mk`, `flow/eco1_*.tcl`) then
run from release 1.0's finished database:

1. synthesis of the patched RTL with release 1.0's script and settings;
2. a compare of the register cones of both netlists (536 changed endpoints,
   16 of them clock gate enables, 216 new flops, 4,637 cells in the new
   cones), and the patch, which carries the new cones into the routed
   database, reuses 1,753 of its nets and removes the 1,376 dead cells of
   the old cones;
3. each new flop on the nearest leaf of its own gated clock and into a scan
   chain near it (16 chains of 814 to 822 flops); a gate that gains more new
   flops than it had sinks, the queue's held gate with 40, gets copies of
   itself among them instead;
4. placement of the new cells only, every cell of release 1.0 locked, with
   the copied gates' flops grouped again by their legal places;
5. incremental routing of the touched nets, repair on extracted wires,
   fill and GDS.

The clock tree is not rebuilt. Layout e8 is release 1.1's (SHA-1
60f05bde4b...). Run r11, `make signoff` from a clean checkout of commit
5cc6a54, built all four levels and ended with SIGNOFF PASS for `l2pf_eco1`
(30 passed, `frozen` and `lock` among them), and every check of the project's own
passed on its layout (`runs/r11-line-hold.rst`). No release run
(`--release`) has been made on e8. The earlier layout e7 (commit ea5ec27,
runs r6 and r7, `runs/e1-e7-eco1.rst`) carried the queue fault and is no
longer built.

An earlier layout, e6, had passed sign-off (run r5) before the mutant
check's survivors led to a fault of the patched RTL. The newest check could
ask to empty the log while the pointers' clock gate stayed closed, so the
emptying was lost, and a retire 511 later let a squash undo a retired update
(design review, M3). The newest check now opens the gate, and bench case
E12 fails without that.

The ECO level's [frozen] table in `signoff/l2pf_eco1.toml` starts from
release 1.0's routed DEF and keeps ports, pins, pin order, outline, clock
tree and placement. Its exceptions are the 1,376 removed cells (listed by
`make eco1-except` from the patch stage's report and held there by `make
eco1-except-check`), the 216 new flops on the tree, the queue's gate copies
and their feeds, and one flop a bank that keeps its place under a new name.
Sign-off found no other change.

![Routed layout of run e8](doc/images/layout_eco1.png)

Layout e8 (release 1.1) as run r11 built it, drawn as release 1.0's picture
above by `make eco1-picture`: the macro rows and channels are release
1.0's, and so is the clock tree, with the 216 new flops on its leaves and
the queue's gate copies at the east end.

The views of release 1.1 are built by `make eco1-handoff` into
`build/eco1/handoff`, with the same view checks as release 1.0's, and the
LEF and Liberty views are committed in `views/eco1/` (`make
eco1-release-views`) under [[rebuilt]] of `signoff/l2pf_eco1.toml`. The LEF
is the same file as release 1.0's, and `make eco1-pin-order-check` holds it
to the integration notes' pin table. Its Liberty views agree with the routed
block within 0.71 ps with sharp edges and 0.46 ps with drivers. The scan
chains are longer than release 1.0's (integration notes, Scan).

## Release 2.0 (the 1.2 GHz grade)

Release 2.0 is a faster grade of release 1.1, level `l2pf_1200`: release
1.1's function cycle for cycle at the ports, at 833 ps at the slow corner
(1.2 GHz), in release 1.0's outline and pins, so that it drops into the same
place on the floor with the same LEF. The port budgets keep their share of
the period (release 1.1's times 833/952), and the register files' power
scales with the clock. Its plan is the document Puelo-L2PF 1.2 GHz grade,
reviewed as rows G1 to G10 of the design review.

The grade's RTL is release 1.1's patched copy, the queue line hold
included, with `grade/rtl.patch` on top,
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

The grade took the queue line hold as a new run of its own flow, layout g10
(SHA-1 1b0b87cf9d...), whose clock came out as the trunk intends (322.6 to
361.5 ps at the slow corner). Run r11, `make signoff` from a clean checkout
of commit 5cc6a54, ended with SIGNOFF PASS for `l2pf_1200`
(30 passed, `frozen` and `lock` among them), and every check of the project's
own passed on g10 (`runs/r11-line-hold.rst`). No release run (`--release`)
has been made on g10. The grade's earlier layout g9 (commit bd7812c, runs
r8 and r9, `runs/r8-r9-release-2.0.rst`) carried the queue fault and is no
longer built.

![Routed layout of run g10](doc/images/layout_1200.png)

Layout g10 (the grade, as run r11 built it), drawn as release 1.0's picture
by `make grade-route-picture`: the macro rows and channels are release
1.0's, and the clock trunk's spine runs along the middle band from the pin
at mid-south to the bank columns, the west strip and the east end.

The grade's views are built by `make grade-handoff` into
`build/l2pf_1200/handoff` with release 1.0's view checks, and its LEF and
Liberty views are committed in `views/l2pf_1200/` (`make
grade-release-views`) under [[rebuilt]] of `signoff/l2pf_1200.toml`. The
LEF is byte for byte release 1.0's, and the Liberty views agree with the
routed block within 0.72 ps with sharp edges and 0.48 ps with drivers. The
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

4. The queue line hold comes as an ECO on lp10e's routed database: the
   level builds lp10e from the grade's RTL without the mend (to its routed
   DEF, SHA-1 e6b558ab5d...) and runs ECO 1's stages on it with the grade's
   RTL, in `build/l2pf_1200_lp/line` (layout lp11, SHA-1 bbeb93b74a...). The
   level's own flow on the new netlist moved its latency to a skew of
   71.0 ps (trial lp11a), as trial lp10h had. The ECO adds 40 flops, 82
   cells and 16 copies of the queue's held gate under two feeds, and removes
   41 cells (`runs/m1-m13-line-hold.rst`).

**Release 2.1 is not signed off.** Its power goal, 67.0 mW (5 % below
release 2.0), is missed: layout lp11 takes 70.32 mW (lp10e 68.31 mW; the rise is mainly the
register-file models' unknown read data, see below).
Three attempts failed, each in the run records
(`runs/lp1-lp9-low-power.rst`, `runs/lp10-power-pricing.rst`): the
builder on slower RVT and LVT cells (72.58 mW), the builder's buffers
sized after it (68.97 mW on lp9), and power priced in placement and
repairs (68.14 to 68.58 mW, the lowest two missing skew or insertion).
Recovery of the data cells after routing was taken back whole by the
repair. The builder's buffer count moves between 1,262 and 1,809 with the
placement and its settings, and the clock power by 1.3 mW with it. The goal
stands in `signoff/pending`. Every other check of sign-off passes on lp11,
and so does every check of the project's own: run r11, `make signoff` from
a clean checkout of commit 5cc6a54, gave SIGNOFF OPEN for `l2pf_1200_lp`
on the goal alone (29 passed; `runs/r11-line-hold.rst`). The hand-off
views are lp11's, committed in `views/l2pf_1200_lp/` under [[rebuilt]] of
`signoff/l2pf_1200_lp.toml`; the LEF is byte for byte release 1.0's, and the
Liberty views agree with the block within 0.86 ps with sharp edges and
0.61 ps with drivers.

![Routed layout lp11](doc/images/layout_1200_lp.png)

Layout lp11 as run r11 built it, drawn as the grade's picture by `make
lp-route-picture`. It differs from the grade's mainly below the trunk's
ends.

## Targets and results

### Release 1.0

Figures are from run r3, the release build: `make signoff` from a clean
checkout of commit 92c07a5, unless the row says otherwise. They were taken
with the register-file models that held their read data; with the present
models release 1.0's bench, power and drop cannot be measured, and its
layout figures are unchanged (run r11 rebuilt r3's routed DEF). Sign-off figures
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

Figures are from run r11, `make signoff` from a clean checkout of commit
5cc6a54, on layout e8, and from the project's own checks that it ran on the
same layout. The same estimates hold as for release 1.0. Rows that release
1.0's table holds and the ECO cannot change (uncertainty, outline, the
shift clock's budgets) are left out.

| target | specification | result | source |
|---|---|---|---|
| clock, slow corner | 952 ps, setup slack >= 0 | met, +22.5 ps worst in mode `func` (a bank retire epoch to bank 9's `log_count`) | sign-off `slack`, r11 |
| hold, fast corner | >= 0 | met, +12.2 ps worst, both modes at both corners | sign-off `slack`, r11 |
| scan shift | 100 MHz | met (mode `shift`, both corners, setup +6.66 ns) | sign-off `slack`, r11 |
| port budgets | 520, 480, 380, 420 ps | in the SDC; against the neighbors' 380 ps clock worst setup 21.2 ps and hold 22.5 ps | sign-off `sdc`, `make eco1-port-check`, r11 |
| insertion delay | <= 380 ps, slow corner | 312.3 to 366.7 ps (mean 341.7 ps) | `make eco1-insertion`, r11 |
| skew | <= 60 ps, macro pins included | 54.4 ps slow, 44.7 ps fast, 46.0 ps typical; sign-off reads 50.0 ps clock skew and 20.4 ps at the port registers (limit 47.6 ps), clock slew 47.1 ps (limit 60 ps) | `make eco1-insertion`, sign-off `clocks`, r11 |
| hold buffers | < 7 % of cell area | 2.44 % (4,605 cells, 293.6 of 12,018.1 um2) | `make eco1-layout-figures`, r11 |
| SLVT share | <= 35 % of cells | 14.7 % (12,762 of 86,587 cells) | `make eco1-layout-figures`, r11 |
| utilization | at most 70 % routed | 68.4 % | `make eco1-layout-figures`, r11 |
| static IR drop | <= 2 % per rail | 1.45 % VDD (10.1 mV), 1.15 % VSS (8.1 mV); rails over their 5 mV share as on release 1.0 (specification, Power) | sign-off `ir`, `make eco1-drop-parts`, r11 |
| power | (workload) | 61.4 mW at TT: clock 6.0, sequential 9.0, combinational 15.9, register files 30.4 mW | sign-off `power`, r11 |
| scan | 16 chains, balanced within 10 % | 16 chains of 814 to 822 flops, shift simulated through all | `make eco1-scan-check`, r11 |
| routing | M1 to M7 signals, M8 and M9 power | no signal above M7, no router violation, sign-off `drc` passes (65 of 325 windows) | sign-off `routing` and `drc`, r11 |
| equivalence | ECO netlist equal to the patched RTL | sign-off `equiv` and `rtl`, and `make eco1-equiv` EQUIVALENT, with `scan_en` at 0 | r11 |
| training rate, squash, restore | >= 90 %, <= 3, <= 37 cycles | 91.0 %, 2, 35, with register-file models that keep no read data | sign-off `bench` and `goals` on the patched copy, r11 |
| coverage | 90 % of lines and branches | 100 % of 834 lines and of 213 branches | sign-off `coverage`, r11 |
| mutants | 26 of 30, 14 of 20 in control | 100 % (30 of 30); 95 % in control (19 of 20), survivor 108 proved equivalent by `make formal-survivor` | sign-off `mutants`, r11 |
| frozen layout | ports, pins, pin order, outline, clock tree, placement | 0 changes besides the listed exceptions | sign-off `frozen`, r11 |
| size of the change (goals) | cells added <= 8,500, removed <= 1,700, moved 0, nets rerouted <= 16,800 | 6,268 added, 1,650 removed, 0 moved or resized, 13,111 nets rerouted | sign-off `frozen` and `goals`, r11 |
| standard cells | | 69,759 synthesized, 86,587 routed without taps and fill | sign-off, r11 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed, 4 not applicable | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, r11 |
| release | SIGNOFF PASS with `--release` | not run on e8 (e7 passed, run r7, with the queue fault) | |
| hand-off views | as release 1.0 | built and checked, LEF equal to release 1.0's, views within 0.71 ps of the block, 0.46 ps with drivers | `make eco1-handoff`, sign-off `rebuilt`, r11 |

Hold buffers are the cells that hold repair inserts and names `hold` with a
number. Flat timing across a hierarchy does not apply: the block is one
level.

### Release 2.0 (the 1.2 GHz grade)

Figures are from run r11, `make signoff` from a clean checkout of commit
5cc6a54, on the grade's layout g10, and from the project's own checks on it.
The register-file figures are estimates, as for the releases.

| target | specification | result | source |
|---|---|---|---|
| clock, slow corner | 833 ps, setup slack >= 0 | met, +16.7 ps worst in mode `func` (bank 8's log register file to its `log_count`, estimate) | sign-off `slack`, r11 |
| hold, fast corner | >= 0 | met, +12.2 ps worst, both modes at both corners | sign-off `slack`, r11 |
| scan shift | 100 MHz | met (mode `shift`, both corners, setup +6.65 ns) | sign-off `slack`, r11 |
| uncertainty | 30 ps setup, 8 ps hold | in both modes' SDC | sign-off `sdc`, r11 |
| port budgets | 455, 420, 332.5, 367.5 ps | in the SDC; against the neighbors' 380 ps clock worst setup 6.1 ps (`cfg_*` in) and hold 32.4 ps (`scan_*` out, fast); at release 1.0's corner ratio hold 40.8 ps | sign-off `sdc`, `make grade-port-check`, `make grade-port-check-release-ratio`, r11 |
| insertion delay | <= 380 ps, slow corner | 322.6 to 361.5 ps (mean 338.0 ps) | `make grade-insertion`, r11 |
| skew | <= 60 ps, macro pins included | 38.9 ps slow, 36.8 ps fast, 35.1 ps typical; sign-off reads 36.1 ps clock skew and 17.3 ps at the port registers (limit 41.7 ps) | `make grade-insertion`, sign-off `clocks`, r11 |
| latency between two netlists | (plan) | mean moved 4.5 ps, latest sink 4.7 ps (release 1.0's builder: 60 ps); with the queue line hold the mean moved 3.9 ps and the latest sink 1.0 ps from g9 | trials gt7a and gt7c, g9 and g10 |
| hold buffers | < 7 % of cell area | 1.83 % (3,611 cells, 229.4 of 12,511.1 um2) | `make grade-layout-figures`, r11 |
| SLVT share | <= 35 % of cells | 18.1 % (16,182 of 89,248 cells) | `make grade-layout-figures`, r11 |
| utilization | 63 % at RTL freeze, in release 1.0's outline; at most 72 % routed (the grade's own bound) | 64.0 % of the core by the grade's synthesized cells with scan flops (g9), 70.1 % routed | the floorplan's outline line, `make grade-layout-figures`, r11 |
| outline and pins | release 1.0's | 0 changes to ports, pins, pin order and outline; LEF byte-equal to release 1.0's | sign-off `frozen`, `make grade-pin-order-check`, r11 |
| static IR drop | <= 2 % per rail | 0.94 % VDD (6.60 mV), 1.01 % VSS (7.06 mV); every part within its share, rails 3.78 and 4.26 mV of 5 mV | sign-off `ir`, `make grade-drop-parts`, r11 |
| power | (workload) | 73.2 mW at TT: clock 10.9, sequential 10.3, combinational 17.1, register files 35.0 mW (g9: 70.7 mW) | sign-off `power`, r11 |
| scan | 16 chains, balanced within 10 % | 16 chains of 820 and 821 flops, shift simulated through all | `make grade-scan-check`, r11 |
| routing | M1 to M7 signals, M8 and M9 power | no signal above M7, no router violation, sign-off `drc` passes (65 of 325 windows) | sign-off `routing` and `drc`, `make grade-check-wiring`, r11 |
| equivalence | routed netlist equal to the grade's RTL | sign-off `equiv` and `rtl`; `make grade-equiv` EQUIVALENT with `scan_en` at 0; `make grade-rtl-equiv`: the grade's RTL equal to release 1.1's | r11 |
| training rate, squash, restore | >= 90 %, <= 3, <= 37 cycles | 91.0 %, 2, 35 | sign-off `bench` and `goals`, r11 |
| coverage | 90 % of lines and branches | 100 % of lines and branches | sign-off `coverage`, r11 |
| mutants | 26 of 30, 14 of 20 in control | 100 % and 100 % with the fit test's bench (r11); by the main bench alone, which binds at a release, 100 % and 95 % on g9 (run r9, survivor 93 caught by the fit test's bench) | sign-off `mutants`, r11 and r9 |
| standard cells | at most 164,000 | 71,464 synthesized, 89,248 routed without taps and fill | sign-off, r11 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed, 4 not applicable | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, r11 |
| release | SIGNOFF PASS with `--release` | not run on g10 (g9 passed, run r9, with the queue fault) | |
| hand-off views | GDS, LEF, Liberty at three corners, scan netlist and description, SPEF, SDC, insertion reports | built and checked, views within 0.72 ps of the block (0.48 ps with drivers) | `make grade-handoff`, sign-off `rebuilt`, r11 |


### Release 2.1 (the grade's low-power base)

Figures are from run r11, `make signoff` from a clean checkout of commit
5cc6a54 on layout lp11 (lp10e with the queue line hold by ECO), unless the
row says otherwise. The register-file figures are estimates, as for the
releases. Targets not in the table are release 2.0's and met as the
project's checks show.

| target | specification | result | source |
|---|---|---|---|
| power | at most 67.0 mW on the workload | **missed**: 70.32 mW at TT (clock 8.58, sequential 10.22, combinational 16.56, register files 34.96, leakage 0.26 within them); lp10e 68.31 with the old register-file models, release 2.0's g9 70.66 | sign-off `power` and `goals`, r11 and r10 |
| clock, slow corner | 833 ps, setup slack >= 0 | met, +10.2 ps (queue `r_slot` to the odd line macro's read address) | sign-off `slack`, r11 |
| hold, fast corner | >= 0 | met, +11.7 ps, both modes | sign-off `slack`, r11 |
| port budgets against the neighbours | >= 0 | worst setup 5.4 ps (`train_*` in), at both corner ratios | `make lp-port-check`, `make lp-port-check-release-ratio`, r11 |
| insertion delay | <= 380 ps, slow corner | 316.1 to 375.0 ps (mean 342.1 ps) | `make lp-insertion`, r11 |
| skew | <= 60 ps, macro pins included | 58.9 ps slow, 41.2 ps fast, 46.2 ps typical; sign-off 50.6 ps, port registers 25.0 ps (limit 41.7 ps), clock slew 36.2 ps | `make lp-insertion`, sign-off `clocks`, r11 |
| latency between two netlists | (plan) | **unstable**: with a netlist of high synthesis effort the latest register moved 18.5 ps, to 391.4 ps (lp10h), and with the line hold the skew reached 71.0 ps (lp11a), so the level takes new logic by ECO | `make lp-insertion`, trials lp10h, lp10i, lp11a |
| hold buffers | < 7 % of cell area | 1.81 % (3,528 cells) | `make lp-layout-figures`, r11 |
| SLVT share | <= 35 % of cells | 20.1 % (18,202 of 90,484 cells) | `make lp-layout-figures`, r11 |
| utilization | at most 72 % routed | 69.8 % routed, spares included | `make lp-layout-figures`, r11 |
| static IR drop | <= 2 % per rail, every part within its share | 0.91 % VDD (6.4 mV), 0.83 % VSS (5.8 mV); parts within shares (rails 3.76 and 3.02 mV of 5) | sign-off `ir`, `make lp-drop-parts`, r11 |
| scan | 16 chains within 10 % | 16 chains of 821 to 823 flops, shift simulated through all | `make lp-scan-check`, r11 |
| equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl`; `make lp-equiv` EQUIVALENT | r11 |
| coverage, mutants | as the grade | 100 % lines and branches; mutants 100 % of 30 and 100 % of 20 control with the fit test's bench | sign-off, r11 |
| outline and pins | release 1.0's | 0 changes; LEF byte-equal | sign-off `frozen`, `make lp-pin-order-check`, r11 |
| sign-off | SIGNOFF PASS | **not reached**: SIGNOFF OPEN, 29 passed, `goals` open on power | `make signoff`, r11 |
| spare cells | a mix of gates and flops, inputs tied, a report | 392 cells in 28 groups, none used by the ECO; `views/l2pf_1200_lp/l2pf_spares.txt` | `make lp-spares`, r11 |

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
| `macros/` | behavioural models of the three register files, with the pins of their LEF views and no read data after an edge without a read |
| `model/`, `tb/` | the reference model, the self-checking testbench and the reset check |
| `protocol/` | the squash-recovery protocol models |
| `eco/` | release 1.1's RTL, model and bench changes as patches, the queue line hold's RTL patch, and the make rules of the ECO stages |
| `grade/` | the 1.2 GHz grade's RTL patch on release 1.1 and its make rules |
| `tests/` | the grade's directed bench of the stride fit test |
| `formal/` | the proof of release 1.1's surviving control mutant |
| `constraints/` | one SDC per mode, `func` and `shift`, and the layout's constraints; the grade's in `constraints/l2pf_1200/` |
| `flow/` | floorplan, pins, macros, bank regions, power grid, scan, clock tree, checks, reports and pictures; the grade's settings, clock trunk and repair after routing in `flow/l2pf_1200/` |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed LEF abstract and Liberty views of release 1.0, written by `make handoff`, those of release 1.1 in `views/eco1/`, the grade's in `views/l2pf_1200/` and release 2.1's, with its spare report, in `views/l2pf_1200_lp/` |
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
| `make ci` | the test command, with an empty `HOME`, in three parts side by side (the grade's and release 2.1's outputs follow the releases' part). At eight threads, for release 1.0: sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the flow at full size through detailed routing and the GDS, the route check against `signoff/pending`, equivalence, the scan shift, floorplan, wiring, figures, insertion and port checks with their self-tests, the early sign-off on the placed DEF, the hand-off views with their checks and self-tests, and sign-off's comparison of the committed views with the built ones; then for release 1.1 the same function checks on the patched copy, the ECO stages, the except-list check, the early sign-off on the ECO's DEF, the project's checks on the ECO layout, its hand-off views and pin table, and sign-off's `frozen` and `rebuilt` checks, and the survivor proof with its self-test. At six threads, for the grade: sign-off's function checks on the grade's RTL, the RTL proof against release 1.1's with its self-test, the flow through detailed routing and the GDS, the route check, equivalence, the reset, scan, floorplan, wiring, figures, insertion and both port checks, the early sign-off, the hand-off views with the pin table, and sign-off's `frozen` and `rebuilt` checks. At six threads, for release 2.1: the flow to lp10e and the ECO of the queue line hold on it, the grade's checks on the ECO's layout, both port checks, the spare report, the early sign-off, the pin table and sign-off's `frozen` and `rebuilt` checks. Once a layout's final is written, CI deletes its intermediate databases, and once its checks have run, its parasitics and hand-off GDS, because the four layouts with all their files fill about 17 GB and a CI machine ran out of space at 995 s. All three parts side by side took 27 minutes (1,631 s, "ci: 75 passed, 0 failed") from a clean clone of commit 03c31a9 with `.ci/run` and an empty `HOME`, on 15 cores, and the build folder's largest size, sampled every 15 s, was 10.4 GB, with 14.8 GB of memory in use at most; the commits after it change only documents, run records and pictures. With release 1.0's function checks failing on the queue fault, its function step passes only because `signoff/pending` lists them |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stage by stage; each stage is redone only when its inputs change |
| `make signoff` | for each level in turn (`signoff-l2pf`, `signoff-eco1`, `signoff-grade`, then `signoff-lp`), the flow or the ECO stages, the hand-off views, the whole sign-off run (about 30 minutes with four jobs; one such run at a time), then the project's own checks; 65 and 71 minutes in all for r5 and r6 (two levels), 111 minutes for r8 (three levels), for r10 (four levels) 140 minutes after the four layouts had been built side by side in 12 minutes, and for r11 126 minutes after 13 minutes of layouts. `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv` |
| `make eco1-finish` | the ECO stages from release 1.0's finished database to the ECO's GDS in `build/eco1` (about six minutes once release 1.0 is built); `make eco1-checks` runs the project's checks on that layout, `make eco1-<check>` one of them, and `make eco1-early` the early sign-off on its DEF |
| `make eco1-handoff`, `make eco1-release-views` | release 1.1's hand-off views in `build/eco1/handoff` with their checks, and the copy of its LEF and Liberty views into `views/eco1/` |
| `make eco1-except`, `make eco1-except-check` | writes the [frozen] except list of `signoff/l2pf_eco1.toml` from the patch stage's report, and fails where the committed list differs |
| `make port-check`, `make port-mean` | every port path of both modes at the slow and fast corners, against the neighbors' 380 ps clock and against the block's own mean arrival |
| `make handoff` | the hand-off views in `build/handoff` (see Release 1.0), then their checks: `make handoff-check` (LEF against the DEF, arcs for every port, every clock sink in the insertion reports) and `make view-compare` (22 ports of each Liberty view against the routed block, with sharp edges and with the constraints' drivers, within 2 ps) |
| `make release-views` | copies the built LEF and Liberty views into `views/` and generates the pin-order table `doc/pin_order.rst`, for a release commit; `make pin-order-check` holds the table to the committed LEF |
| `make picture`, `make route-picture` | pictures of the placed and the routed design |
| `make model` | the protocol models of both releases with their broken variants (about twenty minutes on four threads, outside CI) |
| `make grade-finish`, `make grade-<target>` | the grade's flow to its GDS in `build/l2pf_1200`, and any target of the Makefile on the grade (`grade-checks`, `grade-handoff`, `grade-port-check`, `grade-route-picture`, ...); `make grade-release-views` copies its views into `views/l2pf_1200/` |
| `make lp-finish`, `make lp-line-finish`, `make lp-<target>` | release 2.1's flow to lp10e's GDS in `build/l2pf_1200_lp`, then the ECO of the queue line hold on it in `build/l2pf_1200_lp/line`, and the project's checks and views on the ECO's result (`lp-checks`, `lp-handoff`, `lp-spares`, `lp-route-picture`, ...); `make lp-release-views` copies its LEF, Liberty views and spare report into `views/l2pf_1200_lp/` |
| `make drop-parts` | the static drop of each net as is and with each part of the supply path made ideal, judged against its share; reads the level's sign-off power, so it runs after sign-off (`eco1-drop-parts`, `grade-drop-parts`, `lp-drop-parts` for the other levels), with `make drop-parts-selftest` |
| `make grade-rtl-equiv` | the proof that the grade's RTL equals release 1.1's at every register, port and macro pin (about two minutes), with a self-test |
| `make formal-survivor`, `make formal-survivor-selftest` | the proof of release 1.1's surviving mutant (about 3 minutes) and its self-test, the same term held at 1, which must give a port mismatch (about 2 minutes) |

## Open items and weak points

- Release 1.0 carries the queue fault (design review, Q1) and is left as
  it is: its bench, gatesim, coverage and mutant checks fail with the
  register-file models that keep no read data, four rows of
  `signoff/pending` list them, and it should not be integrated. It also
  needs two rules on retire epochs that a server core breaks in normal
  running (specification, Protocol models). Release 1.1 mends the one and
  drops the other.
- The ECO stages' copies of the queue's held gate were found by thirteen
  trials, not by a tool: the placement stage groups the new flops, sizes
  and places the copies and feeds by rules read from the clock paths
  (`runs/m1-m13-line-hold.rst`). Release 2.1's skew is 58.9 ps at the slow
  corner by the project's report (limit 60 ps), 1.4 ps more than lp10e's,
  and its flow's last setup slack 0.6 ps, so a later ECO on it has little
  room.
- Release 2.1's own flow cannot take a new netlist: on the RTL with the
  line hold its skew was 71.0 ps (trial lp11a), as trial lp10h's was, so
  the level builds lp10e from the RTL without the mend and mends it by ECO.
- Release 1.1 and 2.0 have had no release run (`--release`) on layouts e8
  and g10; the releases that had one (r7, r9) carried the queue fault.
- The power of the three levels with the queue line hold reads 1.8 to
  2.5 mW above their layouts before it (release 1.1 61.4 against 59.6 mW,
  the grade 73.2 against 70.7, release 2.1 70.3 against 68.3). The
  register-file models now give unknown read data after an edge without a
  read, and sign-off's activity run gives it a new random value at every
  idle edge: bit 0 of bank 0's log read data toggles at 35 % of the clock's
  rate on release 2.1's workload, where the log reads seldom. The logic
  behind idle register files therefore counts toggles that a macro holding
  its data would not make. The rise was not separated into this and the
  new layouts' own part.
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
- The grade's margins are small: 6.1 ps of setup on the configuration
  inputs against the neighbours and 16.7 ps on the worst path,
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
- The grade's layout g9 was signed off twice, from the clean checkouts of
  runs r8 and r10, with a release run (r9); its layout g10, with the queue
  line hold, once (r11).
- The protocol models have no clock gates, so they could not show that
  fault. Only the bench at the RTL covers the gates' enables.
- The drop's parts are measured by `make drop-parts` for every level, from
  the power of that level's sign-off run. On release 1.0's and 1.1's
  layouts the rails take 7.2 mV on VDD and 6.3 mV on VSS against their
  5 mV share (whole drop 11.1 and 10.2 mV of 14), and four rows of
  `signoff/pending` list them. The measurement reads 4 to 27 % above
  sign-off's whole drop on the same layouts, nearly all of it in the
  rails, for a cause not found (specification, Power).
- Release 2.1 misses its power goal: 70.32 mW on its layout lp11
  (68.31 mW on lp10e) against 67.0 mW. The two trials at 68.14 mW missed skew or insertion. The tree
  builder's buffer count moves with the placement and its settings by up to
  550 buffers and the clock power by about 1.3 mW, and power recovery of
  the data cells after routing was taken back whole by the repair each
  time it was tried. The goal stands in `signoff/pending`. Release 2.1's
  setup against the neighbours is 5.4 ps.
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
- Release 1.1's worst setup path has 22.5 ps (release 1.0:
  40.7 ps), its skew among the flops is 54.4 ps (limit 60 ps), and its clock
  slew is 47.1 ps (limit 60 ps) on leaves that took new flops. A
  later ECO has less room.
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

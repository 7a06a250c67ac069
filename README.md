# Puelo-L2PF

Puelo-L2PF is the per-core L2 stride and stream prefetcher of our server
processor. It takes four executed-load records a cycle from the core, learns a
stride for each load PC in sixteen stride-table banks, catches sequential
streams in a 32-entry tracker, filters recently sent lines, and issues one
line request a cycle to the L2 controller. On a squash it cancels every
younger request within two cycles and each bank undoes its own training from
an undo log. It is one flat ASAP7 block, `l2pf`, at 1.05 GHz (952 ps at the
slow corner) with 38 register-file macros.

![Routed layout](doc/images/route.png)

The routed layout of run p8 (commit 4ccb04d): the stride-table and log macros
stand in two rows along the north and south edges, each bank's pair facing
its channel, with the filter and queue macros at the east end. Signals are
routed on M2 to M7. The picture is made by `flow/picture.tcl` (`make
route-picture`) and copied here.

The design is not signed off. The whole sign-off run on run p8 ends in
SIGNOFF OPEN: 26 checks pass, and setup at the slow corner and the static IR
drop miss. Both misses stand in `signoff/pending` with their figures.

## Targets and results

Figures are from run p8 (commit 4ccb04d) unless the row says otherwise.
Sign-off figures come from the whole sign-off run on p8's routed layout; the
other layout figures come from the project's own checks on the same layout.
Every timing figure on a register file's path rests on its typical-only view
with a 10 % derate and is an estimate.

| target | specification | result | source |
|---|---|---|---|
| clock, slow corner | 952 ps, setup slack >= 0 | -5.4 ps on 18 of 29,337 endpoints (`train_*` to the T0 flops), TNS -44 ps | sign-off `slack`, p8 |
| hold, fast corner | >= 0 | met in both modes at both corners | sign-off `slack`, p8 |
| scan shift | 100 MHz | met (mode `shift`, both corners) | sign-off `slack`, p8 |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | sign-off `sdc`, p8 |
| port budgets | 520, 480, 380, 420 ps | in the SDC, from the tree's mean arrival | sign-off `sdc`, p8 |
| insertion delay | <= 380 ps to every flop and SRAM clock pin, slow corner | 332.8 to 377.9 ps (mean 357.4 ps) | `make insertion`, p8 |
| skew | <= 60 ps, macro pins included | 45.1 ps slow, 21.8 ps fast, 29.0 ps typical; sign-off reads 38.0 ps clock skew and 10.1 ps at the port registers | `make insertion`, sign-off `clocks`, p8 |
| hold buffers | < 7 % of cell area | 2.81 % (4,952 cells, 328 of 11,698 um2) | `make layout-figures`, p8 |
| SLVT share | <= 35 % of cells | 12.8 % (10,645 of 83,226 cells) | `make layout-figures`, p8 |
| utilization | 63 % at RTL freeze | 61.9 % synthesized with scan, 67.3 % routed | outline and `make layout-figures`, p8 |
| static IR drop | <= 2 % per rail | 5.31 % VDD, 5.31 % VSS, at the east-most log macros | sign-off `ir`, p8 |
| scan | 16 chains, balanced within 10 % | 16 chains of 807 and 808 flops, shift simulated through all | `make scan-check`, p8 |
| routing | M1 to M7 signals, M8 and M9 power | no signal above M7, no router violation, sign-off `drc` passes (its deck on 65 of 325 windows) | `make check-wiring`, sign-off `routing` and `drc`, p8 |
| equivalence | routed netlist equal to the RTL | proven with `scan_en` at 0 | `make equiv` and sign-off `equiv`, p8 |
| training rate, 4 records a cycle | >= 90 % | 91.0 % (`FIGURE train_pct`) | sign-off `bench`, p8 |
| squash to last younger request | <= 3 cycles | 2 (`FIGURE squash_cycles`) | sign-off `bench`, p8 |
| squash to end of restore | <= 37 cycles | 35 (`FIGURE restore_cycles`) | sign-off `bench`, p8 |
| coverage (sign-off's bar) | 90 % of lines and branches | 100 % of 804 lines and of 200 branches | sign-off `coverage`, p8 |
| mutants (sign-off's bar) | 26 of 30, 14 of 20 in control | 100 %, 100 % in control | sign-off `mutants`, p8 |
| standard cells | 82,000 planned (estimate) | 66,810 synthesized (66,643 logic cells), 83,226 routed without taps and fill | synthesis, p8 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed, `ir` and `slack` open and listed in `signoff/pending` | whole sign-off run with `--record` on p8, commit c4c163a |

Hold buffers are the cells that hold repair inserts and names `hold` with a
number. Flat timing across a hierarchy does not apply: the block is one
level.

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
| `constraints/` | one SDC per mode, `func` and `shift`, and the layout's constraints |
| `flow/` | floorplan, pins, macros, bank regions, power grid, scan, clock tree, checks, reports and pictures |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The build needs the tools listed in `tools/`, the OpenROAD flow scripts with
the ASAP7 platform, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off and must be installed. `build/` holds every
result and can be a link to a scratch disk. Flow stages run on eight threads
(`THREADS`), and their results repeat exactly at a fixed thread count: CI's
run from a clean clone at commit c4c163a gave run p8's slack to the
picosecond.

| command | what it does |
|---|---|
| `make ci` | the test command, about 23 minutes on eight threads: sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the flow at full size through detailed routing and the GDS, the route check against `signoff/pending`, equivalence, the scan shift, floorplan, wiring, figures and insertion checks with their self-tests, and the early sign-off on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stage by stage; each stage is redone only when its inputs change |
| `make signoff` | the flow, the whole sign-off run (about 70 minutes with four jobs; one such run at a time), then the project's own checks and the hand-off views |
| `make handoff` | GDS, LEF abstract, netlist, constraints, and the Liberty view, SPEF and insertion report of each corner |
| `make picture`, `make route-picture` | pictures of the placed and the routed design |
| `make model` | the protocol models (about seven minutes, outside CI) |

## Open items

- Setup at the slow corner misses by 5.4 ps on training inputs: hold repair
  at the fast corner put up to five HB delay cells (about 290 ps at the slow
  corner) on those input paths, inside a 402 ps budget.
- Static IR drop is 5.3 % on both rails against 2 %, worst at the log macros
  of the east-most banks.
- The port paths have not been timed against the neighbors' own 380 ps
  clock latency (review finding S2).
- Insertion at the slow corner is 377.9 ps, 2 ps inside the 380 ps limit.
- Scan chains 10, 13 and 15 carry 526, 345 and 233 buffers and inverters
  between their flops, most of them hold buffers on the shift paths.
- Two rules on retire epochs that the protocol models needed must be agreed
  with the core (see the specification, Protocol models).

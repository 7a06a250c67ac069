# Puelo-L2PF

Puelo-L2PF is the per-core L2 stride and stream prefetcher of our server
processor. It takes four executed-load records a cycle from the core, learns a
stride for each load PC in sixteen stride-table banks, catches sequential
streams in a 32-entry tracker, filters recently sent lines, and issues one
line request a cycle to the L2 controller. On a squash it cancels every
younger request within two cycles and each bank undoes its own training from
an undo log. It is one flat ASAP7 block, `l2pf`, at 1.05 GHz (952 ps at the
slow corner) with 38 register-file macros.

![Placed layout with its placement density](doc/images/place.png)

The placed layout of run p4 (commit dc5a11c): the stride-table and log macros
stand in two rows along the north and south edges, each bank's pair facing
its channel, with the filter and queue macros at the east end. The colours
show placement density. The picture is made by `flow/picture.tcl` (`make
picture`).

## Targets and results

Figures before the clock tree use ideal clocks. Items not built yet are
listed as such.

| target | specification | result | run, commit |
|---|---|---|---|
| clock, slow corner | 952 ps, WNS >= 0 | WNS -17.5 ps, TNS -17.5 ps (placed, ideal clock) | p4, dc5a11c |
| hold, fast corner | >= 0 | -15.0 ps before the tree and hold repair | p4, dc5a11c |
| training rate, 4 records a cycle | >= 90 % | 91.0 % (`FIGURE train_pct`) | bench `workload`, 5c284c8 |
| squash to last younger request | <= 3 cycles | 2 (`FIGURE squash_cycles`) | bench `squash`, 5c284c8 |
| squash to end of restore | <= 37 cycles | 35 (`FIGURE restore_cycles`) | bench `squash`, 5c284c8 |
| standard cells | 82,000 planned (estimate) | 66,810 synthesized at 16 banks (66,643 logic cells) | p4, dc5a11c |
| utilization | 63 % at RTL freeze | 62.0 % synthesized, 64.8 % placed | p4, dc5a11c |
| SLVT share | <= 35 % of cells | 8.3 % of placed cells, counted by cell name in the placed DEF by hand (no committed script yet) | p4, dc5a11c |
| coverage (sign-off's bar) | 90 % of lines and branches | 100 % of 804 lines, 100 % of 200 branches | coverage check, 8d33910 |
| mutants (sign-off's bar) | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | CI checks, 8d33910 |
| insertion delay | <= 380 ps | not built (clock tree) | |
| skew | <= 60 ps | not built (clock tree) | |
| hold buffers | < 7 % of cell area | not built (hold repair) | |
| static IR drop | <= 2 % per rail | not run | |
| scan | 16 chains, within 10 % | 12,919 scan flops swapped in, chains not stitched | p4, dc5a11c |
| sign-off | SIGNOFF PASS | not run whole; early sign-off on the placed DEF | p4, dc5a11c |

The bench figures come from the sign-off command's bench check (all 12 runs
pass). The design is not signed off: the whole sign-off run needs the routed
layout, which does not exist yet, so no pending list has been drawn up. What
is open is listed below.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the port and register interface, the integration notes and the design review |
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the three register files, with the pins of their LEF views |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `protocol/` | the squash-recovery protocol models |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | floorplan, pins, macro placement, bank regions, power grid, scan swap and placement settings |
| `scripts/` | the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The build needs the tools listed in `tools/`, the OpenROAD flow
scripts with the ASAP7 platform, Verilator, and the `signoff` command, which is
the project's sign-off and must be installed. `build/` holds every result and
can be a link to a scratch disk.

| command | what it does |
|---|---|
| `make ci` | the test command, about 22 minutes: sign-off's lock, design, bench and mutant checks, the four-state reset check, synthesis, floorplan and placement at full size, the floorplan check, the self-tests of the flow's own checks, and the early sign-off on the placed DEF |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage; each stage is redone only when its inputs change |
| `make picture` | pictures of the placed design |
| `make model` | the protocol models (about seven minutes, outside CI) |
| `signoff run signoff/l2pf.toml --only design,bench` | the bench alone, about 75 s with its build |

## Open items

- The clock tree, hold repair, scan stitching, routing, GDS and a whole
  sign-off run come next. Until then insertion, skew, hold buffers, IR drop
  and the scan chains are not measured.
- The flow times the `func` mode only. The `shift` mode's paths are not timed
  before the chains are stitched.
- The neighbors are clocked at 380 ps, so the port paths also need a check
  against that latency once the tree exists (review finding S2).
- Two rules on retire epochs that the protocol models needed must be agreed
  with the core (see the specification, Protocol models).
- Flat timing across a hierarchy does not apply: the block is one level.

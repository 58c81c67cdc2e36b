<!-- ======================================================================
     README.md  Kupari-KKR engine implementation
     ====================================================================== -->

# Kupari-KKR engine

Kupari-KKR is the Kramers-Kronig phase retrieval and refocus engine of a
quantitative phase imaging cytometer processor. It takes each 64 x 64 crop
from an asymmetric-pupil camera, forms its log-amplitude, retrieves the phase
along rows, rebuilds the complex field and refocuses it by the
angular-spectrum method, in 36 radix-2 passes over banked frame buffers, and
sends the field two samples per cycle a fixed 43,037 cycles after the crop's
first pixel. This repository holds the hardened block `kkr` on ASAP7, about
50,000 placed cells and six `fakeram7_256x256` macros, placed once in each
of the chip's eight imaging channels. It comes in two speed grades (core
clock at 1.0 or 1.2 GHz) and, in each, four layouts:

- the base (release 1.2), in a die of 405.378 x 115.830 um, 3.5 times as
  wide as it is tall;
- the single-frame change, made on the base in metal (release 1.3,
  `CONFIG=kkr_single`);
- the low-power revision, which clocks each SRAM only when it is accessed,
  a layout of its own in the base's outline (release 1.5,
  `CONFIG=kkr_lowpower`);
- the compact derivative, the revision's netlist laid out again in a die of
  the base's height and 80% of its area, 324.270 x 115.830 um, for a chip
  with narrower channel columns (release 1.6, `CONFIG=kkr_compact`).

![Final layout of the 1.0 GHz compact derivative, run r059: macros grey, logic shaded by density, clock buffers red, hold buffers orange, spare cell groups green](runs/r059_final.png)

## Status

Release 1.6 is released, from commit e2d872e (figures from its release
runs; later commits change documents and records, and five of them,
from e08b855 on, remove repeated code with their outputs unchanged):
the compact derivative of both grades (Kupari-KKR Design Specification,
section 16).
Both release runs, each `make -j3 release` on a clean clone of that commit
with the locked limits beside it, one sign-off at a time, passed and
exited 0
(excerpts in `runs/signoff/r061_kkr-compact.txt` and
`runs/signoff/r062_kkr-1g2-compact.txt`):

| Layout | Command | Run | Sign-off | Project's checks |
|---|---|---|---|---|
| derivative, 1.0 GHz | `make release CONFIG=kkr_compact` | r061 | `SIGNOFF PASS kkr-compact: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |
| derivative, 1.2 GHz | `make release CONFIG=kkr_compact GRADE=1g2` | r062 | `SIGNOFF PASS kkr-1g2-compact: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |

- **Outline.** The derivative's die is 37,560.2 um2, 80.0% of the base's,
  under its own rule: the base's height, at most 37,564 um2, and a starting
  utilization derived from the netlist (65.96% at 1.0 GHz, 66.42% at
  1.2 GHz) rather than chosen. The requirements' rule of 3.5 to 1 at 53%
  cannot hold this area, since 53% of these cells and macros needs a core
  of about 44,700 um2; it stays the rule of the six released layouts, and
  the floorplan check holds each layout to its own (specification, section
  16.1). Channels W, C and E are 24.1, 60.4 and 22.8 um wide between the
  macro halos, derived from the pins, logic and vertical tracks that each
  carries (section 16.3).
- **Against the revision** of the same grade, the derivative gives +149.1
  and +101.7 ps of setup (revision +143.1 and +94.3), +8.1 and +7.9 ps of
  hold, 47.11 and 50.53 mW (+0.8% and +1.3%; goals 53.0 and 59.0 mW),
  5.2% and 6.2% less routed wire, and 926 and 1,043 more cells, mostly hold
  buffers (Kupari-KKR Integration Notes, section 11).
- **Not a drop-in.** The derivative has its own LEF, pin positions and
  views (`views/compact/GRADE`), with the same ports in the same order on
  each edge, which sign-off's frozen check holds to the revision's final
  DEF. Its IR-drop feed assumes the base's bump array laid on its own die
  (`signoff/kkr_compact.bumps.toml`).
- **Released layouts unchanged.** The base, the change and the revision of
  both grades were rebuilt on the release commit (runs r063 and r064):
  their final DEF, GDS, netlist and SPEF equal the sums of releases 1.2,
  1.3 and 1.5 and their views the committed ones (`doc/release.rst`,
  section 1.3). Their figures stay in the release notes, sections 2 to 7.
  The RTL is frozen at commit 5c7a51f and the testbench is locked as it
  stood at release 1.0.
- **CI.** `.ci/run` with an empty HOME on a clean clone passed 13 of 13
  steps with nothing beside it in 19.5 minutes (1,172 s) on commit
  b30773b (the release commit's code), in 18.6 minutes (1,116 s) on
  f5b6003 (with the shared reader of e08b855) and in 17.4 minutes
  (1,042 s) on 6023620 (after the last shared-code commit that CI runs),
  within its 20-minute aim; a run on f627ea3 beside a sign-off took 25.7
  minutes. CI builds the
  revision's netlist first, then the derivative's 1.0 GHz placement from it
  beside the revision's layout, and runs the derivative's floorplan check
  (its outline rule, pin order and chains), the new rules' three bad
  inputs and its input guard's two (`ci-compact`). It leaves out the
  derivative's clock tree, routing, sign-off and checks and its 1.2 GHz
  grade, which only its release runs cover, to stay within the aim.
  `build/` peaked at 7.5 GB (GiB, sampled every 5 s) with the new steps,
  and `.ci/run` stops before its first step with under 10 GB free.

What stays open or estimated is listed with its reasons in the documents
(`doc/release.rst`, section 1.4, and the items of earlier releases there).
For the derivative: it is not a drop-in; its IR-drop figures assume the
base's bump array laid centred on its own die; in each grade one macro's
clock tap hangs on a nearer tree net, whose smaller lead hold repair makes
up with about 400 buffers into that macro's data inputs, and the
derivative draws 0.8% and 1.3% more power than the revision; its farthest logic cell lies 16.2 and 16.3 um
from a spare group (reach 20 um, about 15 um in the base); and CI covers it
at 1.0 GHz through placement only. For all layouts: power and the paths
through the SRAMs rest on the macro's typical view and are estimates; three
mutants survive because no port can show them, and on the revision and the
derivative two more, which hold a gate open and change power alone; the
bench does not run scan or four lanes (`doc/verification.rst`); after the
single-frame change some logic cells lie farther than 20 um from a group
with a free cell of every type; and the timing models' input arcs are
corrected for the SDC view's driving cell only.

## Targets

The targets of the requirements against the base's release runs (r021 and
r022 of release 1.2 on commit 7985b8d, whose layouts every later release
rebuilt unchanged; the views-and-models row from release 1.4's runs r036
and r037 on 512f030, which release 1.5's r050 and r051 repeated) and the
derivative's release runs r061 and r062 on e2d872e. Every target is closed
in all four columns; what stays open or estimated is listed above. The
change's and the revision's figures are in `doc/release.rst`.

| Target | Specification | Base, 1.0 GHz (r021, 7985b8d) | Base, 1.2 GHz (r022, 7985b8d) | Derivative, 1.0 GHz (r061, e2d872e) | Derivative, 1.2 GHz (r062, e2d872e) |
|---|---|---|---|---|---|
| Core clock, setup | 1.0 or 1.2 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +114.8 ps | +108.8 ps | +149.1 ps | +101.7 ps |
| Hold | at FF, at least +5 ps in both modes | +8.2 ps | +7.9 ps | +8.1 ps | +7.9 ps |
| APB clock and shift mode | 200 MHz asynchronous; shift at 100 MHz | 36 of 36 slack items | 36 of 36 | 36 of 36 | 36 of 36 |
| Port budgets | pixels in 350 ps, field out 450 ps, APB 2.75 ns; port registers within 5% of the period | met; 30.2 ps (limit 50) | met; 23.5 ps (limit 41.7) | met; 24.4 ps (limit 50) | met; 15.7 ps (limit 41.7) |
| Views and models | SDC views within 1 ps of sign-off; each model port at most 1 ps optimistic, 10 ps pessimistic | 64 figures; +0.53 to -0.68 ps | 64 figures; +0.55 to -0.92 ps | 64 figures; +0.32 to -0.65 ps | 64 figures; +0.35 to -0.61 ps |
| Clock tree slew | 50 ps on every tree pin, both modes | 42.9 ps | 42.4 ps | 43.1 ps | 45.3 ps |
| Outline | base: 3.5 to 1 at 53%; derivative: 115.830 um high, at most 37,564 um2; die at most 47,000 um2 | 46,955 um2, 3.50 to 1, 52.98% | the same, 53.39% | 37,560 um2, 2.80 to 1, 65.96% | the same, 66.42% |
| Pins and layers | pins on their edges in their order; signals M1 to M7 | release 1.0's | release 1.0's | the revision's order, own positions; M2 to M7 | the same |
| Vt mix | SLVT at most 28% of cells | 4.20% | 6.34% | 4.29% | 6.00% |
| Static IR drop | 3% per rail | 1.17% | 1.30% | 0.72% | 1.04% |
| Read-to-write depth, frame latency | at most 17 cycles; at most 48,000 cycles | 15; 43,037 | 15; 43,037 | 15; 43,037 | 15; 43,037 |
| Stage balance | logic stages within 20% of the period | 145.4 ps (200) | 125.6 ps (166.7) | 107.6 ps (200) | 126.8 ps (166.7) |
| Size | about 50,000 placed cells and six macros | 55,124 cells, 6 macros | 56,021 | 52,841 | 54,672 |
| Spare cells | every logic cell within 20 um of a full group | 15.0 um | 15.1 um | 16.2 um, 39 groups | 16.3 um, 39 groups |
| Scan | full scan | 9,952 flops, shifted | the same | 9,953 flops, shifted | the same |
| Layout | DRC and LVS clean | 0 markers, passed | 0, passed | 0, passed | 0, passed |
| Function | bit-exact to the reference model | 12 bench runs pass on RTL, synthesized and final netlists; mutants 29 of 30 and 18 of 20; 99.8% lines, 99.5% branches | the same | the revision's 12 bench runs; mutants 27 of 30 and 18 of 20; 99.8% lines, 99.5% branches | the same |
| Power | for information; derivative at most 53.0 and 59.0 mW | 64.63 mW | 72.23 mW | 47.11 mW | 50.53 mW |

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: sign-off lock, design, bench, mutants and coverage; the flow through global placement with its end checks; equivalence; the early sign-off run; the floorplan and scan check; the spare check on the clock tree stage; the change's bench and layout at 1.0 GHz with its frozen check; the revision's bench and 1.0 GHz layout with the macro gate check, its bad inputs, the input guard and its frozen check; the derivative's 1.0 GHz placement with its floorplan check, the new rules' bad inputs and its input guard. `.ci/run` runs it. |
| `make signoff` | rebuilds every result from a clean checkout (synthesis to GDS and the hand-off views), runs the sign-off command and the project's own checks, and fails where they fail |
| `make release` | `make signoff` under the release bars, with nothing open |
| `make views`, `make views-commit` | the hand-off views in `build/GRADE/.../views/` (GDS, LEF, netlist, SPEF, and Liberty and SDC for each mode and corner), and the copy of the LEF, models and SDC views into `views/` that sign-off compares |
| `make view-summary`, `make view-ports`, `make view-sums` | the views read back as an integrator would; every port of the SDC views and models timed against the last sign-off run; the sums of the views that are not committed |
| `make checks` | the project's own checks (`checks/checks.mk`) on the last build |
| `make base-sums`, `make compact-start` | the base's final DEF and GDS against release 1.2's sums; the revision's against release 1.5's |
| `make power-table`, `make lowpower-gates` | a run's power split by group against an earlier run's; each macro's clock arrival and the new gates' enable slack |

Every target except `make ci` takes `GRADE=1g0` (1.0 GHz, the default) or
`GRADE=1g2`, and `CONFIG` names the layout: `kkr` (the base, the default),
`kkr_single` (the change, built in `build/GRADE/single` from the base's
layout), `kkr_lowpower` (the revision, from synthesis on in
`build/GRADE/lowpower`) or `kkr_compact` (the derivative, from the
revision's netlist, floorplan on, in `build/GRADE/compact`). Each signs off
under its own name (`kkr`, `kkr-single`, `kkr-lowpower`, `kkr-compact`, and
`kkr-1g2...` at 1.2 GHz), with its own rows in `runs/signoff.csv` and its
views committed under `views/[LAYOUT/]GRADE`.

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3 with NumPy. The
synthesis, layout, four-state simulation and equivalence tools, their
versions and the step each one runs are given in `tools/README.rst`. `build/`
is a link to a cache folder and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | design specification: arithmetic, pass schedule, memories, pipeline, timeline, clocks, floorplan, and the change, the revision and the derivative |
| `doc/interface.rst` | ports, streams, registers, admission, faults, resets |
| `doc/integration.rst` | notes for chip integration |
| `doc/release.rst` | releases 1.6 to 1.0: commits, runs, targets, views, checksums and what stays open or estimated |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/model.rst`, `doc/verification.rst` | the reference model and its test cases; the testbench, mutants, coverage and what is not checked |
| `runs/runs.rst` | the table of layout runs and their records |
| `eco/single/`, `eco/lowpower/`, `eco/compact/` | the change, the revision and the derivative: patches, settings, make rules and their own scripts |

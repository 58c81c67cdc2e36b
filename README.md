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
first pixel. This repository holds the hardened block `kkr` on ASAP7 in two
speed grades from one RTL, with the core clock at 1.0 GHz or 1.2 GHz: about
50,000 placed cells and six `fakeram7_256x256` macros in a die of
405.378 x 115.830 um, 3.5 times as wide as it is tall, placed once in each of
the eight imaging channels. Both grades have the same outline, pins, macro
row and power grid.

![Final layout of the 1.2 GHz grade with single-frame capture, run r030: macros grey, logic shaded by density, clock buffers red, hold buffers orange, spare cell groups green, the spares that the change uses magenta](runs/r030_final.png)

## Status

Release 1.4 is released, from commit 512f030: timing models that chip
integration can read alone, on release 1.3's four layouts, the base of each
grade (release 1.2, commit 7985b8d) and the single-frame change `CTRL.SINGLE`
of each grade (release 1.3, commit a868b6d). The layouts, the RTL, the
constraints, the layout stages and `eco/` are unchanged; only the writing of
the Liberty models and the check that judges them changed. Each model is
written as before and then edited (`flow/model_arcs.tcl`): the setup arcs of
`rst_n` and `presetn` give the SDC's bound at their clock's period, flat
along the clock transition, and every input's arcs are corrected for the SDC
view's driving cell, whose delay into the extracted port net the model read
alone would miss by up to 14.5 ps on the long `scan_in` nets (Kupari-KKR
Integration Notes, sections 4.3 and 4.4).

With 50 ps at the clocks the view-ports check judges each reset's figure
net of the change in its clock's arrival at the model's pin, as the model's
own run reads it: the bound ignores the capture clock's latency while the
port budget counts from a register's clock, so the block's flat figure moves
with the clock's arrival at the pin, while a chip that reads the model alone
sees the model's figure at any arrival. `presetn` at SS reads 11.3 to 11.4 ps
pessimistic raw and within 0.06 ps judged, and the flat runs read the same
arrival change within 0.12 ps, in the release runs below and in run r040
(`runs/r040_reset_arrival.rst`, review finding L6). No item is pending:
`signoff/pending` was removed with its last row.

The four release runs, each `make release` on a clean clone of commit
512f030 with the locked limits beside it, gave the results below, and
`make release` exited 0 in each (excerpts in `runs/signoff/r036_kkr.txt` to
`r039_kkr-1g2-single.txt`).

| Layout | Command | Run | Sign-off | Project's checks |
|---|---|---|---|---|
| base, 1.0 GHz | `make release` | r036 | `SIGNOFF PASS kkr: 30 passed; not applicable: frozen, antenna, levels, faults` | 11 passed, 0 failed |
| base, 1.2 GHz | `make release GRADE=1g2` | r037 | `SIGNOFF PASS kkr-1g2: 30 passed; not applicable: frozen, antenna, levels, faults` | 11 passed, 0 failed |
| change, 1.0 GHz | `make release CONFIG=kkr_single` | r038 | `SIGNOFF PASS kkr-single: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |
| change, 1.2 GHz | `make release CONFIG=kkr_single GRADE=1g2` | r039 | `SIGNOFF PASS kkr-1g2-single: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |

- Every release run rebuilt its layout with the final DEF, GDS, netlist and
  SPEF views equal to the sums of release 1.2 (base) and 1.3 (change), with
  `rebuilt` passing and the views equal to the committed ones byte for byte;
  the 16 models are those of commit 2e62740. The commits after 512f030
  change documents and records, apart from 1500110 and 2e803c0 of the
  review: one bound test in `checks/view_ports.py` instead of three, and the
  check's reset figures taken from the worst-path helper of
  `flow/model_drivers.tcl`, now `flow/port_path.tcl`. On the release runs'
  figures the check's reports are byte-identical, on r036's layout its
  figure runs too, and the drivers' script gave byte-identical files.
- Every port of the 16 models, read alone, is within +0.55 and -0.92 ps of
  the flat timing at the SDC view's clock drive, the resets within 0.01 ps,
  and within +0.47 and -1.04 ps with 50 ps at the clocks, the resets aside;
  the resets there read -11.40 to -2.24 ps raw and -0.06 to +0.00 ps judged.
  The check's ten bad inputs were caught in every run, each on its own
  lines only: release 1.3's models, a non-worst input 3 ps optimistic, the
  writer's fold on `rst_n` from the first row and on `presetn` from the SDC
  view's clock transition, 3 ps slopes on `rst_n` and `presetn` at 50 ps, an
  unread arrival, two arrivals 1 ps apart, and the two SDC cases.
- Releases 1.3 (commit a868b6d), 1.2 (7985b8d), 1.1 (797ab90) and 1.0
  (ac41944) stay in `doc/release.rst`, sections 2 to 5. The RTL is frozen at
  commit 5c7a51f and the testbench is locked as it stood at release 1.0.
- CI runs the checks of `make ci` on every landing; `.ci/run` with an empty
  HOME on a clean clone of the release commit 512f030 passed 10 of 10 steps
  in 12.9 minutes (772 s), within the 20 minutes that CI aims at, with the
  release run r036 running beside it, and on c0010ae, which changes
  documents and records only, in 13.8 minutes (827 s) with nothing beside it.

A software note: to sweep the refocus kernel frame by frame, write the
kernel, write `CTRL` = 3 (`ENABLE` and `SINGLE`), and wait for the `DONE`
interrupt, or until `CTRL` reads 2 and `STATUS.IDLE` reads 1; the engine has
then taken one frame, stopped, and opened the configuration lock for the
next kernel. An error interrupt means that the frame taken was faulty, and a
new write of `CTRL` = 3 re-arms. `SINGLE` stays set until it is written to 0
(Kupari-KKR Integration Notes, section 9).

What stays open is listed with its reasons in the documents: after the
single-frame change, some logic cells lie farther than the 20 um reach from
a group that still has a free cell of every type (23.3 um at 1.0 GHz,
33.8 um at 1.2 GHz), which a later change must allow for; the IR-drop
figures assume the bump array given in `doc/integration.rst`; power and the
paths through the SRAMs rest on the macro's typical view and are estimates;
three mutants survive because no port can show them, and the bench does not
run scan or four lanes (`doc/verification.rst`). The timing models' input
arcs are corrected for the SDC view's driving cell only, and no other
driver was timed.

The targets of the requirements are listed below against the measured
results of the change's two release runs of release 1.3, made on commit
a868b6d with the RTL of commit 5c7a51f and `eco/single/rtl.patch`, unless the
row names another source. The release runs of release 1.4 rebuilt the same
layouts, and the timing models' row gives their figures, equal for the base
and the change of each grade.

| Target | Specification | 1.0 GHz (r029) | 1.2 GHz (r030) | Judged by |
|---|---|---|---|---|
| Core clock, setup | 1.0 or 1.2 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +114.8 ps worst slack; new paths +169.5 ps | +108.8 ps worst slack; new paths +122.0 ps (period 833.3 ps) | sign-off slack, goals, `make single-paths` |
| Hold | at FF, 10 ps uncertainty, at least +5 ps in both modes | +8.2 ps in both modes; new paths +14.2 ps | +7.9 ps in both modes; new paths +13.8 ps | sign-off slack, `make single-paths` |
| APB clock and shift mode | 200 MHz asynchronous; shift at 100 MHz | 36 of 36 slack items pass | 36 of 36 slack items pass | sign-off slack, crossings |
| Port budgets | pixels in 350 ps, field out 450 ps, APB 2.75 ns | met; port registers within 30.2 ps of the mean (limit 50) | met; port registers within 23.5 ps of the mean (limit 41.7) | sign-off sdc, slack, clocks |
| Views | port figures of the SDC views within 1 ps of sign-off's | 64 figures within 1 ps | 64 figures within 1 ps | `make view-ports` |
| Timing models | every port, read alone, at most 1 ps optimistic and 10 ps pessimistic against the flat timing, at the SDC view's clock drive and with 50 ps at the clocks | within +0.53 and -0.68 ps at the SDC view's drive, resets within 0.01 ps; with 50 ps within +0.28 and -0.61 ps, resets aside, and the resets -11.37 to -2.24 ps raw, -0.06 to +0.00 ps judged net of the clock's arrival (r036, r038, commit 512f030) | within +0.55 and -0.92 ps, resets within 0.01 ps; with 50 ps within +0.47 and -1.04 ps, resets aside, and the resets -11.40 to -2.24 ps raw, -0.06 to +0.00 ps judged (r037, r039, commit 512f030) | `make view-ports` |
| Clock tree slew | 50 ps on every tree pin, both modes | 42.9 ps at SS | 42.4 ps at SS | `checks/clock_slew.tcl` |
| Metal-only change | no cell added, removed, resized or moved; base layers held | 0, 0, 0, 0; V4 to M9 unchanged; 29 nets rerouted (bound 29) | 0, 0, 0, 0; V4 to M9 unchanged; 33 nets rerouted (bound 33) | sign-off frozen, goals |
| Outline | 3.5 times as wide as tall, 53% starting utilization | die 405.378 x 115.830 um (46,955 um2), the base's | the base's | sign-off frozen, goals |
| Pins | on their edges, at release 1.0's places | the base's, LEF equal to release 1.0's | the same | sign-off frozen, `checks/lef_pins.py` |
| Layers | signals M1 to M7, M8 and M9 for power | the change on M2 to M4, the base's signals on M2 to M7 | the same | sign-off routing, frozen |
| Vt mix | SLVT at most 28% of cells | 4.20% | 6.34% | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail, 5 mW per accessed macro | VDD 1.17%, VSS 1.00% | VDD 1.30%, VSS 0.95% | sign-off ir |
| Read-to-write depth | at most 17 cycles | 15 in every pass | 15 in every pass | `checks/rw_depth.tcl` |
| Frame latency | at most 48,000 cycles at two lanes | 43,037, fixed | 43,037, fixed | bench workload, sign-off goals |
| Stage balance | logic stages within 20% of the period, routed | 145.4 ps spread (limit 200.0) | 125.6 ps spread (limit 166.7) | `checks/stage_table.tcl` |
| Size | about 50,000 placed cells and six macros | 55,124 cells, spares included (49,518 after synthesis of the patched RTL), 6 macros | 56,021 cells, spares included (51,705 after synthesis of the patched RTL), 6 macros | sign-off placement, size |
| Spare cells | every logic cell near a free group | 13 used in 4 groups; 15.0 um to a full group, 23.3 um to a group with a free cell of every type | 14 used in 4 groups; 15.1 um to a full group, 33.8 um to a group with a free cell of every type | `checks/spares.tcl` |
| Scan | full scan | the new register on chain 1 (1,409 flops), shifted through | the new register on chain 0 (1,409 flops), shifted through | `checks/scan_shift.tcl` |
| Layout | DRC and LVS clean | 0 markers, lvs passed | 0 markers, lvs passed | sign-off drc, lvs, routing |
| Function | bit-exact to the reference model; `SINGLE` as the interface states | 12 bench runs pass on RTL, synthesized and final netlists, and the new runs fail on release 1.2; mutants 29 of 30 and 18 of 20; 99.8% of lines and 99.5% of branches | the same | sign-off bench, gatesim, mutants, coverage, equiv, rtl |
| Power | (for information) | 64.63 mW at TT on the workload | 72.23 mW at TT on the workload | sign-off power |

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: sign-off lock, design, bench, mutants and coverage; the flow through global placement with its end checks; equivalence of the netlist with the spare cells; the early sign-off run; the floorplan and scan check; the spare check on the clock tree stage. `.ci/run` runs it. |
| `make signoff` | rebuilds every result from a clean checkout (synthesis to GDS and the hand-off views), runs the sign-off command and the project's own checks, and fails where they fail |
| `make release` | `make signoff` under the release bars, with nothing open |
| `make views` | the hand-off views in `build/GRADE/flow/views/`: GDS, LEF, netlist, SPEF at SS and FF, and a Liberty model and an SDC for each mode and corner (`-j3` builds them side by side) |
| `make views-commit` | copies the grade's LEF, models and SDC views into `views/GRADE/`, which sign-off compares with the ones just built |
| `make view-summary` | reads the views as an integrator would and prints what it read |
| `make view-ports` | times every port group of the SDC views in OpenSTA against the grade's last sign-off run, within 1 ps, and every port of the committed models read alone against that flat timing, at two clock drives, the resets at the second net of their clock's arrival at the model's pin; `make view-ports-fails` runs its ten bad inputs |
| `make view-sums` | the SHA-256 sums of the GDS, final DEF, netlist and SPEF views |
| `make model` | regenerates the test vectors under `tests/cases/` from the reference model |
| `make checks` | the project's own checks (`checks/checks.mk`) on the last build |
| `make base-sums` | compares the grade's base final DEF and GDS with release 1.2's sums (`eco/single/base.sha256`) |
| `make single-paths`, `make single-wiring`, `make single-picture` | for the single-frame change: the new paths' slack on the last sign-off run, the rerouted nets' wiring before and after, and a picture of the changed area |

Every target except `make ci` and `make model` takes `GRADE=1g0` (1.0 GHz,
the default) or `GRADE=1g2` (1.2 GHz), and `CONFIG=kkr_single` for the
single-frame change: `make signoff CONFIG=kkr_single` rebuilds the base,
checks its sums, applies and routes the patch in `build/GRADE/single/`, and
signs off as `kkr-single` or `kkr-1g2-single`, whose views are committed
under `views/single/GRADE`. The grade's sign-off file,
`signoff/kkr.grade_GRADE.toml`, sets its core period, which the functional
constraints and every flow stage read. Each grade builds in `build/GRADE/`
and signs off under its own name (`kkr` and `kkr-1g2`), with its own rows in
`runs/signoff.csv`.

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3 with NumPy. The
synthesis, layout, four-state simulation and equivalence tools, their
versions and the step each one runs are given in `tools/README.rst`. `build/`
is a link to a cache folder and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | design specification: arithmetic, pass schedule, memories, pipeline, timeline, clocks, floorplan |
| `doc/interface.rst` | ports, streams, registers, admission, faults, resets |
| `doc/integration.rst` | notes for chip integration |
| `doc/release.rst` | releases 1.4 to 1.0: commits, runs, targets, spares, views, checksums and what stays open or estimated |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/model.rst` | the reference model and its test cases |
| `doc/verification.rst` | the testbench, mutants, coverage and what is not checked |
| `runs/runs.rst` | the table of layout runs and their records, the ECO records of the single-frame change among them |
| `eco/single/` | the single-frame change: RTL and test patches, patch netlists of both grades, the scripts that apply and route them, and the base's sums |

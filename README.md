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
speed grades, with the core clock at 1.0 GHz or 1.2 GHz, each as the base,
the single-frame change made on it in metal, and a low-power revision that
clocks the SRAMs only when they are accessed: about
50,000 placed cells and six `fakeram7_256x256` macros in a die of
405.378 x 115.830 um, 3.5 times as wide as it is tall, placed once in each of
the eight imaging channels. Both grades have the same outline, pins, macro
row and power grid.

![Final layout of the 1.2 GHz low-power revision, run r048: macros grey, logic shaded by density, clock tree buffers red, hold buffers orange, spare cell groups green](runs/r048_final.png)

## Status

Release 1.5 is released, from commit 896061a: the low-power revision of both
grades (`CONFIG=kkr_lowpower`), a new RTL with a layout of its own in the
base's floorplan that clocks each SRAM macro through its own clock gate and
gates the frame and intake bank ports at their access rate, single-frame
capture included (Kupari-KKR Design Specification, section 15). The base of
each grade (release 1.2, commit 7985b8d) and the single-frame change
`CTRL.SINGLE` (release 1.3, commit a868b6d) are rebuilt from the same commit
with their layouts unchanged, and keep release 1.4's timing models.

On the workload at TT, sign-off's power check gives the revision 46.73 mW
at 1.0 GHz and 49.91 mW at 1.2 GHz, against 64.63 and 72.23 mW for the
change (27.7% and 30.9% less; goals 53.0 and 59.0 mW). The six macros'
clock pins draw 2.03 and 2.40 mW instead of 16.14 and 19.35 mW, and the
bank-port registers 1.08 and 1.26 mW instead of 3.37 and 4.04 mW
(Kupari-KKR Integration Notes, section 10.2, from `make power-table`). The
revision is a drop-in for the base: its ports, pins, pin order and outline
are the base's by sign-off's frozen check, and its LEF is byte-identical to
the base's of the same grade.

The six release runs, each `make release` on a clean clone of commit
896061a with the locked limits beside it, gave the results below, and
`make release` exited 0 in each (excerpts in `runs/signoff/r048_kkr-1g2-lowpower.txt`
to `r053_kkr-1g2-single.txt`).

| Layout | Command | Run | Sign-off | Project's checks |
|---|---|---|---|---|
| revision, 1.0 GHz | `make release CONFIG=kkr_lowpower` | r049 | `SIGNOFF PASS kkr-lowpower: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |
| revision, 1.2 GHz | `make release CONFIG=kkr_lowpower GRADE=1g2` | r048 | `SIGNOFF PASS kkr-1g2-lowpower: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |
| base, 1.0 GHz | `make release` | r050 | `SIGNOFF PASS kkr: 30 passed; not applicable: frozen, antenna, levels, faults` | 11 passed, 0 failed |
| base, 1.2 GHz | `make release GRADE=1g2` | r051 | `SIGNOFF PASS kkr-1g2: 30 passed; not applicable: frozen, antenna, levels, faults` | 11 passed, 0 failed |
| change, 1.0 GHz | `make release CONFIG=kkr_single` | r052 | `SIGNOFF PASS kkr-single: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |
| change, 1.2 GHz | `make release CONFIG=kkr_single GRADE=1g2` | r053 | `SIGNOFF PASS kkr-1g2-single: 31 passed; not applicable: antenna, levels, faults` | 12 passed, 0 failed |

- The revision's runs r048 and r049 give their layout and model sums in
  `doc/release.rst`, section 1.3; its LEF, models and SDC views are committed
  under `views/lowpower/GRADE` and equalled the ones built. The base and
  change runs r050 to r053 rebuilt their final DEF, GDS, netlist and SPEF
  equal to the sums of releases 1.2 and 1.3, and their views equal the
  committed ones of release 1.4. A first release attempt on commit 60b78b4
  (runs r042 and r043) failed at 1.2 GHz on one scan output port left
  without a buffer, which the ECO stage now buffers
  (`runs/r043_port_buffer.rst`). After 896061a, commit df2dc0d gives CI a
  free-space guard and 7c593b7 lets the ECO stage's port-buffer step use
  the shared repeater test; all six layouts, rebuilt from the ECO stage on
  7c593b7, kept the final DEF, GDS and netlist sums of their release runs.
  The other later commits change documents and records only.
- Each macro's clock pin hangs on a tap buffer beside its own gate, and the
  gate on the clock tree where the tap of the base hung
  (`checks/macro_gates.tcl`, in the project's checks and in CI with four bad
  inputs). The sixteen new gates' enables meet setup by at least 203.7 ps at
  SS and hold by at least 105.7 ps at FF in both modes (`make
  lowpower-gates`).
- Releases 1.4 to 1.0 stay in `doc/release.rst`, sections 2 to 6. The RTL
  is frozen at commit 5c7a51f and the testbench is locked as it stood at
  release 1.0.
- CI runs the checks of `make ci` on every landing. `.ci/run` with an empty
  HOME on a clean clone passed 12 of 12 steps with nothing beside it in
  18.6 minutes (1,118 s) on commit c3f2592, 18.8 minutes (1,126 s) on
  eb76446 and 20.0 minutes (1,197 s) on 779b899, and in 20.0 minutes
  (1,198 s) on
  df2dc0d with layout rebuilds beside it; on the release commit 896061a it
  took 20.4 minutes twice, each with a release run beside it. A landing's CI
  run on c3f2592 had failed 634 s in, on a crash in the sign-off command's
  reading of the RTL's ports in the change's bench step. The disk was then
  found with 6.3 GB free, under the 7 to 8 GB that a CI run takes, and
  the same commit passed once space was freed, so a full disk is the likely
  cause. `.ci/run` now stops before its first step when fewer than 10 GB are
  free, and says so. CI
  covers the revision at 1.0 GHz as it covers the change: its bench on the
  patched RTL, the power table's bad input, its layout through the finish
  stage, the macro gate check on the clock tree stage with its four bad
  inputs, the input guard and sign-off's frozen check. It leaves out the
  1.2 GHz revision, the revision's equivalence and early sign-off and its
  views, which only its release runs cover, to keep CI near its time.

A software note: to sweep the refocus kernel frame by frame, write the
kernel, write `CTRL` = 3 (`ENABLE` and `SINGLE`), and wait for the `DONE`
interrupt, or until `CTRL` reads 2 and `STATUS.IDLE` reads 1; the engine has
then taken one frame, stopped, and opened the configuration lock for the
next kernel. An error interrupt means that the frame taken was faulty, and a
new write of `CTRL` = 3 re-arms. `SINGLE` stays set until it is written to 0
(Kupari-KKR Integration Notes, section 9). The revision behaves the same.

What stays open is listed with its reasons in the documents: after the
single-frame change, some logic cells lie farther than the 20 um reach from
a group that still has a free cell of every type (23.3 um at 1.0 GHz,
33.8 um at 1.2 GHz), which a later change must allow for; the IR-drop
figures assume the bump array given in `doc/integration.rst`; power and the
paths through the SRAMs rest on the macro's typical view and are estimates;
three mutants survive because no port can show them, and on the revision two
more, which hold a gate open and change power alone, and the bench does not
run scan or four lanes (`doc/verification.rst`). The timing models' input
arcs are corrected for the SDC view's driving cell only, and no other
driver was timed. The tightest clock pin of the revision at 1.0 GHz is the
base's intake gate's subtree root, 48.5 ps at SS against 50. CI meets its
aim of 20 minutes alone (18.6 to 20.0) and takes 20.0 to 20.4 minutes
with other runs beside it.

The targets of the requirements are listed below against the measured
results of the change's two release runs of release 1.3, made on commit
a868b6d with the RTL of commit 5c7a51f and `eco/single/rtl.patch`, unless the
row names another source, and of the low-power revision's release runs r049
and r048 of release 1.5, made on commit 896061a with `eco/lowpower/rtl.patch`
on top. The release runs of releases 1.4 and 1.5 rebuilt the change's and
the base's layouts unchanged, and the timing models' row gives release 1.4's
figures of the change, equal for the base of each grade.

| Target | Specification | 1.0 GHz (r029) | 1.2 GHz (r030) | Revision, 1.0 GHz (r049) | Revision, 1.2 GHz (r048) | Judged by |
|---|---|---|---|---|---|---|
| Core clock, setup | 1.0 or 1.2 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +114.8 ps worst slack; new paths +169.5 ps | +108.8 ps worst slack; new paths +122.0 ps (period 833.3 ps) | +143.1 ps worst slack | +94.3 ps worst slack (period 833.3 ps) | sign-off slack, goals, `make single-paths` |
| Hold | at FF, 10 ps uncertainty, at least +5 ps in both modes | +8.2 ps in both modes; new paths +14.2 ps | +7.9 ps in both modes; new paths +13.8 ps | +7.9 ps in both modes | +7.7 ps in both modes | sign-off slack, `make single-paths` |
| APB clock and shift mode | 200 MHz asynchronous; shift at 100 MHz | 36 of 36 slack items pass | 36 of 36 slack items pass | 36 of 36 slack items pass | 36 of 36 slack items pass | sign-off slack, crossings |
| Port budgets | pixels in 350 ps, field out 450 ps, APB 2.75 ns | met; port registers within 30.2 ps of the mean (limit 50) | met; port registers within 23.5 ps of the mean (limit 41.7) | met; port registers within 25.8 ps of the mean (limit 50) | met; port registers within 27.1 ps of the mean (limit 41.7) | sign-off sdc, slack, clocks |
| Views | port figures of the SDC views within 1 ps of sign-off's | 64 figures within 1 ps | 64 figures within 1 ps | 64 figures within 1 ps | 64 figures within 1 ps | `make view-ports` |
| Timing models | every port, read alone, at most 1 ps optimistic and 10 ps pessimistic against the flat timing, at the SDC view's clock drive and with 50 ps at the clocks | within +0.53 and -0.68 ps at the SDC view's drive, resets within 0.01 ps; with 50 ps within +0.28 and -0.61 ps, resets aside, and the resets -11.37 to -2.24 ps raw, -0.06 to +0.00 ps judged net of the clock's arrival (r036, r038, commit 512f030) | within +0.55 and -0.92 ps, resets within 0.01 ps; with 50 ps within +0.47 and -1.04 ps, resets aside, and the resets -11.40 to -2.24 ps raw, -0.06 to +0.00 ps judged (r037, r039, commit 512f030) | within +0.39 and -0.69 ps at the SDC view's drive; with 50 ps within +0.53 and -0.64 ps, resets aside, and the resets -10.56 to -2.32 ps raw, -0.08 to +0.00 ps judged | within +0.28 and -0.77 ps at the SDC view's drive; with 50 ps within +0.45 and -0.70 ps, resets aside, and the resets -8.83 to -2.30 ps raw, -0.06 to +0.00 ps judged | `make view-ports` |
| Clock tree slew | 50 ps on every tree pin, both modes | 42.9 ps at SS | 42.4 ps at SS | 48.5 ps at SS | 44.3 ps at SS | `checks/clock_slew.tcl` |
| Macro clock gates | each macro clocked through its own gate, held open in reset | \- (macros on the free clock) | \- | 6 of 6 through their own gate and tap; the 16 new gates' enables +287.3 ps setup at SS, +105.7 ps hold at FF, both modes | 6 of 6; enables +203.7 ps and +107.4 ps | `checks/macro_gates.tcl`, `make lowpower-gates` |
| Metal-only change | no cell added, removed, resized or moved; base layers held | 0, 0, 0, 0; V4 to M9 unchanged; 29 nets rerouted (bound 29) | 0, 0, 0, 0; V4 to M9 unchanged; 33 nets rerouted (bound 33) | not a metal change: a layout of its own, with ports, pins, pin order and outline frozen to the base's (0 changes) | the same | sign-off frozen, goals |
| Outline | 3.5 times as wide as tall, 53% starting utilization | die 405.378 x 115.830 um (46,955 um2), the base's | the base's | the base's | the base's | sign-off frozen, goals |
| Pins | on their edges, at release 1.0's places | the base's, LEF equal to release 1.0's | the same | the base's, LEF byte-identical to the base's | the same | sign-off frozen, `checks/lef_pins.py` |
| Layers | signals M1 to M7, M8 and M9 for power | the change on M2 to M4, the base's signals on M2 to M7 | the same | signals on M2 to M7 | the same | sign-off routing, frozen |
| Vt mix | SLVT at most 28% of cells | 4.20% | 6.34% | 3.68% | 5.84% | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail, 5 mW per accessed macro | VDD 1.17%, VSS 1.00% | VDD 1.30%, VSS 0.95% | VDD 0.77%, VSS 0.63% | VDD 1.05%, VSS 1.01% | sign-off ir |
| Read-to-write depth | at most 17 cycles | 15 in every pass | 15 in every pass | 15 in every pass | 15 in every pass | `checks/rw_depth.tcl` |
| Frame latency | at most 48,000 cycles at two lanes | 43,037, fixed | 43,037, fixed | 43,037, fixed | 43,037, fixed | bench workload, sign-off goals |
| Stage balance | logic stages within 20% of the period, routed | 145.4 ps spread (limit 200.0) | 125.6 ps spread (limit 166.7) | 127.9 ps spread (limit 200.0) | 96.2 ps spread (limit 166.7) | `checks/stage_table.tcl` |
| Size | about 50,000 placed cells and six macros | 55,124 cells, spares included (49,518 after synthesis of the patched RTL), 6 macros | 56,021 cells, spares included (51,705 after synthesis of the patched RTL), 6 macros | 51,915 cells, spares included (47,353 after synthesis), 6 macros | 53,629 cells, spares included (48,827 after synthesis), 6 macros | sign-off placement, size |
| Spare cells | every logic cell near a free group | 13 used in 4 groups; 15.0 um to a full group, 23.3 um to a group with a free cell of every type | 14 used in 4 groups; 15.1 um to a full group, 33.8 um to a group with a free cell of every type | none used; 15.0 um to a full group | none used; 15.1 um to a full group | `checks/spares.tcl` |
| Scan | full scan | the new register on chain 1 (1,409 flops), shifted through | the new register on chain 0 (1,409 flops), shifted through | 9,953 flops on 8 chains, shifted through | the same | `checks/scan_shift.tcl` |
| Layout | DRC and LVS clean | 0 markers, lvs passed | 0 markers, lvs passed | 0 markers, lvs passed | 0 markers, lvs passed | sign-off drc, lvs, routing |
| Function | bit-exact to the reference model; `SINGLE` as the interface states | 12 bench runs pass on RTL, synthesized and final netlists, and the new runs fail on release 1.2; mutants 29 of 30 and 18 of 20; 99.8% of lines and 99.5% of branches | the same | the change's 12 bench runs pass on RTL, synthesized and final netlists; mutants 27 of 30 and 18 of 20; 99.8% of lines and 99.5% of branches | the same | sign-off bench, gatesim, mutants, coverage, equiv, rtl |
| Power | for information; the revision at most 53.0 mW (1.0 GHz) and 59.0 mW (1.2 GHz) | 64.63 mW at TT on the workload | 72.23 mW at TT on the workload | 46.73 mW at TT on the workload (goal 53.0) | 49.91 mW at TT on the workload (goal 59.0) | sign-off power |

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: sign-off lock, design, bench, mutants and coverage; the flow through global placement with its end checks; equivalence of the netlist with the spare cells; the early sign-off run; the floorplan and scan check; the spare check on the clock tree stage; the single-frame change's bench and layout at 1.0 GHz with its frozen check; the low-power revision's bench, its layout at 1.0 GHz (built beside the first steps) with the macro gate check, its bad inputs, the input guard and its frozen check. `.ci/run` runs it. |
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
| `make power-table CONFIG=kkr_lowpower`, `make lowpower-gates CONFIG=kkr_lowpower` | for the low-power revision: its power split by group against the change's last sign-off run, and each macro's clock arrival against its bank-port registers with the new gates' enable slack, on the last sign-off run |
| `make single-paths`, `make single-wiring`, `make single-picture` | for the single-frame change: the new paths' slack on the last sign-off run, the rerouted nets' wiring before and after, and a picture of the changed area |

Every target except `make ci` and `make model` takes `GRADE=1g0` (1.0 GHz,
the default) or `GRADE=1g2` (1.2 GHz), and `CONFIG=kkr_single` for the
single-frame change: `make signoff CONFIG=kkr_single` rebuilds the base,
checks its sums, applies and routes the patch in `build/GRADE/single/`, and
signs off as `kkr-single` or `kkr-1g2-single`, whose views are committed
under `views/single/GRADE`. `CONFIG=kkr_lowpower` selects the low-power
revision: `make signoff CONFIG=kkr_lowpower` checks the base's sums, builds
the revision from its patched RTL (`eco/lowpower/rtl.patch` on the change's)
from synthesis on in `build/GRADE/lowpower/`, and signs off as
`kkr-lowpower` or `kkr-1g2-lowpower`, whose views are committed under
`views/lowpower/GRADE`. The grade's sign-off file,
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
| `eco/lowpower/` | the low-power revision: its RTL patch, the make rules of its sources, checks, power table and CI steps, and the gate timing report |

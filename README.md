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

![Final layout of the 1.2 GHz grade, run r013: macros grey, logic shaded by density, clock buffers red, hold buffers orange](runs/r013_final.png)

## Status

This is release 1.1, commit 797ab90 (`doc/release.rst`). Its release runs,
each `make release` on a clean clone of that commit with the locked limits
and testbench compared, ended as below. Later commits change records and
documents, apart from 6a39743, which has the Makefile take each grade's
sign-off name from its sign-off file; the names, and so every output
folder, stay as they were.

| Grade | Command | Release run | Sign-off | Project's checks |
|---|---|---|---|---|
| 1.2 GHz | `make release GRADE=1g2` | r014 | `SIGNOFF PASS kkr-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | 9 passed, 0 failed |
| 1.0 GHz | `make release` | r015 | `SIGNOFF PASS kkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | 9 passed, 0 failed |

- The 1.2 GHz grade is closed. Its sign-off run r013 (`make signoff GRADE=1g2
  SIGNOFF_FLAGS=--record` on a clean clone of commit 290eb4a) passed with 28
  checks and wrote its rows of `runs/signoff.csv`. The closure is recorded by
  class in `runs/r013_grade_1g2_signoff.rst`, after the first build (r011) and
  the clock slew fix (r012).
- The 1.0 GHz grade is closed, and its release run r015 reproduced release
  1.0's figures within the record check (19 of 19 figures). Its layout differs
  from release 1.0's because the clock trees are now built without the
  builder's non-default rule (r012).
- Release 1.0 is commit ac41944 (release run r010, `SIGNOFF PASS kkr: 29
  passed`), and its figures stay in `doc/release.rst` section 2.
- Nothing is pending in either grade, so there is no `signoff/pending` or
  `tb/pending`. The RTL is frozen at commit 5c7a51f, and the testbench is
  locked as it stood at release 1.0. CI runs the checks of `make ci` on every
  landing and passed on commit 797ab90 in 7 minutes.

What stays open is listed with its reasons in the documents: hold at FF
keeps +1.8 ps in the 1.2 GHz grade (+5.3 ps at 1.0 GHz) on a scan
input port; the IR-drop figures assume the bump array given in
`doc/integration.rst`; power and the paths through the SRAMs rest on the
macro's typical view and are estimates; three mutants survive because no port
can show them, and the bench does not run scan, four lanes, or the order of
events within one core cycle (`doc/verification.rst`). The views and their
limits are listed in `doc/integration.rst`.

The targets of the requirements are listed below against the measured
results of the two release runs, made on commit 797ab90 with the RTL of
commit 5c7a51f, unless the row names another source.

| Target | Specification | 1.0 GHz (r015) | 1.2 GHz (r014) | Judged by |
|---|---|---|---|---|
| Core clock, setup | 1.0 or 1.2 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +86.2 ps worst slack | +89.6 ps worst slack (period 833.3 ps) | sign-off slack, goals |
| Hold | at FF, 10 ps uncertainty | +5.3 ps, 788 hold buffers | +1.8 ps, 1,098 hold buffers (857 in release 1.0) | sign-off slack, `runs/r013_grade_1g2_signoff.rst` |
| APB clock and shift mode | 200 MHz asynchronous; shift at 100 MHz | 36 of 36 slack items pass | 36 of 36 slack items pass | sign-off slack, crossings |
| Port budgets | pixels in 350 ps, field out 450 ps, APB 2.75 ns | met; port registers within 18.8 ps of the mean (limit 50) | met; port registers within 15.7 ps of the mean (limit 41.7) | sign-off sdc, slack, clocks |
| Clock tree slew | 50 ps on every tree pin, both modes | 44.0 ps at SS | 43.4 ps at SS, 35.8 ps at TT and FF | `checks/clock_slew.tcl` |
| Outline | 3.5 times as wide as tall, 53% starting utilization | die 405.378 x 115.830 um (46,955 um2), 52.98% at the floorplan | same die, 53.39% at the floorplan, 56.4% routed | `checks/floorplan_check.py`, sign-off goals |
| Pins | on their edges, at release 1.0's places | all 188 signal pins | all 188 signal pins, LEF equal to release 1.0's | `checks/floorplan_check.py`, `checks/lef_pins.py` |
| Layers | signals M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M9 | the same | sign-off routing |
| Vt mix | SLVT at most 28% of cells | 4.79% | 5.34% | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail, 5 mW per accessed macro | VDD 1.06%, VSS 0.81% | VDD 1.29%, VSS 1.01% | sign-off ir |
| Read-to-write depth | at most 17 cycles | 15 in every pass | 15 in every pass | `checks/rw_depth.tcl` |
| Frame latency | at most 48,000 cycles at two lanes | 43,037, fixed | 43,037, fixed | bench workload, sign-off goals |
| Stage balance | logic stages within 20% of the period, routed | 159.8 ps spread (limit 200.0) | 126.7 ps spread (limit 166.7) | `checks/stage_table.tcl`, `runs/r014_stage_table.txt` |
| Duplicated registers | listed with fanout and slack | 22 groups of 44 copies, worst copy +100.4 ps | 22 groups of 44 copies, worst copy +34.5 ps | `checks/dup_list.tcl`, `runs/r014_dup_list.txt` |
| Size | about 50,000 placed cells and six macros | 53,387 cells (49,498 after synthesis), 6 macros | 55,436 cells (51,278 after synthesis), 6 macros | sign-off placement, size |
| Layout | DRC and LVS clean | 0 markers, lvs passed | 0 markers, lvs passed | sign-off drc, lvs, routing |
| Function | bit-exact to the reference model | 12 bench runs pass on RTL, synthesized and final netlists; mutants 29 of 30 and 18 of 20; 99.8% of lines and 99.5% of branches covered | the same | sign-off bench, gatesim, mutants, coverage |
| Power | (for information) | 64.26 mW at TT on the workload | 71.85 mW at TT on the workload | sign-off power |

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: sign-off lock, design, bench, mutants and coverage; the flow through global placement with its end checks; equivalence of that netlist; the early sign-off run; the floorplan and scan check. `.ci/run` runs it. |
| `make signoff` | rebuilds every result from a clean checkout (synthesis to GDS and the hand-off views), runs the sign-off command and the project's own checks, and fails where they fail |
| `make release` | `make signoff` under the release bars, with nothing open |
| `make views` | the hand-off views in `build/GRADE/flow/views/`: GDS, LEF, Liberty and SPEF at SS and FF, netlist, an SDC for each mode |
| `make view-summary` | reads the views as an integrator would and prints what it read |
| `make model` | regenerates the test vectors under `tests/cases/` from the reference model |
| `make checks` | the project's own checks (`checks/checks.mk`) on the last build |

Every target except `make ci` and `make model` takes `GRADE=1g0` (1.0 GHz,
the default) or `GRADE=1g2` (1.2 GHz). The grade's sign-off file,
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
| `doc/release.rst` | releases 1.1 and 1.0: commits, runs, targets, views and what stays open or estimated |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/model.rst` | the reference model and its test cases |
| `doc/verification.rst` | the testbench, mutants, coverage and what is not checked |
| `runs/runs.rst` | the table of layout runs and their records |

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

![Final layout of the 1.2 GHz grade, run r020: macros grey, logic shaded by density, clock buffers red, hold buffers orange, spare cell groups green](runs/r020_final.png)

## Status

This is release 1.2, commit 7985b8d (`doc/release.rst`). It makes the
block a base for later changes: 825 spare cells for changes in the metal
layers alone, hold at FF of at least 5 ps at sign-off in both grades and
modes, SDC views and timing models for each mode and corner, and the
grade's abstract, models and SDC views committed under `views/GRADE`. Its
release runs, each `make release` on a clean clone of that commit with the
locked limits and testbench compared, ended as below. Later commits change
records and documents, apart from f6a8e25, e99eaf9 and 8a1f00a, which make
the shift views and the view-ports check share one walk of the `scan_en`
tree, mend the status file of a check run alone, and let two checks share
one settings reader. The 1.0 GHz views rebuilt after them are byte-identical
to the committed ones, and the project's checks passed 11 of 11 on the
release layout; the 1.2 GHz views were not rebuilt.

| Grade | Command | Release run | Sign-off | Project's checks |
|---|---|---|---|---|
| 1.0 GHz | `make release` | r021 | `SIGNOFF PASS kkr: 30 passed; not applicable: frozen, antenna, levels, faults` | 11 passed, 0 failed |
| 1.2 GHz | `make release GRADE=1g2` | r022 | `SIGNOFF PASS kkr-1g2: 30 passed; not applicable: frozen, antenna, levels, faults` | 11 passed, 0 failed |

- Both grades are closed. Their sign-off runs r019 and r020 (`make signoff
  SIGNOFF_FLAGS=--record` on a clean clone of commit 95c304a) passed with 29
  checks and 11 own checks each and wrote their rows of `runs/signoff.csv`.
  The closure is recorded by class in `runs/r019_base_signoff.rst`, after
  the hold study (r016), the first builds with spares (r017) and the stage
  spread fix (r018).
- The `rebuilt` check compares the committed views with the ones just
  built, and a second clean build of the release commit (r023) gave the
  same SHA-256 sums as the release runs for the GDS, final DEF, netlist and
  SPEF views of both grades.
- Releases 1.1 (commit 797ab90) and 1.0 (commit ac41944) stay in
  `doc/release.rst`, sections 2 and 3.
- Nothing is pending in either grade, so there is no `signoff/pending` or
  `tb/pending`. The RTL is frozen at commit 5c7a51f, and the testbench is
  locked as it stood at release 1.0. CI runs the checks of `make ci` on every
  landing and passed on commit 8a1f00a in 7.7 minutes.

What stays open is listed with its reasons in the documents: the timing
models read `rst_n` and `presetn` up to 221 ps optimistic, so those two
ports must be judged with the SDC views; the spare check does not read the
dont_touch marks, and no metal-only change has been tried on the spares
yet; the IR-drop figures assume the bump array given in
`doc/integration.rst`; power and the paths through the SRAMs rest on the
macro's typical view and are estimates; three mutants survive because no
port can show them, and the bench does not run scan, four lanes, or the
order of events within one core cycle (`doc/verification.rst`).

The targets of the requirements are listed below against the measured
results of the two release runs, made on commit 7985b8d with the RTL of
commit 5c7a51f, unless the row names another source.

| Target | Specification | 1.0 GHz (r021) | 1.2 GHz (r022) | Judged by |
|---|---|---|---|---|
| Core clock, setup | 1.0 or 1.2 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +114.8 ps worst slack | +108.8 ps worst slack (period 833.3 ps) | sign-off slack, goals |
| Hold | at FF, 10 ps uncertainty, at least +5 ps in both modes | +8.2 ps in both modes | +7.9 ps in both modes | sign-off slack, `runs/r016_hold_eco.rst` |
| APB clock and shift mode | 200 MHz asynchronous; shift at 100 MHz | 36 of 36 slack items pass | 36 of 36 slack items pass | sign-off slack, crossings |
| Port budgets | pixels in 350 ps, field out 450 ps, APB 2.75 ns | met; port registers within 30.2 ps of the mean (limit 50) | met; port registers within 23.5 ps of the mean (limit 41.7) | sign-off sdc, slack, clocks |
| Views | port figures of the SDC views within 1 ps of sign-off's | under 0.01 ps in every group, mode and corner | under 0.01 ps | `make view-ports` |
| Clock tree slew | 50 ps on every tree pin, both modes | 42.9 ps at SS | 42.4 ps at SS | `checks/clock_slew.tcl` |
| Outline | 3.5 times as wide as tall, 53% starting utilization | die 405.378 x 115.830 um (46,955 um2), 52.98% at the floorplan, 56.2% routed | same die, 53.39% at the floorplan, 56.6% routed | `checks/floorplan_check.py`, sign-off goals |
| Pins | on their edges, at release 1.0's places | all 188 signal pins, LEF equal to release 1.0's | the same | `checks/floorplan_check.py`, `checks/lef_pins.py` |
| Layers | signals M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M9 | the same | sign-off routing |
| Vt mix | SLVT at most 28% of cells | 4.20% | 6.34% | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail, 5 mW per accessed macro | VDD 1.17%, VSS 1.00% | VDD 1.30%, VSS 0.95% | sign-off ir |
| Read-to-write depth | at most 17 cycles | 15 in every pass | 15 in every pass | `checks/rw_depth.tcl` |
| Frame latency | at most 48,000 cycles at two lanes | 43,037, fixed | 43,037, fixed | bench workload, sign-off goals |
| Stage balance | logic stages within 20% of the period, routed | 145.4 ps spread (limit 200.0) | 125.6 ps spread (limit 166.7) | `checks/stage_table.tcl`, `runs/r022_stage_table.txt` |
| Duplicated registers | listed with fanout and slack | 22 groups of 44 copies, worst copy +46.9 ps | 22 groups of 44 copies, worst copy +52.9 ps | `checks/dup_list.tcl`, `runs/r022_dup_list.txt` |
| Size | about 50,000 placed cells and six macros | 55,124 cells with spares, 54,299 without (49,498 after synthesis), 6 macros | 56,021 with spares, 55,196 without (51,278 after synthesis), 6 macros | sign-off placement, size, `checks/spares.tcl` |
| Spare cells | 1 to 2% of the placed cells, every logic cell near a full group | 55 groups, 825 cells (1.50%), 103.4 um2 beside 8,155.4 um2 of function cells, at most 15.0 um to a group | 825 cells (1.47%), 103.4 um2 beside 8,348.8 um2, at most 15.1 um | `checks/spares.tcl` |
| Layout | DRC and LVS clean | 0 markers, lvs passed | 0 markers, lvs passed | sign-off drc, lvs, routing |
| Function | bit-exact to the reference model | 12 bench runs pass on RTL, synthesized and final netlists; mutants 29 of 30 and 18 of 20; 99.8% of lines and 99.5% of branches covered | the same | sign-off bench, gatesim, mutants, coverage |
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
| `make view-ports` | times every port group of the views in OpenSTA and compares it with the grade's last sign-off run, within 1 ps |
| `make view-sums` | the SHA-256 sums of the GDS, final DEF, netlist and SPEF views |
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
| `doc/release.rst` | releases 1.2, 1.1 and 1.0: commits, runs, targets, spares, views, checksums and what stays open or estimated |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/model.rst` | the reference model and its test cases |
| `doc/verification.rst` | the testbench, mutants, coverage and what is not checked |
| `runs/runs.rst` | the table of layout runs and their records |

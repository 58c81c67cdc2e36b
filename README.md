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
first pixel. This repository holds the hardened block `kkr` on ASAP7 at
1.0 GHz: about 50,000 placed cells and six `fakeram7_256x256` macros in a
die of 405.378 x 115.830 um, 3.5 times as wide as it is tall, placed once in each of the eight
imaging channels.

![Final layout of run r009: macros grey, logic shaded by density, clock buffers red, hold buffers orange](runs/r009_final.png)

## Status

This is release 1.0, commit ac41944 (`doc/release.rst`). Its release run
r010 (`make release` on a clean clone of that commit) ended with
`SIGNOFF PASS kkr: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` and the project's checks with `8 passed, 0 failed, 0 not
applicable` (`runs/r010_release.rst`). Later commits change records and documents,
and c632aa2 drops one unused variable and rewraps a comment in two flow
scripts; a rebuild after it gives the same final DEF, byte for byte.

The block is signed off in its frozen outline. Run r009 (`make signoff` on
a clean clone of commit c25fb9c) ended with `SIGNOFF PASS kkr: 27 passed`
and the project's own checks with `8 passed, 0 failed, 0 not applicable`;
its record is `runs/r009_final_signoff.rst`, its status lines
`runs/signoff/r009_kkr.txt` and its figures `runs/signoff.csv`. The lock
check was not applicable there, since the clone stood in a folder without
the locked limits beside it. No item is pending, so there is no
`signoff/pending`. The RTL is frozen at commit 5c7a51f and the outline at
405.378 x 115.830 um. CI runs the checks of `make ci` on every landing.

What stays open is listed with its reasons in the documents: the IR-drop
figures assume the bump array given in `doc/integration.rst`; power and the
paths through the SRAMs rest on the macro's typical view and are estimates;
hold at FF keeps +6.3 ps; three mutants survive because no port can show
them, and the bench does not run scan, four lanes, or the order of events
within one core cycle (`doc/verification.rst`). The views and their limits
are listed in `doc/integration.rst`.

The targets of the requirements are listed below against the measured
results. Every figure comes from run r009, made on commit c25fb9c with the
RTL of commit 5c7a51f, unless the row names another source.

| Target | Specification | Measured (r009) | Judged by |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +96.5 ps worst slack, both modes | sign-off slack |
| Hold | at FF, 10 ps uncertainty | +6.3 ps worst slack, 857 hold buffers | sign-off slack, `runs/r008_hold_repair.rst` |
| APB clock and shift mode | 200 MHz asynchronous; shift at 100 MHz | 36 of 36 slack items pass | sign-off slack, crossings |
| Port budgets | pixels in 350 ps, field out 450 ps, APB 2.75 ns | met; port registers within 14.1 ps of the mean arrival (limit 50) | sign-off sdc, slack, clocks |
| Clock tree slew | 50 ps on every tree pin, both modes (constraints) | 44.1 ps at SS, 31.5 ps at TT, 30.8 ps at FF | `checks/clock_slew.tcl` |
| Outline | 3.5 times as wide as tall, 53% starting utilization | die 405.378 x 115.830 um (aspect 3.50, 46,955 um2), core 401.058 x 111.510 um, 52.98% at the floorplan | `checks/floorplan_check.py`, sign-off goals |
| Pin edges | pixels north, field south, APB and irq west | all 188 signal pins on their edges | `checks/floorplan_check.py` |
| Layers | signals M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M9 | sign-off routing |
| Vt mix | SLVT at most 28% of cells | 4.79% | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail, 5 mW per accessed macro | VDD 1.06%, VSS 0.81% | sign-off ir |
| Read-to-write depth | at most 17 cycles | 15 in every pass | `checks/rw_depth.tcl` |
| Frame latency | at most 48,000 cycles at two lanes | 43,037, fixed | bench workload, sign-off goals |
| Stage balance | logic stages within 200 ps of one another, routed | 160.3 ps spread | `checks/stage_table.tcl`, `runs/r009_stage_table.txt` |
| Duplicated registers | listed with fanout and slack | 22 groups of 44 copies, worst copy +100.4 ps | `checks/dup_list.tcl`, `runs/r009_dup_list.txt` |
| Size | about 50,000 placed cells and six macros | 53,456 cells (49,498 after synthesis), 6 macros | sign-off placement, size |
| Layout | DRC and LVS clean | 0 markers, lvs passed | sign-off drc, lvs, routing |
| Function | bit-exact to the reference model | 12 bench runs pass on RTL, synthesized and final netlists; mutants 29 of 30 and 18 of 20; 99.8% of lines and 99.5% of branches covered | sign-off bench, gatesim, mutants, coverage |
| Power | (for information) | 64.3 mW at TT on the workload | sign-off power |

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: sign-off lock, design, bench, mutants and coverage; the flow through global placement with its end checks; equivalence of that netlist; the early sign-off run; the floorplan and scan check. `.ci/run` runs it. |
| `make signoff` | rebuilds every result from a clean checkout (synthesis to GDS and the hand-off views), runs the sign-off command and the project's own checks, and fails where they fail |
| `make release` | `make signoff` under the release bars, with nothing open |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty and SPEF at SS and FF, netlist, an SDC for each mode |
| `make view-summary` | reads the views as an integrator would and prints what it read |
| `make model` | regenerates the test vectors under `tests/cases/` from the reference model |
| `make checks` | the project's own checks (`checks/checks.mk`) on the last build |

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
| `doc/release.rst` | release 1.0: commits, targets, views and what stays open or estimated |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/model.rst` | the reference model and its test cases |
| `doc/verification.rst` | the testbench, mutants, coverage and what is not checked |
| `runs/runs.rst` | the table of layout runs and their records |

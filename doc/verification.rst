.. ===========================================================================
.. verification.rst  How the engine is verified
.. ===========================================================================

=====================================
Kupari-KKR Verification
=====================================

1 Approach
==========

The engine is verified against two documents and one model: the Kupari-KKR
Interface Specification, the Kupari-KKR Engine Design Specification, and the
bit-exact reference model described in the Kupari-KKR Reference Model. The
model generates the vectors under ``tests/cases/``. Each RTL unit has a unit
test of its own under ``tests/unit/``, written by its designer. The top-level
testbench ``tb/kkr_tb.sv`` was written from the Interface Specification by an
engineer who did not write the RTL, and is the bench that sign-off runs on the
RTL, on the synthesized netlist and on the final netlist.

2 Testbench runs
================

The bench has twelve runs, listed in the design file. Each ends with
``BENCH PASS`` and has a watchdog. The testbench is locked as release 1.0
had it, and the base's bench is a copy with ``eco/status/tb.patch``, which
adds the ``status`` run and folds the two ``reset_random`` runs into one of
two rounds (section 8). The runs are listed below.

==================================  ==================================================
Run                                 Content
==================================  ==================================================
``frame``, cases cell, noise,       full configuration over APB (dark level, background,
extreme and point                   all 2,048 kernel words), one frame compared pair by
                                    pair with the model, the exact edges of the first
                                    (40,990) and last (43,037) pair, markers, STATUS
                                    during intake and passes, registers and ``irq``
``workload``                        13 frames at spacings of 38,923, 38,924 and 38,925
                                    cycles, back to back after an admitted and after a
                                    dropped frame, at the sustained period, and at
                                    random, with an interrupt-driven service routine
``faults``                          gap, start, row and long faults, frames while
                                    disabled and while busy, configuration and kernel
                                    access while enabled, busy and in intake, unmapped
                                    addresses, address bits 1 and 0, interrupt masks,
                                    clears against events, counter saturation, ``irq``
                                    without APB traffic
``reset_core``                      ``rst_n`` in intake, in the passes and in the
                                    read-out, a first pixel on the fourth edge after
                                    release, accesses in the first ``pclk`` cycle and six
                                    cycles after release, the kernel kept
``reset_apb``                       ``presetn`` during kernel and dark-level accesses,
                                    in intake, in the passes and over the last pair,
                                    with the frame still exact
``reset_sweep``, two seeds          ``rst_n`` stepped by 1 ns over a whole transfer at
                                    the minimum length, ``presetn`` alone and both
                                    together, with error or normal end, no late
                                    landing, no stale acknowledge, and torn kernel words
``reset_random``, two rounds        random inputs and reset levels at the start, resets
                                    in random order, 24 rounds of minimum-length resets
                                    alone and together with random traffic; the second
                                    round draws from the next seed
``status``                          ``STATUS`` read in each core cycle around the
                                    admission and the commitment of a lone frame, a
                                    first pixel dropped at the commitment and a long
                                    fault there (section 8)
==================================  ==================================================

The workload reports ``FIGURE frame_latency_cycles 43037`` for the worst
admitted frame, against the goal of 48,000, and ``FIGURE frames_dropped 5``.

3 Review cases
==============

Every finding of the Kupari-KKR Design Review Results is covered by a run, as
listed below.

=========  ==================================================================
Finding    Run
=========  ==================================================================
R1, R6,    ``frame`` runs, compared with the model at two lanes; the
R7         read-to-write depth of every pass in the project's depth check
R2, S1     ``workload``, with the exact first and last pair edge of every
           admitted frame
R3         ``reset_core`` in mid-frame, the four-state reset check, and the
           netlist runs from random starts
R4, S3,    ``reset_sweep``, with ``rst_n`` at every point of a transfer, and
S4         ``reset_apb`` during kernel writes
R5         ``faults`` and ``reset_apb`` (``irq`` without traffic and after
           each reset)
S2         ``faults`` (configuration writes in intake end with an error)
=========  ==================================================================

4 Mutants and coverage
======================

The sign-off mutant check catches 29 of 30 mutants over all modules and 18 of
20 in control logic (run r009, RTL of commit 5c7a51f). The three survivors are listed
below. Each changes nothing that the ports can show within the specification,
so no bench run can catch it, and each stays listed here.

=========  ==============================================  ==============================
Survivor   Mutation                                        Why no port shows it
=========  ==============================================  ==============================
29         ``u_seq.dup_request_kernel`` resets to 1        it adds one kernel read in the
                                                           first cycle after a core
                                                           reset, before any APB transfer
                                                           can reach the core
94         ``u_lane[1].valid`` ignores the reset           the lane's valid pipeline is 8
                                                           stages deep and empties within
                                                           the 40 cycles of the shortest
                                                           legal reset
106        ``u_seq.dup_mode_valid[0]`` stuck at 1          lane 0 then runs in every
                                                           cycle, which costs power only,
                                                           since the pack takes results
                                                           on the AND of all lanes' valid
                                                           bits, and lane 1's bit keeps
                                                           the true timing
=========  ==============================================  ==============================

The runs together cover 1,291 of 1,293 lines (99.8%) and 737 of 741 branches
(99.5%) of the RTL in run r009, against the sign-off bar of 90% each. The
uncovered points are the intake's low-side saturation, which no input reaches
since the log is never negative, the case of two faults in one cycle, the
idle arm of the background table, whose clock gate opens only for a write or
a reset, and the test-mode arm of the reset synchronizer, which the bench
holds at 0.

5 What is not checked
=====================

The bench sees only the ports, so the order of a counter clear and its event
in one core cycle, and of a ``CTRL`` write and a first pixel at one edge, is
checked only through totals and bounds. The three-cycle bound on counter and
flag updates is checked through ``irq`` alone. ``test_mode`` and ``scan_en``
stay 0 in the bench, and scan is checked by the project's own scan-shift
simulation instead. ``LANES`` = 4 is covered by the unit tests and the model,
but not by the top-level bench, which may not override parameters.

6 Single-frame capture
======================

Release 1.3 adds ``CTRL.SINGLE``. Its bench is a patch to the locked
testbench, applied to a copy as the RTL change is, and its twelve runs replace
those of section 2. Every check of section 2 is kept and passes with
``SINGLE`` at 0, with two changes to the runs. The faults run writes
``0xFFFFFFFD`` to ``CTRL`` before its lock checks instead of all ones, so that
bit 1 stays 0 and ``CTRL`` still reads 1. The two seeds of ``reset_sweep``
run as two rounds of one run (``+rounds=2``), the second round drawing its
points from seed 6, which frees one run for the new test.

6.1 Cases
---------

The new cases, the run that carries each and what is checked at the ports are
listed below.

=========================  =================  ===============================================
Case                       Run                Checked
=========================  =================  ===============================================
Read-back                  ``single``         ``CTRL`` after writes of 2, all ones,
                                              ``0xFFFFFFFC``, 1 and 3, and ``DARK`` writable
                                              with ``SINGLE`` alone at 1
One frame of four          ``single``         first pixels at edges 0, 4,096, 38,924 and
                                              43,027 with ``SINGLE`` and ``ENABLE`` at 1:
                                              the first field exact, three frames dropped
                                              and counted, ``CTRL`` reading 2 in intake,
                                              then ``IDLE`` and ``KERNEL`` and ``DARK``
                                              writable with no further ``CTRL`` write
Re-arming                  ``single``         a frame dropped before the next write, then
                                              one exact field for each of two writes
Re-arming in intake        ``single``         ``CTRL`` written 3 again during intake: a
                                              frame inside the occupancy dropped, the next
                                              one admitted and exact, ``CTRL`` reading 2
Kernel change              ``single``         the refocus case's kernel written between two
                                              captures, then the cell case's again, each
                                              field compared with the model for its kernel
Faulty admitted frames     ``single``         a first pixel with ``pix_sol`` at 0, a start
                                              fault on the second pixel and a gap, each
                                              with ``SINGLE`` at 1: one error, ``CTRL``
                                              reading 2 and the next frame dropped
Core reset                 ``single``         ``rst_n`` in mid-capture and while armed
                                              before any frame: ``CTRL`` reads 0, the next
                                              frame is dropped, and a capture after both
                                              resets is exact
Requests that meet         ``faults``         the sweeps of section 6.2
=========================  =================  ===============================================

The refocus case under ``tests/cases/single/`` has the pixels, dark level and
background of the cell case and a kernel for a distance of 4 um instead of
10 um. Its script writes it with the reference model.

6.2 Requests that meet
----------------------

The cases of the table of requests that meet (Kupari-KKR Interface
Specification, section 5) that involve ``CTRL`` or a clear are swept at the
ports in a later phase of the faults run. Each trial writes one register and
drives first pixels on consecutive edges from an offset after the ``pclk``
edge that samples the write's setup phase. The offset runs from 0 to 39
``clk`` edges. Afterwards the trial reads ``DROP_COUNT``, ``ERROR_COUNT`` and
``CTRL``, or the cleared register. The setup phase is placed so that its
``pclk`` edge lies further from every ``clk`` edge than ten cycles of drift
between the two clocks, so an offset names the same core edge in every trial.
The bench takes the bridge's latency to be repeatable at such a phase, and
checks each outcome against the others rather than against a fixed latency.

The sweeps and the outcome required of each are listed below. Offset ``s`` is
the first at which a write of ``ENABLE`` = 1 admits the frame, so the core
performs the write at offset ``s - 1``, which must come after the setup phase
and before the transfer ends.

================  ==========  ======  ================================================
Write             Before      Pixels  Required outcome
================  ==========  ======  ================================================
``CTRL`` = 1      ``CTRL`` 0  1       dropped before ``s``, admitted from ``s``
``CTRL`` = 0      ``CTRL`` 1  1       admitted before ``s``, dropped from ``s``
``CTRL`` = 3      ``CTRL`` 2  1       dropped with ``CTRL`` reading 3 before ``s``,
                                      admitted with ``CTRL`` reading 2 from ``s``
``CTRL`` = 1      ``CTRL`` 3  1       admitted with ``CTRL`` reading 1 at every
                                      offset
``CTRL`` = 3      ``CTRL`` 3  3       one error, two drops and ``CTRL`` reading 3
                                      before ``s - 2``, two errors, one drop and
                                      ``CTRL`` reading 2 at ``s - 2`` alone, one
                                      error, two drops and ``CTRL`` reading 2 after it
``DROP_COUNT``    2 drops     1       reads 0, then 1, with one switch
``IRQ_STATUS`` 2  2 drops     1       ``DROPPED`` reads 0, then 1, with one switch
================  ==========  ======  ================================================

The fourth sweep checks a write at edge 0 of an admitted frame, whose clear
follows the new ``SINGLE``, and a write at edge 1, which stands. In the fifth
the trial at ``s - 2`` is the write in the clearing cycle. Its pixel at edge 1
is dropped as a start fault and its pixel at edge 2 is admitted by the written
``ENABLE``. In the faults run (seed 2) ``s`` is 5 and both clears switch at
offset 2. The other rows of the table are unchanged from release 1.2 and stay
covered as section 2 describes.

6.3 Run times
-------------

The run times below are the processor times that Verilator reported in
sign-off's bench check on the patched copies, with the change's twelve runs,
while another sign-off ran on the machine. Their sum is sign-off's figure
``rtl_simulation_s``. The twelve runs of release 1.2 took 5.62 s in all on the
same copies.

=======================================  ========
Run                                      Time, s
=======================================  ========
``+test=frame +case=cell +seed=11``      0.32
``+test=frame +case=noise +seed=12``     0.65
``+test=frame +case=extreme +seed=13``   0.35
``+test=frame +case=point +seed=14``     0.66
``+test=workload +case=cell +seed=1``    1.13
``+test=faults +seed=2``                 0.65
``+test=reset_core +seed=3``             1.18
``+test=reset_apb +seed=4``              0.32
``+test=reset_sweep +seed=5 +rounds=2``  0.33
``+test=single +case=cell +seed=6``      2.05
``+test=reset_random +seed=7``           0.12
``+test=reset_random +seed=8``           0.12
Total                                    7.86
=======================================  ========

The total is well within the specification's limit of 40 s.

6.4 Failing cases
-----------------

The change's bench was run on the RTL of release 1.2, without the change, to
see that its new checks fail. The ``single`` run and the faults run fail, and
the other ten runs pass. In the faults run the two sweeps of ``ENABLE`` alone
pass, as they must on that RTL, and the first sweep with ``SINGLE`` fails.
Some of the failing lines are given below.

.. code-block:: text

   ERROR 87351.394 ns, clk edge 87351: read of 0004 gave 00000000, expected 00000002
   ERROR 134884.286 ns, clk edge 134884: read of 001c gave 2, model from 3 to 3
   ERROR 229578.505 ns, clk edge 229579: read of 0004 gave 00000001, expected 00000003 or 00000002

The same runs were made at gate level on release 1.2's 1.0 GHz netlists,
the synthesized one and the final one of the base layout, from three random
starts and from all ones, as sign-off's gate simulation runs them. The
faults run and the ``single`` run fail on both netlists from every start with
the same first errors as on the RTL, and the other ten runs pass (20 of 24
items). The 1.2 GHz base netlists were not run so. On both grades' changed
netlists every run passes (sign-off runs r027 and r028).

Three wrong copies of the change, each with one of the faults of finding K1 in
the Kupari-KKR Design Review Results (section 6), were run with the faults
and ``single`` runs. Each is caught, as listed below.

==============================================  ============================================
Wrong copy                                      Failing runs and cases
==============================================  ============================================
The clear wins over a ``CTRL`` write in the     faults, in the sweeps that write ``SINGLE``
same cycle                                      at 0 and that re-arm
The intake's registered copy of ``ENABLE`` is   faults, in the re-arming sweep, and
not cleared                                     ``single``, in the start fault on the
                                                second pixel
The clear is taken from the receiving register  ``single``, in the first pixel with
                                                ``pix_sol`` at 0
==============================================  ============================================

6.5 Mutants and coverage
------------------------

On the patched copies the sign-off mutant check catches 29 of 30 mutants over
all modules and 18 of 20 in control logic, with two and four others proved
equivalent and one set aside. The survivors are numbered 29, 94 and 109 in
this draw and are the three survivors of section 4, the last being the one
numbered 106 there. Three mutants of the draw lie in the changed logic. The
reset value of ``ENABLE`` inverted (31) and the write of ``SINGLE`` stuck at 0
(105) are caught, the second by the sweeps of the faults run. The register
hit stuck at 1 in the ``CTRL`` write term (103) was proved equivalent.

The runs cover 1,297 of 1,299 lines (99.8%) and 739 of 743 branches (99.5%)
of the patched RTL. The points not reached are the four of section 4, and
every line and branch of the change is reached.

6.6 What is not checked
-----------------------

Section 5 holds for the bench of release 1.2. The change's bench checks a
``CTRL`` write against a first pixel edge by edge, as section 6.2 describes,
while counter and flag clears are still checked only for a single switch,
since their events may land up to three cycles after the pixel. The sweeps
take the bridge's latency to be repeatable at a clock phase clear of the
``clk`` edges, and would fail, not pass, if it were not. Sign-off's netlist
runs passed on the synthesized and final netlists of the 1.0 GHz grade's
change, every run from three random starts and from all ones. Those of the
1.2 GHz grade were not run.

7 Low-power revision
====================

7.1 Bench
---------

The revision changes no function, so it runs the bench of section 6 as it
stands: the locked testbench with ``eco/single/tb.patch`` and the runs of
``eco/single/runs.txt``, on the revision's RTL, its synthesized netlist and
its final netlists. With the macros' clocks gated, the behavioural macro
holds its read word between accesses instead of making it unknown after an
idle edge. The bank ports still take the word only in the cycle after a
read, so a bank port that took it at any other time would still be seen by
the frame runs.

7.2 Mutants and coverage
------------------------

In the revision's sign-off runs r041 and r048 the mutant check caught 27 of
30 mutants over all modules, with two proved equivalent, and 18 of 20 in
control logic, with four proved equivalent. Three of the survivors are those
of section 4 (numbered 29, 95 and 110 in this draw). The two others are new,
and are listed below. Each holds one of the revision's gates open, which
changes the power and nothing that a port can show, so no bench run can
catch it.

=========  ================================================  ==================================
Survivor   Mutation                                          Test that fails on its netlist
=========  ================================================  ==================================
11         ``rst`` stuck at 1 in ``ce | rst``, the enable    the macro gate check, bad input
           of ``u_mem_fb0``'s gate                           ``enable`` (ENA tied high)
14         the test enable of ``u_mem_intake``'s gate        the macro gate check, bad input
           stuck at 1                                        ``test_enable`` (SE tied high)
=========  ================================================  ==================================

The macro gate check (``checks/macro_gates.tcl``) reads a layout, not the
RTL, so it fails on a netlist built from such a mutant, and its two bad
inputs stand for those netlists. It does not run on the mutated RTL of the
draw. A macro gate held open adds about 2.2 mW at 1.0 GHz, which stays
within the power goal, so no sign-off check fails on one. Mutants that close a gate are caught: the
bank request gate's enable stuck at 0 (9) and ``mem_ce`` inverted in that
enable (91) both break the frame runs.

The runs cover 99.8% of the lines and 99.5% of the branches of the
revision's RTL, as of the change's.

8 STATUS timing
===============

8.1 Run
-------

The run ``+test=status +seed=9`` reads ``STATUS`` in the core cycles around
the admission and the commitment of a lone frame, which the Kupari-KKR
Interface Specification, section 4.3, fixes. It is added to the base's bench
by ``eco/status/tb.patch`` and so runs in every configuration. The bench
first finds at which core edge a transfer is performed. It aims a ``CTRL``
write of ``ENABLE`` at a ``pclk`` edge that lies clear of every ``clk``
edge, sends a first pixel at a stepped offset from that edge, and takes the
first offset at which the pixel is admitted, since a write performed at
edge e is seen by first pixels from edge e + 1 on. Because every transfer
is performed at the same delay after its request, a read aimed the same way
is performed at a known edge.

Each trial then sends one correct frame with ``CTRL`` at 1 and reads
``STATUS`` once, in the cycle after one edge, and checks the value exactly.
A core reset of the minimum length ends each trial, so that the next frame
is again alone in the block. The trials are listed below.

=============================================  ===============  ==========================
Frame                                          Read after edge  Value expected
=============================================  ===============  ==========================
correct, nothing after it                      -3 to -1         0x1
correct, nothing after it                      0 to 4           0x2
correct, nothing after it                      4,093 to 4,095   0x2
correct, nothing after it                      4,096 to 4,100   0x4
correct, a first pixel at edge 4,096           4,093 to 4,100   as above; the pixel dropped
long fault at edge 4,096                       4,093 to 4,095   0x2
long fault at edge 4,096                       4,096 to 4,100   0x1
=============================================  ===============  ==========================

The run also checks the bench's own model of ``STATUS`` at each read, and the
counters after each trial. It takes about 1.2 s of simulator time.

8.2 Failing case
----------------

On the RTL before the mend, where ``STATUS.INTAKE`` was the ``receiving``
register, the run fails with ``STATUS read 00000001 in the cycle after edge
0 of a lone frame``, expected 0x2. Each sign-off configuration lists this
case as a ``[[fault]]``: the patch ``tests/cases/status_lag.patch`` puts
``STATUS.INTAKE`` back on the register, in ``rtl/`` for the base and in the
patched copy for the change, the revision and the derivative, and sign-off's
faults check requires the ``status`` run to fail on it.

8.3 Folded runs
---------------

The second round of ``+test=reset_random +seed=7 +rounds=2`` reseeds from
seed 8, turns the bench's core and APB checks off until both resets have
acted again, as at power-up, and forgets the known kernel words, because
its random bus and pixels can land any transfer. With a reseed alone, 11 of
601 seeds failed at the start of the second round with ``apb_pready`` at 1
outside an access phase, since the checks were still on. The second round
starts from a running design, not from the netlist's power-up state, so the
run draws the reset levels and order at power-up once where two runs drew
them twice.

8.4 Mutants, coverage and what is not reached
---------------------------------------------

On the mended base the mutant check caught 29 of 30 mutants over all
modules and 18 of 20 in control logic, with the three survivors of section
4, and the runs covered 1,297 of 1,299 lines (99.8%) and 741 of 745 branches
(99.5%), from a run of ``signoff run signoff/kkr.toml --only
mutants,coverage``. The ``status`` run does not reach the fall of
``ENGINE`` at the last pair, since each trial ends in a core reset, the fall
of ``INTAKE`` on gap, row and start faults, a first pixel with ``pix_sol``
at 0, ``SINGLE`` at 1, or the configuration lock's idle term at edges 0 and
4,096, which the mend also moved. The other runs read ``STATUS`` and the
lock only within windows of a few cycles. The run needs a ``pclk`` edge at
least 10 ps clear of every ``clk`` edge within its aiming range; with a
``pclk`` period drawn at exactly 5 ns and its edges close to the ``clk``
edges none exists, and the run then fails with a bench stimulus message.
That draw comes about 3 times in 100,000 starts, gatesim's reseeded starts
included.


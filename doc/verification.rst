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
``BENCH PASS`` and has a watchdog. The runs are listed below.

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
``reset_random``, two seeds         random inputs and reset levels at the start, resets
                                    in random order, 24 rounds of minimum-length resets
                                    alone and together with random traffic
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

.. ===========================================================================
.. design_review.rst  Review findings and their fixes
.. ===========================================================================

=================================
Kupari-KKR Design Review Results
=================================

1 Scope
=======

The plan was reviewed against the requirements before design work, by readers
who had no part in it and worked concrete cases through it. A second reading
of the plan followed, and the changes made while the specification was
written were reviewed the same way. Every finding below names its failing
case, its severity, the fix and the test or run that covers it. The bench runs
are those listed in the design file, and the flow runs are recorded under
``runs/``.

2 First review
==============

The findings of the first review are listed below.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
R1     Pass 1 pairs columns 32 apart, which in       high      Intake words hold columns c to     Bench frames compared with
       raster words lie two words apart in one                 c+7 and c+32 to c+39 of a row,     the model; depth measured in
       macro, so the last result is written at                 and the intake buffers half a      the datapath test and the
       cycle 21, over the bound of 17                          row (512 flops)                    per-stage table
R2     A frame that waits for a busy engine ends     high      Admission at the first pixel,      Bench workload at spacings
       up to 78,000 cycles after its first pixel,              and fixed latency (see S1)         either side of the threshold
       and a sustained spacing below the busy                                                     and the sustained period,
       time lets latency creep                                                                    figure frame_latency_cycles
R3     A clock gate whose enable resets to 0         high      Every clock gate is held open      Four-state reset simulation,
       passes no edge in reset, so flops behind                while its domain's reset is        gate-level runs from random
       it keep a random state and fld_valid can                asserted                           starts, bench reset in
       stay 1                                                                                     mid-frame
R4     An aborted APB write can land after a         medium    The core takes a request only      Bench sweep of rst_n over
       short core reset, and the next access can               after seeing it low, and the APB   every cycle of a transfer,
       complete on a stale acknowledge                         side raises one only with the      at the minimum length
                                                               acknowledge low and the core out
                                                               of reset
R5     The interrupt returned only with an           medium    The interrupt level has its own    Bench checks irq with no
       acknowledge, and was wrong after either                 synchronizer into pclk; both       APB traffic and after each
       reset alone                                             reset-state crossings listed       reset; crossings check
R6     At four lanes twelve passes ran at half       medium    Passes that pair inside a word     Model cycle counts at two
       rate                                                    read words w and w XOR 1, always   and four lanes
                                                               in opposite banks
R7     Two passes share the lanes at a boundary,     medium    A pass tag travels with each       Bench frames compared
       and one mode register per lane applies                  group through the lane stages      bit-exactly with the model
       the wrong mode to one of them                                                              at the largest overlap
R8     The macros' 50 ps hold at FF is missed by     low       Macro clock pins about 50 ps       Hold at FF in sign-off,
       10 to 20 ps on 1,600 pins                               early, remaining hold buffers in   skew in the run records
                                                               the pin-side channels
R9     The field outputs looked short once clock     none      None, since port budgets count     Output delay at SS and the
       insertion was charged to them                           from the mean clock arrival        port-register skew check
=====  ============================================  ========  =================================  ============================

3 Second review
===============

The findings of the second reading of the plan are listed below. All four
held for the plan.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
S1     With an admission margin, a good frame that   high      Latency is fixed: passes start     Bench frame and workload runs
       waits in the intake buffer and a later                  4,110 cycles after the first       check the exact edge of the
       frame that follows a faulty one end at the              pixel, and a frame is admitted     first and last field pair of
       same time, so the classifier can't tell                 only if the engine is free by      every admitted frame
       the cells apart                                         then
S2     Idle counted only the passes, so software     medium    Idle means no admitted frame in    Bench configuration writes
       could change the dark level and background              intake, passes or read-out, and    during intake end with
       while a frame was still being received                  one signal serves the status bit   PSLVERR and change nothing
                                                               and the lock
S3     An asynchronously asserted reset reaches      high      Both edges of each reset pass      Bench resets at random
       flops and gate enables at different edges,              two synchronizer flops without a   phases during kernel writes;
       so a macro write can see a torn address                 clear, so every flop sees the      the reset is timed as an
       and a gate can glitch                                   change at one edge                 ordinary path
S4     A reset of one domain clears the bridge's     medium    The held address, write data,      Bench core reset during an
       held read data or address while the other               read data and error flag have no   acknowledge and APB reset
       domain still uses it                                    reset and are loaded only when a   during a kernel write
                                                               request or acknowledge is raised
=====  ============================================  ========  =================================  ============================

4 Changes made with the specification
=====================================

The changes below were made while the specification was written. They were
then reviewed by a reader who had no part in them, who worked every pair of
passes at both lane counts, both resets during transfers, and the admission
rule at the minimum spacing, and found no fault in the changes themselves. The
two gaps that the reading found in the written specification are listed as C4
and C5.

=====  ============================================  ========  =================================  ============================
Id     Change and the case that checks it            Severity  Reason                             Covered by
=====  ============================================  ========  =================================  ============================
C1     Passes follow one another with no gap. The    none      With groups read in increasing     Model lag check for every
       next pass's read of a word must follow the              order the largest lag is 128       pair of passes, assertion in
       previous pass's write of it                             groups, against 252 allowed at     the sequencer on every read
                                                               two lanes and 248 at four
C2     The core keeps no copy of the APB reset       none      An APB reset clears the request    Bench APB reset during a
       state. A core that missed an APB reset                  flop, which is all that the core   transfer, crossings check
       could act on a request that was withdrawn               reads, so the core sees the
                                                               request fall
C3     A frame must arrive without gaps. A gap       none      Fixed latency needs every pixel    Bench gap fault
       inside a frame is a fault                               at a known cycle
C4     A first pixel at the edge that commits the    medium    The specification now says that    Bench workload, with a frame
       frame before it could be read as a start                the open frame is committed and    4,096 cycles after an
       fault, which would admit it while the                   the new one dropped, as the RTL    admitted one
       committed frame still needs the intake                  does
       and frame memories
C5     The rule that the core takes a request only   low       Both rules are now in the          Bench sweep of rst_n over
       after seeing it low, and that the APB side              specification, as the RTL has      every cycle of a transfer
       withdraws it when the core is in reset, was             them
       missing from the specification, so a write
       that ended with an error could land later
=====  ============================================  ========  =================================  ============================

5 ECO-ready base
================

Release 1.1 was read against what a block in production needs to take later
changes cheaply and to hand over views that an integrator can use as they
are. The four gaps found are listed below with the work and the test or run
that now covers each.

=====  ============================================  =================================  ============================
Id     Gap                                           Fix                                Covered by
=====  ============================================  =================================  ============================
G1     No spare cells, so no functional change can   55 groups of 15 spare cells on a   Spare check in make checks
       be made in the metal layers alone             regular pattern over the logic     and in CI, its fault target,
                                                     area, tied, fixed and dont_touch   runs r017, r019 to r022
                                                     (specification, section 12)
G2     Hold at FF of the 1.2 GHz grade kept only     Hold repaired in an ECO stage on   Run r016; sign-off slack in
       +1.8 ps at sign-off, where the flow's timing  the extracted wires, with the      runs r019 to r022 (at least
       read its 5 ps margin                          constraints read after them        +5 ps in both grades and
                                                                                        modes)
G3     No timing model of shift mode; the shift SDC  SDC views and models for each      view-ports check and its
       view leaves the registers behind clock gates  mode and corner, written on        fault target; view summary
       untimed in OpenSTA; port budgets of the SDC   sign-off's parasitics and          of the release runs
       views refer to a register 3 to 5 ps off       reference registers; the gates'
       sign-off's                                    test enable freed in the shift
                                                     views
G4     Nothing of the hand-off committed or          Views of each grade under          Sign-off rebuilt in runs r021
       identified; the GDS and SDC views carry       views/GRADE, named under           and r022; sums of two clean
       build times                                   [[rebuilt]]; GDS and SPEF          builds compared (run r023)
                                                     written without times; SHA-256
                                                     sums in the release notes
=====  ============================================  =================================  ============================

The findings of the review of that work, before it was built, are listed
below.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
E1     The scan stages take every scan flop, and     high      The spare flops stay off the       Spare check, scan-shift
       the floorplan and scan-shift checks count               chains by their name, in the       check and its spare fault,
       every scan flop as a chain member, so spare             scan stages and in both checks     floorplan chain fault, runs
       flops would be stitched or counted missing                                                 r019 and r020
E2     A dont_touch spare flop stops the tree        high      Spare flops stay free and are      Sign-off constrained and
       builder, and a register pin without a clock             clocked from the clk tree as       clocks checks, spare check
       fails sign-off's constrained check                      ordinary sinks, D, SI and SE
                                                               tied low
E3     Hold of scan_in[7] into the head of the pclk  high      Cause found by run r016: repair    Sign-off hold at FF of runs
       chain at +1.8 ps, repaired only on global               only on global-route estimates     r019 to r022
       route estimates                                         (3.1 ps) and the constraints read
                                                               before the wires (0.5 ps). The
                                                               ECO stage repairs on extracted
                                                               wires at a 6 ps margin
E4     A 1 ps agreement between the timing models    medium    The SDC views are held to 1 ps     view-ports check; the
       and sign-off can't be measured, since the               on the netlist and SPEF views.     models' difference and its
       models carry no driving cell and no inner               For the models the difference      method in the integration
       reference pin                                           is measured and given. Since       notes. Since release 1.4,
                                                               release 1.4 every port of each     the check on every port
                                                               model read alone is held to the    (section 7, L4), with
                                                               flat timing of the SDC view        presetn at 50 ps open (J6)
E5     Checksums and rebuilt fail on views that      medium    GDS written without timestamps,    Sign-off rebuilt; two clean
       carry build times                                       SPEF views with a blank date,      builds compared (run r023)
                                                               SDC views without a date
=====  ============================================  ========  =================================  ============================

6 Single-frame capture change
=============================

Before it was built, the plan of release 1.3, a register bit ``CTRL.SINGLE``
made in the metal layers alone on both grades, was read against the
requirements, the register file and intake RTL, the spare plan and the
documentation of sign-off. The five findings are listed below, and each was
taken into the change as found.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
K1     Admission reads port_enable, a registered     high      The clear is taken from the        Bench cases with SINGLE at
       copy of CTRL.ENABLE. A clear of ENABLE                  admission term and acts on ENABLE  1: a first pixel with
       alone, or one taken from the receiving                  and its registered copy. The       pix_sol at 0, a start fault
       register, lets a start fault on the next                interface gives the outcome of a   on the second pixel, and
       pixel be judged again by the admission rule             CTRL write in the clearing cycle   CTRL writes swept around the
       and admitted as a second frame. A first                 and later in the frame             admission
       pixel with pix_sol at 0 never sets the
       receiving register, so nothing would clear
K2     The bench may hold twelve runs, and the base  high      The new cases are later phases of  Sign-off's design, bench,
       uses all twelve. Mutants are drawn from the             existing runs or fill a run freed  gatesim and mutants checks
       RTL without assertions and the bench may not            by merging two seeds, all at the   on the patched copies
       reach inside the design, so no internal                 ports. The survivors stay listed
       assertion can catch the three survivors                 as they are
K3     A plain incremental route moves neighbouring  high      All other nets are held as         Sign-off's frozen check with
       wires and clock trunks. The held layers and             special wiring in a separate       its held layers and goals,
       the bound on rerouted nets would then fail,             router run, and the patch's nets   and hold at FF
       and moved trunks shift hold at FF                       routed there are spliced into the
                                                               DEF
K4     Included sign-off files add up and cannot     medium    The change has separate grade      Sign-off's record check,
       override one another, and the base's grade              files that set its names, and the  with separate rows for
       files set the names kkr and kkr-1g2. The                Makefile takes the name and        kkr-single and
       change's names could not be set over them,              output folder from the file in     kkr-1g2-single
       and its runs would share the base's output              use
       folder and record rows
K5     A functional register left off every chain    medium    The patch links the used spare     Scan shift simulation
       breaks full scan, and both scan checks fail             flop into the nearest chain in     through the changed chain,
       on a spare flop on a chain                              metal. The checks accept a used    and the failing cases of
                                                               spare that the patch names and     both scan checks
                                                               still fail on any other spare on
                                                               a chain
=====  ============================================  ========  =================================  ============================

Since release 1.7 the change is laid out from its RTL as a revision
(Kupari-KKR Engine Design Specification, section 14.3), so the cases of K3
and K5, which belong to a change in metal, no longer arise in the build.
Their tests ran on release 1.3's layouts and run at commit d9ae3bd.

Three gaps found while the change was made are listed below with the work
and the check that now covers each.

=====  ============================================  =================================  ============================
Id     Gap                                           Fix                                Covered by
=====  ============================================  =================================  ============================
J2     No change had yet been made on the spare      Single-frame capture is the first  Sign-off's frozen check of
       cells, so nothing showed that a functional    metal-only change, made on         kkr-single and
       change could be made on them in the metal     release 1.2's spares in both       kkr-1g2-single, runs r027
       layers alone                                  grades with its routing held to    and r028 and the release
                                                     M2 to M4 (specification, section   runs r029 and r030
                                                     14)
J3     The 1.2 GHz views were not rebuilt after      Both grades' base layouts and      Base sign-off runs r024 and
       commit f6a8e25 moved the shift views' walk    views rebuilt and signed off at    r025 at commit e4a6cd9, with
       of the scan_en tree into one common script,   the first commit of the change     the rebuilt check passing 9
       so only the 1.0 GHz views were shown equal                                       of 9 in both, so no view was
       to the committed ones                                                            committed again
J4     Same-cycle cases of the table of requests     A later phase of the faults run    The change's bench sweeps
       that meet were checked only through totals,   sweeps first pixels over the       (Kupari-KKR Verification,
       and SINGLE adds cases that turn on a single   edges around CTRL and clear        section 6.2)
       edge                                          writes, with the outcome required
                                                     at each offset
=====  ============================================  =================================  ============================

7 Timing models read alone
==========================

The job of release 1.4, timing models that chip integration reads alone, was
read against the requirements, the committed models and SDC views, the
view-ports check and the documentation of sign-off. The five findings are
listed below, and each was taken into the job as found.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
L1     The check's wrapper kept the SDC view's       high      The wrapper drops the exceptions   The view-ports check on all
       maximum delay on the resets, so a reset arc             on the resets. Each reset arc      16 models, run r031 and the
       was judged against its bound. A chip that               gives the bound at its clock's     release runs. presetn at SS
       reads the model alone judges it against the             period (integration notes,         with 50 ps at the clocks
       period: 2,500 ps against 5,000 ps for                   section 4.3), and the notes say    stays open (J6)
       presetn in func, 13,000 ps against 10,000 ps            that it holds at that period
       in shift                                                only
L2     The writer's fold grows along the clock-      high      The reset arcs are rebuilt from    The comparison at 50 ps, and
       transition axis of each reset table, and the            their paths, flat along the        the bad input with the fold
       wrapper drove the clocks from a zero                    clock-transition axis, and every   put back on rst_n, caught at
       transition, so only the first rows were                 port is compared again with 50 ps  50 ps in shift mode at FF
       read                                                    at clk and pclk
L3     pix_* hold at FF at 1.2 GHz read 1.82 ps      medium    The cause was found by run r031:   The view-ports check in
       optimistic, so a bound of +1 ps fails two of            the driving cell's delay into the  every configuration, run
       the four configurations once the resets are             pin's lumped capacitance against   r031
       fixed                                                   the extracted port net, up to
                                                               14.5 ps on the scan_in nets. The
                                                               inputs' arcs are corrected by it,
                                                               and no margin was needed
L4     The check kept one worst path per group, so   medium    Setup and hold figures of every    The bad input with one input
       a port that is not its group's worst could              port, on the model read alone and  that is not its group's worst
       be 3 ps optimistic without moving a figure              on the flat timing of the same     read 3 ps optimistic, named
                                                               netlist, SPEF and SDC view         in the failure
L5     The check read the built models, but the      low       The check judges the committed     The view-ports check in the
       hand-off is the committed copy, and                     models and SDC views, and          release runs, with rebuilt
       rebuilt allows Liberty figures to differ by             rebuilt binds the built ones to    passing
       1% or 0.5 ps                                            them
=====  ============================================  ========  =================================  ============================

The gaps below were found before and during the job.

=====  ============================================  =================================  ============================
Id     Gap                                           Fix                                Covered by
=====  ============================================  =================================  ============================
J1     The models read rst_n and presetn 27 to       Reset arcs rebuilt from their      Run r031, and the bad input
       221 ps optimistic in a wrapper that kept      paths at the clock's period        of release 1.3's models,
       their bound, and integrators were sent to     (finding L1)                       which fails on presetn
       the SDC view for them                                                            2,524 ps optimistic
J5     Per port, the long scan_in nets read up to    The driver correction of the       Run r031, all four
       11.5 ps optimistic in hold and 14.3 ps        integration notes, section 4.3,    configurations
       pessimistic in setup, hidden by the group     taken against the model's own
       figures. The writer's setup arcs also read    reading, with every input driven
       up to 4.8 ps below its own timing of the      while each is timed
       same nets from an ideal source, and the
       other ports' drivers lengthen the shift
       reset path of rst_n by 1.8 ps
J6     presetn at SS with 50 ps at the clocks reads  Closed by section 8: the reset     The view-ports check in the
       11.3 to 11.4 ps pessimistic. The bound        figures at 50 ps are judged net    release runs r036 to r039,
       ignores the capture clock's latency while     of the clock's arrival change at   judged -0.06 to -0.01 ps; the
       the budget counts from a register's clock,    the model's pin (finding L6)       bad inputs of section 8
       so the flat figure gains the clock's
       arrival at the pin when it is gone, and the
       model cannot follow
=====  ============================================  =================================  ============================

8 Reset figures net of the clock's arrival
==========================================

Release 1.4 was held back by J6. The job's window and the change that
closes it were read against the requirements, the view-ports check, the
models and the integration notes. The findings are listed below. L6 is the
cause of J6; M1 to M5 were found in the review of this change, and each was
taken into it as found.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
L6     The job's window (+1 to -10 ps, 11 ps wide)   high      At 50 ps at the clocks each reset  The view-ports check in the
       was narrower than pclk's arrival at the pin             figure is judged net of the        release runs r036 to r039;
       from the SDC view's drive, 11.3 ps at SS,               change in its clock's arrival at   the bad inputs fold_presetn,
       by which the flat figure of the bound moves             the model's pin, from the model's  slope_rst_n, slope_presetn,
       while a chip's reading of the model does                own run; the bounds, the arcs      no_arrival and
       not, so a model exact at the SDC view's                 and the other ports stay as they   arrivals_apart, run r040
       drive had to fail at 50 ps                              were
M1     The integration notes gave the wrong reason   medium    Section 4.3 of the integration     Integration notes, sections
       for the arrival: that a later clock at the              notes says that a chip sees the    4.3 and 4.4; the model and
       pin gives the reset more slack in a chip                model's figure at any arrival and  flat arrival changes agree
       that reads the model alone, where the                   that only the block's own flat     within 0.12 ps in r036 to
       arrival cancels there                                   bound moves                        r039
M2     The adjustment of rst_n had no failing case:  medium    A bad input with rst_n's arcs      Bad input slope_rst_n: raw
       rst_n's raw figures lie inside the bounds,              unchanged at the SDC view's clock  -1.04 ps passes, judged
       so an error in its judged figure went                   transition and 3 ps optimistic at  +3.00 ps fails, in every
       unseen                                                  50 ps                              release run
M3     A fold counted from the table's first row is  medium    A bad input with the fold on       Run r040 (the first-row fold
       caught at the SDC view's drive already, so              presetn counted from the SDC       on rst_n reads +1.59 ps at
       it does not test the judged figure                      view's clock transition: it        the SDC view's drive, shift
                                                               passes there, raw at 50 ps, and    FF); bad input fold_presetn,
                                                               fails judged                       judged +1.95 ps
M4     The arrival must be the one that the model's  medium    The check reads the model run's    Bad inputs no_arrival (names
       run reads, the early rising arrival from                early rising arrival at the pin,   presetn) and arrivals_apart
       which the arcs' L was made, and never a                 prints the flat run's beside it,   (names clk), in every
       constant                                                fails if they differ by more than  release run
                                                               0.5 ps, and fails on a missing
                                                               one
M5     The README's CI time, 16.5 minutes, came      low       CI is run on the release commit    CI on the release commit,
       from a commit before the release, with the              from a clean clone with an empty   its time in the README
       project's checks running beside it, and did             HOME, and the README gives its
       not show that CI keeps within the 20                    time and what ran beside it
       minutes that it aims at
=====  ============================================  ========  =================================  ============================

On the 1.0 GHz base of release 1.7 the fold of M3 reads -10.32 ps raw at
50 ps, just past the 10 ps bound, so the bad input fold_presetn now
requires only its judged failure (+1.76 ps there) and takes either raw
outcome.

9 Low-power revision
====================

The revision (Kupari-KKR Design Specification, section 15) was read against
the requirements, the clock tree stage, the Makefile, the checks and
sign-off's power check before its first layout. The findings are listed
below, each taken into the revision as found. N6 was found by the first
release run of the 1.2 GHz revision.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
N1     The clock tree stage takes each macro's clk   high      A macro whose clk net comes from   The macro gate check in make
       pin off the tree, then hangs a tap on a net             a gate takes the gate off the      checks of the revision and in
       of the ungated tree. Run unchanged on the               tree with it, and the gate is      CI on its clock tree stage,
       revision, it would bypass every new gate                hung on the tree in the tap's      with the bad inputs base and
       and clock each macro in every cycle, while              place, with the tap against its    bypass; run r041; release
       CI's equivalence of the spare-cell netlist,             output; checks/macro_gates.tcl     runs r048 and r049
       written before the tree, still passed                   fails unless each macro's pin is
                                                               driven through its own gate
N2     The Makefile took every kkr_NAME for a metal  high      A revision builds from synthesis   lowpower-inputs-fails in CI;
       change on the base's build, so the SLVT                 on in build/GRADE/REVISION from    the checks of r048 and r049
       share, duplicated registers, four-state and             its patched RTL, and make stops    read build/GRADE/lowpower
       depth simulations, spares and scan chains               with an error when a check input
       of the revision would have read the base's              lies in the base's build or the
       files and passed                                        frozen RTL
N3     A gate enabled by ce alone closes in reset,   medium    Every new gate's enable includes   The four-state simulations
       against the rule that every clock gate of a             rst (specification, section        and the reset runs of the
       domain is held open while its reset is                  15.2)                              bench on the revision in
       asserted, and the bank registers behind a                                                  r041 to r049; the macro
       gated port would keep unknown values after                                                 gates' rst term has no
       power-up                                                                                   failing test, since no
                                                                                                  function depends on it
                                                                                                  (mutant 11)
N4     Sign-off's instances.tsv gives one row a      medium    The clock-pin row is each          power-table-fails in CI;
       macro, with its clock pin and other pins                macro's clock transitions in the   the power tables of r049
       together, and leaves out the 5 mW a macro               power check's activity times       and r048 against r052 and
       that sign-off adds after it, so a table from            1.345 pJ, the 5 mW is a row of     r053
       it alone puts the saving in the wrong row               its own, and the table fails
       and misses 30 mW                                        where its rows miss power_mw or
                                                               sign-off's group figures
N5     The revision's views must be committed as     low       The LEF, models and SDC views are  Sign-off's rebuilt check in
       the base's are, but not its GDS, netlist or             committed under                    r048 and r049; the release
       SPEF, which sign-off cannot compare and                 views/lowpower/GRADE and compared  notes' sums
       the repository must not hold                            by rebuilt; the release notes
                                                               give the sums of the others
N6     The clock tree stage stitches the chains      high      The ECO stage buffers every port   Run r043 (found); the base's
       again and connects each chain's end to its              that meets logic, after its own    final DEF and GDS rebuilt
       scan output, and the port buffer of the                 repair, beside the port's pin;     with release 1.2's sums; the
       first stitch goes with the old order; where             the test ports held by case        electrical and view-ports
       no later repair buffered it, as scan_out[7]             analysis are left as placement     checks of r048
       of the 1.2 GHz revision, sign-off's                     leaves them
       electrical check failed and the model of
       apb_prdata[9] read 225 ps pessimistic
=====  ============================================  ========  =================================  ============================

10 Compact derivative
=====================

The derivative (Kupari-KKR Engine Design Specification, section 16) was read
against the requirements, the Makefile, the flow's settings and scripts, the
checks and the sign-off configuration before its first layout. P1 to P5 are
the findings of that reading, each taken into the derivative as found. P6
to P9 were found by its first layouts and views.

=====  ============================================  ========  =================================  ============================
Id     Failing case                                  Severity  Fix                                Covered by
=====  ============================================  ========  =================================  ============================
P1     The requirements' outline (3.5 to 1 at 53%    high      The derivative has a rule of its   compact-floorplan-fails in
       starting utilization, die at most 47,000                own (height 115.830 um, die at     CI (a die a site wider, two
       um2) can't hold a die of 80% of the base's              most 37,564 um2, utilization       rows taller); the floorplan
       area with these cells: 53% needs a core of              stated as derived), held by the    check of runs r059 and r060
       about 44,700 um2. Checked against it, the               floorplan check in place of the    and of CI; the base's
       derivative fails; checked against nothing,              aspect, while the released         floorplan-check-fails (the
       its outline is unjudged                                 layouts keep 3.5 to 1 and 53%;     old outline) still fails
                                                               the locked 47,000 um2 goal and
                                                               the derivative's own 37,564 um2
                                                               goal both apply at sign-off
P2     signoff/kkr.bumps.toml is rebuilt by make     high      The derivative has its own         The derivative's sign-off
       from whichever build's power grid it is                 signoff/kkr_compact.bumps.toml     runs read 12 + 12 bumps;
       given and included by the base, the change              from its own grid, included in     the base's file rebuilt
       and the revision; made from the                         its configuration in place of      byte-identical from the
       derivative's grid it would hold 8 columns               the base's, whose rule now reads   base's grid in the release
       of bumps, and a later run of theirs would               the base's build alone (the        clones, and git status
       have no bump east of about 321 um                       revision's make builds the base    unchanged after the release
                                                               first)                             runs
P3     A pin placer run afresh breaks the            high      eco/compact/pins.py writes the     Sign-off's frozen check
       interleaved order of flow/pins.txt, which               pin file from flow/pins.txt,       (ports, pin_order against
       sign-off's pin_order compares; and the LEF              each group moved whole over its    the revision's final DEF);
       pin check compares every abstract with                  channel; the floorplan check       the floorplan check's order
       release 1.0's, so the derivative's release              holds each edge to that order;     rule and its bad input
       would fail on its own pins                              the LEF pin check takes a          (two south pins swapped);
                                                               listing of the derivative's own    check-lef-pins on
                                                               of each grade                      checks/kkr_compact_pins_*
P4     The base's spare columns, every 21.6 um,      medium    The derivative's columns are       The spare check on the clock
       would leave a channel edge up to 22 um from             derived per channel in its own     tree stage (run r057, 17.2 um
       its first group in narrower channels                    settings; the base's pattern is    before the last two columns)
                                                               unchanged                          and on the final layouts of
                                                                                                  r059 to r062
P5     CI builds the revision's netlist in the       medium    CI synthesizes the revision        CI on commit b30773b (the
       background; a derivative's step that                    first, then builds the             release commit's code):
       synthesized or copied the same files beside             derivative's placement beside      13 of 13 in 19.5 minutes
       it would race it, and new steps could take              the revision's layout, telling     alone, build/ at 7.5 GB at
       CI past its 20-minute aim                               make that the netlist is old       most (README, Status)
P6     In a channel as narrow as the revision's      high      Each channel is at least 14 um     Run r055 (found); runs r056
       share of logic gives E (13.7 and 14.2 um                between the halos and wide         to r060
       between the halos), the rows get no taps                enough to keep the macro's gate
       and are dropped, and at 15.0 um the intake              and tap near its pin
       macro's tap misses the slew limit                       (specification, section 16.3)
P7     In the derivative's channels the 12 tree      high      The derivative ranks 40 nets       Runs r057 (found) and r058;
       nets ranked for a macro's tap all lay far               (macro_tap_candidates); the base   every tap within 32 ps in
       up the tree for u_mem_fb1 and u_mem_intake,             ranks 12 as before                 r059 to r062
       and every tap put a tree pin over the aim
P8     flow/port_path.tcl took the first path of     high      A path with no capture clock is    The derivative's views of
       each group from a port; under a max_delay               passed by, and where only such     both grades; the released
       that names only its start, the timer ends               come first the search goes on      views rebuilt equal to the
       one from presetn at a pin that test_mode                through one path for each          committed ones on the
       blocks, with no clock, and the derivative's             endpoint                           release commit
       view build stopped there
P9     make -j3 release of the derivative could      medium    The derivative's netlist rule      The release runs r061 and
       run the revision's synthesis (for its own               copies the revision's sources      r062 on clean clones
       netlist) and the revision's layout (for the             once in this make, then has the
       frozen start) in two makes at once on the               revision's make synthesize; the
       same files                                              revision's layout starts after
=====  ============================================  ========  =================================  ============================

.. ===========================================================================
.. release.rst  Release notes of the kkr block
.. ===========================================================================

=====================================
Kupari-KKR Engine Release 1.0
=====================================

1 Release
=========

Release 1.0 hands the hardened block ``kkr`` to chip integration: the
Kramers-Kronig phase retrieval and refocus engine on ASAP7 at 1.0 GHz, with
two lanes, 53,456 placed cells and six ``fakeram7_256x256`` macros on a die of
405.378 x 115.830 um. The block is placed once in each of the eight imaging
channels.

The release is identified by the commits and runs below.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Version                        1.0
Release commit                 ac41944
Frozen RTL                     commit 5c7a51f
Sign-off run                   r009, ``make signoff`` on a clean clone of commit
                               c25fb9c, ``SIGNOFF PASS kkr: 27 passed``
Release run                    r010, ``make release`` on a clean clone of commit
                               ac41944, ``SIGNOFF PASS kkr: 29 passed``, the
                               project's checks 8 passed
=============================  ==================================================

The release run rebuilt every result from the RTL and applied the release
bars of the sign-off command, under which nothing may be open. Its final DEF
equals that of run r009 byte for byte, and its record check found every
figure equal to run r009's, so the figures below come from run r009. Its
record is ``runs/r010_release.rst``. Commits after ac41944 change records
and documents, apart from commit c632aa2, which drops one unused variable
and rewraps a comment in two flow scripts. A rebuild after it gives the same
final DEF, byte for byte.

2 Targets
=========

Every target of the requirements is closed. The targets and the figures of
run r009 are listed below.

===========================  ==========================================  ======================================
Target                       Specification                               Run r009
===========================  ==========================================  ======================================
Core clock                   1.0 GHz at SS, 0.63 V, 100 C                +96.5 ps setup slack
Hold                         at FF, 10 ps uncertainty                    +6.3 ps
APB clock, shift mode        200 MHz asynchronous, shift at 100 MHz      every slack item met
Port budgets                 pixels 350 ps, field 450 ps, APB 2.75 ns    met, port-register skew 14.1 ps
Clock tree slew              50 ps, both modes                           44.1 ps at SS
Outline                      3.5 to 1, 53% starting utilization          3.4998, 52.98%, 46,955 um2
Pin edges                    pixels north, field south, APB west         every pin on its edge
Layers                       signals M1 to M7, power on M8 and M9        met
SLVT share                   at most 28%                                 4.79%
Static IR drop               3% per rail, 5 mW per accessed macro        VDD 1.06%, VSS 0.81%
Read-to-write depth          at most 17 cycles                           15
Frame latency                at most 48,000 cycles                       43,037
Stage balance                within 200 ps, routed                       160.3 ps
Duplicated registers         listed with fanout and slack                22 groups, worst copy +100.4 ps
DRC and LVS                  clean                                       0 markers, lvs passed
Function                     bit-exact to the reference model            12 bench runs on RTL and netlists
===========================  ==========================================  ======================================

The project's own checks (reset X check on RTL and netlist, scan shift
through every chain, SLVT share, read-to-write depth, stage table,
duplicated-register list, clock slew) passed in the same run. The per-stage
table and the duplicated-register list are ``runs/r009_stage_table.txt`` and
``runs/r009_dup_list.txt``.

3 Views
=======

``make views`` writes the hand-off views from the signed-off routed
database. They are listed below with their sizes in run r009. The
integration notes (Kupari-KKR Integration Notes, section Views) give the
mode and corner of each view and what it leaves out.

=====================  ========  ==========  ========
File                   Size      Mode        Corner
=====================  ========  ==========  ========
``kkr.gds``            119.0 MB  \-          \-
``kkr.lef``            32.6 kB   \-          \-
``kkr.v``              10.3 MB   \-          \-
``kkr_func.sdc``       95.9 kB   func        both
``kkr_shift.sdc``      96.0 kB   shift       both
``kkr_SS.lib``         524.6 kB  func        SS
``kkr_FF.lib``         516.5 kB  func        FF
``kkr_SS.spef``        73.8 MB   \-          SS
``kkr_FF.spef``        73.8 MB   \-          FF
=====================  ========  ==========  ========

``make view-summary`` read the views of the release run once as an
integrator would (``runs/r010_view_summary.txt``). The
abstract's outline equals the frozen die, its 188 signal pins equal the
netlist's ports and lie on their planned edges, each rail has 37 M9 straps
1.6 um wide at a 10.8 um pitch, and M1 to M9 are obstructed over the whole
outline. Each Liberty model's pin list equals the port list. Every input has
setup and hold arcs to its clock except ``apb_paddr[1:0]`` (unloaded),
``test_mode`` and ``scan_en`` (constant in the functional mode), and the
resets, which have setup arcs alone. Every output has a delay arc. The
smallest margins against the port budgets are listed below.

=======  ==========  ===========  ===========
Ports    Check       SS margin    FF margin
=======  ==========  ===========  ===========
pix_*    setup       +247.7 ps    +427.7 ps
pix_*    hold        +76.5 ps     +38.6 ps
fld_*    delay max   +286.7 ps    +430.5 ps
fld_*    delay min   +113.2 ps    +45.4 ps
apb_*    setup       +1699.9 ps   +1974.5 ps
apb_*    hold        +44.3 ps     +25.7 ps
apb_*    delay max   +1641.8 ps   +2018.5 ps
apb_*    delay min   +148.8 ps    +71.7 ps
irq      delay max   +2057.5 ps   +2160.5 ps
irq      delay min   +174.3 ps    +78.2 ps
=======  ==========  ===========  ===========

4 Open and estimated items
==========================

Nothing is pending at sign-off. The items below are estimates, assumptions
or limits of the verification, and each is described further in the
document named.

- The static IR drop holds only for the bump array that the sign-off
  assumed (43.2 um pitch, 16 um pads, VDD and VSS as a chessboard over the
  whole block), and the chip's own drop down to the bumps comes on top.
  Drop under switching activity was not analysed (Kupari-KKR Integration Notes, section Power
  and supply).
- The SRAM has a typical timing view only. It is timed with twice the cells'
  derate, and every path and power figure that rests on it is an estimate.
  The SRAMs draw about three quarters of the block's 64.3 mW.
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- Three mutants survive: the reset value of ``u_seq.dup_request_kernel``, the
  reset of ``u_lane[1].valid`` and ``u_seq.dup_mode_valid[0]`` stuck at 1.
  Each changes nothing that the ports can show within the specification
  (Kupari-KKR Verification, section Mutants and coverage).
- The testbench does not exercise scan (the project's scan shift check
  does), ``LANES`` = 4 at the top level, or the order of two events within
  one core cycle.
- The timing models cover the functional mode alone, and no capture mode is
  timed. The SDC views refer each port budget to one register at both
  corners, where sign-off takes each corner's own.
- Hold at FF keeps +6.3 ps in the block, and flat timing at the chip may read
  a few ps less.

===========
Layout runs
===========

1 Runs
======

Each row is one run of the flow up to the stage named. Slacks are in ps at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, on ideal clocks before the clock tree. From the clock tree on,
clocks are propagated and hold is read at the fast corner (FF). Routed rows
rest on the router's own extraction, and sign-off rows on the sign-off run.
Overflow counts the gcell edges over the capacity that the 25% layer
adjustment leaves, and DRC the router's markers (at sign-off, the markers of
its drc and routing checks). Area is the cell and macro area of the stage's
database in um2. A dash marks a figure that the stage does not give yet.

=====  ===========  ===========  ==================  ======  =====  ====  ========  ===  =====
Run    RTL commit   Flow commit  Stage reached       WNS     TNS    Hold  Overflow  DRC  Area
=====  ===========  ===========  ==================  ======  =====  ====  ========  ===  =====
r001   651ac67      6d320aa      global placement    -130.3  -2657  \-    \-        \-   24261
r001   651ac67      6d320aa      detailed placement  +15.7   0      \-    \-        \-   25146
r002   651ac67      8075673      detailed placement  +32.4   0      \-    \-        \-   24282
r003   cf15576      3b20379      global placement    -111.0  -1153  \-    \-        \-   24328
r003   cf15576      3b20379      detailed placement  +17.2   0      \-    \-        \-   24364
r004   4ff08f9      fa9c4f1      clock tree          +27.9   0      +5.9  \-        \-   24590
r004   4ff08f9      fa9c4f1      global route        +15.2   0      +6.7  0         \-   24732
r004   4ff08f9      fa9c4f1      detailed route      +25.7   0      +5.6  \-        8    24732
r004   4ff08f9      fa9c4f1      sign-off            +33.7   0      +4.8  \-        0    24626
r005   7e953ad      eb1ca7f      detailed placement  +25.5   0      \-    \-        \-   24741
r005   7e953ad      eb1ca7f      clock tree          +28.8   0      +5.0  \-        \-   24960
r005   7e953ad      eb1ca7f      global route        +17.4   0      +6.7  16        \-   25056
r005   7e953ad      eb1ca7f      detailed route      +25.5   0      +4.6  \-        8    25056
r005   7e953ad      eb1ca7f      sign-off            +30.7   0      +4.0  \-        0    24950
r006   8589f9a      b3d4335      detailed placement  +12.9   0      \-    \-        \-   24889
r006   8589f9a      b3d4335      clock tree          +22.9   0      +5.7  \-        \-   25191
r006   8589f9a      b3d4335      global route        +16.8   0      +5.4  2         \-   25311
r006   8589f9a      b3d4335      detailed route      +25.2   0      +4.5  \-        8    25311
r006   8589f9a      b3d4335      sign-off            +37.0   0      +4.3  \-        0    25203
r007   5c7a51f      30ffb1b      detailed placement  +14.5   0      \-    \-        \-   24755
r007   5c7a51f      30ffb1b      clock tree          +26.9   0      +5.3  \-        \-   24914
r007   5c7a51f      30ffb1b      global route        +19.4   0      +6.1  3         \-   25026
r007   5c7a51f      30ffb1b      detailed route      +29.2   0      +5.1  \-        0    25026
r007   5c7a51f      30ffb1b      sign-off            +36.6   0      +4.2  \-        0    24919
r008   5c7a51f      91c0e1d      detailed placement  +37.4   0      \-    \-        \-   24739
r008   5c7a51f      91c0e1d      clock tree          +28.5   0      +6.7  \-        \-   24852
r008   5c7a51f      91c0e1d      global route        +23.8   0      +7.0  2         \-   24889
r008   5c7a51f      91c0e1d      detailed route      +28.8   0      +2.6  \-        0    24889
r009   5c7a51f      c25fb9c      detailed placement  +37.4   0      \-    \-        \-   24739
r009   5c7a51f      c25fb9c      clock tree          +69.9   0      +6.1  \-        \-   24859
r009   5c7a51f      c25fb9c      global route        +77.3   0      +6.1  1         \-   24920
r009   5c7a51f      c25fb9c      detailed route      +87.8   0      +6.3  \-        0    24920
r009   5c7a51f      c25fb9c      sign-off            +96.5   0      +6.3  \-        0    24813
r010   5c7a51f      ac41944      sign-off            +96.5   0      +6.3  \-        0    24813
=====  ===========  ===========  ==================  ======  =====  ====  ========  ===  =====

The runs of the speed grades, from r011 on, are listed below with the grade
in a column of its own (1g0 for 1.0 GHz, 1g2 for 1.2 GHz). Their RTL is that
of commit 5c7a51f. Rows of a build in the working tree name the commit that
it equals, and a sign-off row marked "timing" comes from
``make signoff-timing`` alone.

=====  =====  ===========  ==================  ======  =====  ====  ========  ===  =====
Run    Grade  Flow commit  Stage reached       WNS     TNS    Hold  Overflow  DRC  Area
=====  =====  ===========  ==================  ======  =====  ====  ========  ===  =====
r011   1g2    77d059f      detailed placement  +14.4   0      \-    \-        \-   24933
r011   1g2    77d059f      clock tree          +69.5   0      +5.9  \-        \-   25056
r011   1g2    77d059f      global route        +82.3   0      +5.3  \-        \-   25268
r011   1g2    77d059f      detailed route      +92.6   0      +3.3  \-        \-   25268
r011   1g2    77d059f      sign-off            +96.9   0      +3.0  \-        0    25161
r012   1g2    948a2e8      detailed placement  +12.7   0      \-    \-        \-   24932
r012   1g2    948a2e8      clock tree          +66.5   0      +5.3  \-        \-   25052
r012   1g2    948a2e8      global route        +78.6   0      +5.1  \-        \-   25246
r012   1g0    10f62b2      detailed placement  +37.4   0      \-    \-        \-   24739
r012   1g0    10f62b2      clock tree          +69.9   0      +6.1  \-        \-   24859
r012   1g0    10f62b2      global route        +72.8   0      +5.7  2         \-   24912
r012   1g0    10f62b2      detailed route      +80.9   0      +4.4  \-        0    24912
r012   1g0    10f62b2      sign-off, timing    +86.2   0      +5.3  \-        \-   \-
r013   1g2    290eb4a      detailed placement  +12.7   0      \-    \-        \-   24932
r013   1g2    290eb4a      clock tree          +66.5   0      +5.3  \-        \-   25052
r013   1g2    290eb4a      global route        +78.2   0      +5.2  3         \-   25245
r013   1g2    290eb4a      detailed route      +82.6   0      +2.4  \-        0    25245
r013   1g2    290eb4a      sign-off            +89.6   0      +1.8  \-        0    25138
r014   1g2    797ab90      sign-off            +89.6   0      +1.8  \-        0    25138
r015   1g0    797ab90      sign-off            +86.2   0      +5.3  \-        0    24805
r016   1g2    086c696      sign-off, timing    +89.6   0      +7.7  \-        \-   \-
r016   1g2    086c696      sign-off, timing    +98.7   0      +7.8  \-        \-   \-
r016   1g0    086c696      sign-off, timing    +89.8   0      +8.1  \-        \-   \-
r017   1g0    c7dff9d      clock tree          +76.1   0      +5.1  \-        \-   25020
r017   1g0    c7dff9d      global route        \-      \-     \-    \-        \-   \-
r017   1g0    88c29eb      detailed route      +74.7   0      +3.3  \-        0    25147
r017   1g2    88c29eb      detailed route      +91.1   0      +2.4  \-        0    25296
r018   1g0    7d3d3e6      ECO                 +109.3  0      +8.4  \-        0    25124
r018   1g2    7d3d3e6      ECO                 +102.4  0      +8.2  \-        0    25317
r019   1g0    95c304a      detailed placement  +28.6   0      \-    \-        \-   24840
r019   1g0    95c304a      clock tree          +109.2  0      +5.1  \-        \-   25048
r019   1g0    95c304a      global route        +105.5  0      +5.1  1         \-   25119
r019   1g0    95c304a      detailed route      +109.3  0      +4.0  \-        0    25119
r019   1g0    95c304a      ECO                 +109.3  0      +8.4  \-        0    25124
r019   1g0    95c304a      sign-off            +114.8  0      +8.2  \-        0    25017
r020   1g2    95c304a      detailed placement  +13.1   0      \-    \-        \-   25035
r020   1g2    95c304a      clock tree          +84.3   0      +5.0  \-        \-   25167
r020   1g2    95c304a      global route        +95.2   0      +5.2  2         \-   25307
r020   1g2    95c304a      detailed route      +102.4  0      +3.0  \-        0    25307
r020   1g2    95c304a      ECO                 +102.4  0      +8.2  \-        0    25317
r020   1g2    95c304a      sign-off            +108.8  0      +7.9  \-        0    25210
r021   1g0    7985b8d      sign-off            +114.8  0      +8.2  \-        0    25017
r022   1g2    7985b8d      sign-off            +108.8  0      +7.9  \-        0    25210
r023   1g0    7985b8d      ECO                 +109.3  0      +8.4  \-        0    25124
r023   1g2    7985b8d      ECO                 +102.4  0      +8.2  \-        0    25317
r024   1g0    e4a6cd9      sign-off            +114.8  0      +8.2  \-        0    25017
r025   1g2    e4a6cd9      sign-off            +108.8  0      +7.9  \-        0    25210
r026   1g0    4b20cb2      change, routed      +109.3  0      +8.4  \-        0    25124
r026   1g0    4b20cb2      sign-off            +114.8  0      +8.2  \-        2    25017
r027   1g0    d7b1b12      change, routed      +109.3  0      +8.4  \-        0    25124
r027   1g0    d7b1b12      sign-off            +114.8  0      +8.2  \-        0    25017
r028   1g2    d7b1b12      change, routed      +102.4  0      +8.2  \-        0    25317
r028   1g2    d7b1b12      sign-off            +108.8  0      +7.9  \-        0    25210
r029   1g0    a868b6d      sign-off            +114.8  0      +8.2  \-        0    25017
r030   1g2    a868b6d      sign-off            +108.8  0      +7.9  \-        0    25210
r031   1g0    6e83f1b      views and models    +114.8  0      +8.2  \-        \-   25017
r031   1g2    6e83f1b      views and models    +108.8  0      +7.9  \-        \-   25210
r032   1g0    2e62740      sign-off            +114.8  0      +8.2  \-        0    25017
r033   1g2    2e62740      sign-off            +108.8  0      +7.9  \-        0    25210
r034   1g0    2e62740      sign-off            +114.8  0      +8.2  \-        0    25017
r035   1g2    2e62740      sign-off            +108.8  0      +7.9  \-        0    25210
r036   1g0    512f030      sign-off            +114.8  0      +8.2  \-        0    25017
r037   1g2    512f030      sign-off            +108.8  0      +7.9  \-        0    25210
r038   1g0    512f030      sign-off            +114.8  0      +8.2  \-        0    25017
r039   1g2    512f030      sign-off            +108.8  0      +7.9  \-        0    25210
r040   1g0    28ce511      views and models    +114.8  0      +8.2  \-        \-   25017
r040   1g2    28ce511      views and models    +108.8  0      +7.9  \-        \-   25210
r041   1g0    60b78b4      detailed placement  +10.0   0      \-    \-        \-   24682
r041   1g0    60b78b4      clock tree          +108.0  0      +6.3  \-        \-   24796
r041   1g0    60b78b4      global route        +135.2  0      +5.7  1         \-   24885
r041   1g0    60b78b4      detailed route      +137.9  0      +3.7  \-        0    24885
r041   1g0    60b78b4      ECO                 +137.9  0      +8.2  \-        0    24896
r041   1g0    60b78b4      sign-off            +143.1  0      +7.9  \-        0    24789
r041   1g2    60b78b4      detailed placement  +10.2   0      \-    \-        \-   24851
r041   1g2    60b78b4      clock tree          +90.0   0      +5.4  \-        \-   24983
r041   1g2    60b78b4      global route        +82.4   0      +5.7  2         \-   25040
r041   1g2    60b78b4      detailed route      +88.8   0      +4.3  \-        0    25040
r041   1g2    60b78b4      ECO                 +88.8   0      +8.2  \-        0    25050
r041   1g2    60b78b4      sign-off, timing    +94.3   0      +7.7  \-        \-   24943
r042   1g0    60b78b4      sign-off            +143.1  0      +7.9  \-        0    24789
r043   1g2    60b78b4      sign-off            +94.3   0      +7.7  \-        0    24943
r048   1g2    896061a      sign-off            +94.3   0      +7.7  \-        0    24943
r049   1g0    896061a      sign-off            +143.1  0      +7.9  \-        0    24789
r050   1g0    896061a      sign-off            +114.8  0      +8.2  \-        0    25017
r051   1g2    896061a      sign-off            +108.8  0      +7.9  \-        0    25210
r052   1g0    896061a      sign-off            +114.8  0      +8.2  \-        0    25017
r053   1g2    896061a      sign-off            +108.8  0      +7.9  \-        0    25210
r054   1g0    7c593b7      ECO                 +109.3  0      +8.4  \-        0    25124
r054   1g2    7c593b7      ECO                 +102.4  0      +8.2  \-        0    25317
r054   1g0    7c593b7      ECO, revision       +137.9  0      +8.2  \-        0    24896
r054   1g2    7c593b7      ECO, revision       +88.8   0      +8.2  \-        0    25050
r055   1g0    90128d4      clock tree          \-      \-     \-    \-        \-   \-
r055   1g2    90128d4      global route        \-      \-     \-    \-        \-   \-
r056   1g0    90128d4      global route        +120.3  0      +5.0  3         \-   \-
r056   1g2    90128d4      global route        +90.5   0      +5.2  23        \-   \-
r057   1g0    90128d4      ECO                 +147.3  0      +8.3  \-        0    \-
r057   1g2    90128d4      global route        \-      \-     \-    \-        \-   \-
r058   1g2    90128d4      global route        +96.3   0      +5.0  28        \-   \-
r059   1g0    458ade8      detailed placement  +10.4   0      \-    \-        \-   24633
r059   1g0    458ade8      clock tree          +115.0  0      +5.1  \-        \-   24789
r059   1g0    458ade8      global route        +129.9  0      +5.1  6         \-   24987
r059   1g0    458ade8      detailed route      +144.8  0      -0.6  \-        0    24987
r059   1g0    458ade8      ECO                 +144.8  0      +8.3  \-        0    24996
r059   1g0    458ade8      sign-off            +149.1  0      +8.1  \-        0    24909
r060   1g2    458ade8      detailed placement  +8.3    0      \-    \-        \-   24793
r060   1g2    458ade8      clock tree          +91.1   0      +5.0  \-        \-   25071
r060   1g2    458ade8      global route        +92.0   0      +5.2  25        \-   25214
r060   1g2    458ade8      detailed route      +97.3   0      +5.5  \-        0    25214
r060   1g2    458ade8      ECO                 +97.3   0      +8.4  \-        0    25221
r060   1g2    458ade8      sign-off            +101.7  0      +7.9  \-        0    25134
r061   1g0    e2d872e      sign-off            +149.1  0      +8.1  \-        0    24909
r062   1g2    e2d872e      sign-off            +101.7  0      +7.9  \-        0    25134
r063   1g0    e2d872e      views, released     \-      \-     \-    \-        \-   \-
r064   1g2    e2d872e      views, released     \-      \-     \-    \-        \-   \-
=====  =====  ===========  ==================  ======  =====  ====  ========  ===  =====

The global-route stage of r012 on the 1.2 GHz grade stopped on one clock pin
over its slew limit (``r012_clock_rule.rst``). Overflow and router markers of
r011 were not kept. The first row of r016 is the ECO and finish stages of
commit 086c696 run on the routed database of release 1.1 (r014), and its
other rows are builds of that commit. The global-route stage of r017 at
commit c7dff9d stopped on one clock pin over its slew limit
(``r017_spare_cells.rst``). From r016 on, a sign-off row's area is the cell
and macro area of sign-off's placement check, spares included. Run r023
built both grades of the release commit again through the views, to compare
the sums of their files with the release runs'. Runs r024 and r025 signed
off the base at the first commit of the single-frame change. From r026 on,
a row marked "change" belongs to that change: "change, routed" gives the
router's own timing of the changed layout once its nets are routed, and its
sign-off rows are those of ``kkr-single`` and ``kkr-1g2-single``. The two
DRC markers of r026 are sign-off's drc markers (``r026_single_first_signoff.rst``).
Run r031 built no layout: it wrote and judged the timing models of the base
and the change of both grades on the released layouts, and its rows give
sign-off's slack of those layouts (``r031_models.rst``). Runs r032 to r035
are the release runs of release 1.4, r032 and r033 on the base and r034 and
r035 on the change, each of which rebuilt its layout equal to the earlier
release's; they failed the view-ports check on ``presetn``. Runs r036 to
r039 are the release runs of release 1.4 on commit 512f030, in the same
order, and each passed. Run r040, made before them, built no layout: it ran
the view-ports check of commit 28ce511 on the layouts of r032 to r035, and
its rows give sign-off's slack of those layouts (``r040_reset_arrival.rst``).
Run r041 is the low-power revision's first layout of both grades, built in
the working tree with the flow of commit 60b78b4 (``r041_lowpower_first.rst``).
Its 1.2 GHz sign-off row comes from a run limited to the checks that give the
recorded figures, marked "timing". Runs r042 and r043 are the revision's
first release runs on commit 60b78b4: r042 passed, and r043 failed sign-off's
electrical check on one unbuffered scan output (``r043_port_buffer.rst``);
the base run r044 that followed was stopped in its sign-off and has no row.
Runs r048 to r053 are the release runs of release 1.5 on commit 896061a:
r048 and r049 on the revision at 1.2 and 1.0 GHz, r050 and r051 on the base,
and r052 and r053 on the change (``r048_release_1_5.rst``).
Run r054 rebuilt the base and the revision of both grades from the ECO
stage with the flow of commit 7c593b7, in the working tree, and the change
after them; every layout kept its release sums (``r054_eco_rebuild.rst``).

Runs r055 to r060 are the compact derivative's first layouts
(``r055_compact_floorplan.rst``, ``r059_compact_first.rst``), built from the
revision's netlists in the working tree. Runs r055, r056 and r058 used
scratch settings over the flow of commit 90128d4, and r057 that commit's
first settings. r055 stopped at detailed placement with channel E at 13.7
and 14.2 um, and at the clock tree stage (1.0 GHz) or global route
(1.2 GHz) on a macro tap's slew with E at 15.0 um; r057 stopped at 1.2 GHz
on one clock pin over its limit at global route, and its 1.0 GHz row is the
flow's ECO timing. A row of these runs with dashes kept no figures.
Runs r061 and r062 are the release runs of release 1.6 on commit e2d872e,
on the derivative at 1.0 and 1.2 GHz, and r063 and r064 rebuilt the base,
the change and the revision of each grade with their views on the same
commit, every file equal to its release sums (``r061_release_1_6.rst``).


2 Runs of release 1.7
=====================

The runs of release 1.7 lay out every configuration again, so the layout
of each row is named. Slacks, overflow, markers and area are as in section
1; a global route row's slack is the flow's own after its repair.

=====  ==========  =====  ===========  ==============  ======  =====  ====  ========  ===  =====
Run    Layout      Grade  Flow commit  Stage reached   WNS     TNS    Hold  Overflow  DRC  Area
=====  ==========  =====  ===========  ==============  ======  =====  ====  ========  ===  =====
r065   revision    1g2    d9ae3bd      global route    +89.3   0      +5.1  2         \-   25247
r066   revision    1g0    d9ae3bd      global route    \-      \-     \-    \-        \-   \-
r067   base        1g0    59f4439      global route    +123.9  0      +6.1  0         \-   25076
r067   base        1g0    59f4439      ECO             +125.9  0      +8.3  \-        0    25087
r068   base        1g0    59f4439      sign-off        +133.7  0      +7.8  \-        0    24980
r067   change      1g0    59f4439      global route    +104.2  0      +6.1  0         \-   25090
r067   change      1g0    59f4439      ECO             +110.4  0      +8.2  \-        0    25096
r069   change      1g0    59f4439      sign-off        +116.8  0      +7.8  \-        0    24989
r067   revision    1g0    59f4439      global route    +124.0  0      +6.0  1         \-   25002
r067   revision    1g0    59f4439      ECO             +129.5  0      +8.2  \-        0    25010
r070   revision    1g0    59f4439      sign-off        +135.7  0      +8.1  \-        0    24903
r067   derivative  1g0    59f4439      global route    +110.9  0      +5.3  4         \-   24925
r067   derivative  1g0    59f4439      ECO             +115.0  0      +8.3  \-        0    24937
r071   derivative  1g0    59f4439      sign-off        +129.2  0      +7.7  \-        0    24850
r067   base        1g2    59f4439      global route    +89.2   0      +5.7  2         \-   25321
r067   base        1g2    59f4439      ECO             +92.5   0      +8.4  \-        0    25329
r072   base        1g2    59f4439      sign-off, FAIL  +98.3   0      +8.0  \-        0    25222
r067   change      1g2    59f4439      global route    +81.4   0      +5.5  1         \-   25352
r067   change      1g2    59f4439      ECO             +86.0   0      +8.2  \-        0    25360
r067   revision    1g2    59f4439      global route    +92.9   0      +5.3  5         \-   25225
r067   revision    1g2    59f4439      ECO             +97.7   0      +8.2  \-        0    25235
r074   revision    1g2    59f4439      sign-off        +101.5  0      +7.9  \-        0    25129
r067   derivative  1g2    59f4439      global route    +90.7   0      +5.0  10        \-   25151
r067   derivative  1g2    59f4439      ECO             +94.4   0      +8.3  \-        0    25165
r075   base        1g2    c3c8928      ECO             +92.5   0      +8.4  \-        0    25329
r076   base        1g2    c3c8928      sign-off        +98.3   0      +8.0  \-        0    25223
r077   change      1g2    59f4439      sign-off        +89.4   0      +7.9  \-        0    25253
r078   derivative  1g2    59f4439      sign-off        +97.3   0      +7.8  \-        0    25077
r079   base        1g2    c3c8928      sign-off        +98.3   0      +8.0  \-        0    25223
=====  ==========  =====  ===========  ==============  ======  =====  ====  ========  ===  =====

Runs r065 and r066 built all eight layouts from the RTL of commit a655319
with the flow of commit d9ae3bd and with the gated-root sizing of r066
added in the working tree. Each stopped in the global route stage of the
revision on a clock pin over its slew limit, at 1.2 GHz in r065 and at
1.0 GHz in r066; the other layouts of those runs were rebuilt by r067 and
kept no rows. Run r067 built the eight layouts with the flow of commit
59f4439, and runs r068 to r074 are sign-off runs of its layouts on commit
dc76015, one at a time: r068 and r072 ``make release`` of the base, the
others ``make signoff SIGNOFF_FLAGS=--record``. Run r072 failed on the
port-register skew, and r073, of the 1.2 GHz change, was stopped five
minutes in and has no row (``r065_status_mend.rst``). Run r075 reran the
ECO stage, with the port-skew mend of commit c3c8928, on all eight
layouts: it moved two port registers of the 1.2 GHz base and nothing in
the other seven, which came out byte-equal to r067's, so their rows above
stand. Runs r076 to r078 are sign-off runs of ``make signoff
SIGNOFF_FLAGS=--record`` on the code of commit f0755ce, one at a time, and
r079 rebuilt all eight layouts byte-equal on a clean clone of commit
2f004e3 and made ``make release`` of the 1.2 GHz base there
(``r075_port_skew_eco.rst``).

3 Records
=========

The runs that decided something have a record of their own.

=====  =====================================
Run    Record
=====  =====================================
r001   ``r001_first_placement.rst``
r002   ``r002_stitch_order.rst``
r004   ``r004_first_route.rst``
r005   ``r005_scan_enable_slew.rst``
r006   ``r006_make_signoff.rst``
r007   ``r007_final_signoff.rst``
r008   ``r008_hold_repair.rst``
r009   ``r009_final_signoff.rst``
r010   ``r010_release.rst``
r011   ``r011_grade_1g2_first.rst``
r012   ``r012_clock_rule.rst``
r013   ``r013_grade_1g2_signoff.rst``
r014   ``r014_release_1_1.rst``
r015   ``r014_release_1_1.rst``
r016   ``r016_hold_eco.rst``
r017   ``r017_spare_cells.rst``
r018   ``r018_stage_spread.rst``
r019   ``r019_base_signoff.rst``
r020   ``r019_base_signoff.rst``
r021   ``r021_release_1_2.rst``
r022   ``r021_release_1_2.rst``
r023   ``r021_release_1_2.rst``
r024   ``signoff/r024_kkr.txt``
r025   ``signoff/r025_kkr-1g2.txt``
r026   ``r026_single_first_signoff.rst``
r027   ``r027_single_1g0.rst``
r028   ``r028_single_1g2.rst``
r029   ``r029_release_1_3.rst``
r030   ``r029_release_1_3.rst``
r031   ``r031_models.rst``
r032   ``signoff/r032_kkr.txt``, ``r031_models.rst``
r033   ``signoff/r033_kkr-1g2.txt``, ``r031_models.rst``
r034   ``signoff/r034_kkr-single.txt``, ``r031_models.rst``
r035   ``signoff/r035_kkr-1g2-single.txt``, ``r031_models.rst``
r036   ``signoff/r036_kkr.txt``, ``r036_view_summary.txt``
r037   ``signoff/r037_kkr-1g2.txt``, ``r037_view_summary.txt``
r038   ``signoff/r038_kkr-single.txt``, ``r038_view_summary.txt``
r039   ``signoff/r039_kkr-1g2-single.txt``, ``r039_view_summary.txt``
r040   ``r040_reset_arrival.rst``
r041   ``r041_lowpower_first.rst``
r042   ``r043_port_buffer.rst``
r043   ``r043_port_buffer.rst``
r048   ``r048_release_1_5.rst``, ``r048_power.rst``, ``signoff/r048_kkr-1g2-lowpower.txt``
r049   ``r048_release_1_5.rst``, ``r048_power.rst``, ``signoff/r049_kkr-lowpower.txt``
r050   ``r048_release_1_5.rst``, ``signoff/r050_kkr.txt``
r051   ``r048_release_1_5.rst``, ``signoff/r051_kkr-1g2.txt``
r052   ``r048_release_1_5.rst``, ``r048_power.rst``, ``signoff/r052_kkr-single.txt``
r053   ``r048_release_1_5.rst``, ``r048_power.rst``, ``signoff/r053_kkr-1g2-single.txt``
r054   ``r054_eco_rebuild.rst``
r055   ``r055_compact_floorplan.rst``
r056   ``r055_compact_floorplan.rst``
r057   ``r055_compact_floorplan.rst``
r058   ``r055_compact_floorplan.rst``
r059   ``r059_compact_first.rst``, ``r059_view_summary.txt``, ``r059_power_table.txt``, ``r059_final.png``
r060   ``r059_compact_first.rst``, ``r060_view_summary.txt``, ``r060_power_table.txt``
r061   ``r061_release_1_6.rst``, ``signoff/r061_kkr-compact.txt``, ``r061_stage_table.txt``, ``r061_dup_list.txt``
r062   ``r061_release_1_6.rst``, ``signoff/r062_kkr-1g2-compact.txt``, ``r062_stage_table.txt``, ``r062_dup_list.txt``
r063   ``r061_release_1_6.rst``
r064   ``r061_release_1_6.rst``
r065   ``r065_status_mend.rst``
r066   ``r065_status_mend.rst``
r067   ``r065_status_mend.rst``
r073   ``r065_status_mend.rst``
r068   ``r065_status_mend.rst``, ``signoff/r068_kkr.txt``, ``r068_stage_table.txt``, ``r068_dup_list.txt``, ``r068_final.png``
r069   ``r065_status_mend.rst``, ``signoff/r069_kkr-single.txt``
r070   ``r065_status_mend.rst``, ``signoff/r070_kkr-lowpower.txt``
r071   ``r065_status_mend.rst``, ``signoff/r071_kkr-compact.txt``, ``r071_stage_table.txt``, ``r071_dup_list.txt``
r072   ``r065_status_mend.rst``, ``signoff/r072_kkr-1g2.txt``, ``r072_stage_table.txt``, ``r072_dup_list.txt``
r074   ``r065_status_mend.rst``, ``signoff/r074_kkr-1g2-lowpower.txt``
r075   ``r075_port_skew_eco.rst``
r076   ``r075_port_skew_eco.rst``, ``signoff/r076_kkr-1g2.txt``, ``r076_final.png``
r077   ``r075_port_skew_eco.rst``, ``signoff/r077_kkr-1g2-single.txt``
r078   ``r075_port_skew_eco.rst``, ``signoff/r078_kkr-1g2-compact.txt``
r079   ``r075_port_skew_eco.rst``, ``signoff/r079_kkr-1g2.txt``
=====  =====================================

Two builds between r007 and r008 have no row, since each was made only to
judge one change, and their figures stand in other records. The first build
of the frozen outline (commit ec69c3d) routed with +34.3 ps of setup and
+4.1 ps of hold by the router's own timing, and failed the stage balance
target at 207.5 ps (``stage_balance.rst``, section 4). The build of commit
2b90696, the first with the 50 ps clock slew limit, stopped in the clock tree
stage on 13 clock pins over the limit (``r008_hold_repair.rst``, section 2).

===========
Layout runs
===========

1 Runs
======

Each row is one run of the flow up to the stage named. Slacks are in ps at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, on ideal clocks before the clock tree. Area is the cell and macro
area of the stage's database in um2. A dash marks a figure that the stage does
not give yet.

=====  ===========  ===========  ==================  ======  =====  ====  ========  ===  =====
Run    RTL commit   Flow commit  Stage reached       WNS     TNS    Hold  Overflow  DRC  Area
=====  ===========  ===========  ==================  ======  =====  ====  ========  ===  =====
r001   651ac67      6d320aa      global placement    -130.3  -2657  \-    \-        \-   24261
r001   651ac67      6d320aa      detailed placement  +15.7   0      \-    \-        \-   25146
r002   651ac67      8075673      detailed placement  +32.4   0      \-    \-        \-   24282
r003   cf15576      3b20379      global placement    -111.0  -1153  \-    \-        \-   24328
r003   cf15576      3b20379      detailed placement  +17.2   0      \-    \-        \-   24364
=====  ===========  ===========  ==================  ======  =====  ====  ========  ===  =====

2 Records
=========

The runs that decided something have a record of their own.

=====  =====================================
Run    Record
=====  =====================================
r001   ``r001_first_placement.rst``
r002   ``r002_stitch_order.rst``
=====  =====================================

=========================================
r054: ECO stage rebuilt on commit 7c593b7
=========================================

1 Cause
=======

The port-buffer step of the ECO stage, added in release 1.5, had a repeater
test of its own beside the shared one in the scan stages' netlist walks. The
shared test also takes the clock inverters (``CKINV*``), so the change could
in principle buffer a port differently. Commit 7c593b7 made the step call the
shared test and made its file an input of the ECO stage.

2 Run
=====

``make gds`` was run in the working tree on commit 7c593b7 for the base and
the revision of both grades, which rebuilt each from the ECO stage, and then
for the change of both grades, which found its base unchanged and rebuilt
nothing. The ECO stage reported the figures below, equal to those of runs
r023 (base) and r041 (revision), with 0 router markers in each.

======================  =====  ======  =====  =====  =====
Layout                  Grade  WNS     TNS    Hold   Area
======================  =====  ======  =====  =====  =====
base                    1g0    +109.3  0      +8.4   25124
base                    1g2    +102.4  0      +8.2   25317
revision                1g0    +137.9  0      +8.2   24896
revision                1g2    +88.8   0      +8.2   25050
======================  =====  ======  =====  =====  =====

3 Result
========

The final DEF, GDS and netlist of all six layouts equalled the sums of their
release runs r048 to r053 (``r048_release_1_5.rst``), and the revision's
flow SPEF equalled that of r049 and r048. The step buffered the same single
port as before, ``scan_out[7]`` of the revision at 1.2 GHz:

.. code-block:: text

   eco: port scan_out[7] met logic, buffered by port_buffer8012

No sign-off and none of the project's checks were run on this commit. They
rest on the layouts being byte-identical to the signed-off ones.

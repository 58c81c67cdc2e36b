==============================================
r043: Port buffer of the 1.2 GHz revision
==============================================

Runs r042 and r043 were the first release runs of release 1.5, ``make -j3
release CONFIG=kkr_lowpower`` at 1.0 GHz and at 1.2 GHz on clean clones of
commit 60b78b4. r042 gave ``SIGNOFF PASS kkr-lowpower: 31 passed; not
applicable: antenna, levels, faults``, its project's checks passed 12 of 12,
and ``make release`` exited 0. r043 failed, and the release was made again
from a later commit in runs r048 to r053. The base run r044, started after
r043, was stopped during its sign-off, and decided nothing.

1 Failure
=========

r043 ended ``SIGNOFF FAIL kkr-1g2-lowpower: 30 passed; failed: electrical``,
with every other check passing, drc, lvs, power and record among them.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 561 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

Its view-ports check failed too, on ``apb_prdata[9]`` alone: read alone, the
model was 225.49 ps pessimistic for setup and 22.60 ps for hold at SS, and
119.38 and 11.49 ps at FF, in both modes and at both clock drives.

2 Cause
=======

In the final DEF ``scan_out[7]`` shares one net with the ``QN`` of
``u_apb.apb_prdata[9]`` and with the input of the logic behind that flop:

.. code-block:: text

   - _00010_ ( PIN scan_out[7] ) ( _11657_ A ) ( u_apb.apb_prdata\[9\]$_SDFF_PP0_ QN ) + USE SIGNAL

The clock tree stage stitches the chains again along the tree. It connects
each chain's last flop's output net to the scan output port, and the port
buffer that the placement stage put on the port of the first stitch goes
with the old order, as a buffer that drives nothing. The ports of the other
chains, and of every chain in the base of both grades, were buffered again
by later repair (``load_slew`` and ``rebuffer`` cells), so no run had shown
it. In the 1.2 GHz revision the last flop of chain 7 is an APB read-data
flop with slack to spare, and nothing buffered the port. The port's load
then sat on that flop's output, which the flat timing of ``apb_prdata[9]``
sees and the model, written from the port's own arcs, does not: hence the
model's 225 ps.

3 Fix
=====

The ECO stage now buffers every port that meets logic, after its own
repair, with one ``BUFx2_ASAP7_75t_R`` beside the port's pin. The test ports
``scan_en`` and ``test_mode``, held by case analysis in both modes, are left
as placement leaves them, as sign-off's check does. The step found nothing on
the final layouts of the base of both grades, of the change of both grades
and of the revision at 1.0 GHz, and on the base the ECO and finish stages
rebuilt with it gave final DEF and GDS with release 1.2's sums. On the
revision at 1.2 GHz it buffered ``scan_out[7]``. The ECO stage then routed
with 0 router markers, and setup and hold kept +88.8 and +8.2 ps in the
router's timing. The revision's models and SDC views of that grade were
written and committed again, with the LEF unchanged.

4 After
=======

Release run r048 of the revision at 1.2 GHz on commit 896061a gives the
result after the fix (``runs/r048_release_1_5.rst``).

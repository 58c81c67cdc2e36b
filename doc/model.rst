.. ===========================================================================
.. model.rst  Reference model, test vectors and their figures
.. ===========================================================================

=====================================
Kupari-KKR Reference Model
=====================================

1 Model
=======

The reference model in ``model/kkr_model.py`` computes a frame exactly as
sections 2 to 7 of the Kupari-KKR Engine Design Specification describe it. It
is written in Python with integer arithmetic only, so every rounding and
saturation is exact. The 36 passes run group by group in the order of section
4.3, and each group's butterfly pairs are taken from its two words. The RTL
must match it bit for bit on every sample of every pass. The module can be
imported, and its main functions are listed below.

======================  ======================================================
Function                Content
======================  ======================================================
``rhe``, ``sat16``      rounding half to even and 16-bit saturation
``intake_log``          pixel to log-amplitude, with dark level and background
``cossin``, ``exp2q``   cosine and sine of a binary angle, exponential
``lane_read``           gain, field rebuild and rotation of one input
``butterfly``           forward or inverse butterfly with its scaling
``read_angle``,         angle and gain of sample ``n`` on the read of a pass
``read_gain``
``group_words``,        words and butterfly pairs of group ``g`` of a pass
``group_pairs``
``process_frame``       intake frame and the frames after passes 1 to 36
``check_order``         read-after-write and port check of the frame timeline
======================  ======================================================

The make fragment ``model/model.mk`` provides two targets, and the model has
a debugging command. They are listed below, and all of them need only
``python3`` and NumPy.

===============================================  =============================================
Command                                          Action
===============================================  =============================================
``make model``                                   rewrites ``tests/cases/`` and prints the
                                                 arithmetic paths that each case reaches
``make model-check``                             timeline check, replay of every case against
                                                 its ``field.hex``, float comparison
``kkr_model.py run CASE --dump FOLDER``          writes the intake frame and the frame after
                                                 every pass into ``FOLDER``
===============================================  =============================================

The dump files use the format of ``field.hex`` and hold position ``n`` of the
frame memory, so the frames after passes 6 and 24 are in bit-reversed order.
Dumps are kept under ``build/`` and never committed. The ``cell`` case draws
its noise from NumPy's random generator, so another NumPy version can rewrite
its files. ``make model-check`` still holds the rewritten files to the model.

2 Test cases
============

Each case is a complete frame with its configuration. They are listed below.

===========  =================================================================
Case         Content
===========  =================================================================
``cell``     A cell (body and nucleus, up to 1.17 rad and 13% amplitude loss)
             imaged at NA 0.25, 532 nm, 0.3 um pixels, through the
             asymmetric pupil, defocused by 10 um, with shot noise. The
             illumination varies across the columns. The dark level is the
             mean of a dark frame (100), and the background is the column mean
             of the log-amplitude of a blank frame. The kernel refocuses by
             -10 um with the pass bit set inside the pupil only (253 entries).
``noise``    Uniform random pixels, dark level, background and kernel,
             including the pass bits.
``extreme``  Pixels at 0 and 4,095, at the dark level of 2,048 and one above
             and below it, and at every exponent of ``x``. Background columns
             at -32,768, 32,767, 0 and -11,000 saturate the intake and the
             exponential or make it underflow. Kernel phases include 0, a quarter
             turn and 0x7FFF, and a third of the pass bits are 0.
``point``    A flat field at 1,000 counts above a dark level of 64, with one
             pixel at 4,095 and one dim pixel. The kernel passes everything
             with a linear phase that moves the field by 3 rows and 5 columns,
             so a fault in the kernel order shows as a wrong shift.
===========  =================================================================

3 Vector format
===============

Every case folder holds the five files below. Values are lower-case hex, one
a line, after one ``//`` comment line that marks the file as generated by
``make model``.

==============  =======  ======  =============================================
File            Values   Digits  Content
==============  =======  ======  =============================================
``pixels.hex``  4,096    3       pixel of sample ``n = 64 * row + col``
``dark.hex``    1        3       dark level
``bg.hex``      64       4       background of each column, Q4.11
``kernel.hex``  4,096    4       kernel entry ``e = 64 * fr + fc``, natural
                                 frequency order, as written over APB
``field.hex``   4,096    8       ``{imag, real}`` of output sample ``n``,
                                 raster order, each part Q4.11
==============  =======  ======  =============================================

4 Float comparison
==================

``model/check_float.py`` computes the same algorithm in double precision with
NumPy (row FFT, one-sided mask, row IFFT, ``exp(a + i * phi)``, 2D FFT, kernel
multiply, 2D IFFT) and gives the signal-to-error ratio of the model at every
stage. The cumulative figure compares against the float chain started from the
pixels. The local figure applies the float step to the model's previous stage,
so it shows the error that the step adds. The output stage is read from
``field.hex``. The figures for the two cases that do not saturate are listed
below.

========================  ==============  ==============  ==============  ==============
Stage                     cell, cumul.    cell, local     point, cumul.   point, local
========================  ==============  ==============  ==============  ==============
Intake log-amplitude      56.4 dB         56.4 dB         36.7 dB         36.7 dB
Row FFT                   31.4 dB         31.4 dB         32.4 dB         34.3 dB
Mask and row IFFT         31.1 dB         46.4 dB         33.3 dB         47.7 dB
Field rebuild             48.9 dB         72.1 dB         66.8 dB         95.6 dB
2D FFT                    36.7 dB         36.9 dB         36.3 dB         36.3 dB
Kernel multiply           44.0 dB         50.9 dB         35.3 dB         43.5 dB
2D IFFT (output)          43.5 dB         51.9 dB         35.1 dB         46.4 dB
========================  ==============  ==============  ==============  ==============

The forward transforms lose the most, because every pass halves the signal and
rounds. The log-amplitude of ``cell`` has an RMS value of only 190 LSB, so
after the row FFT each bin holds 574 LSB\ :sup:`2` of signal on average
against 0.42 LSB\ :sup:`2` of rounding noise from the six passes. The intake figure of ``point`` is low
because its signal is two pixels, while the flat field carries the rounding of
the background table. The check fails when the output of ``cell`` or ``point``
is below 30 dB or ``field.hex`` differs from the model. ``noise`` and
``extreme`` are printed but not judged, since the exponential saturates at 16
where the float value does not.

Against the in-focus object field, after the best global phase (which row-wise
Kramers-Kronig retrieval cannot recover), the ``cell`` output reaches 40.3 dB.
The defocused camera field reaches 19.8 dB. In double precision the retrieval
of the noiseless camera field alone reaches 88.1 dB, which confirms the mask
for a pupil on the positive column frequencies.

The check was seen to fail twice. A ``cell`` folder holding the ``field.hex``
of ``point`` gave 17.8 dB at the output and a replay mismatch. A copy of the
model with the sign of the inverse twiddle flipped gave -2.8 dB after the row
IFFT.

5 Frame timeline
================

The model derives the timeline of section 7 of the Kupari-KKR Engine Design
Specification from the pass length, the first read at edge 4,110 and the
read-to-write depth of 15. The figures are listed below. They agree with the
specification, and the check fails where a figure or the largest lag differs
from the value that the specification states.

===============================================  ==========  ==========
Figure (clock edges after the first pixel)       LANES = 2   LANES = 4
===============================================  ==========  ==========
Group period (cycles)                            4           2
Pass length (cycles)                             1,024       512
First read of the read-out                       40,986      22,556
First field pair                                 40,990      22,560
Last field pair (latency)                        43,037      24,607
Engine occupancy                                 38,924      20,494
Largest read lag between passes (groups)         128         128
Largest safe lag (groups)                        252         248
===============================================  ==========  ==========

At two lanes the latency leaves 4,963 cycles below the bound of 48,000. For
every pair of consecutive passes the check confirms that every word is written
and read exactly once, and that it is written before it is read. It also
confirms that no frame macro sees a read and a write at one edge. The largest
lag of 128 groups is reached on passes 18 to 19, 19 to 20 and 35 to 36. The
check rejects an order that counts down on every other pass (114 faults at two
lanes, 236 at four) and a read-to-write depth of 16, which puts reads and
writes on one edge.

6 Arithmetic paths
==================

``make model`` counts how often each case reaches each rounding, saturation
and table path. The paths and the cases that reach them are listed below.

================================  ===========  ===========  ===========  ===========
Path                              cell         noise        extreme      point
================================  ===========  ===========  ===========  ===========
Intake below the dark level       0            1,606        1,708        0
Intake saturation                 0            250          1,536        0
Intake last table segment         5            27           1,166        0
Gain 0, 1 and 2 on read           all          all          all          all
Saturation after gain 2           0            0            16 (low)     0
Rotator saturation                0            3 (high)     406 (high)   0
Inverse butterfly saturation      0            544          2,163        0
Exponential above 16              0            2,031        2,168        0
Exponential unshifted             0            41           77           0
Exponential shifted by 16         0            660          1,472        0
Ties rounded up and down          both         both         both         both
All four quadrants                yes          yes          yes          yes
================================  ===========  ===========  ===========  ===========

No case reaches saturation high after gain 2 or saturation low in the
rotator. The forward butterfly and the low side of the intake never saturate,
since their ranges cannot exceed 16 bits.

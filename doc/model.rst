Reference model
===============

The reference model in ``model/`` computes, for every frame and channel, the Sout and Rout codes that the chip transmits.
It follows the specification's arithmetic with exact integers, so the testbench can compare the chip against it code for
code. It is written in Python 3 and needs only numpy.

Organisation
------------

========================== ========================================================================================
file                       contents
========================== ========================================================================================
``g711.py``                G.711 expansion and compression of both laws, silence codes, and a check against decoded
                           values of the G.711 tables and the specification's worked mu-law compressions
``fb_tables.py``           the filterbank table ``A[k][m]``, ``FB_SYN_SHIFT``, the analysis and synthesis steps, the
                           round-trip fidelity figures, and the generator of ``rtl/ec_fb_coef.v``
``ecmodel.py``             the device: register file with reset values, frame counter, sequencer sweep and turns,
                           adapt decision, canceller, suppressor, level controller, fresh channels, BIST frames and the
                           two soft resets, and the reading, writing and checking of case folders
``stimulus.py``            speech-like signals, tones, sparse echo paths and the G.711 encoding of the stimulus
``make_cases.py``          the cases in ``tests/cases/``
``convergence.py``         a long single-channel convergence run that prints ERLE over time
``saturation_patterns.py`` the periods in ``tests/cases/suppressor_saturation`` that take the suppressor's
                           saturating steps past both limits in its unit bench
========================== ========================================================================================

``ecmodel.Musselshell`` holds the state of all 32 channels. ``process`` takes the Rin and Sin codes of one input frame
and returns its Sout and Rout codes, in the order of the chip: the frame counter increments, the enables and parameters
are sampled, disabled channels get Sout = Sin, and each enabled channel takes its turn in ascending order. A turn forms
the adapt decision from the gain word, runs the 513-code canceller pass over the channel's history, updates the
reference power and the step for the next frame, and hands ``e(n)`` and ``X(n)`` to the suppressor, whose output goes
through the level controller and the channel's compressor. ``run`` applies the register writes of each frame before
that frame is processed and marks as undefined every output that a reset makes unpredictable. The canceller pass is
vectorised over the 512 taps, and the filterbank over bands and taps.

Running
-------

=============================================================== =============================================================
command                                                         result
=============================================================== =============================================================
``python3 model/fb_tables.py --write``                          prints the round-trip figures and writes ``rtl/ec_fb_coef.v``
``python3 model/fb_tables.py --check``                          fails when ``rtl/ec_fb_coef.v`` differs from the table
``python3 model/g711.py``                                       checks both laws (ten reference values, seven worked
                                                                compressions, 512 round trips)
``python3 model/make_cases.py [NAME ...]``                      writes the cases (all of them by default, in 2 s)
``python3 model/ecmodel.py $(dirname tests/cases/*/rin.hex)``   recomputes every case and fails on any differing code
``python3 model/convergence.py``                                10 s convergence run on one channel (about 12 s)
=============================================================== =============================================================

Every run is deterministic, because the stimulus uses fixed seeds.

Filterbank table
----------------

The 16 bands are cosine modulated from a 32-tap sine window, with the phase of a lapped transform:

``A[k][m] = round(2^13.5 * sqrt(2/16) * sin(pi (m + 0.5) / 32) * cos(pi/16 (m + 8.5) (k + 0.5)))``

The values lie in -4086..4047. At a block spacing of 16 this basis reconstructs exactly, and a spacing of 8 adds two
such systems, so analysis and synthesis with the same table give a gain of ``2 a^2 / 2^(15 + FB_SYN_SHIFT)`` with
``a = 2^13.5``. ``FB_SYN_SHIFT = 13`` makes this gain 1. The scale ``a`` sets the analysis gain to ``2^-1.5`` of an
orthonormal transform. A sine of 0 dBm0 then gives at most 31,538 in any band, so band values saturate only for sines
above about +0.3 dBm0. A larger scale would resolve smaller band powers (``U^2 >>> 15``) but saturate the bands of
ordinary speech peaks. The round trip through analysis, unity gains (``G = 15``) and synthesis gives:

========================= ==================
signal                    round-trip SNR
========================= ==================
white noise, -10 dBm0     73.4 dB
white noise, -30 dBm0     55.8 dB
1004 Hz sine, 0 dBm0      77.3 dB
1004 Hz sine, -10 dBm0    73.6 dB
1004 Hz sine, -30 dBm0    56.3 dB
========================= ==================

The output of the filterbank lags its input by 31 samples, because ``Q[j]`` of a block is sent ``j`` frames after it.

Behaviour where the specification leaves a choice
-------------------------------------------------

The model takes the following rules, which the RTL must share:

* The adapt decision runs in this order: ``H`` increments (11 bits) or clears, ``R`` is loaded with ``RECOVERY`` and
  ``H`` cleared when the incremented ``H`` is at least ``HOLDOFF``, ``adapt`` is formed, and ``R`` decrements. A
  ``HOLDOFF`` of 0 therefore acts as 1, and a ``HOLDOFF`` lowered below a running count takes effect at the next frame
  of near-end activity.
* ``p_active`` in the decision of frame n is the value left by the channel's turn in frame n-1 (0 after a reset). The
  step used in frame n is computed from ``e(n-1)`` and ``P(n-1)`` with the ``MU``, ``DELTA`` and ``POWER_FLOOR`` of
  frame n-1.
* With ``SX_FLOOR = 0`` and ``Sx[k] = 0`` the coupling ratio ``r`` is 32767.
* The level estimate ``L`` is updated with ALC disabled too.
* A fresh channel's history is filled with the silence code of its law in the fresh frame.
* Register writes keep only the field bits of the interface document (``CONTROL`` bits 0, 1, 4 and 5,
  ``DT_THRESHOLD`` 8 bits, ``HOLDOFF`` 11, ``RECOVERY`` 9, ``GAIN_FLOOR`` 4, ``ALC_CONTROL`` 1, ``SLOT_MAP`` 8).

Undefined outputs
-----------------

A code is marked undefined (``xx`` in a case) when the chip's output does not follow from the inputs alone:

* a channel without a slot, and an enabled channel that ran without a slot, until it is fresh again
* with the core datapath reset set in frame F and cleared in frame G, input frames F-1 to G-1 (frame F-1 is being
  processed when the reset arrives); frame G is processed with ``fc = 1`` and every channel fresh
* with the TDM port reset set in frame F and cleared in frame G, input frames F-2 to G; frames F to G are never handed
  over, and reception restarts with frame G+1

Convergence
-----------

``python3 model/convergence.py`` runs one mu-law channel for 10 s with speech-like Rin at -15 dBm0 and an echo path at a
delay of 320 samples (40 ms) with an ERL of 6 dB, under the reset values of every register. ERLE is the ratio of Sin
power to the canceller's residual power, and Sin/Sout includes the suppressor and the level controller. Each figure
covers the 0.5 s that ends at the given time.

========== ========== ========== ===============
time (s)   Sin (dBm0) ERLE (dB)  Sin/Sout (dB)
========== ========== ========== ===============
0.5        -26.7      5.1        -0.2
1.0        -26.1      11.2       9.3
2.0        -22.7      16.9       23.8
3.0        -25.2      19.7       28.2
5.0        -23.5      20.9       29.4
10.0       -25.8      22.3       30.6
========== ========== ========== ===============

The canceller reaches 20 dB of ERLE after about 4.5 s of speech at the reset value of ``MU`` (0.25). With a truncated coefficient update in place of the rounded one, the same
run never converges (ERLE between -10 and +1 dB throughout), because every tap is biased by half an LSB in each frame.

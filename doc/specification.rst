Musselshell-EC specification
============================

Musselshell-EC is a 32-channel line echo canceller for G.168 applications on IHP SG13G2. Each channel takes a reference
Rin and a send-side input Sin as 8-bit A-law or mu-law codes from 8.192 Mb/s TDM streams, subtracts an adaptive estimate
of the echo of Rin from Sin, suppresses the residual echo in 16 bands and applies G.169 level control before the result
leaves as Sout. Rin is passed on unchanged as Rout, retimed to the Sout frame. The core runs at 104 MHz (period 9.615 ns)
and processes all 32 channels once in every 8 kHz frame, which is 13,000 core cycles.

This document is the reference for the RTL, the reference model (``model/``) and the testbench. The reference model is
bit-exact to the RTL at Sout and Rout, and where this text and the model differ in an arithmetic detail the model governs.
Ports, pads, registers, the SPI protocol and the TDM timing are given in the interface document.

Units
-----

============================= ========================= ==========================================================
unit                          modules                   function
============================= ========================= ==========================================================
TDM port                      ``ec_tdm_port``           bit-serial receive and transmit on ``tdm_clk``, slot map,
                                                        double-buffered Rin, Sin, Sout and Rout frame buffers
canceller                     ``ec_canceller``,         ``LANES`` tap lanes, coefficient banks, history reader and
                              ``ec_tap_lane``           aligner, reference power, step divider
suppressor                    ``ec_suppressor``         16-band filterbank, band powers, coupling factor, Wiener
                                                        gains, synthesis, level controller
level controller              ``ec_level_ctrl``         G.169 automatic level control of the suppressor output
double talk and sequencing    ``ec_dt_seq``             frame sequencer, adapt decision, fresh flags, Sout writes
registers                     ``ec_spi_regs``           SPI mode 0 slave and the register file
BIST                          ``ec_bist``               march test of all twelve macros through their BIST ports
============================= ========================= ==========================================================

``LANES`` is a parameter of ``ec_canceller`` and ``musselshell`` (2 or 4). It is the only sizing parameter. The
default is 2, the lane count that comes nearest the planned size. At two lanes the lo and hi macros of a bank are read
in turn, and the read and write-back buses carry 32 bits.

The plan's size of about 32,000 cells is corrected at first synthesis to 40,550 cells at two lanes and 50,589 at four,
with the hierarchy kept. The difference lies in the per-channel state that is held in flip-flops, each array with the
multiplexer that selects a channel: the reference power and step of 32 channels (1,568 flip-flops), the TDM frame
buffers (2,048), the double-talk state (640) and the slot map (256), 4,512 of the 8,330 flip-flops. Flat synthesis
with scan flip-flops and tie cells split by load gives 54,052 logic cells after repair, buffers and tie cells aside
(run 16, sign-off size).

Frame schedule
--------------

A frame is processed when the TDM port hands over the Rin and Sin codes of one received frame (``frame_start`` in the core
domain). The frame counter ``fc`` (9 bits) then increments, and ``n`` below denotes the sample of the frame now processed.
The channel enables, laws and parameters are sampled at ``frame_start`` and hold for the whole frame. ``fc`` is cleared by
``rst_n`` and by the core datapath reset, and increments at every processed ``frame_start``, BIST frames and frames
with no enabled channel included, so the first frame after a reset is processed with ``fc = 1``.

The sequencer gives one turn to each enabled channel in ascending channel order. A turn lasts ``TURN = 512/LANES + 8``
cycles (136 at four lanes, 264 at two), and the next turn starts exactly ``TURN`` cycles after the previous one. A disabled
channel gets no turn: the sequencer writes its Sin code to Sout and its Rin code to Rout. While BIST runs, no channel gets a
turn and every channel's Sout carries its Sin code.

After the canceller has finished a channel's turn, the suppressor processes the channel's residual. The frame's
processing ends when the last turn and the suppressor's last channel have finished and the last Sout word is written.
The number of core cycles from ``frame_start`` to that point is reported in ``FRAME_CYCLES``. At full load it is
``32 x TURN`` plus the sweep and the suppressor's tail, which the frame cycle budget gives for each lane count. The tail
after the last turn depends on the data, because a band's division is skipped where the ratio or the gain needs none,
and is longer in a frame with fresh channels. A frame without turns, a BIST frame included, reports 33.

A ``frame_start`` that arrives before the end of processing is an overrun and sets ``FRAME_OVERRUN``. The read bank
moves with every ``frame_start``, so a turn that starts after it reads the new frame. A frame handed over while turns
remain is therefore read by those turns and is never taken as a frame of its own. A frame handed over once every turn
has started waits, and is taken when the current frame has ended, in the cycle after the canceller and suppressor are
idle, at most about 45 core cycles after that frame's last Sout write. This holds in the cycle of a take too: a frame
handed over in the cycle in which the waiting frame is taken replaces it, and the waiting frame is dropped. Each
channel's canceller and suppressor state thus sees every frame at most once, and in the order of reception. In an
overrun that lasts several frames, frames are dropped and go out as the silence code.

BIST runs and resets in the frame schedule
------------------------------------------

A BIST request (``BIST_START``) is taken with the next frame that the sequencer takes, which is the frame of the next
``frame_start`` unless that arrives during an overrun. That frame is a BIST frame: the sweep writes
Sout = Sin and Rout = Rin for every channel, no channel gets a turn, and the run starts right after the sweep. A run
takes fewer than 12,000 cycles, so it ends inside the BIST frame. Every channel is fresh from the next frame. A request
written over SPI during the reception of input frame F therefore makes frame F the BIST frame.

The core datapath reset (``CONTROL`` bit 1) clears the sequencer, canceller, suppressor and BIST engine. A frame handed
over while it is set is not processed, and its Sout and Rout words are not written. Every channel is fresh from the first
frame handed over after it clears.

The TDM port reset (``CONTROL`` bit 0) clears the TDM-domain logic at once. While it is set, the outputs are in high
impedance and no frame is handed over, and a frame already in the core is processed but never sent. After it clears, the
first frame pulse starts reception, the second hands that whole frame to the core, and the mapped slots carry the
silence code of their law until the first processed frame is sent. A TDM port reset set after a frame pulse but before
the core's ``frame_start``, about 16 core cycles after the edge that samples the pulse, cancels that handover.

Sample arithmetic
-----------------

All samples are 16-bit two's complement integers. ``sat16`` clamps to -32768..32767, ``>>>`` is an arithmetic shift to
the right (floor), and ``/`` on integers truncates toward zero.

Law conversion
~~~~~~~~~~~~~~

Law conversion follows ITU-T G.711 with the usual 16-bit scaling (mu-law values times 4, A-law values times 8).
Expansion gives mu-law values in -32124..32124 and A-law values in -32256..32256. The silence codes are 0xFF (mu-law, 0)
and 0xD5 (A-law, +8). Each channel's law is a register bit.

Compression takes the 16-bit value ``x`` and follows the G.711 reference encoder. A negative value enters as its one's
complement ``~x``, which is ``-x - 1``, so -1 is coded as the negative zero. For mu-law:

1. The magnitude is ``m = x >>> 2`` for ``x >= 0`` and ``m = ~x >>> 2`` for ``x < 0``.
2. The biased magnitude is ``b = m + 33``, limited to 0x1FFF.
3. The segment ``s`` (0 to 7) is the one with ``32 * 2^s <= b < 64 * 2^s``, and the mantissa is
   ``q = (b >> (s + 1)) & 15``.
4. The code is the sign bit, 1 for ``x >= 0``, followed by ``s`` and ``q`` with all seven bits inverted:
   ``{x >= 0, ~s[2:0], ~q[3:0]}``.

Note that for a negative ``x`` the magnitude is ``-(x >>> 2) - 1``, one less than the negation of the shifted value.
For -7291 the negation would give ``m = 1823``, ``b = 1856`` and the code 0x22 in place of 0x23.

For A-law the magnitude is ``m = x >>> 3`` for ``x >= 0`` and ``m = ~x >>> 3`` for ``x < 0`` (0 to 4095), with no
bias. The segment is 0 for ``m < 32`` and otherwise the ``s`` with ``16 * 2^s <= m < 32 * 2^s``. The mantissa is
``q = (m >> max(s, 1)) & 15``, and the code is ``{x >= 0, s[2:0], q[3:0]}`` XOR 0x55.

The following mu-law values are worked by these steps.

======= ===================== ======== ====== === === =========== ======
``x``   ``m``                 ``m+33`` ``b``  s   q   code bits   code
======= ===================== ======== ====== === === =========== ======
-32768  32767 >> 2 = 8191     8224     8191   7   15  0 000 0000  0x00
-7291   7290 >> 2 = 1822      1855     1855   5   12  0 010 0011  0x23
-5      4 >> 2 = 1            34       34     0   1   0 111 1110  0x7E
-1      0 >> 2 = 0            33       33     0   0   0 111 1111  0x7F
0       0 >> 2 = 0            33       33     0   0   1 111 1111  0xFF
1000    1000 >> 2 = 250       283      283    3   1   1 100 1110  0xCE
32767   32767 >> 2 = 8191     8224     8191   7   15  1 000 0000  0x80
======= ===================== ======== ====== === === =========== ======

For -7291, ``~x`` is 7290 and ``m`` is 1822. ``b = 1855`` lies in 1024..2047, so ``s = 5``, and
``q = (1855 >> 6) & 15 = 28 & 15 = 12``. The code is the sign 0, ``~101 = 010`` and ``~1100 = 0011``, which is 0x23.
For 1000, ``b = 283`` lies in 256..511, so ``s = 3`` and ``q = (283 >> 4) & 15 = 17 & 15 = 1``. Both ends of the range
reach the limit, so ``s = 7`` and ``q = (8191 >> 8) & 15 = 15``, and only the sign sets them apart.

Canceller
~~~~~~~~~

``X(n)`` is the expanded Rin code of sample n, ``S(n)`` the expanded Sin code. ``W[k]`` (k = 0..511) are the 16-bit
coefficients of the channel as read from the coefficient macros at the start of the pass.

* Echo estimate: ``acc = sum over k of W[k] * X(n-k)``, exact (42-bit accumulator), ``y(n) = sat16((acc + 2^14) >>> 15)``.
* Residual: ``e(n) = sat16(S(n) - y(n))``.
* Update, in the same pass: ``W'[k] = sat16(W[k] + ((step * X(n-1-k) + 2^14) >>> 15))``, where ``step`` is the channel's step
  formed from ``e(n-1)``. The update is rounded, because a floored update biases every tap by half a step and keeps
  the filter from converging. The word holding ``W'[k]`` is written only when the channel adapts in this turn, or when the
  channel is fresh.
* Reference power: ``q(n) = (X(n) >>> 4)^2`` and ``P(n) = P(n-1) + q(n) - q(n-512)`` (32-bit unsigned, exact).
* Step, computed by the sequential divider after the turn: ``step = 0`` if ``P(n) < POWER_FLOOR * 256``, else
  ``step = clamp((MU * e(n) * 64) / (P(n) + DELTA * 256))`` to -32768..32767.
* ``p_active`` of the channel is ``P(n) >= POWER_FLOOR * 256``.

A fresh channel's pass reads every coefficient as zero and uses a step of zero, so it writes zero into all 512 coefficients
regardless of the adapt decision and the power floor. Its ``y(n)`` is therefore 0. Its history is taken as silence, so its
``P(n)`` is ``q(n)``, and the silence code of its law is written over all its history words during the pass.

A pass reads 513 codes: ``X(n)`` from the Rin code of the turn and the 512 stored codes of positions ``fc-1`` down to
``fc-512`` (modulo 512). The new code is written at position ``fc`` in the drain, after the pass has read the old code there.
Each lane takes one tap a cycle, multiplies with the first code of its pair and updates with the second.

Suppressor
~~~~~~~~~~

The suppressor keeps, for each channel, the last 32 residual samples ``Eb[0..31]`` and reference samples ``Xb[0..31]``
(index 31 newest), and processes a block of 8 new samples (decimation 8, 16 bands, twofold oversampled). A channel's block
runs in the frames where ``fc mod 8 == channel mod 8``, after the frame's sample has been added to the buffers, so four
channels have a block in each frame.

The filterbank table ``A[k][m]`` (k = 0..15 band, m = 0..31 tap) of 16-bit signed constants is a cosine-modulated
prototype generated by ``model/fb_tables.py``, which also writes ``rtl/ec_fb_coef.v``. For each block:

* Analysis: ``U_e[k] = sat16((sum over m of A[k][m] * Eb[m] + 2^14) >>> 15)``, and ``U_x[k]`` from ``Xb`` in the same way.
* Band powers: ``pe[k] = min(65535, (U_e[k]^2) >>> 15)`` and ``px[k]`` likewise.
* Smoothed spectra (16-bit unsigned): ``Se[k] += (pe[k] - Se[k]) >>> 2`` and ``Sx[k] += (px[k] - Sx[k]) >>> 2``.
* Coupling factor ``C[k]`` (unsigned, 32767 is 1.0): when the channel adapted in the block's frame and
  ``Sx[k] >= SX_FLOOR``, ``r = min(32767, (Se[k] * 32768) / Sx[k])`` and ``C[k] += (r - C[k]) >>> 3``.
* Echo estimate: ``Ee[k] = (C[k] * Sx[k]) >>> 15``.
* Gain: ``g = 0`` if ``Se[k] <= Ee[k]``, else ``g = ((Se[k] - Ee[k]) * 32768) / Se[k]``, and ``G[k] = min(15, max(GAIN_FLOOR, g >>> 11))``
  (4 bits). The packed gain word holds ``G[k]`` in bits ``4k+3:4k``.
* Weighting: ``Y[k] = (U_e[k] * (G[k] + 1)) >>> 4``.
* Synthesis: ``v[m] = sat16((sum over k of A[k][m] * Y[k] + 2^(FB_SYN_SHIFT-1)) >>> FB_SYN_SHIFT)`` and
  ``O[m] = sat16(O[m] + v[m])`` for m = 0..31. The eight samples ``O[0..7]`` become the output queue ``Q[0..7]``, then
  ``O`` moves down by eight and ``O[24..31]`` become 0. ``FB_SYN_SHIFT`` is given by ``model/fb_tables.py``.

In every frame the channel's suppressor output is ``Q[(fc - channel) mod 8]``, taken after the frame's block if there is
one.

A fresh channel starts from initial state in its fresh frame: both sample buffers zero but for the new sample, ``O`` and
``Q`` zero, ``Se = Sx = 0``, ``C[k] = 32767``, gain word 0, level state ``L = 0`` and ``Gq = 4096``. The suppressor writes
these values over all of the channel's words in ``ana`` and ``syn`` in that frame, before its first step reads any of
them, so neither random contents after power-up nor the last call's state is ever used.

Level controller
~~~~~~~~~~~~~~~~

Each channel has a level estimate ``L`` (16-bit unsigned) and a gain ``Gq`` (unsigned, 4096 is 1.0). For each suppressor
output sample ``y``:

* ``out = sat16((y * Gq) >>> 12)``, with the gain from before this sample.
* ``L += (min(|y|, 32767) - L) >>> 5``.
* When ALC is enabled and ``L >= ALC_NOISE``: with ``lvl = min(65535, (L * Gq) >>> 12)``, ``Gq -= Gq >>> 7`` if
  ``lvl > ALC_TARGET + (ALC_TARGET >>> 3)``, ``Gq += (Gq >>> 8) + 1`` if ``lvl < ALC_TARGET - (ALC_TARGET >>> 3)``, and
  ``Gq`` is then clamped to 1024..12288 (-12 dB to +9.5 dB). Below ``ALC_NOISE`` the gain is held, so noise is never
  amplified.
* With ALC disabled, ``out = y`` and ``Gq`` is held.

Sout is the compression of ``out`` in the channel's law.

Adapt decision
~~~~~~~~~~~~~~

At the start of each turn the sequencer reads the channel's gain word from ``syn`` (a fresh channel uses the initial
word 0). With ``sum`` the sum of the 16 gains, the channel shows near-end activity when ``sum > DT_THRESHOLD``. Each
channel has a hold-off counter ``H`` (11 bits) and a recovery counter ``R`` (9 bits), both cleared when the channel is fresh:

* If near-end activity is shown and ``p_active`` is set, ``H`` increments, else ``H`` is cleared.
* When ``H`` reaches ``HOLDOFF``, ``R`` is loaded with ``RECOVERY`` and ``H`` is cleared.
* ``adapt = (no near-end activity) or (R > 0)``, and ``R`` decrements when it is above 0.

The recovery lets an echo path change, which looks like double talk to the gains, reconverge: adaptation stays allowed
for ``RECOVERY`` frames after ``HOLDOFF`` frames of apparent double talk with an active reference. The coupling factor
is updated only in frames where the channel adapts.

Unit timing
-----------

Cycles are counted from ``turn_start`` (cycle 0), with ``PASS = 512/LANES``.

==================================== ===========================================================================
event                                cycle
==================================== ===========================================================================
coefficient reads (port A)           2 to PASS+1
coefficient write-back (port B)      8 to TURN-1, each word 6 cycles after its read
history reads                        1 and 2, then one every 8/LANES cycles, 65 in a pass (the 65th reads the first
                                     word again for the positions from ``fc`` upward)
new history code written             PASS+3
``p_active`` updated                 TURN+2
``res_valid``                        TURN+3
step ready                           55 cycles after ``res_valid``
==================================== ===========================================================================

``p_active`` used in a turn is the value left by the channel's previous turn, and is 0 after a reset. The step uses the
``MU``, ``DELTA`` and ``POWER_FLOOR`` of the frame whose ``e(n)`` it comes from. A zero denominator gives 32767 for an
error of 0 or more and -32768 for a negative error, whatever ``MU``. In the suppressor the ratio ``r`` is 32767 without
a division when ``Se[k] >= Sx[k]``, the gain ``G[k]`` is at most 15, and ``FB_SYN_SHIFT`` is 13.

The sequencer takes a frame at ``frame_start``, sweeps channels 0 to 31 in cycles 1 to 32 and starts the first turn in
cycle 34. ``frame_done`` comes with the last Sout write, and the next frame, the clearing of fresh flags and a BIST
start also wait until the canceller and suppressor are idle. ``FRAME_OVERRUN`` is set when a ``frame_start`` arrives
before the end of processing. Such a ``frame_start`` is kept for the next take only when no turn remains to be started.
A BIST run lasts 10,250 cycles (March C- with a solid background).

The TDM port hands a frame over at the frame pulse and transmits a frame only if the core has written it completely
(``frame_done``) by bit period 1020 of the frame before. Otherwise the frame goes out as the silence code. The port
takes the sweep's first write (Rout of channel 0) as the start of a frame's writes and counts only a ``frame_done`` that
follows it, and a completed bank takes no more writes until the next handover. On an overrun, the turns that start after
a handover read the new bank, so a frame's codes can come from two frames, each channel's from one. The port counts a
``frame_done`` only when the sweep's first write follows the last handover, so a frame whose codes come from two frames
is never sent. Channels that share a slot all receive it, and the lowest of them transmits. An unmapped channel reads
the silence code of its law.

Fresh channels
--------------

A channel is fresh after ``rst_n``, after the core datapath soft reset, after a BIST run, and when its enable bit goes
from 0 to 1 (seen at ``frame_start``). Its next turn is its fresh turn, and the flag clears at the end of that frame.

Memories
--------

======================= ======================================== ==================================================
instance                macro                                    contents and address
======================= ======================================== ==================================================
``coef_b[0..3]_lo/_hi`` RM_IHPSG13_2P_1024x32_c2_bm_bist         bank ``b = channel[4:3]``, word
                                                                 ``{channel[2:0], tap[8:2]}``; lo holds taps 4j
                                                                 (bits 15:0) and 4j+1 (31:16), hi 4j+2 and 4j+3.
                                                                 Port A reads, port B writes back.
``hist[0..1]``          RM_IHPSG13_1P_1024x64_c2_bm_bist         macro ``channel[4]``, word ``{channel[3:0], pos[8:3]}``,
                                                                 code of position ``pos`` in bits ``8*pos[2:0]+7 :
                                                                 8*pos[2:0]``
``ana``                 RM_IHPSG13_1P_1024x64_c2_bm_bist         word ``{channel, w[4:0]}``: ``Eb`` in words 0 to 7,
                                                                 ``Xb`` in words 8 to 15, four samples a word
``syn``                 RM_IHPSG13_1P_1024x64_c2_bm_bist         word ``{channel, w[4:0]}``: ``O`` in words 0 to 7,
                                                                 ``Q`` in 8 and 9, ``Se`` 10 to 13, ``Sx`` 14 to 17,
                                                                 ``C`` 18 to 21, gain word 22, level state 23
                                                                 (``L`` bits 15:0, ``Gq`` bits 31:16)
======================= ======================================== ==================================================

Sample buffers are circular: the sample of frame ``fc`` is stored in slot ``fc mod 32`` (word ``slot >> 2``, bits
``16*slot[1:0]+15 : 16*slot[1:0]``), and ``Eb[m]`` is the sample of frame ``fc - 31 + m``. Four samples of a word lie in
16-bit lanes, lane 0 in bits 15:0.

Every macro output is captured by a register beside its pins, with no logic in between. Port A of a coefficient macro
never reads the word that port B writes in the same cycle. Only the bank of the current read has ``A_MEN`` asserted. The
double-talk read of ``syn`` takes cycle 0 of every turn, and the suppressor makes no ``syn`` access in that cycle.

Double-talk path
----------------

=================================== ==============================================================================
cycle after turn start              action
=================================== ==============================================================================
0                                   ``syn`` read of the channel's gain word (address and enable from registers)
1                                   gain word captured beside ``syn``
2                                   sum of the gains compared with ``DT_THRESHOLD``, near-end flag registered
3                                   adapt decision registered, hold-off and recovery counters updated
4                                   transport register toward the lanes
5                                   the decision joins the channel's words at the write-back stage
=================================== ==============================================================================

The first write-back of the turn's word 0 comes no earlier than cycle 6. Each write-back word carries its channel's adapt
bit, fresh bit and step down the pipeline with its address, and ``B_WEN`` is ``adapt or fresh`` of that word, so a word
in flight at a turn boundary is written under its own channel's decision. An assertion in ``ec_canceller`` checks the
bound.

Unit interfaces
---------------

All signals are in the core clock domain unless named otherwise. Pulses last one cycle.

Sequencer to canceller: ``turn_start`` (pulse at cycle 0), and held for the turn ``turn_channel[4:0]``, ``turn_fresh``,
``turn_rin[7:0]``, ``turn_sin[7:0]``, ``turn_law`` (1 for A-law), ``frame_count[8:0]`` (``fc``), ``turn_mu``,
``turn_delta``, ``turn_floor`` (16 bits each, sampled at ``frame_start``). ``adapt_valid`` (pulse at cycle 4, so the
decision is at the write-back stage in cycle 5) with ``adapt``.

Canceller to suppressor: ``res_valid`` (pulse), ``res_channel[4:0]``, ``res_e[15:0]``, ``res_x[15:0]``, ``res_adapt``,
``res_fresh``. The canceller also gives ``p_active[31:0]``, updated at the end of each turn.

Sequencer and suppressor, for the double-talk read: ``dt_read`` (pulse at cycle 0) and ``dt_channel[4:0]`` into the
suppressor, ``dt_gain[63:0]`` back, valid in cycle 2 and held until the next ``dt_read``.

Suppressor to sequencer: ``out_valid`` (pulse), ``out_channel[4:0]``, ``out_sample[15:0]`` (after the level controller),
and ``sup_idle``, high when the suppressor holds no work.

Sequencer to TDM port (core half): ``sout_we``, ``sout_channel[4:0]``, ``sout_code[7:0]``, ``rout_code[7:0]``, and
``frame_done`` (pulse when the frame's last Sout word is written). TDM port to the core: ``frame_start`` and, for
``rd_channel[4:0]``, the handed-over codes ``rd_rin[7:0]`` and ``rd_sin[7:0]``.

BIST: each macro wrapper passes its BIST ports through. ``ec_bist`` drives two copies of one broadcast bus, one for each
logic channel, and each unit compares the data in its own capture registers with the expected pattern and returns one
mismatch bit for each macro.

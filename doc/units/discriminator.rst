=============================
Discriminator Unit
=============================

1 Design
========

The discriminator turns every kept sample into a carrier angle, a magnitude,
a phase step against the previous kept sample of the same channel, and a
4-bit soft frequency value for the sync unit. It runs on ``clk_core`` and
accepts one kept sample in any cycle, at most one every 4 cycles, as ingest
delivers them. Every sample passes a fixed pipeline of 16 register stages,
so the outputs keep the order and the spacing of the inputs.

The only state that spans samples is the previous angle of each channel, a
16 by 12-bit store that is cleared by ``reset``. Samples of one channel are
at least 128 cycles apart, so the store is read and written without a
bypass.

2 Ports
=======

The ports of the unit are given in the next table. All of them are on
``clk_core``.

================== ===== ========= ===========================================
Port               Width Direction Meaning
================== ===== ========= ===========================================
``kept_valid``     1     in        one-cycle pulse a kept sample
``kept_channel``   4     in        channel c
``kept_i``         14    in        I, signed
``kept_q``         14    in        Q, signed
``kept_phase``     2     in        n mod 4
``kept_word``      7     in        floor(n / 2) mod 96
``disc_valid``     1     out       one-cycle pulse, 16 cycles after ``kept_valid``
``disc_channel``   4     out       copied from the input
``disc_phase``     2     out       copied from the input
``disc_word``      7     out       copied from the input
``disc_soft``      4     out       soft frequency value, signed, -4 to 4
``disc_frequency`` 12    out       phase step, signed, 2^-12 cycle a kept sample (not used by sync)
``disc_angle``     12    out       angle, 2^-12 cycle, 0 to 4095
``disc_magnitude`` 16    out       magnitude, unsigned, about 3.2935 times abs(I + jQ)
================== ===== ========= ===========================================

The ``disc_*`` outputs other than ``disc_valid`` hold their last value
between pulses.

3 Vectoring
===========

The angle and magnitude come from a CORDIC in vectoring mode with 12
iterations, one a pipeline stage. The first stage folds the left half-plane
onto the right one and scales by 4 to keep fraction bits.

* If I < 0: x = -4I, y = -4Q, z = 32768. Otherwise x = 4I, y = 4Q, z = 0.
* For k = 0 to 11: if y >= 0, then x += y >> k, y -= x >> k, z += A(k),
  else x -= y >> k, y += x >> k, z -= A(k). Both updates use the x and y of
  the step before, and >> is an arithmetic shift (floor).

x and y are 18-bit signed, z is 16 bits and wraps. The arctangent table A(k)
is round(atan(2^-k) * 65536 / (2 pi)) and is given in the next table.

=== ==== ==== ==== ==== === === === == == == == ==
k   0    1    2    3    4   5   6   7  8  9  10 11
=== ==== ==== ==== ==== === === === == == == == ==
A   8192 4836 2555 1297 651 326 163 81 41 20 10 5
=== ==== ==== ==== ==== === === === == == == == ==

The outputs of the CORDIC are then rounded as follows.

* angle = ((z + 8) >> 4) mod 4096.
* magnitude = x >> 1. The CORDIC gain after 12 iterations is 1.6467602, so
  magnitude is 3.2935 times the input magnitude and stays below 38,200.

4 Phase step and soft value
===========================

The phase step of sample n is the difference of its angle and the angle of
the channel's previous kept sample, wrapped to 12-bit signed. After reset the
previous angle of every channel is 0, so the first step of a channel is its
angle.

The soft value is computed from the phase step f and the magnitude m.

* If m < 1024 (``magnitude[15:10]`` = 0), soft = 0. Noise alone has a phase
  step spread evenly over a full cycle, and this squelch keeps such samples
  out of the correlation. It applies below about 311 LSB of input magnitude.
* Otherwise soft = (f + 32) >> 6, limited to -4 to 4.

At h = 0.5 and 4 kept samples a symbol, a long run of equal bits gives a
step of +-256 and a soft value of +-4. A QAM symbol change turns the
carrier by up to half a cycle, which would give up to +-8. The limit gives
such content no more weight than a sync symbol, which keeps the correlation
of a QAM part well below that of a sync word.

Only the sync unit reads ``disc_soft``. It writes the value into the
correlation history, from which the detection and the timing estimate
follow, and takes its sign as a header bit. The frequency, phase and gain
estimates use ``disc_angle`` and ``disc_magnitude``.

5 Pipeline and reset
====================

The stage of each operation is given in the next table. Stage 0 is the input
register loaded on ``kept_valid``.

======== ===================================================================
Stage    Operation
======== ===================================================================
0        input register
1        half-plane fold and scale
2 to 13  CORDIC iterations k = 0 to 11
14       angle and magnitude rounding, previous angle read
15       phase step, store update, soft value, output registers
======== ===================================================================

Every flop has a synchronous reset, which clears the valid flags, the data
registers and the previous-angle store.

6 Verification
==============

The bit-exact model is ``process(kept)`` in ``model/demod_model/discriminator.py``.
It takes the (I, Q) list of one channel from reset and returns one record
(soft, frequency, angle, magnitude) a kept sample. The unit test
``tests/unit/run_sync.py`` drives the discriminator and the sync unit
together with 16 channels of GFSK packets and compares every ``disc_*``
output with the model.

The soft-value limit is covered by ``tests/unit/sync_silence_test.py`` and
``tests/unit/sync_foreign_test.py``, which run on the same bench and are
given in the sync unit, section 8. With the soft value limited to -8 to 7,
both make a header event that they forbid.

7 Synthesis
===========

The unit was synthesized alone with Yosys onto the ASAP7 RVT SS libraries
and timed with OpenSTA at 888.9 ps, 27 ps uncertainty, ideal clocks and no
wire load (``tests/unit/synth_sync.sh``). The results are given in the next
table.

=============== ========= ===================================================
Figure          Value     Note
=============== ========= ===================================================
Cells           8,139     1,121 flops
Worst slack     +66.7 ps  CORDIC iteration, 18-bit add and subtract
=============== ========= ===================================================

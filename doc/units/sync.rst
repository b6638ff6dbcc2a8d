=============================
Sync Unit
=============================

1 Design
========

The sync unit keeps a 64-symbol history of soft values for every channel and
timing phase, correlates it with the channel's access code at every kept
sample, and runs a per-channel state machine that finds the correlation
peak, decodes the header and measures the guard. For every accepted header
it makes exactly one decision with the carrier frequency, carrier phase,
symbol timing and gain of the channel, and hands it to the handoff unit.
It runs on ``clk_core``. The history SRAM ``u_history`` runs on ``clk_half``
and is driven by the rule for core to half crossings.

Kept samples are handled in a fixed schedule of 4 ``clk_core`` cycles that
is tied to ``core_phase``. Each slot holds one history read, one history
write, the correlation and one update of the channel's state. The decision
arithmetic runs in a separate engine that serves one channel at a time.

2 Ports
=======

The ports other than the ``disc_*`` inputs (see the discriminator unit) are
given in the next table. All of them are on ``clk_core``.

========================= ===== ========= =====================================
Port                      Width Direction Meaning
========================= ===== ========= =====================================
``core_phase``            2     in        core edges since the last quarter edge
``channel_enable``        16    in        a channel with bit 0 never detects
``sync_threshold``        10    in        detection threshold, correlation units
``access_code``           1024  in        code of channel c in bits 64c+63:64c
``history_enable``        1     out       SRAM enable
``history_write``         1     out       SRAM write
``history_address``       6     out       4c + timing phase
``history_write_data``    256   out       SRAM write data
``history_read_data``     256   in        SRAM read data
``decision_valid``        1     out       high for 2 cycles, one half cycle
``decision_channel``      4     out       channel c
``decision_start_word``   7     out       (n_start / 2) mod 96
``decision_start_offset`` 2     out       n0 - n_start, 1 or 2
``decision_fraction``     4     out       16 (t_0 - n0)
``decision_frequency``    16    out       signed, 2^-16 cycle a kept sample
``decision_phase``        16    out       carrier phase at n_start, 2^-16 cycle
``decision_gain``         16    out       unsigned Q4.12
``decision_length``       10    out       payload length L, 1 to 1023
``header_valid``          1     out       one-cycle pulse a header
``header_channel``        4     out       channel c
``header_length``         10    out       length field
``header_flags``          6     out       flag field
``header_reject``         1     out       1 when the length is 0
``channel_busy``          16    out       1 from header decode until search
========================= ===== ========= =====================================

The decision and header fields hold their last value between pulses. Of
the discriminator outputs, sync does not use ``disc_frequency``, because the
guard window works on angles.

3 History and correlation
=========================

Word 4c + p of ``u_history`` holds the last 64 soft values of channel c at
timing phase p = n mod 4, 4 bits each, the newest in bits 255:252 and the
oldest in bits 3:0. For every kept sample the word is read, shifted down by
4 bits with the new soft value placed in bits 255:252, and written back.

The correlation C of sample n is computed from the new word w as the sum
over k = 0 to 63 of +w_k where code bit k is 1 and -w_k where it is 0, with
w_k the signed nibble in bits 4k+3:4k. Code bit 0 therefore meets the oldest
value (sync symbol s = 8) and bit 63 the newest (s = 71). The soft values
lie in -4 to 4 (discriminator unit, section 4), so C lies in -256 to 256
and is held as 11-bit signed. A ``sync_threshold`` above 256 never detects.

The SRAM contents are undefined after power-up and survive reset. Every
channel counts its kept samples in an 8-bit fill counter that stops at 255.
The counter is cleared by reset and when the channel returns to SEARCH after
a packet (section 5). The correlation of a sample is used only when the
counter read 255 before the sample, that is from the 256th kept sample after
the clear on, when all four words of the channel have been written 64 times
since the clear.

4 Slot schedule
===============

The cycles of one slot are given in the next table, counted from the slot
edge S, the ``clk_core`` edge at which ``core_phase`` reads 2 before the
edge. The half edges are S+1 (even ``clk_half`` cycle, half_phase 0 after
it) and S+3 (odd cycle).

===== ============================================================================
Edge  Action
===== ============================================================================
S     read request to the SRAM pins (enable 1, write 0, address 4c + p)
S+1   SRAM read, code of the channel selected
S+2   write request with the shifted word (enable 1, write 1, same address)
S+3   SRAM write, correlation sums of 4 terms
S+4   correlation sums of 16 terms, next read request
S+5   correlation sums of 32 terms, channel record read
S+6   correlation result, window sums formed
S+7   comparisons of the correlation and the age
S+8   channel record written, header event registered, record offered to the engine
===== ============================================================================

A sample from the discriminator waits in a one-entry register for the next
slot edge, at most 4 cycles. Reads therefore fall on even and writes on odd
``clk_half`` cycles, and the port is fully used at one kept sample every 4
cycles. When no sample is waiting at S, the enable is 0 for the slot. The
slots of two samples overlap, but samples of one channel are at least 128
cycles apart, so a record is always written before it is read again.

5 Channel state machine
=======================

Each channel has a state, the fill counter, a 13-bit age counter and the
estimation registers. The age counts kept samples of the channel. After the
peak is found, age = n - n_p, with n_p the kept sample of the correlation
peak. The states are given in the next table.

======== ======================================================================
State    Meaning
======== ======================================================================
SEARCH   waits for a correlation at or above the threshold
PEAK     looks for the largest correlation over the next 3 samples
HEADER   decodes the 16 header bits
GUARD    measures the guard and reaches the decision sample
WAIT     offers the frozen record to the busy decision engine
BUSY     waits for the end of the payload
======== ======================================================================

The state changes on each kept sample n of the channel with correlation C as
follows. P denotes the correlation of the previous kept sample of the
channel, whatever the state.

SEARCH
  If the correlation is valid, the channel is enabled and C >= threshold
  (``sync_threshold`` zero-extended), the channel enters PEAK with age 0,
  best = C and left = P.

PEAK
  age += 1. If age <= 3 and C > best, then left = P, best = C and the peak
  offset becomes age. Otherwise, if age equals the peak offset plus 1,
  right = C. At age 4 the peak is n_p = n - 4 + peak offset, the age becomes
  4 - peak offset and the channel enters HEADER in the same sample.

HEADER
  age += 1, except in the sample that enters HEADER. When age is a multiple
  of 4 (4 to 64), the sign of the soft value is shifted in as the next
  header bit (1 when soft >= 0), so header bit k (symbol s = 72 + k) is taken
  at n_p + 4 + 4k. At age 64 the header event is made with length = bits 9:0
  and flags = bits 15:10. A length of 0 sets ``header_reject`` and returns
  the channel to SEARCH. Otherwise the channel enters GUARD and
  ``channel_busy`` is set.

GUARD
  age += 1. At age 73 the angle a_r of the sample is kept and the sums are
  cleared. For the 16 window samples at age 74 to 89, x is the angle less
  a_r, wrapped to 12-bit signed, and the sums are updated: Q += x (16 bits,
  wrapping), H -= x at age 74 to 81 and H += x at age 82 to 89 (18 bits,
  wrapping), and M += magnitude (20 bits). Age 100 is the decision sample.
  The age is loaded with 4L + 128, and the channel enters BUSY when the
  decision engine takes the record in this sample and WAIT otherwise.

WAIT
  age -= 1. The record is frozen, and every sample offers it to the engine
  again. When the engine takes it, the channel enters BUSY, or SEARCH if the
  age has reached 0. A return to SEARCH clears the fill counter, as in BUSY.

BUSY
  age -= 1. When the age reaches 0 the channel returns to SEARCH, and the
  fill counter and ``channel_busy`` are cleared. The fill counter is cleared
  because the history words still hold the guard, training and payload of
  the packet. This sample is n_p + 4L + 228, about one symbol after the
  centre of the last payload symbol.

The channel can detect again 256 kept samples after its return to SEARCH,
about 65 symbols after the last payload symbol. The sync word of a packet
that starts right after the previous one ends 72 symbols after it, so that
packet is still found. A packet whose sync word ends earlier overlaps the
previous packet and is not found.

x is the carrier phase against the sample before the window, which stays
within half a cycle for a carrier offset below about 250 kHz. The fixed
ages follow from n_p = c_71 + 0.5 - delta, with c_s the centre of packet
symbol s and delta the fractional timing of section 6. Symbol s is centred
near n_p + 4(s - 71) - 0.5, because the phase step of sample n spans
samples n - 1 and n. The window spans about symbols 89.6 to 93.8, which
avoids the GFSK filter transient of the last header symbol and the pulse
precursor of the first training symbol. The decision sample lies 2 symbols
after the centre of the last guard symbol, so the whole guard is in the
buffer when the decision is made.

6 Decision arithmetic
=====================

The decision engine takes the record of one channel at a time, in the slot
of the channel's decision sample or of a later sample if it is busy then.
It computes the fields below with one sequential divider. The divider
returns floor(N / D) limited to 65535 (also when D = 0). It takes one cycle
to test the limit and then one cycle a quotient bit, 16 in all.

Timing
  With L, B and R the left, best and right correlations, let d = R - L and
  e = 2B - L - R. If e <= 0, u = 8 when d is not 0 and u = 0 otherwise.
  If e > 0, u = min(8, floor((16 abs(d) + e) / (2e))), which is 8 abs(d) / e
  rounded half up. The step is v = u with the sign of d (-8 to 8) in 1/16
  kept sample, and t_0 = n_p + 65.5 + v / 16. With T = 8 + v, the carry is
  T >> 4 and ``decision_fraction`` = T mod 16, n0 = n_p + 65 + carry,
  n_start = 2 floor((n0 - 1) / 2) and ``decision_start_offset`` = n0 - n_start.
  ``decision_start_word`` is (w - k) mod 96, with w the buffer word of the
  decision sample and k = 17 when n_p is odd and the carry is 1, and
  k = 18 otherwise.

Frequency
  ``decision_frequency`` = F = ((H + 2) >> 2) mod 65536. H is 64 times the
  mean phase step in 2^-12 cycle, so F is the step in 2^-16 cycle, rounded
  half up.

Phase
  The window mean of the angle is 16 a_r + Q in 2^-16 cycle at sample
  n_p + 81.5. With s = 2(n_start - n_p) - 163 (-37, -35 or -33),
  ``decision_phase`` = (16 a_r + Q + ((F s + 1) >> 1)) mod 65536, with F
  taken as signed.

Gain
  ``decision_gain`` = floor((G + (M >> 1)) / M), limited to 65535, with
  G = round(1619 * 4096 * 32 * 1.6467602) = 349,451,682. This is
  GUARD_LEVEL * 4096 / (guard magnitude in input LSB), rounded half up.

``decision_length`` is the header length L. The result is loaded into the
decision registers on the next edge at which ``core_phase[0]`` reads 0
before the edge, the edge just before a ``clk_half`` edge, and
``decision_valid`` is high for exactly 2 cycles. It rises 40 cycles after
the edge at which the engine takes the record (fewer when e <= 0 or a
quotient is limited), and the engine is free 2 cycles after it falls, so
one engine run takes at most 44 cycles.

A channel waits in WAIT for at most 15 engine runs, about 6 of its own kept
samples, far fewer than the 232 kept samples before its BUSY count could
end. The fields of a decision do not depend on that wait, only its time.

7 Reset and storage
===================

``reset`` clears the slot valid flags, the SRAM enable, write and address
registers, the correlation sums, every channel's state and fill counter,
``channel_busy``, the header and decision outputs, the engine state and the
divider. The following registers have no reset, because they are storage
that is written before it is read: the data of the waiting sample and of the
slot steps, the SRAM write data, the selected code, the channel record read
copy, the comparison and window-sum registers, the per-channel age,
correlation, header, window and decision-sample registers, and the engine's
data registers. A sample in the slot when ``reset`` asserts is lost.

8 Verification
==============

The bit-exact model is ``process(disc, code, threshold)`` in
``model/demod_model/sync.py``. It takes the discriminator records of one
enabled channel from reset and returns its ``Header`` and ``Decision``
events in order, each with the kept sample n at which it is made. The unit
test ``tests/unit/run_sync.py`` compares every header event and every
decision field of the RTL with the model, per channel in order.

The unit test drives the discriminator, the sync unit and the history SRAM
model with 16 channels of GFSK packets (h = 0.5, BT = 0.5, 8 samples a
symbol taken every second sample) with carrier offsets up to 80 kHz, every
timing phase, noise at 18 to 30 dB SNR and a length-0 header. Three channels
reach their decision sample together, so two of them wait for the engine.
One channel is disabled, and one starts inside a packet whose sync word ends
before the fill counter allows a detection. One channel carries a strong
carrier 1/16 cycle a sample above the channel against a code of 56 ones,
which gives a flat correlation (e = 0) at the first valid sample, an
all-ones header, and a guard so weak that the gain is limited. The bench also checks that
reads and writes fall on even and odd ``clk_half`` cycles, that
``decision_valid`` is 2 cycles long and aligned to a half edge, and the
engine latency. The divider is checked alone against the model for 812
operand pairs, including the limit and a zero divisor. The same stimulus is
run in Verilator and in four-state Icarus simulation.

Three further tests run one channel without carrier offset or noise at
SYNC 160 on the same bench, and compare its header events and decisions
with the model and with the expected ones. They are given in the next
table. The payloads of the first two are drawn with fixed seeds, chosen so
that the payload reaches SYNC 160 when the soft value is limited to -8 to 7
and the fill counter is cleared only by reset.

=================================== ===================================================== ===================================
Test                                Stimulus                                              Expected
=================================== ===================================================== ===================================
``tests/unit/sync_silence_test.py`` channel 8, one packet at 3,000 LSB with 40 payload    one header and one decision, both
                                    symbols and flags 38, then 128 symbols of zero        of length 40
                                    samples
``tests/unit/sync_foreign_test.py`` channel 13, a packet of another access code at        no header and no decision
                                    3,000 LSB with 172 payload symbols
``tests/unit/sync_refill_test.py``  channel 4, packets at 1,500 LSB with 100 and 8        headers and decisions of the 100
                                    payload symbols, and a packet with the same code at   and the 8-symbol packet only
                                    6,000 LSB over the payload of the first, whose sync
                                    word ends about 13 symbols after the channel returns
                                    to SEARCH
=================================== ===================================================== ===================================

The bench does not reach a flat peak with d other than 0, nor ``reset``
during traffic.

9 Synthesis
===========

The unit was synthesized alone with Yosys onto the ASAP7 RVT SS libraries
and timed with OpenSTA at 888.9 ps, 27 ps uncertainty, ideal clocks and no
wire load (``tests/unit/synth_sync.sh``). The results are given in the next
table.

=============== ========= ===================================================
Figure          Value     Note
=============== ========= ===================================================
Cells           25,782    3,901 flops, 16 channel records of 180 bits
Worst slack     +7.0 ps   carrier phase of the decision engine
=============== ========= ===================================================

The channel records dominate. Each bit is a flop, a hold multiplexer and a
share of the 16-way read multiplexer. The worst path lies in the arithmetic
of the decision engine, and its slack moves by tens of picoseconds with the
ABC mapping of small changes elsewhere in the RTL.

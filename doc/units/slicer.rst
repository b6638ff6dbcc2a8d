Slicer
======

1 Design
--------

The slicer takes the equalizer's payload outputs on clk_quarter, removes the
residual carrier phase of each channel with a decision-directed loop, and
makes the 16-QAM hard decision with a 6-bit soft value for every bit. It
runs as three clk_quarter stages: an input register, the derotation, and the
decision with the loop update. One record leaves per symbol, in input order.

Each channel has its own loop state, a phase (16 bits, in 2^-16 cycle) and a
pending correction (13 bits). The state is cleared by the first payload
symbol of a packet (eq_first), so packets never share a phase estimate.

2 Ports
-------

The ports are listed in the next table. eq_* come from clk_half registers
loaded by the clk_half to clk_quarter rule, and every output is a
clk_quarter flop.

============== ===== ====== =================================================
Port           Dir   Bits   Function
============== ===== ====== =================================================
clk            in    1      clk_quarter
reset          in    1      synchronous, active high
track_shift    in    4      loop gain 2^-track_shift, from TRACKING
eq_valid       in    1      one equalizer output this cycle
eq_channel     in    4      channel
eq_i, eq_q     in    16, 16 equalized symbol, QAM_UNIT = 512 per level step
eq_first       in    1      first payload symbol of the packet
eq_last        in    1      last payload symbol of the packet
slice_valid    out   1      one cycle per symbol
slice_channel  out   4      channel
slice_hard     out   4      hard bits, [3:2] from I and [1:0] from Q
slice_soft     out   24     {soft bit 3, soft bit 2, soft bit 1, soft bit 0}
slice_last     out   1      eq_last of the symbol
============== ===== ====== =================================================

Records change on the second clk_quarter edge after the edge that samples
eq_*. track_shift is sampled in the input register on every clk_quarter edge,
so a new value applies from the next symbol and its clk_core to clk_quarter
crossing is a plain flop-to-flop path.

3 Derotation
------------

The input register saturates eq_i and eq_q to -4096 ... +4095 (8 QAM units),
where every soft value has already saturated. Symbol k is then rotated by
minus its angle A (16 bits, 2^-16 cycle). Only the upper byte of A is used.
A[15:14] selects a quarter turn, applied exactly by swapping and negating the
input in 14 bits, and A[13:8] = f selects the fine rotation from the table

  C(f) = round(511 cos(2 pi f / 256)), S(f) = round(511 sin(2 pi f / 256)),
  f = 0 ... 63.

With (u_i, u_q) the input after the quarter turn, the derotated symbol is

  y_i = floor((u_i C + u_q S + 256) / 512),
  y_q = floor((u_q C - u_i S + 256) / 512),

held in 14 bits. The table gain of 511/512 is left uncorrected. One angle
step of 2^-8 cycle moves an outer point by 53 LSBs.

4 Decisions and soft values
---------------------------

Each axis y gives two bits, a sign bit (high) and an inner-ring bit (low),
mapped to the Gray code of the next table.

======= ================= =========== ======
Level   Range of y        high, low   Bits
======= ================= =========== ======
-3      y < -1024         0, 0        00
-1      -1024 <= y < 0    0, 1        01
+1      0 <= y <= 1024    1, 1        11
+3      y > 1024          1, 0        10
======= ================= =========== ======

Soft values count in steps of QAM_UNIT / 8 = 64 LSBs and saturate to -32 and
+31. The high bit uses floor(y / 64) and the low bit uses
floor((1024 - abs(y)) / 64). A soft value is non-negative exactly when its hard
bit is 1, so 0 is the weakest 1. A symbol that lies on a constellation point
gives the soft values of the next table.

====== ========= ========
y      high      low
====== ========= ========
-1536  -24       -8
-512   -8        +8
+512   +8        +8
+1536  +24       -8
====== ========= ========

5 Phase tracking
----------------

With (d_i, d_q) the decided levels in {-3, -1, +1, +3}, the phase error of a
symbol in 2^-16 cycle is

  x = y_q d_i - y_i d_q,
  e = clamp(floor(x G / 16), -4096, +4095),

where G is 163, 33 or 18 when d_i^2 + d_q^2 is 2, 10 or 18. These gains make e the
angle of y against d to within 1.3% for small angles. The stored correction is
floor(e / 2^track_shift).

The loop applies the correction of a symbol two symbols later. With P the
stored phase and c the stored correction of the channel, symbol k is
processed as follows.

1. The angle is A_k = 0 if eq_first is set, and A_k = P otherwise.
2. The symbol is derotated by A_k, decided and its correction c_k computed.
3. The state becomes P = 0 if eq_first is set and P = P + c (mod 2^16)
   otherwise, and then c = c_k.

The two-symbol delay lets the derotation and the decision sit in separate
stages. When two symbols of one channel arrive in consecutive cycles, the
second takes its angle from the phase that the first is writing, so the
result does not depend on the spacing of symbols. The error dynamics follow
z^2 - z + 2^-track_shift = 0, which is stable for track_shift of 1 or more.
track_shift = 0 puts the loop at its stability limit and should not be used.
For a carrier drift of D (2^-16 cycle a symbol), the settled loop derotates
each symbol by an angle that lags the carrier by D 2^track_shift + r. The
floors of the error and the correction make r about 2^(track_shift - 1) on
average, and the 2^-8 cycle angle step makes it vary from symbol to symbol.
In a sweep of the reference model with noise-free symbols, track_shift 1 to
8 and D 2^track_shift up to 1,500 in magnitude, r stayed within -286 and
+293 with every decision correct (``model/tracking_lag.py``, 5,152 runs).
Noise widens the spread, most at track_shift 1.

6 Reset
-------

Pipeline and output flops have a synchronous reset, and the sampled
track_shift resets to 4. The per-channel phase and correction registers are
storage and have no reset, because the first symbol of every packet sets them
before they are read. slice_valid is low while reset is asserted, and
symbols in the pipeline at reset are lost. One clk_quarter cycle of reset
clears the unit.

7 Verification
--------------

The unit test (``tests/unit/slicer_test.py``) drives ``tb/unit/slicer_tb.sv``
with 16 interleaved channels, repeats the previous channel in 30% of the
cycles to exercise the phase forwarding, and compares every record and the
record order and latency with the reference model. The runs are given in the
next table. Symbol errors count hard decisions against the sent symbols.

================= =========== ================================== ======= ========
Run               track_shift Input                              Symbols Errors
================= =========== ================================== ======= ========
rotation_dense    4           drift 5e-4 cycle a symbol, no idle  3,190   0
rotation_sparse   3           drift -1e-3, 60% idle cycles        2,766   0
rotation_fast     1           drift 4e-3, 20% idle cycles         2,798   0
extremes          0, 7, 15    full-scale and random inputs        3,200   not used
================= =========== ================================== ======= ========

Every packet of the rotation runs starts with a phase offset of up to
0.15 rad and carries Gaussian noise of 30 LSBs on each axis. Two more runs
assert reset for 1 and 6 cycles in mid-packet and send a symbol in the first
cycle after it. Records that leave before the reset and every record after
it match the model.

Synthesized alone with Yosys and abc on the ASAP7 RVT SS library, the unit
takes about 6,400 cells, 570 of them flops. The four 14 by 10 bit multipliers
of the derotation and the per-channel loop state (464 bits with their read
ports) take most of them, so the planning figure of 3,500 cells is exceeded. Placed alone with ideal clocks and the 107 ps setup
uncertainty, the worst setup slack is +23 ps at the SS corner, on the
derotation stage.

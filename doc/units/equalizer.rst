.. ===========================================================================
.. equalizer.rst : equalizer unit specification
.. ===========================================================================

=========
Equalizer
=========

1 Design
========

The equalizer (module ``equalizer``, clock clk_half) turns the two samples a
symbol written by the coherent path into one equalized 16-QAM point a symbol.
It is a 16-tap half-symbol-spaced complex feedforward equalizer (FFE) with 4
decision-feedback taps (DFE). The taps of every channel start at a unit centre
tap, train by stochastic gradient descent on the 32 known training symbols and
then adapt decision-directed through the payload. The training method is the
SGD solver with an epsilon-insensitive (dead-zone) loss of "Enhanced Support
Vector Machine Based Signal Recovery in Bandwidth-Limited 50-100 Gbit/s
Flexible DS-PON", Section 2. Its feature vector holds the feedforward samples
and the feedback symbols, and the feedback holds the training symbols during
training and the equalizer's own decisions afterwards.

Each accepted symbol event is read from the delay line into one of three
window registers. An output pass of 20 complex multiply-accumulates then gives
the equalized point, its hard decision and the dead-zone error, and an update
pass of 20 complex multiplies corrects the 20 taps. The passes run on
``MAC_ENGINES`` complex MAC engines (package constant, planned 4, range 3 to
5). Passes of different channels interleave, so the error of one channel is
computed while another channel's output pass runs.

2 Ports
=======

The ports are listed in the next table. All are synchronous to clk_half.

==================== ===== ====================================================
port                 dir   function
==================== ===== ====================================================
``reset``            in    synchronous reset, active high
``half_phase``       in    0 in the clk_half cycle that follows a clk_quarter edge
``eq_mu_shift``      in    step size exponent, mu = 2^-eq_mu_shift
``eq_epsilon``       in    dead-zone half width in output LSBs
``tap_init_*``       in    one-cycle request to reset the taps of one channel
``symbol_*``         in    symbol event from the coherent path (valid/ready)
``delay_read_*``     out   read port of ``u_delay``
``taps_read_*``      out   read ports of ``u_taps[0..1]``
``taps_write_*``     out   write ports of ``u_taps[0..1]``
``eq_*``             out   payload point to the slicer, half to quarter rule
==================== ===== ====================================================

``eq_mu_shift`` and ``eq_epsilon`` are registered at the input. When they
may be changed is given in section 5 of the interface specification. A change
in traffic takes effect from the next pipeline stage that uses it.

3 Arithmetic
============

3.1 Formats
-----------

The widths are given in the next table. All values are two's complement, and
every complex value is stored with its real part in the upper half of its
word.

========================= ====== ============================================
quantity                  bits   scale
========================= ====== ============================================
sample x (I, Q)           16     coherent path units, QAM levels +-512, +-1536
tap w (re, im)            16     1.0 = 2^14 (16384), range -2 to 2 - 2^-14
feedback symbol           16     +-512 or +-1536, 0 before the first training symbol
product sum (re, im)      38     exact sum of 20 complex products
output y (I, Q)           16     sample units
error e (I, Q)            18     exact
dead-zone error f (I, Q)  16     saturated
update product (re, im)   33     exact, before the shift
========================= ====== ============================================

3.2 Feature vector
------------------

Event j of a channel yields decided symbol i = j - 4. A pass is made when
8 <= i <= 39 + L, where L is the payload length. Symbols 8 to 39 are training
symbols and symbols 40 to 39 + L are payload. Other events are accepted
without a pass.

Feature k (0 to 15) is delay-line sample m = 2j + 1 - k, so even k are symbol
centres of words j - k/2 and odd k are midpoints of words j - (k - 1)/2.
Feature 8 is the centre of symbol i. Feature 16 + d (d = 0 to 3) is the label
of symbol i - 1 - d, and it is 0 while i - 1 - d < 8.

3.3 Output pass
---------------

The output is

.. code-block:: text

   s = sum over k = 0..19 of w_k * x_k            (exact complex sum)
   y = sat16((s + 2^13) >> 14)                   (per component)

where ``>>`` is an arithmetic shift and sat16 clamps to -32768 .. 32767.

3.4 Decision, label and error
-----------------------------

The hard decision of each component of y is the level index in the next
table. Level index n stands for the value (2n - 3) x 512.

================================ ===== =======
component value                  index value
================================ ===== =======
y >= 1024                        3     1536
0 <= y < 1024                    2     512
-1024 <= y < 0                   1     -512
y < -1024                        0     -1536
================================ ===== =======

The label is the training symbol during training and the hard decision on
payload. Training symbol t (0 to 31, t = i - 8) is bits 4t + 3 .. 4t of
``TRAINING_SEQUENCE``. Bits 3:2 give I and bits 1:0 give Q through the Gray
map 00 to index 0, 01 to 1, 11 to 2 and 10 to 3. Per component, with
epsilon = ``eq_epsilon``,

.. code-block:: text

   e = label - y
   f = sat16(e - epsilon)    if e > epsilon
   f = sat16(e + epsilon)    if e < -epsilon
   f = 0                     otherwise

3.5 Update pass
---------------

With s = ``eq_mu_shift`` + 6 (6 to 21), every tap of the pass is updated as

.. code-block:: text

   p_re = f_re * x_re + f_im * x_im          (f times conj(x))
   p_im = f_im * x_re - f_re * x_im
   w_re = sat16(w_re + ((p_re + 2^(s-1)) >> s))
   w_im = sat16(w_im + ((p_im + 2^(s-1)) >> s))

This is w += mu f conj(x) with mu = 2^-eq_mu_shift when samples and errors are
measured in units of one level spacing (1024). The update uses the same
features as the output pass. The label is then pushed into the channel's
feedback history, so the next symbol sees it as feature 16.

3.6 Tap initialization
----------------------

A ``tap_init_valid`` pulse for a channel writes its 20 taps to w_8 = 16384 +
0j and all others 0. The channel makes no pass until these writes are done.
A tap_init must not arrive while passes of the channel's previous packet are
still in flight. The next packet of a channel starts at least 96 GFSK symbols
later, so this always holds in the block.

4 Memories and windows
======================

4.1 Delay line and windows
--------------------------

An accepted event of channel c with newest word index ``symbol_newest``
starts eight reads of ``u_delay`` at address c x 8 + ((newest + 1 + n) mod 8),
n = 0 to 7, in the 8 cycles that follow acceptance. Word n lands in slot n of
a free window register, so slot 7 holds the newest word and feature k is in
slot 7 - floor(k/2), centre half for even k and midpoint half for odd k.
An event is accepted when a window is free and the reader has at most its last
read left. An event without a pass is accepted under the same condition and
loads nothing.

4.2 Tap banks
-------------

Tap k of channel c is held in bank floor(k/2) mod 2 at address
c x 8 + floor(k/4), in bits 31:0 for even k and 63:32 for odd k. Each bank
holds 5 words a channel (rows 0 to 4). A pass reads row r of both banks, so 4
taps, in pass cycle r.

5 Schedule
==========

5.1 Pass timing
---------------

A pass is P = ceil(20/N) issue cycles on N engines. Engine e takes tap
k = N t + e in issue cycle t, and engines with k >= 20 are idle. Tap rows are
read in the first 5 cycles of every pass, so a pass occupies the unit for
max(P, 5) cycles. The figures by engine count are given in the next table. At
3 and 5 engines a 20-tap register cache holds the taps of the running pass,
and a 20-tap staging register collects the updated taps before they are
written back row by row. At 5 engines the read port, not the engines, sets
the pass length.

============================== ====== ====== ======
engines N                      3      4      5
============================== ====== ====== ======
issue cycles P                 7      5      4
pass spacing (cycles)          7      5      5
read to first issue (cycles)   2      1      3
cycles a symbol, saturated     14     10     10
symbols a second, saturated    40.2 M 56.3 M 56.3 M
============================== ====== ====== ======

5.2 Pipeline
------------

Every engine has the stages in the next table, counted from the issue cycle
of tap k. The products and the sums are split over separate stages because a
16 by 16 multiplier and a wide adder do not fit one clk_half cycle together at
the slow corner.

====== ==================================================================
stage  work
====== ==================================================================
0      operand select from window, feedback, tap data and error, pre-adds
1      three partial products
2      complex product, plus the rounding constant in an update pass
3      output pass: sum of the engines
3      update pass: shift, clamp the step to 18 bits
4      output pass: accumulate
4      update pass: add the step to the old tap, saturate
5      update pass at 4 engines: write of tap row t
====== ==================================================================

Each engine forms the complex product of a (tap, or error in an update pass)
and x (feature) with three multipliers, where x_im is negated in an update
pass to give conj(x):

.. code-block:: text

   re = x_re (a_re + a_im) - a_im (x_re + x_im)
   im = x_re (a_re + a_im) + a_re (x_im - x_re)

The multipliers are 16 by 17 and 16 by 18 bits. Both results fit 33 bits, so
the partial products are kept modulo 2^33.

At 3 and 5 engines stage 5 writes the staging register instead of the banks,
and row r is written W + r cycles after the first issue cycle (W = 8 at 3
engines, 6 at 5 engines), when all four of its taps are there. After the last
issue cycle of an output pass, y is registered one cycle after the
accumulator and f one cycle after y, so the error is visible to the scheduler
P + 6 cycles after the first issue cycle.

5.3 Scheduler
-------------

Whenever the engines are free, the scheduler starts one pass, chosen in this
order:

1. the update pass of a window whose error is ready, oldest window first;
2. the output pass of the oldest loaded window whose channel has its taps
   initialized, has no older window in the unit, and whose last update pass
   started at least H cycles earlier.

H is the time from the start of an update pass to the cycle in which the next
output pass of the same channel may read its first row. It is 7 cycles at 4
engines, 11 at 3 and 10 at 5. A window counts as loaded from the cycle in which
word 7 - L of its load is written (L being the read-to-issue lag of 5.1),
because the newest words are not needed before the first issue cycle. A
window is freed once the last issue cycle of its update pass has read it.

In steady state the unit settles into the order output A, output B, update A,
output C, update B, so the update of each channel starts three pass slots
after its output pass. The passes of one channel are strictly ordered
(output j, update j, output j + 1), so the results of every channel depend
only on its own events and are those of the reference model. A single channel
offered without gaps runs at 20 cycles a symbol at 4 engines, because each of
its output passes waits for the tap writes of the previous update pass.

Taps of the two banks are initialized five rows at a time in cycles where no
update row is written.

6 Output
========

A payload pass places (y, channel, first, last) in a holding register, with
first = (i = 40) and last = (i = 39 + L). The output registers ``eq_*`` load
only in cycles with ``half_phase`` = 0, so every record is held for exactly one
clk_quarter cycle with ``eq_valid`` high. Output passes start at least 5
clk_half cycles apart and the holding register empties within 2 cycles, so
one holding register is enough. Records of one channel keep their order.

7 Reset
=======

``reset`` frees every window, stops the passes and the tap initialization,
clears the holding register and ``eq_valid``, and marks every channel's taps
as not initialized, so a channel needs a new tap_init after reset. One cycle
of reset is enough, and the unit accepts a symbol event in the first cycle
after reset. The following storage has no reset: window words, window error,
feedback and metadata, the age order of the windows, the feedback history of
each channel, the tap cache and staging registers, the output data registers,
and the datapath and control registers whose valid bits are reset.

8 Verification
==============

The unit testbench (``tb/unit/equalizer_tb.sv``) plays the coherent path. It
writes delay words, presents symbol events as fast as the delay-line rule
allows for every busy channel, and compares every ``eq_*`` record with the
reference model (``model/demod_model/equalizer.py``) bit for bit. The runner
``tests/unit/run_equalizer.py`` builds the words from a channel model
(raised-cosine pulses at half-symbol spacing, ISI, a phase error and noise),
checks in the model that training converges, and runs the cases below. The
rate is the mean spacing of accepted pass events over the middle half of the
run. Its cases are listed in the next table.

============ ==================================================================
case         content
============ ==================================================================
train        one channel, ISI (1, 0.3, 0.15, -0.1), 0.12 rad, L = 400
sustained    16 channels busy, L = 150 to 260, default mu and epsilon
saturation   4 channels of full-scale random words, mu shift 0, epsilon 255,
             tap_init 300 cycles after the first event
long         16 channels, L = 1000, mu shift 7, epsilon 8
reset        as sustained, with reset asserted for 4 cycles at cycle 6000 and
             the whole case run again from its start
============ ==================================================================

In the train case the mean distance of y from the sent point falls from 431
LSB over the first 8 training symbols to 67 over the last 8 and 29 over the
payload (QAM_UNIT is 512), with no wrong payload decision. The measured rates
are given in the next table.

=============================== ====== ====== ======
engines N                       3      4      5
=============================== ====== ====== ======
16 channels (cycles a symbol)   14.00  10.00  10.00
16 channels (Msym/s)            40.2   56.2   56.2
one channel (cycles a symbol)   27     20     24
=============================== ====== ====== ======

Ties of the output rounding are rare in these cases (one in the long case),
so that rule is checked by few records.

9 Synthesis
===========

The unit was synthesized alone with Yosys (``read_slang``, ``synth -flatten``
with the Kogge-Stone carry map, ABC with its default script at -D 1500) onto
the ASAP7 RVT SS libraries, and timed with OpenSTA on the netlist at 1777.8 ps
with 53 ps uncertainty, 300 ps input delay and 150 ps output delay, without
wires. The figures are estimates before placement and are given in the next
table.

====================================== ======== ======== ========
engines N                              3        4        5
====================================== ======== ======== ========
cells                                  40,289   43,157   55,961
cells with ``synth -booth``            36,423   37,649   49,834
cell area with -booth (um2)            4,872    4,916    6,573
flops                                  5,196    4,344    6,126
worst setup slack with -booth (ps)     +377     +362     +384
====================================== ======== ======== ========

The critical path at every engine count is the partial-product multiplier of
stage 1. The 12 to 15 multipliers of 16 by 17 or 16 by 18 bits make up most of
the unit (about 2,000 cells each without Booth recoding). With the ABC script
of the block flow (``abc_speed``) the unit has 47,217 cells at 4 engines, and
the 38-bit adders of stages 3 and 4 come out as ripple-carry chains that miss
1777.8 ps by 12 ps.

.. ===========================================================================
.. coherent.rst : coherent path unit specification
.. ===========================================================================

===================
Coherent Path Unit
===================

1 Design
========

The coherent path (module ``coherent``, clock ``clk_half``) turns the kept
samples of every loaded channel into two interpolated samples a symbol for
the equalizer. It reads the channel's words from the pre-switch buffer,
derotates every sample by the channel's carrier phase, scales it by the
channel's gain and interpolates it to the symbol timing with a cubic Farrow
interpolator. The two outputs of one symbol are written as one word into the
channel's delay line in ``u_delay``, and a symbol event tells the equalizer
that the word is there.

The work is cut into jobs. Job j of a channel produces the delay word of
coherent symbol j (j = 0 for the first guard symbol) from the 4 buffer words
that start at word offset 2j from the start word. One job runs at a time. It
issues one buffer read every second cycle, and one sample a cycle passes the
derotator, the gain scale and the interpolator window. A channel has at most
one job between its selection and the acceptance of its symbol event.

The unit contains these parts, each in its own RTL module:

* ``coherent``: channel contexts, job selection, read sequencing, NCO and
  symbol events.
* ``buffer_scheduler``: ingest write capture, bank arbitration and all ports
  of ``u_buffer_bank[0..5]``.
* ``derotator``: sample select, quadrant rotation, cosine table, complex
  multiply and gain scale.
* ``cosine_table``: the 128-entry cosine and sine table.
* ``farrow``: interpolator window, cubic Farrow filter and delay-line writes.
* ``round_robin``: the 16-way arbiter that selects jobs and events.

2 Ports
=======

The ports are given in the next table. ``clk`` is ``half_clk``. The
``buffer_write_*`` inputs come from ``clk_core`` flops of the ingest unit and
follow the core to half rule. The other inputs are on ``clk_half``.

======================== ============ ========= ===================================
Port                     Width        Direction Meaning
======================== ============ ========= ===================================
``reset``                1            in        ``half_reset``, synchronous
``load_valid``           1            in        one cycle a handoff
``load_channel``         4            in        channel c
``load_start_word``      7            in        start word W = (n_start / 2) mod 96
``load_start_offset``    2            in        o = n0 - n_start, 1 or 2
``load_fraction``        4            in        f, timing fraction in 1/16 sample
``load_frequency``       16           in        F, 2^-16 cycle a kept sample
``load_phase``           16           in        P, carrier phase at n_start
``load_scale``           16           in        G, unsigned Q4.12
``load_length``          10           in        L, payload symbols
``buffer_write_valid``   1            in        ingest write request
``buffer_write_address`` 11           in        c 96 + word, bank = bits 10:8
``buffer_write_data``    64           in        {8'b0, second[27:0], first[27:0]}
``bank_enable``          6            out       one bit a bank
``bank_write``           6            out       one bit a bank
``bank_address``         6 x 8        out       row of each bank
``bank_write_data``      6 x 64       out       write word, equal for all banks
``bank_read_data``       6 x 64       in        read word of each bank
``delay_write_enable``   1            out       delay-line write
``delay_write_address``  7            out       c 8 + (j mod 8)
``delay_write_data``     64           out       {centre i, centre q, mid i, mid q}
``symbol_valid``         1            out       symbol event presented
``symbol_ready``         1            in        event accepted when both are 1
``symbol_channel``       4            out       channel of the event
``symbol_newest``        3            out       j mod 8
``symbol_number``        11           out       j, 0 to 43 + L
``symbol_length``        10           out       L
======================== ============ ========= ===================================

A buffer sample packs as {i[13:0], q[13:0]}, with the even kept sample in
bits 27:0 of its word. Every output sample is {i[15:0], q[15:0]}.

3 Buffer scheduler
==================

Every ``clk_half`` edge captures ``buffer_write_*`` into the write register,
so each ingest request is taken exactly once and issued in the next cycle.
Ingest writes at most one word every 2 ``clk_half`` cycles. The capture also
splits the address into channel c = floor(address / 96) and word
w = address mod 96, and an issued write sets the channel's write pointer to w.

Each bank serves one access a cycle and the six banks are arbitrated
independently. The priorities on one bank in one cycle are given in the next
table, highest first.

======== ================================= ======================================
Priority Request                           Outcome when it meets a higher one
======== ================================= ======================================
1        first read of a load              never blocked
2        write in the write register       held one cycle, then issued
3        read of the running job           waits, job stays on that word
======== ================================= ======================================

A write that loses to a load's first read is issued in the next cycle. No
load can take its bank there, because loads are at least 2 cycles apart,
and no new write arrives there, because writes are at least 2 cycles apart.
A job read therefore waits at most one cycle for a write, or two cycles
when it meets a write that was held by a load. A read and a write of one
word never meet on one edge, because a job reads a word only after the
write pointer has passed it.

4 Channel contexts and jobs
===========================

Each of the 16 channels has a context. Its fields are given in the next
table.

============ ====== ======= ===============================================
Field        Bits   Reset   Meaning
============ ====== ======= ===============================================
active       1      0       channel loaded and not finished
busy         1      0       job selected, event not yet accepted
pending      1      0       delay word written, event not yet presented
done         1      0       last job (j = 43 + L) committed
written      7      0       word index of the last issued ingest write
base         7      none    first buffer word of the next job
theta        16     none    carrier phase of the first sample of the next job
frequency    16     none    F
scale        16     none    G
fraction     4      none    f
offset       1      none    o - 1
number       11     none    j of the next job
length       10     none    L
============ ====== ======= ===============================================

A load writes every field of channel c: active 1, busy 1, done 0, base W,
theta P, number 0 and the loaded F, G, f, o and L. A channel that is still
active must not be loaded again. The ``written`` pointer is kept for every
channel, loaded or not.

A channel is ready when it is active, not busy, not done, and
(written - base) mod 96 is at least 3, which means that words base to
base + 3 are all in the buffer. The ready vector is registered, so a change
of state is seen one cycle later.

The job sequencer steps through these states:

============ ===================================================================
State        Action
============ ===================================================================
IDLE         select a ready channel by round robin, copy its context, set busy
READ k       issue the read of word base + k (mod 96) if the bank is free
GAP k        one cycle without a read, then READ k + 1
FINISH       commit the job, and select the next channel as in IDLE
============ ===================================================================

READ 3 is followed by FINISH. A job therefore takes at least 8 cycles from
READ 0 to the next READ 0. The commit sets base to base + 2 (mod 96),
theta to theta + 4F, number to number + 1, and done when the committed job
was number 43 + L. The round robin starts its search at the channel after
the one that it selected last.

A load in cycle t issues the channel's first read (word W) in cycle t from
the ``load_*`` inputs. The sequencer then runs the load's job 0 from GAP 0.
A job that is running in cycle t, in any state other than IDLE, is aborted.
Its channel leaves busy and keeps its context, so the same job runs again
later. The aborted job's samples that are already in the pipeline never
complete it, because its last sample would need the slot that the load's
first sample takes.

The first job after a load requires words W to W + 3 to be in the buffer.
The sync decision is made about 2 symbols after the guard, when about 20
words from W on are written, so the job is issued without the readiness
test. An assertion checks the write pointer at the load.

5 Samples and NCO
=================

Word k of job j holds the two samples r = 4j + 2k and r = 4j + 2k + 1
counted from n_start, and each word read yields both. The phase of sample r
is theta_r = (P + r F) mod 2^16 in 2^-16 cycle. The sequencer keeps the phase
of the first sample of the next word and adds 2F after each read, and the
derotator adds F for the second sample.

In the cycle after a read, the derotator takes the first sample of the word
straight from the bank and stores the second sample with its phase. In the
following cycle the second sample is taken. A read that follows the
previous one by a single cycle (a load's first read) takes the slot of the
previous word's second sample, which is dropped.

6 Arithmetic
============

All values are two's complement unless marked unsigned. ">>" is an
arithmetic shift right, so (x + 2^(k-1)) >> k rounds half up. sat16(x)
limits x to -32768 to 32767. The model (model/demod_model/coherent.py)
computes exactly the same integers.

6.1 Derotator
-------------

The derotator multiplies sample (i, q) of phase theta by
exp(-j 2 pi theta / 65536). The quadrant is u = theta[15:14]. The sample is
first turned by -90 degrees u times:

= ============ ============
u I'           Q'
= ============ ============
0 i            q
1 q            -i
2 -i           -q
3 -q           i
= ============ ============

I' and Q' are 15 bits wide. The angle within the quadrant is taken at the
centre of its 2^-10 cycle step, so the phase error is at most 2^-11 cycle
(0.18 degree) and the index needs no rounding adder. The table holds, for
a = 0 to 127,

* C[a] = floor(16384 cos(2 pi (a + 0.5) / 1024) + 0.5), unsigned 15 bits,
* S[a] = floor(16384 sin(2 pi (a + 0.5) / 1024) + 0.5), unsigned 15 bits.

With a = theta[12:6] when theta[13] is 0, and a = 127 - theta[12:6] when it
is 1, the factors are c = C[a], s = S[a] when theta[13] is 0, and c = S[a],
s = C[a] when it is 1. The derotated sample is

* D_i = (I' c + Q' s + 4096) >> 13,
* D_q = (Q' c - I' s + 4096) >> 13,

16 bits each, in half input LSB. Its magnitude is at most 23,171, so it
needs no saturation.

6.2 Gain scale
--------------

The scaled sample is X = sat16((D G + 4096) >> 13) for I and Q, which is the
input sample times G / 4096 in input LSB. D G is 33 bits wide.

6.3 Farrow interpolator
-----------------------

The interpolator is the cubic Catmull-Rom (Keys, a = -0.5) Farrow
structure, which needs only shifts for its coefficients. Output m is taken
at t_m from the four scaled samples x[-1], x[0], x[1], x[2] at n0 + 2m - 1 to
n0 + 2m + 2, with the fraction f of the load. For I and Q alike:

* D1 = x[1] - x[-1] (17 bits)
* D2 = 2 x[-1] - 5 x[0] + 4 x[1] - x[2] (20 bits)
* D3 = -x[-1] + 3 x[0] - 3 x[1] + x[2] (20 bits)
* B2 = D2 + ((f D3 + 8) >> 4) (21 bits)
* B1 = D1 + ((f B2 + 8) >> 4) (21 bits)
* T = 2 x[0] + ((f B1 + 8) >> 4) + 1 (21 bits)
* y = sat16(T >> 1)

This is y = x[0] + mu (c1 + mu (c2 + mu c3)) with mu = f / 16 and the
Catmull-Rom coefficients c1 = D1 / 2, c2 = D2 / 2 and c3 = D3 / 2, computed
in half LSB and rounded half up after each product with the fraction. The
widths hold every 16-bit input, so only the last step saturates.

In job j, window position p = 0 to 5 holds the scaled sample r = 4j + o - 1
+ p. The midpoint (m = 2j) uses positions 0 to 3 and the centre (m = 2j + 1)
uses positions 2 to 5. The samples r = 4j + 6 and 4j + 7 with o = 1, and
r = 4j with o = 2, are derotated but not used.

7 Pipeline and latency
======================

The registers of one sample are given in the next table, counted in
``clk_half`` edges from the edge that ends the read cycle.

====== =================== ================================================
Edge   Register            Content
====== =================== ================================================
0      read tag            bank, phase, channel, position, scale, fraction
1      rotated sample      I', Q', c, s
2      products            I' c, Q' s, Q' c, I' s (30 bits each)
3      derotated sample    D_i, D_q
4      gain product        D G
5      scaled sample       X, written into the window
====== =================== ================================================

The handoff latency follows from these stages. Let C0 be the ``clk_core``
edge at which ``decision_valid`` rises. The handoff registers capture the
decision on the ``clk_half`` edge C1, the load's first read is issued in the
cycle from C1 to C3, and the derotated sample n_start is registered on C9.
The latency is 9 ``clk_core`` cycles for every channel, for both
``clk_half`` phases of the decision, and whatever ingest writes, because
the first read never waits. An assertion in ``derotator`` checks that the
derotated sample of every load's first read is registered 3 ``clk_half``
edges after the read.

The window is complete when the sample r = 4j + 7 is written. The
coefficients D1, D2 and D3 of I and Q are registered one cycle later for the
midpoint and three cycles later for the centre. One Horner datapath serves
both parts, so the B2, B1 and T steps take midpoint Q, midpoint I, centre Q
and centre I in four consecutive cycles. The delay word is registered on the
edge after the centre's I leaves the T step, 8 cycles after the window is
complete. The delay line stores the word on the next edge, which also sets
pending. The event is presented from the next edge on.

8 Delay line and symbol events
==============================

Job j of channel c writes address c 8 + (j mod 8) with the centre output in
bits 63:32 and the midpoint in bits 31:0, each {i[15:0], q[15:0]}. The
events of all channels share one output register. When the register is free
or its event is accepted, the round robin selects a pending channel, clears
its pending bit and presents ``symbol_channel`` = c, ``symbol_number`` =
number - 1, ``symbol_newest`` = (number - 1) mod 8 and ``symbol_length`` = L.
The fields are held until ``symbol_ready`` is seen high.

The word of an event is stored on an edge before the event is presented, so
a read issued in the acceptance cycle or later returns it. Acceptance
clears busy, and for number 43 + L it also clears active, which frees the
channel. The next job of a channel is selected no sooner than the second
cycle after acceptance, and its delay word is written at least 20 cycles
later, so it never overwrites a word that the equalizer still reads.

9 Throughput
============

A job needs 8 cycles of the sequencer at the least, which gives 70.3 million
delay words a second against the 32 million that 16 channels need. The
derotator is busy for 8 of those cycles, at 256 Msps of derotated samples
for 128 Msps of kept samples. A channel returns to ready once its event is
accepted, about 25 cycles after its selection when the equalizer accepts at
once, while a new job of the channel is due only every 281 cycles. After a
load the channel works through its backlog (the guard and about 2 more
symbols) at that pace, and the other channels are served by the round robin
in between.

10 Reset
========

``reset`` clears the context flags (active, busy, pending, done, written),
the sequencer state, the write register's valid bit, every pipeline valid
bit, the window trigger, ``delay_write_enable``, ``symbol_valid`` and both
round robin pointers. While ``reset`` is asserted no bank is enabled, no
ingest write is captured and no load is taken.

The flops without reset are storage whose contents are read only under a
valid bit: the context data fields (base, theta, frequency, scale, fraction,
offset, number, length), the job copy in the sequencer, the write
register's address and data, the data and tag fields of the pipeline
registers, the interpolator window and the interpolator stages.

11 Verification
===============

The unit test (tests/unit/coherent_test.py with tb/unit/coherent_tb.sv)
drives ``handoff`` and ``coherent`` with the macro models of the six buffer
banks and ``u_delay``. A Python script makes a 16-QAM test signal for 16
channels, with a carrier offset, a carrier phase, a gain and a timing
fraction of its own for each channel, writes the buffer words in the
ingest format at the nominal rate and issues the decisions. The testbench
accepts events with a random ``symbol_ready``, reads the newest word of
every accepted event from ``u_delay`` in the acceptance cycle and logs the
event. The script compares every word with the model, bit by bit, and
checks that each channel's events run from j = 0 to 43 + L in order.

The testbench also logs, for every load, the ``clk_core`` edges from the
rise of ``decision_valid`` to the derotated sample n_start and its value.
The script checks that this is 9 for every load and equal to the model's
derotated sample. The decisions are placed at both ``clk_half`` phases and
in every state of the job sequencer, and some of them meet an ingest write
to the bank of their start word on the same edge, which the script counts
and requires. A job read that waits for a write must also occur.

The runs of the test are given in the next table.

====== ============================================================== ==========
Run    Content                                                        Ready
====== ============================================================== ==========
seed 1 16 channels, L = 1 to 13, second packet on 3 channels          40%
seed 2 as seed 1, other signals, timing and collisions                70%
seed 3 as seed 1, other signals, timing and collisions                100%
reset  16 channels with two packets each, 40-edge reset while the     70%
       first packets run
====== ============================================================== ==========

Every run also has random stalls of 60 cycles in ``symbol_ready``. In the
reset run the events of a packet that the reset cuts must be an exact
prefix of the model's words, every packet loaded after the reset must be
exact, and no bank, load, tap initialization, delay write or event may be
active from the second ``clk_half`` cycle of reset on.

The assertions of section 7 and those on the load spacing, the write
register and the first job are evaluated in every run. The test is run with
``python3 tests/unit/coherent_test.py`` and exits with a non-zero status on
any failure.

Note that the unit's assertions are disabled by ``reset`` alone. When the
block starts from random flop contents (power-up or leaving scan shift), the
first clk_half edge after the divider restarts still sees the random value
of the clk_half reset copy, and the load and derotator assertions can fire
on that edge although no output is affected. The scan-exit simulation
therefore turns the assertions on only after the first clk_quarter edge
(verification, section 9.4). The unit test and the testbench start from
zeros and are not affected.

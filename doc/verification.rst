============
Verification
============

1 Testbench
===========

The top-level testbench ``demod_tb`` (tb/demod_tb.sv) holds one ``demod``
instance and checks it only at its ports. It reads a case from
tests/cases/<case>/ with ``$readmemh``, programs the registers over AXI4-Lite,
drives the sample bus, and compares every symbol record and packet report
with the records that the reference model wrote for that case. It was written
from the block specification, the interface specification and the unit
sections, not from the RTL.

Records are compared in order within each channel, and the order between
channels is free, as the interface specification allows. A run ends with
``BENCH PASS`` only when every expected record and report has arrived, no
other record has appeared, and every register read has returned its expected
value. The bench is built by Verilator (``--binary --timing``). It uses no DPI,
writes no file, overrides no parameter and reads no signal inside the design.

The clocks of the bench are given in the next table.

=========== ================== ===============================================
Clock       Period             Source
=========== ================== ===============================================
clk_core    ``+period_ns``     0.8889 ns unless the plusarg sets it
aclk        1.7778 ns          free running, 0.37 ns offset from clk_core
scan_clk    10 ns              48 cycles before the functional clocks start in
                               the scan-mode run (section 5.6), else held at 0
=========== ================== ===============================================

Each clock edge is placed from its own absolute time, so the 1 ps time step
of the simulator never accumulates into a period error. Inputs are driven
and outputs are sampled on falling edges. Every record is one clk_core cycle
long and launched from a rising edge, so it is seen exactly once, and no race
with the design's derived clocks can arise.

2 Reference model and stimulus
==============================

The reference model is the Python package model/demod_model. The channel
generator (channel.py) builds each channel's samples, and top.py composes
the unit models (ingest, discriminator, sync, coherent, equalizer, slicer and
packer) into the expected records of the whole block, channel by channel.
model/make_cases.py writes the cases.

2.1 Packets
-----------

Each packet follows the format of the block specification. The preamble
alternates and ends on the opposite value of the first sync symbol. The sync
word is the channel's access code, bit 0 first. The header carries the
length and then the flags, LSB first. The guard is the unmodulated carrier.
Training sends the 32 symbols of ``TRAINING_SEQUENCE`` and the payload
random 16-QAM symbols, both Gray-mapped.

The GFSK part uses h = 0.5 and a Gaussian filter with BT = 0.5, at 8 samples
a symbol. The QAM part uses a raised-cosine step between adjacent symbol
centres (each pulse is cos^2 over two symbols). The pulses sum to 1, so the
guard, sent as the point 1, stays exactly constant, and the QAM part joins the
GFSK phase at the centre of guard symbol 2, where the Gaussian tail has died
out. The constellation is scaled so that its RMS at the symbol centres equals
the GFSK envelope, which is what the guard gain estimate relies on.

2.2 Channel
-----------

The signal is built at 64 steps a symbol and passes the impairments below.
The ranges used by the cases are given in the next table.

==================== ============================================================
Impairment           Range
==================== ============================================================
multipath            main tap 1, echo 0.05 to 0.2 at T/2, precursor up to 0.06
                     (training case: 0.1, 0.3 and 0.1 at -T/2, T/2 and T)
carrier offset       10 kHz to 60 kHz, either sign, random start phase
timing offset        0 to 63 steps of 1/64 symbol
noise                AWGN, 36 dB against the envelope (training case 38 dB)
envelope             2,500 to 3,500 LSB, rounded and clipped to 14-bit signed
collision            length0 case, channel 5 only: a second link with its own
                     access code, 2.5 times the envelope, no multipath, whose
                     preamble starts at training symbol 16 of the second packet
==================== ============================================================

The colliding link has its own carrier offset, timing and noise (80 dB), and
the two sample streams are added and clipped again to 14 bits. It pushes the
equalizer of channel 5 far beyond its range, so that its taps diverge and its
outputs saturate in both directions for the rest of the packet.

2.3 Sync threshold
------------------

SYNC is 160 in every case except length0. There the generator computes the
correlation of every packet with the discriminator and sync models and sets
SYNC to the lowest peak of the case (212). The weakest packet (channel 9,
second packet) is therefore detected on its peak sample with no margin, and a
correlation that is one LSB low on that sample loses the packet. The
stronger packets are detected as usual, on the rising edge of their peaks.

2.4 Sample bus
--------------

In normal operation every channel runs at 16 Msps, one sample every 70.3125
clk_core cycles, and the 16 channels are staggered evenly within that period,
so no two samples meet in one cycle and the spacing of one channel is 70 or
71 cycles. Two cases change this pattern. The burst case sends all 16 channels
in 16 consecutive cycles once every 64 cycles, the shortest spacing that the
interface allows. The overflow case sends its first 48 samples in 48
consecutive cycles, which breaks the spacing on purpose. The model passes
the arrival cycles to the ingest model, removes the samples that it drops, and
numbers the rest as ingest does.

3 Cases
=======

The cases are listed in the next table. Every case has 16 channels with
their own access codes.

=========== ===================================================== ==================================================
Case        Content                                               Checks
=========== ===================================================== ==================================================
workload    one packet a channel, 640 payload symbols, all 16     throughput with adaptation on, every record, the
            channels in payload together                          ``FIGURE msym_per_s`` window
phases      32 payload symbols, timing offset in each of the 4    sync at all four timing phases and fractions
            kept-sample phases (4 channels each)
training    64 payload symbols, strong multipath, channels 8 to   training followed by decision-directed operation,
            15 carry packets but are disabled                     other mu, epsilon and track_shift, channel_enable
length0     a packet with length 0, then a packet with 16         header reject, error report, return to search,
            payload symbols, SYNC at the weakest peak, a          detection with no threshold margin, equalizer
            colliding link on channel 5                           divergence and output saturation
overflow    32 payload symbols, the first 48 samples back to      OVERFLOW count, FIFO drop rule, numbering after
            back                                                  drops
burst       32 payload symbols, all channels every 64 cycles      the 16-entry FIFO at the spacing limit, no drop
=========== ===================================================== ==================================================

4 Case files
============

A case is a folder of text files for ``$readmemh``, one hexadecimal word a
line. Each file ends with an all-ones word. The files are given in the next
table.

=============== ====== ===================================================================
File            Bits   Word
=============== ====== ===================================================================
config.mem      44     {address[11:0], data[31:0]}, register writes in order
samples.mem     48     {gap[15:0], channel[3:0], i[13:0], q[13:0]}
records.mem     36     {3'b0, last, channel[3:0], hard[3:0], soft[23:0]}, expected records
reports.mem     32     expected ``report_data`` words
symbols.mem     12     {4'b0, channel[3:0], hard[3:0]}, transmitted payload symbols
reads.mem       44     {address[11:0], data[31:0]}, expected register reads at the end
=============== ====== ===================================================================

The gap of a sample counts clk_core cycles after the previous sample, and the
gap of the first one counts from the end of configuration. config.mem writes
the access codes, SYNC, EQUALIZER and TRACKING, and CONTROL last. records.mem
and reports.mem list each channel's words in its own order. reads.mem holds
ID, OVERFLOW (the number of drops), PACKETS (the number of reports) and STATUS
(0). symbols.mem has one word for every payload symbol of an enabled channel,
in the order of that channel's records.

The cases are regenerated from the repository root by::

    python3 model/make_cases.py

The generator is seeded, so the files change only when the model or the
generator changes. It refuses to write cases while a unit model is missing,
unless ``--allow-ideal`` is given, which writes the transmitted symbols with
zero soft values as provisional records.
With ``--check`` it writes nothing and exits with an error if any committed
case differs from what the model now gives.

5 Runs
======

The twelve runs of design.json are given in the next table. Each run takes its case
from ``+case``, its sequence from ``+test`` (``traffic`` if absent), its
random choices from ``+seed`` and its power-up from ``+start`` (functional
if absent).

===================================================== ===================================================================
Plusargs                                              Sequence
===================================================== ===================================================================
``+case=workload``                                    traffic, throughput figure
``+case=phases``                                      traffic
``+case=training``                                    traffic
``+case=length0``                                     traffic
``+case=overflow``                                    traffic
``+case=burst``                                       traffic
``+case=length0 +test=axi``                           register test, then traffic
``+case=phases +test=reset_modem``                    rst_n alone mid-traffic, then the whole case again
``+case=phases +test=reset_axi``                      aresetn alone mid-traffic, traffic goes on
``+case=phases +test=reset_both +seed=7 +start=scan`` power-up in scan mode, then both resets at their minimum length
                                                      from a random point
``+case=phases +test=reset_sweep``                    rst_n at its minimum length in each of the 4 clk_core phases
``+case=burst +test=access_cut``                      each reset at its minimum length in each cycle of an AXI access
===================================================== ===================================================================

5.1 Traffic
-----------

Both resets are held for 64 clk_core cycles at power-up. The bench writes
config.mem, reads CONTROL back, drives every sample of the case and waits up
to 60 us for the missing records. It then watches 2,000 more cycles for stray
records, reads the registers of reads.mem, and checks that a write clears
OVERFLOW and PACKETS. While the samples are sent, STATUS is read about every
30 aclk cycles. Every enabled channel that carries a packet must be seen
busy at least once, and no disabled channel ever.

5.2 Throughput figure
---------------------

The steady window opens once every channel with more than 64 expected
records has delivered 16, and closes when one of them comes within 16 of its
last. Records of the 16 channels arrive in clumps, so the count runs over the
largest whole number of symbol periods (562.5 clk_core cycles) that fits in
the window. The bench prints the records delivered per microsecond as
``FIGURE msym_per_s``. The samples arrive at exactly 16 Msps a channel, so a
block that keeps up reads 32.0 at the nominal period (scaled by 0.8889 ns
over the period of the run), and the run fails below 98% of the offered
rate. The window limits are printed as
``FIGURE window_start_ns`` and ``FIGURE window_end_ns``, and can serve as the
activity window for power.

5.3 Register test
-----------------

The register test reads every register at its reset value, writes and reads
back every writable register (only its defined bits stick), writes each byte
of one access code alone through WSTRB, writes the read-only registers
(ID and STATUS keep their values, OVERFLOW clears), and writes and reads six
unmapped offsets (0x020, 0x0FC, 0x180, 0x204, 0x904, 0xFFC), which must read
0 and leave CONTROL and an access code unchanged. It then presents a write
and a read of SYNC in the same cycle three times, where the read must return
the value written, and issues a read of CONTROL in the cycle after each of
three write responses. Every response must be OKAY.

5.4 Resets
----------

The reset runs use the minimum lengths of the block specification (section
7.1): 16 clk_core cycles for ``rst_n`` and 8 aclk cycles for ``aresetn``. The
reset point is drawn between 75% and 85% of the samples of the phases case,
where the channels are delivering payload records.

``reset_modem`` starts a STATUS read, asserts ``rst_n`` two aclk cycles later
while samples keep arriving, and holds it for 64 clk_core cycles. The read
must end with OKAY, or with SLVERR and data 0. ``rst_n`` is released on a
falling aclk edge and the first configuration write is presented at once, so
it meets the first aclk cycle after the reset. The case is then sent again
from its first sample and must give every record. Records before the reset
must match the start of each channel's expected list.

``reset_axi`` leaves a STATUS read waiting for its response, asserts
``aresetn`` for 48 aclk cycles and abandons the read, as an AXI master does
in reset. In the first cycle after the release it reads ID, then every
register of config.mem, which must still hold its configured value, and it
writes and reads back SYNC. The modem is untouched, so every record of
the single pass must arrive.

``reset_both`` asserts ``rst_n`` for 16 clk_core cycles and, 0 or 1 aclk
cycles later, ``aresetn`` for 8 aclk cycles, at a random point, so
``aresetn`` is released last. The configuration and the second pass then
follow as in ``reset_modem``.

``reset_sweep`` cuts the traffic four times with a minimum-length ``rst_n``.
The modem resets release a fixed number of clk_core cycles after ``rst_n``
rises, so the bench counts cycles from the release and asserts the next
reset when that count modulo 4 is 0, 1, 2 and 3 in turn. Each of the four
clk_core phases of the crossings to clk_half and clk_quarter is therefore
hit while records are leaving. After each cut the bench reads every register
of the map, which must hold its reset value (the counters and STATUS 0,
the access codes 0), then configures the block and sends the case again. The
last pass must give every record.

``access_cut`` starts an access and asserts a reset 0 to 19 aclk cycles
later, for ``rst_n`` alone, ``aresetn`` alone and both, first for a write of
SYNC and then for a read of ID. A write cut by ``rst_n`` must leave SYNC at
its reset value, unless it was accepted after ``rst_n`` rose, in which case
it must end with OKAY and land. A write cut by ``aresetn`` must leave either
the old or the new value, and the new one if its response arrived. A read
must end with OKAY and the ID, or, when cut by ``rst_n``, with SLVERR and
data 0. In every case the read of SYNC that follows the release must end with
OKAY. The traffic of the case then runs as usual.

5.5 Checks in every run
-----------------------

The checks below apply in every cycle of every run, once the power-up reset
has acted (24 cycles into it).

* Every record and report matches the next expected one of its channel.
* A packet report never comes before the last record of its packet.
* ``sym_channel``, ``sym_hard``, ``sym_soft`` and ``sym_last`` are 0 while
  ``sym_valid`` is low, and ``report_data`` is 0 while ``report_valid`` is
  low. Neither valid is ever unknown.
* No record or report leaves from the fifth clk_core cycle after ``rst_n``
  falls until it rises.
* Every ``s_axi_*ready`` is low from 5 aclk cycles after ``aresetn`` falls
  and from 8 aclk cycles after ``rst_n`` falls, until the reset is released.
* Every AXI access completes within 4,000 aclk cycles, and a watchdog ends a
  run that lasts three times its traffic plus 280 us.

The hard bits of every record are also compared with the transmitted
symbols, and the count is printed as ``symbol errors``. It reports link
quality and does not fail a run, because the exact expectation comes from
the model.

5.6 Power-up in scan mode
-------------------------

With ``+start=scan`` the run powers up with clk_core and aclk stopped and
both resets asserted. ``scan_mode`` rises after 10 ns, while scan_clk is
low, and scan_clk then runs 48 cycles at 10 ns. ``scan_en`` stays 0, so
every flop is clocked by scan_clk (interface specification, section 2) and
takes its functional input, in the RTL and in the netlists alike. The
checks of the next table are made after each falling edge of scan_clk,
with the cycles counted on scan_clk.

=============== ====================================== ===============================================
scan_clk cycle  Stimulus                               Check
=============== ====================================== ===============================================
1 to 15         ``rst_n`` and ``aresetn`` low          none (minimum length of ``rst_n``)
16 to 23        ``aresetn`` high after cycle 16        ``sym_*`` and ``report_*`` all 0, every ready,
                                                       ``bvalid`` and ``rvalid`` 0
24 to 48        read of ID presented (``arvalid`` 1)   as in cycles 16 to 23
=============== ====================================== ===============================================

The read must be refused because ``rst_n`` is still asserted (section 5.5).
``arvalid`` and ``aresetn`` then fall, ``scan_mode`` falls 10 ns later with
scan_clk low, and the functional clocks start 10 ns after that. The run
continues with the usual power-up reset, which holds both resets for longer
than their minimum lengths once the functional clocks run, as the block
specification (section 6) requires after a ``scan_mode`` change.

A clk_core root that did not follow scan_clk in scan mode would leave the
clk_core flops at their power-up values. From a start of ones the symbol
outputs then stay at 1, and from a start of zeros the modem reset copy that
the AXI side reads stays at 0, so the read is accepted.

6 Running
=========

The runs are started by sign-off::

    signoff run signoff/demod.toml --only design,bench

Each run writes its log under build/signoff/demod/bench/, and the command
line of each run stands beside its log.

7 Link limits seen in the model
===============================

The bench checks the block against the model bit for bit, so a symbol error
of the link itself does not fail a run, and the count printed by each run is
a report of link quality. The limits in the next table were seen in the
model while the cases were chosen.

======================================= ==================================================================
Condition                               Result in the model
======================================= ==================================================================
36 dB replaced by 30 dB                 The guard frequency estimate is off by up to about 4.5 kHz on some
                                        channels. An error of 3.6 kHz was enough for the equalizer to lose
                                        the channel, with most payload symbols wrong, while 2 kHz was not.
training multipath 0.15, 0.35 and 0.15  One channel in eight does not train in 32 symbols, even with no
                                        carrier offset.
length0, collision on channel 5         15 of the 16 payload symbols of channel 5 are wrong, in the model
                                        and in the block alike. The other channels have no error.
workload, 640 payload symbols, 36 dB    Channel 9 has an estimate 2.7 kHz off. It decodes cleanly for 458
                                        symbols and then loses lock, with 135 of 640 symbols wrong. The
                                        other 15 channels have no error.
======================================= ==================================================================

8 Mutation results
==================

The mutation test of sign-off is run by::

    signoff run signoff/demod.toml --only mutants

It draws 30 mutants over all modules and 20 more in control logic, and a
mutant counts as caught when one of the twelve runs fails or hangs. The bars
are 26 of 30 and 14 of 20. The twelve runs take 8 to 12 s together (sum of
the Verilator wall times), well inside the 40 s limit, and the workload run
prints ``FIGURE msym_per_s 32.00``.

8.1 Figures
-----------

The figures of the three runs of the mutation test are given in the next
table. The draw depends only on the RTL, so every column uses the same
mutants. The last column is the run of run record "mutant survivors and
the scan-mode power-up".

================== ================== ================== ==========================
Draw               Before length0     After length0      After scan-mode power-up
================== ================== ================== ==========================
all modules        23 of 30 (76.7%)   25 of 30 (83.3%)   26 of 30 (86.7%)
control            15 of 20 (75.0%)   15 of 20 (75.0%)   15 of 20 (75.0%)
================== ================== ================== ==========================

The three mutants that the added stimuli catch are given in the next table.

=================================================== ==============================================================
Mutant                                              How it is caught
=================================================== ==============================================================
correlator, ``history[55]`` stuck at 1 in the sum   Channels 3, 5 and 12 have bit 13 of their access codes at 1
of group 3                                          and peaks within 8 of SYNC. The correlation drops by 8 at
                                                    the peak, so their packets are lost or detected late (records
                                                    missing, a wrong report on channel 3).
equalizer, ``rounded_im < -32768`` stuck at 0       The diverged equalizer of channel 5 produces sums below
                                                    -32768, which now wrap instead of saturating. The first
                                                    payload record of channel 5 already differs.
clock_reset, ``select_scan`` stuck at 0 at the      The scan-mode power-up of section 5.6. clk_core flops keep
clk_core clock mux                                  their start values, so from the start of ones used by the
                                                    mutation test the symbol and report outputs stay at 1 in
                                                    scan_clk cycle 16.
=================================================== ==============================================================

Both bars are met. Four survivors of the all-modules draw remain, as
section 8.2 explains.

8.2 Survivors
-------------

The survivors of the all-modules draw and the reason for each are given in
the next table.

=================================================== ==============================================================
Mutant                                              Reason it survives
=================================================== ==============================================================
buffer_scheduler, ``first_read_address[2]`` stuck   Equivalent at the ports. The first read of a load returns
at 0 in the bank address                            kept samples 0 and 1 of the start, which enter only delay
                                                    word 0. The first equalizer output uses delay words 5 to 12,
                                                    and word 0 is overwritten by word 8 before any read.
divider, ``running`` inverted                       The divider then iterates every second cycle, with the same
                                                    quotient, so a decision is made 16 to 32 cycles later with
                                                    the same fields. In the burst and workload runs every record
                                                    left in the same cycle as without the mutant (compared record
                                                    by record). No latency at the ports is specified.
sync, ``history_enable`` stuck at 1 at the ce pin   Equivalent at the ports. The extra reads occur only in idle
of the history macro                                and write cycles. Read data is used only on the clk_core edge
                                                    after a read of the same sample, with no clk_half edge in
                                                    between.
ingest, reset value of ``word_index`` bit 4         Equivalent at the ports. After reset the words of channel 14
inverted                                            start at 16 instead of 0. Sync and the coherent path take word
                                                    numbers from ingest and count modulo 96, and no decision is
                                                    made before 64 symbols (128 words) have been written, so
                                                    every word is rewritten before it is read.
=================================================== ==============================================================

All four change only what the SRAM macros see, or when they see it. Checks
at the macro pins were written as a checker bound to the macro models and
run once in a build of the mutated RTL of the mutation test. They held the
schedule that the unit sections state, as given in the next table.

==================================================== ====================================================
Stated schedule                                      Mutant seen
==================================================== ====================================================
every history read is written back on the next edge  ``history_enable`` stuck at 1 (a read in every idle
(sync unit, section 4)                               slot)
each channel writes buffer words 0, 1, 2 and on      ``word_index`` reset value (channel 14 wrote word 16
after reset (ingest unit, section 6)                 first)
a job reads one word after another, and a load's     ``first_read_address[2]`` stuck at 0 (words 83 and then
first read of word W is followed by W + 1 (coherent  88 of channel 0, 3.6 ns apart)
unit, sections 4 and 5)
a load's first read comes 50 clk_core cycles after   divider ``running`` inverted (72.9 ns, 82 cycles)
the history read of the sample whose slot the engine
took (sync unit, sections 4 and 6, coherent unit,
section 7)
==================================================== ====================================================

The checker caught all four mutants from a start of zeros and of ones, and
passed every run without a mutant from zeros, ones and a random start. It
was not kept, because the design check of sign-off refuses a ``bind``
statement in the bench (``bench/inside``), which keeps the bench at the
ports. No equivalence proof was run for the three survivors that are
equivalent at the ports. Each of them changes the ports of its own module,
so a proof would have to take in the neighbouring units and the macro
contents, and it was not attempted.

The survivors of the control draw and the reason for each are given in the
next table.

=================================================== ==============================================================
Mutant                                              Reason it survives
=================================================== ==============================================================
ingest, reset value of ``buffer_write_valid``       Equivalent. The request is cleared at E1, before E2, the first
inverted                                            clk_half edge at which the buffer scheduler is out of reset,
                                                    so it is never issued.
derotator, lost reset of ``gain_valid``             Equivalent. ``gain_valid`` copies ``derotated_valid``, which
                                                    is reset, so it clears on the first of the 11 clk_half edges
                                                    in reset.
equalizer, ``hazard_valid[d]`` stuck at 0, and the  Both cut the hold of an output pass after its own channel's
reset inverted in the same assignment               update pass to one cycle. This only matters when the next
                                                    window of that channel is loaded inside the hold. Output
                                                    passes start at training symbol 0, whose words arrive at the
                                                    sample rate, and the coherent path serves ready channels
                                                    round robin, one symbol a job, so no run reaches it.
sync, ``now_age_up <= 3`` stuck at 1                The peak search then also takes the sample one symbol after
                                                    detection. That sample wins only if the correlation rises
                                                    for more than a symbol after the first crossing. The access
                                                    codes are balanced with runs of at most 5, and one symbol
                                                    before the peak they correlate at most 21 in the length0
                                                    case, against peaks of 212 and more. A code with long runs
                                                    would reach it, but the block without the mutant would then
                                                    decode a shifted header as well.
=================================================== ==============================================================

Before the modem resets were distributed through ``reset_copy`` instances,
the draw held a ``slice_index`` mutant of the equalizer (``output_re[12]``
stuck at 0 in ``value >= 0``) in place of the clock mux mutant, with the
same figures. It is equivalent too, because a comparison with 0 depends only
on the sign bit.

8.3 Checks seen to fail
-----------------------

Every check added for these results was seen to fail once on a bad input,
as the next table shows. The wrong expectations were built into a scratch
copy of the testbench, which was then run once, and the mutants were run
with the ``.cmd`` files of the mutation test.

============================================ =================================================================
Check                                        Bad input and result
============================================ =================================================================
reset values after each cut of reset_sweep   SYNC expected at its reset value plus 1. The run failed with
                                             ``register 008: read 000000a0, expected 000000a1`` after each of
                                             the four cuts.
configuration read back after ``aresetn``    Every expected word of config.mem with bit 0 inverted. The
                                             reset_axi run failed with ``register 100: read e8d12862,
                                             expected e8d12863`` and the other words.
length0 threshold and collision              The two mutants of section 8.1. Both length0 runs failed, with
                                             missing records of channels 5 and 12 and with wrong records of
                                             channel 5 respectively.
scan-mode power-up (section 5.6)             The clock mux mutant of section 8.1, in a build of the mutated
                                             RTL. From ones the run failed with ``scan_clk cycle 16 in scan
                                             mode: symbol outputs not 0``, and from zeros with ``scan_clk
                                             cycle 25 in scan mode: AXI ready or response while rst_n is
                                             asserted``. Without a mutant it passed from zeros, ones and a
                                             random start.
============================================ =================================================================

9 Scan shift simulation
=======================

The scan shift simulation shifts data through the 16 chains of the stitched
netlist and is run by ``make scan-shift`` (scripts/scan_shift.sh). The
netlist is written from the stitched database without its tap cells. The
standard cells are modelled by Yosys from the functions of the SS Liberty
files, because the Verilog models of the PDK are built on UDPs. Yosys leaves
out the clock gates, which get a latch model (the enable is latched while
CLK is low and GCLK is CLK gated by ENA or SE). The SRAM macros use the
project's models in sim/. The netlist is built by Verilator, and every flop
starts from a random value in place of X.

The models of the three sequential cells in the netlist (SDFHx1, DLLx1 and
ICGx2) were checked once over all 16 combinations of their inputs. SDFHx1
loads QN with the inverse of SI when SE is high and of D when SE is low,
DLLx1 is transparent while CLK is low, and ICGx2 passes CLK when ENA or SE
was high in the preceding low phase.

9.1 Stimulus
------------

The bench enters shift mode as section 6 of the block specification
requires and drives the ports of the next table.

=================== ================================================================
Port                Drive
=================== ================================================================
``rst_n``           0 for the whole run, also when ``scan_mode`` rises
``aresetn``         0 for the whole run, also when ``scan_mode`` rises
``scan_mode``       1 from 10 ns, set while scan_clk is low
``scan_en``         1 from 10 ns, which also opens both clock gates
``scan_clk``        10 ns period (the period of the shift constraints)
``clk_core``        held at 0
``aclk``            held at 0
``scan_in[15:0]``   one random stream per chain, changed while scan_clk is low
``scan_out[15:0]``  sampled 1 ns before each rising edge of scan_clk
=================== ================================================================

The run lasts twice the longest chain of the chain report plus 256 cycles
(2,476 cycles), so every chain is filled and then emptied completely.

9.2 Check
---------

For each chain the bench searches for the smallest delay, and the inversion,
at which ``scan_out`` repeats the chain's input stream in every sample from
that delay to the end of the run. At least 256 samples must follow the
delay. The delay is the chain length in flops, and the stream is inverted
when the count of flops is odd, because the SDFH cells have only QN. The
lockup latch of chain 15 is transparent while scan_clk is low and adds no
cycle. A chain passes when both agree with the chain report of the stitching
stage. A flop that still holds its initial value breaks the match, and so
does an unknown value in a four-state simulator. Each chain has its own
stream, so a scan input taken from the same position of another chain
cannot pass.

9.3 Results
-----------

The reset copies, ``modem_hold`` and ``axi_reset`` are kept off the chains,
so the stitched database holds 16,562 scan flops, 13 fewer than before. The
results on that database are given in the next table. Every chain passes,
and the run ends with ``SCAN SHIFT PASS``.

======== ========================= ================ ========== ======
Chains   Domains                   Length (flops)   Inverted   Result
======== ========================= ================ ========== ======
0 to 5   clk_core                  1,110            no         pass
6        clk_core                  1,107            yes        pass
7 to 13  clk_half                  1,013            yes        pass
14       clk_half                  1,008            no         pass
15       clk_quarter, then aclk    696              no         pass
======== ========================= ================ ========== ======

The Verilator build takes 2.5 minutes on 4 threads and the run 1 s. The C++
is compiled without optimization, which saves about five minutes of build.
A second run on an unchanged netlist reuses the build and takes 5 s. The
same bench was also run once under Icarus, where the flops start at X, and
passed with the same lengths and inversions after 14 minutes. The Icarus
run and the bad inputs below were made on the earlier stitched database,
which still had the reset flops on the chains (chains 0 to 5 at 1,111
flops).

The check was seen to fail on two bad inputs, each run once. The first was
a chain report with chain 4 at 1,112 flops. The second was a copy of the
netlist in which the SI pin of flop 500 of chain 9 was taken from the QN pin
of flop 500 of chain 3. In both runs the other 15 chains passed and the run
ended with ``SCAN SHIFT FAIL``. The lines printed for the failing chains are
given in the next table.

================== ===========================================================================
Bad input          Line printed for the chain
================== ===========================================================================
Chain report       ``chain 4  core  length 1111 (report 1112) inverted  FAIL``
SI rewired         ``chain 9  half  length ?  (report 1013) parity ?  FAIL, 719 of 1465 samples
                   wrong at the report length, first at cycle 1013``
================== ===========================================================================

With one stream shared by all chains, the second bad input would have
passed, because both paths hold 1,013 flops.

9.4 Leaving shift
-----------------

``scripts/scan_exit.sh`` (tb/scan_exit_tb.sv) leaves shift on the RTL from
8 random flop states (Verilator seeds 1 to 8), which stand for the contents
left by a shift. The bench lowers ``scan_en`` and then ``scan_mode`` with
scan_clk low, holds ``rst_n`` for 16 clk_core cycles and ``aresetn`` for 8
aclk cycles, waits 400 aclk cycles and reads every register at its reset
value. No AXI response without a request and no record may appear. The unit
assertions are compiled in.

The clk_half and clk_quarter reset copies load ``modem_hold`` only on their
own clock edges, and the divider holds both clocks from the fifth clk_core
edge with ``rst_n`` low.
The units therefore run the first clk_half edge after the divider restarts
with the random value of their copy, and the coherent and derotator
assertions, which are disabled by ``reset`` alone, fire on that edge. The
bench turns every assertion off at the start and on at the falling edge of
the first clk_quarter pulse after ``scan_mode`` falls. That pulse also
clocks clk_half and clk_core, so every copy has loaded ``modem_hold`` by
then, and the run fails unless every copy reads asserted there. From that
edge on the units' own reset disables the assertions until the common
release. Verilator switches assertions for the whole model, so the clk_core
assertions are off for the same time, during which their units are in reset
or still hold a random copy.

The RTL is left unchanged. A flag in the assertion blocks of coherent and
derotator, set at the first edge with ``reset`` high and cleared only at
time zero, would let the assertions run from the start without the gate in
the bench.

The results are given in the next table. The last three rows are bad inputs,
each run once on a copy of the bench.

=================================================== ==============================================================
Run                                                 Result
=================================================== ==============================================================
8 states, assertions switched on by the bench       ``SCAN EXIT PASS: 8 starting states``
8 states, assertions on from the start              4 of 8 fail at 22 ns, the first clk_half edge:
                                                    ``load_of_idle_channel`` (seeds 2 and 4) and
                                                    ``derotated_after_first_read`` (seeds 3 and 8)
``derotated_valid`` and ``derotated_start`` forced  ``derotated_after_first_read`` fails at 89 ns (seeds 1 and 2)
high for one clk_half cycle, 40 aclk cycles after
both resets end
``quarter_copy[1]`` forced to 0                     ``reset copies 111111 111 01 at the first clk_quarter edge``
=================================================== ==============================================================

The build and the 8 runs take about 15 s.

9.5 Limits
----------

The simulations have no delays, so shift timing and the hold margin that
the lockup latch provides are left to the timing analysis in shift mode.
Only shift is simulated on the netlist. Capture with ``scan_en`` low and the
D inputs of the scan flops are not exercised. Leaving shift is simulated on
the RTL (section 9.4) and on the netlist by the divider phase check
(section 10.2), which follows the reset copies through shift and back. The
netlist is that of the stitching stage. The clock tree and the repairs after
it change the netlist, so the same run must be repeated on their databases
(the script takes a database as its argument).

10 Checks on the final layout
=============================

``make signoff`` builds every stage to GDS, runs ``signoff run
signoff/demod.toml`` and then the checks of the next table on the final
database of the same build (``FINAL_DIR``, ``build/demod/eco``). The checks
run even when ``signoff run`` fails. Each prints a last line that ends in
PASS or FAIL, and the target fails if any of them fails. A missing input, a
session that stops, or a report that cannot be read counts as a failure.

================================ ============================================ =====================================
Target                           Check                                        Limit
================================ ============================================ =====================================
``own-checks``                   divider phase, four-state reset, records     as in sections 9.4, 10.1 and 11 and
                                 across a modem reset, scan exit and handoff  the register file unit
                                 latency on the RTL
``unit``                         unit tests of ingest, slicer, packer,        as in each unit section
                                 discriminator and sync (with the silence,
                                 foreign-packet and refill tests), coherent
                                 path, equalizer at 3 and 4 engines, and the
                                 register file
``check-chains``                 chain structure from scan_in to scan_out     16 chains, one lockup latch
``check-chains-final``           chains of the final database traced through  equal to the tree stage's chain
                                 hold buffers                                 report
``scan-shift-final``             shift simulation of every chain, final       length and inversion of the chain
                                 netlist                                      report
``divider-phase-final``          divider phase after every reset and on       clk_half and clk_quarter rise on
                                 leaving shift, final netlist                 one clk_core edge
``divider-phase-final-random``   the same under Verilator, every flop from a  as ``divider-phase-final``
                                 random start value
``vt-share-final``               share of SLVT cells in the final database    at most 28%
``slack-pairs``                  worst slack, TNS and endpoints for each      no negative slack
                                 clock pair, func and shift, SS and FF
``clock-figures``                insertion and skew by domain and crossing,   350 ps clk_core, 420 ps divided
                                 SS and FF, SRAM clock pins included          clocks, skew 80 ps
``clock-figures-fails``          the merge of ``clock-figures`` on a copy of  the check must fail and name that
                                 the SS part with one SRAM clock pin 1 ps     pin
                                 over its insertion limit
``utilization``                  starting and final utilization, cells,       starting 54% within one point
                                 outline
``hold-buffers``                 hold buffers in the final database by what   at most 3,750
                                 they feed, spare cells left out
``worst-paths``                  ten worst setup paths at SS, five worst      report only
                                 hold paths at FF in each mode, with clock
                                 arrivals and delayed clock pins
``spare-map``                    every spare and spare tie cell with its      every cluster of the final
                                 cell, location, cluster and unit             database
``check-spares``                 spare mix of every cluster, ties, open       full mix, 8 loads a tie, every
                                 outputs, grid, share of the cells, density   open grid point, 1% of the cells
                                 in the dense units, farthest register        in free spares, dense units at
                                                                              least the density of the other
                                                                              units
``check-spares-fails``           the spare check on a copy of the final       the check must fail and name
                                 database with one cluster removed            that cluster's grid point
``check-spares-density-fails``   the spare check on a copy of the final       the check must fail on the density
                                 database without the clusters at centres     of u_sync
                                 of four grid points whose nearest register
                                 is in u_sync
================================ ============================================ =====================================

Before the spare check reads the database, ``scripts/unit_bins_test.tcl``
runs the bin arithmetic of its density rule on a small table with a known
answer: the area of a unit in a bin is the sum of its cells' areas, and a
bin belongs to the unit with the most area. It failed on the expression of
release 1.4, which kept the area of a unit's first cell in a bin only.

An SRAM clock pin counts in the insertion and skew of clk_half, and in the
skew of every crossing in which it takes part, that is where a register of
the other clock launches one of its inputs or captures one of its outputs.

The timing checks load one corner in each OpenROAD session, because with
both corners loaded a divided clock takes its SS latency at FF as well and
its SS latency came out about 15 ps short. They read the extraction of the
repair stage. ``slack-pairs`` and ``worst-paths`` read the parasitics, the
SDC and the parasitics again, in the order of the sign-off timing check,
because the SDC sets the port budgets against the clock arrival at the
register that it picks while it is read. With the SDC read first, the port
figures of release 1.2 came out up to 6 ps apart from sign-off's, and in
this order they equal them within 1 fs (run record "release 1.3 build").
The SDCs set no transition limit on clock paths, so no clock slew check is
made.

The results of ``make signoff`` at commit 0c7e62e on the build of commit
587d9bb, the second layout of release 1.4 (run record "release 1.4, second
layout: divider cleared from X, spare check sum"), are given in the next
table. Those of the first layout of release 1.4 and of release 1.3 are in
their own run records.

================================ ====================================================== ======
Target                           Result                                                 Pass
================================ ====================================================== ======
``own-checks``                   divider phase 37 releases, reset, reset window 18      yes
                                 resets, scan exit from 8 states, handoff 9 cycles
``unit``                         every unit test, the three sync tests among them       yes
``check-chains``                 16,555 scan flops on 16 chains, 296 spare flops left   yes
                                 out
``check-chains-final``           16,555 scan flops, equal to the tree stage's report    yes
``scan-shift-final``             16 of 16 chains at their lengths and inversions        yes
``divider-phase-final``          37 releases, each on clk_core edge 26 (Icarus)         yes
``divider-phase-final-random``   37 releases, each on clk_core edge 26 (Verilator)      yes
``vt-share-final``               9.6% of 116,056 cells                                  yes
``slack-pairs``                  every pair met in both modes at SS and FF: setup       yes
                                 +2.3 ps at SS, hold +10.0 ps (func) and +9.7 ps
                                 (shift) at FF
``clock-figures``                insertion 317.6, 306.4 and 312.3 ps at SS; skew at     yes
                                 most 55.7 ps in a domain and 66.9 ps at a crossing,
                                 SRAM clock pins included
``clock-figures-fails``          fails on the moved pin and names it                    yes
``utilization``                  54.1% starting, 60.7% final                            yes
``hold-buffers``                 1,470 hold buffers                                     yes
``worst-paths``                  written for both modes                                 yes
``spare-map``                    2,516 spare and tie cells in 148 clusters              yes
``check-spares``                 bin-area self-test; u_sync 5.498 clusters per          yes
                                 1000 um2 against 3.746 elsewhere, 1.65% spares
``check-spares-fails``           fails on the copy without ``spare_x00y00``             yes
``check-spares-density-fails``   fails on the copy without u_sync's centre clusters     yes
                                 (3.223 against 3.625)
================================ ====================================================== ======

10.1 Handoff latency
--------------------

``scripts/handoff_latency.py`` runs the unit test of the handoff and the
coherent path and reads, for every decision, the clk_core edges from
``decision_valid`` to the first derotated sample. It passes only if there
is at least one decision, every latency is the same and none exceeds 12.
The run on the RTL gives 9 cycles over 89 decisions. It was seen to fail
with a limit of 8, with two extra register stages in a copy of the handoff
unit (13 cycles), and with one extra stage on odd channels only (9 and 11
cycles). One extra stage (11 cycles) passes, as it should. The bench of the
unit has stand-ins for ingest and sync, and the check does not run on the
netlist.

10.2 Divider phase on the netlist
---------------------------------

``scripts/divider_phase_netlist.sh`` runs the testbench of the RTL check
on the netlist of a database, with a wrapper that presents the netlist's
signals under the RTL names. The clocks are probed at the clock pins of
``u_clock_reset/core_phase[0]_reg``, ``half_phase_reg`` and
``quarter_probe[0]_reg``, at the leaves of the trees. The units take the
modem resets from their own reset copies, so the copies stand in for the
resets, and the copies of one domain must agree at every falling edge of
their clock, in shift as well. The script takes a database or a netlist as
its argument, and the final database when none is given.

The reset copies, ``modem_hold`` and ``axi_reset`` are kept off the scan
chains, as the divider and the synchronizers are. They are plain DFFHQN
flops, so every scan_clk edge in shift loads them as a functional edge
would, and they leave shift asserted when ``rst_n`` is low. A low ``rst_n``
reaches the copies on the fourth clk_core edge (two synchronizer stages,
``modem_hold``, the copy). From that edge until ``rst_n`` rises the wrapper
requires every clk_core copy to be asserted, in shift as well. The bench
raises ``scan_mode`` on a clk_core rising edge, which ends that pulse
in the same time step, so the copies are not read on such a falling edge.

One mask is left, for power-up alone. From a random state the copies are
loaded from ``rst_n`` only on the fourth clk_core edge, so they can read
released at the first three falling edges, where the RTL run sees X. The
wrapper shows ``core_reset`` asserted at those three edges and never again.
Under Icarus the flops start at X, and a run without the mask failed
nowhere near power-up. The Verilator runs that fix the number of masked
edges are given in the next table.

============== ================ ================================================================
Masked edges   Starting states  Result
============== ================ ================================================================
none           seeds 1 to 12    4 fail at the first falling edge (``modem resets not released on
                                one edge``)
2              seeds 1 to 40    9 fail at the third falling edge, with the same line
3              seeds 1 to 40    all pass, 1,480 releases, each on clk_core edge 26
============== ================ ================================================================

The check on the stitched database of the same build is given in the next
table, with two bad inputs. One is the stitched database of the earlier
build, which had the reset flops on the chains. The other is the netlist of
the new build with ``core_copy[2]`` put back on a chain as an SDFH flop
between the flop that drives the SI pin of ``core_phase[0]_reg`` and that
pin.

=============================== ========== ==============================================================
Netlist                         Simulator  Result
=============================== ========== ==============================================================
stitched                        Icarus     pass, 37 releases, each on clk_core edge 26, 1.5 min
stitched                        Verilator  pass, 37 releases, each on clk_core edge 26, 4 min with build
earlier, all copies on chains   Icarus     fail, 120 shell errors, first ``core reset copies x1xxx1 on
                                           clk_core edge 5 with rst_n low`` in the first shift
``core_copy[2]`` on a chain     Icarus     fail, 80 shell errors, first ``core reset copies 111011 on
                                           clk_core edge 5 with rst_n low`` in the first shift
=============================== ========== ==============================================================

The earlier wrapper took the copies as asserted until the fourth clk_core
edge with ``rst_n`` low after power-up and after every return from shift,
and did not read them in shift. With that mask the earlier databases passed
with every copy on a chain.

With the earlier wrapper the check passed on the global-route netlist, and
it was seen to fail with the divider's reset synchronizer stage tied high
(5,866 errors) and with a divider flop input tied low (35 errors). The
simulation has no delays, so insertion, skew and the clock gate's latch
timing are left to the timing analysis.

11 Records across a modem reset
===============================

``scripts/reset_window.sh`` (tb/reset_window_tb.sv, built by Verilator)
lowers ``rst_n`` close to the launch of a record and checks that every
record and report leaves once. It runs in ``make own-checks``. The case in
tests/cases/reset_window is written by ``python3
model/make_reset_window.py``, which marks each file as generated. It
enables channel 0 alone and sends 20 clean packets (one tap, 40 dB, 20 kHz
carrier offset) of 40 and 7 payload symbols in turn, 24 symbols apart. The
samples are exactly 70 clk_core cycles apart, so the records of a packet
leave 560 cycles apart. Besides the files of section 4, the case holds
packets.mem, with one word {first sample[23:0], flags[5:0], length[9:0]}
for each packet.

11.1 Sequence
-------------

The launch edge is the clk_core edge on which the chosen record leaves. For
each offset from -3 to +5, ``rst_n`` falls just after edge launch + offset,
once at record 3 of a 40-symbol packet and once at the last record of the
7-symbol packet that follows. A negative offset takes the launch edge as
560 edges after the record before. ``rst_n`` stays low for 16 clk_core
cycles, and 64 cycles after it rises the bench writes config.mem again. The
samples keep arriving throughout, and the last two packets run without a
reset.

11.2 Checks
-----------

The checks below are made at every falling clk_core edge.

* Each record carries channel 0 and the hard bits of the next payload symbol
  of its packet, ``sym_last`` only on the last. A packet gives at most its
  length in records, and consecutive records leave 560 edges apart.
* A packet gives at most one report, equal to its expected word and after
  its last record. After each reset, a report has left exactly when the
  packet's last record has.
* No record or report leaves from the fifth edge after ``rst_n`` falls until
  the next packet starts.
* PACKETS never exceeds the number of reports since it last read 0. The
  bench reads ``packet_count`` inside ``config_regs`` for this, because the
  reset clears PACKETS before a register read can reach it. After the two
  last packets, PACKETS must read 2 over AXI, and each of them must give
  every record and one report.

The run prints one line for each reset and ends with ``RESET WINDOW PASS``
or ``RESET WINDOW FAIL``. Build and run take about 10 s.

11.3 Results
------------

On the RTL, record 3 leaves in every trial, also at the negative offsets,
where it is launched on one of the four edges after the fall. Every 7-symbol
packet gives its 7 records and one report. The run ends with ``RESET WINDOW
PASS: 18 resets, 146 records, 11 reports``.

The bad inputs of the next table were each run once. The divider and
PACKETS inputs are copies of ``clock_reset`` and ``config_regs``, and the
quiet check was moved in a copy of the bench.

================================= ===================================================================================
Bad input                         Result
================================= ===================================================================================
divider without its delay flops   offset 0 fails and the other offsets pass. Record 3 leaves again 4 edges later
                                  (``packet 0 record 4 on edge 78907, 4 edges after the one before``), and the last
                                  record and its report leave twice (``packet 1: report 2 on edge 188178, data
                                  00000070``), 5 errors
PACKETS adding 2 for each report  ``PACKETS 2 after 1 reports`` at the first report
quiet check from the third edge   offset -3 fails with ``sym_valid 1 report_valid 0 on edge 1651383, 3 edges after
                                  rst_n fell``
missing case folder               ``case tests/cases/nothing unreadable``
================================= ===================================================================================

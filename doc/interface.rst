=========================================
Botevgrad-DEMOD Interface Specification
=========================================

1 Boundary
==========

The block takes complex samples of 16 channels on one sample bus and
delivers one record for every payload symbol on the symbol bus, plus one
packet report for every header it decodes. It is configured over an
AXI4-Lite slave. Every data port is on the west edge and every reset and
scan port on the south edge. The modem ports run on ``clk_core`` and the
AXI ports on ``aclk``, which is asynchronous to it. No port runs on a divided
clock.

2 Ports
=======

Every port of ``demod`` is given in the next table. Budgets are external
delays in functional mode, counted from the mean clock arrival at the port
registers.

=================== ====== ===== =========== ========= ==========================================================
Port                Dir    Width Clock       Budget    Meaning
=================== ====== ===== =========== ========= ==========================================================
``clk_core``        in     1                           1.125 GHz modem clock from the modem PLL
``aclk``            in     1                           562.5 MHz register clock, asynchronous to ``clk_core``
``scan_clk``        in     1                           100 MHz shift clock, used only with ``scan_mode`` = 1
``rst_n``           in     1     async                 modem reset, active low
``aresetn``         in     1     async                 AXI side reset, active low
``sample_i``        in     14    clk_core    355 ps    in-phase sample, two's complement
``sample_q``        in     14    clk_core    355 ps    quadrature sample, two's complement
``sample_channel``  in     4     clk_core    355 ps    channel of the sample
``sample_valid``    in     1     clk_core    355 ps    a sample is on the bus in this cycle
``s_axi_awaddr``    in     12    aclk        890 ps    write byte address
``s_axi_awvalid``   in     1     aclk        890 ps    write address valid
``s_axi_awready``   out    1     aclk        890 ps    write address accepted
``s_axi_wdata``     in     32    aclk        890 ps    write data
``s_axi_wstrb``     in     4     aclk        890 ps    byte enables of the write data
``s_axi_wvalid``    in     1     aclk        890 ps    write data valid
``s_axi_wready``    out    1     aclk        890 ps    write data accepted
``s_axi_bresp``     out    2     aclk        890 ps    write response
``s_axi_bvalid``    out    1     aclk        890 ps    write response valid
``s_axi_bready``    in     1     aclk        890 ps    write response taken
``s_axi_araddr``    in     12    aclk        890 ps    read byte address
``s_axi_arvalid``   in     1     aclk        890 ps    read address valid
``s_axi_arready``   out    1     aclk        890 ps    read address accepted
``s_axi_rdata``     out    32    aclk        890 ps    read data
``s_axi_rresp``     out    2     aclk        890 ps    read response
``s_axi_rvalid``    out    1     aclk        890 ps    read data valid
``s_axi_rready``    in     1     aclk        890 ps    read data taken
``sym_channel``     out    4     clk_core    400 ps    channel of the record
``sym_hard``        out    4     clk_core    400 ps    hard decision, Gray-mapped
``sym_soft``        out    24    clk_core    400 ps    four 6-bit soft values
``sym_valid``       out    1     clk_core    400 ps    a record is on the bus in this cycle
``sym_last``        out    1     clk_core    400 ps    the record is the last payload symbol of its packet
``report_data``     out    32    clk_core    400 ps    packet report
``report_valid``    out    1     clk_core    400 ps    a report is on the bus in this cycle
``scan_mode``       in     1     static                1 selects scan_clk on every flop
``scan_en``         in     1     scan_clk              1 shifts the chains
``scan_in``         in     16    scan_clk              chain inputs
``scan_out``        out    16    scan_clk              chain outputs, driven low until the chains are stitched
=================== ====== ===== =========== ========= ==========================================================

The symbol bus and the report launch from ``clk_core`` flops. The SDC drives
every input with BUFx2_ASAP7_75t_R and loads every output with 10 fF.

3 Sample bus
============

A sample is transferred in every ``clk_core`` cycle in which
``sample_valid`` is 1. The bus has no backpressure. The source must keep the
rules below, and the block handles each case as stated.

* A sample may arrive in any cycle, at 256 Msps on average for 16 channels.
* Samples of one channel must be at least 64 ``clk_core`` cycles apart
  (70.3 cycles nominal at 16 Msps), and arrive in time order.
* Samples of every enabled channel must keep arriving at the nominal rate,
  also after a packet. The last records of a packet wait for later samples
  of the channel, because the equalizer's later taps need them, and so do
  its report and the fall of its STATUS bit. Counted from the last sample of
  the last payload symbol, the last record and the report need at most 37
  further samples of the channel, and the STATUS bit falls after at most 7.
  Both counts depend on the timing phase of the channel (31 to 37 and 3 to
  7) and not on the payload length.
* Traffic that keeps the 64-cycle rule is never dropped. A sample that
  finds the ingest FIFO full is dropped, counts once in OVERFLOW and does not
  advance the channel's sample count.
* A sample that arrives while the modem is in reset is ignored and is not
  counted.
* ``sample_i``, ``sample_q`` and ``sample_channel`` are don't-care while
  ``sample_valid`` is 0.

The exact drop rule is given in the ingest unit section.

4 Symbol bus and packet report
==============================

One record leaves for every payload symbol, in a single ``clk_core`` cycle
with ``sym_valid`` = 1. Every output of the symbol bus and the report reads 0
while its valid is 0. The fields of a record are given in the next table.

================= ======== ====================================================================
Field             Bits     Content
================= ======== ====================================================================
``sym_channel``   3:0      channel
``sym_hard``      3:2      in-phase bits, Gray per axis: -3 to 00, -1 to 01, +1 to 11, +3 to 10
``sym_hard``      1:0      quadrature bits, same map
``sym_soft``      23:18    soft value of hard bit 3, 6-bit signed, positive means 1
``sym_soft``      17:12    soft value of hard bit 2
``sym_soft``      11:6     soft value of hard bit 1
``sym_soft``      5:0      soft value of hard bit 0
``sym_last``      0        1 on the last payload symbol (the L-th) of the packet
================= ======== ====================================================================

One report leaves for every decoded header, in a single ``clk_core`` cycle
with ``report_valid`` = 1. The fields of ``report_data`` are given in the
next table.

========= ======================================================================
Bits      Content
========= ======================================================================
31:21     0
20        error, 1 when the header was rejected (payload length 0)
19:14     header flags
13:4      payload length L, 0 in an error report
3:0       channel
========= ======================================================================

The soft-value scaling is given in the slicer unit section, and the output
buffering in the packer unit section.

5 Registers
===========

The registers sit on the modem side and are reset by ``rst_n`` only. Byte
address bits 1:0 are ignored, bits of a register that are not listed read 0,
and unmapped offsets read 0 and ignore writes. ``s_axi_wstrb`` selects the
bytes of a write. The access types are RW (read and write), RO (read only,
writes ignored) and RC (read only, any write clears the register whatever its
data and strobes). The register map is given in the next table.

=============== =================== ======= ======= ================ ==================================================
Offset          Name                Bits    Access  Reset            Meaning
=============== =================== ======= ======= ================ ==================================================
0x000           ID                  31:0    RO      0xB07E0D03       block identifier, bits 7:0 the layout revision
0x004           CONTROL             15:0    RW      0x0000           ``channel_enable``, bit c enables channel c
0x008           SYNC                9:0     RW      160              ``sync_threshold``, correlation threshold
0x00C           EQUALIZER           3:0     RW      6                ``eq_mu_shift``, step size mu = 2^-eq_mu_shift
0x00C           EQUALIZER           15:8    RW      16               ``eq_epsilon``, dead-zone width
0x010           TRACKING            3:0     RW      4                ``track_shift``, phase loop gain 2^-track_shift
0x014           OVERFLOW            15:0    RC      0                dropped samples, saturating at 0xFFFF
0x018           PACKETS             15:0    RC      0                packet reports sent, saturating at 0xFFFF
0x01C           STATUS              15:0    RO      0                ``channel_busy``, bit c is 1 from header decode to the end of the payload
0x100 + 8c      ACCESS_CODE_LOW c   31:0    RW      0                access code of channel c, bits 31:0 (c = 0 to 15)
0x104 + 8c      ACCESS_CODE_HIGH c  31:0    RW      0                access code of channel c, bits 63:32
=============== =================== ======= ======= ================ ==================================================

The layout revision in bits 7:0 of ID tells software which layout it runs
on, as the next table gives. Revision 0x02 was not released.

======= ========== ===============================================================
Release ID         Function
======= ========== ===============================================================
1.3     0xB07E0D01 PACKETS wraps to 0. A record and its report can leave twice
                   when ``rst_n`` falls, and QAM content can be taken for a packet.
1.4     0xB07E0D03 as this specification gives
======= ========== ===============================================================

Bit 0 of an access code is the first sync symbol sent. The units of
``sync_threshold`` and ``eq_epsilon`` are given in the sync and equalizer
unit sections. CONTROL, SYNC and the access codes are used only to find a
packet, so a change while a channel's STATUS bit is 1 does not affect that
channel's packet in progress. EQUALIZER may be changed only while no packet
is in flight, that is, while every STATUS bit is 0 and every decoded packet
has sent its report. A change of TRACKING applies from the next symbol.

6 AXI4-Lite behaviour
=====================

The slave serves one access at a time and completes it before it accepts the
next.

* A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high. ``s_axi_awready`` and ``s_axi_wready`` then rise together for one
  cycle.
* A read is accepted when ``s_axi_arvalid`` is high. ``s_axi_arready`` then
  rises for one cycle.
* If a write and a read are both pending when the slave is idle, the write
  goes first.
* Each access passes a four-phase request and acknowledge handshake to the
  modem side. The response is given once the acknowledge returns, and is held
  until ``s_axi_bready`` or ``s_axi_rready``.
* Responses are OKAY. A read of an unmapped offset returns 0 with OKAY.
* An access that is still waiting for the acknowledge when the AXI side
  sees a modem reset ends with SLVERR (read data 0).
* Every ``s_axi_*ready`` is low while the AXI side or the modem is in reset.

The cycle counts of an access are given in the register file unit section.

7 Collisions and order
======================

The outcome wherever two requests can meet on one address or resource is
given in the next table.

========================================== ==============================================================================
Case                                       Outcome
========================================== ==============================================================================
AXI read and write of one register         The write is served first. The read returns the value written.
pending in the same cycle
AXI write while a unit uses the register   The register output changes on the ``clk_core`` edge of the access, and
                                           each unit takes it up at its next input register.
OVERFLOW event and a clearing write        The clear loads the event of its own cycle, so the register reads 1.
in the same cycle
PACKETS report and a clearing write in     The clear loads the report of its own cycle, so the register reads 1.
the same cycle                             This holds at 0xFFFF too, and a clear without a report reads 0.
PACKETS at 0xFFFF                          Further reports leave it at 0xFFFF.
Write to ID                                Ignored.
OVERFLOW at 0xFFFF                         Further drops leave it at 0xFFFF.
Sample into a full FIFO                    The sample is dropped and counted, the FIFO contents are kept.
Buffer bank write against a read           The write goes first. A read waits at most one ``clk_half`` cycle, or two
                                           when the write was itself held by a handoff's first read.
First read after a handoff against a       The read wins, and the write goes one ``clk_half`` cycle later.
write to the same bank
Buffer read and write of one word          Never meet. A word is read only after the channel's write pointer has
                                           passed it.
History read against write                 Never meet. Reads use even and writes odd ``clk_half`` cycles.
Delay-line or tap read and write of one    The read returns the old word.
address on one edge
Two sync decisions in one ``clk_half``     Never meet. Sync issues at most one decision a ``clk_half`` cycle.
cycle
Records of one channel                     Kept in symbol order.
Records of different channels              Order is free, and records of different packets may interleave.
Reports of different channels              Order is free.
Report against its channel's last record   The report leaves in the cycle of the ``sym_last`` record or later, never
                                           before. A rejected header has no records, and its report leaves after the
                                           header event, in the first cycle that no last-record report takes.
Record and report in the same cycle        Allowed, because they use separate buses.
========================================== ==============================================================================

8 Resets at the ports
=====================

``rst_n`` resets the modem and ``aresetn`` the AXI side. Their minimum
lengths and the reset sequence are given in section 7 of the block
specification. The outcome of an AXI access in flight
at each reset is given in the next table.

================== ================================================================================================
Reset              Outcome of an AXI access in flight
================== ================================================================================================
``rst_n`` alone    The AXI side sees the modem reset 2 to 3 ``aclk`` edges after ``core_reset`` rises and drops
                   its request. An access that completed before then ends with OKAY, and a write of it is
                   undone by the reset values. Any other access ends with SLVERR (read data 0), and a write of it
                   either never reached the registers or was undone. No access is replayed after the reset.
``aresetn`` alone  The request drops and no response is given. The held address and data stay stable, so a
                   write lands once, in full, if the modem sampled the request before it dropped, and otherwise
                   not at all. The next access is accepted only after the modem's acknowledge has fallen.
both               No response is given, and every register takes its reset value.
================== ================================================================================================

The block keeps running up to the fourth ``clk_core`` edge after ``rst_n``
falls, while the reset passes its synchronizer. A record or report that has
not yet left can leave on these edges, and none leaves a second time. From
the fifth edge, ``sym_valid`` and ``report_valid`` stay low until a packet
that starts after the reset is decoded. The other samples and records in
flight are lost, and a packet whose last record has not left by the fourth
edge gets no report. ``aresetn`` alone leaves the sample, symbol and report
buses untouched.

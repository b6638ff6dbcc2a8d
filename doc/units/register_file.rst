=============================
Register File
=============================

1 Design
========

The register file is split between the two clocks that it serves. The AXI
side (``axi_regs``) is an AXI4-Lite slave on ``aclk``. It takes one access
at a time and passes it to the modem side as a four-phase request and
acknowledge handshake that returns to zero. The modem side (``config_regs``)
runs on ``clk_core`` and holds every configuration and status register, so a
reset of the AXI side alone leaves the modem's configuration and traffic
untouched.

The request address, data, strobes and direction are held in ``aclk``
registers that have no reset and stay stable while ``request`` is high.
``config_regs`` synchronizes ``request`` with ``sync_bit``, acts only when
the synchronized request is high and ``acknowledge`` is low, and in that
cycle performs the write, captures the read value in ``response_data`` and
raises ``acknowledge``. ``axi_regs`` synchronizes ``acknowledge``, takes
``response_data``, drops ``request`` and gives the AXI response. It starts no
new access until the synchronized acknowledge is low again.

The register map and the AXI behaviour at the ports are given in sections 5
and 6 of the interface specification. Address bits 1:0 are ignored, so a
byte address selects the word that contains it. The access code words sit
at offsets 0x100 to 0x17C and are decoded from address bits 11:7, with bits
6:2 selecting one of the 32 words.

2 Ports
=======

The ports of ``axi_regs`` are given in the next table. The AXI ports are the
block's own ports and are not repeated.

=================== ===== ====== ==================================================
Port                Dir   Bits   Function
=================== ===== ====== ==================================================
clk                 in    1      ``axi_clk`` (aclk, or scan_clk in shift)
reset               in    1      ``axi_reset``, synchronous, active high
modem_reset         in    1      ``core_reset``, synchronized inside
s_axi_*             both         AXI4-Lite slave, 12-bit address, 32-bit data
request             out   1      four-phase request, reset to 0
request_write       out   1      held, 1 for a write
request_address     out   12     held byte address
request_data        out   32     held write data
request_strobe      out   4      held write strobes
acknowledge         in    1      from ``config_regs``, synchronized inside
response_data       in    32     read value, stable while ``acknowledge`` is high
=================== ===== ====== ==================================================

The ports of ``config_regs`` are given in the next table. Every output is
driven by a ``clk_core`` flop.

=================== ===== ====== ==================================================
Port                Dir   Bits   Function
=================== ===== ====== ==================================================
clk                 in    1      ``core_clk``
reset               in    1      ``core_reset``, synchronous, active high
request             in    1      from ``axi_regs``, synchronized inside
request_write       in    1      held by ``axi_regs``
request_address     in    12     held by ``axi_regs``
request_data        in    32     held by ``axi_regs``
request_strobe      in    4      held by ``axi_regs``
acknowledge         out   1      four-phase acknowledge
response_data       out   32     register value at the access
channel_enable      out   16     CONTROL
sync_threshold      out   10     SYNC
access_code         out   1024   channel c in bits 64c + 63 to 64c
eq_mu_shift         out   4      EQUALIZER bits 3:0
eq_epsilon          out   8      EQUALIZER bits 15:8
track_shift         out   4      TRACKING
overflow_pulse      in    1      one cycle per dropped sample
packet_pulse        in    1      one cycle per packet report
channel_busy        in    16     STATUS
=================== ===== ====== ==================================================

3 Access sequence
=================

``axi_regs`` steps through the states in the next table. The ready outputs
are the accept states masked by ``reset`` and the synchronized modem reset,
so a ready is never high while either side is in reset.

=============== ================================================================
State           Action
=============== ================================================================
IDLE            Waits until the modem is out of reset and the synchronized
                acknowledge is low. A write is taken when ``s_axi_awvalid``
                and ``s_axi_wvalid`` are both high, otherwise a read when
                ``s_axi_arvalid`` is high.
ACCEPT_WRITE    ``s_axi_awready`` and ``s_axi_wready`` high for one cycle. On
                the handshake the address, data and strobes are loaded and
                ``request`` rises. Without it (valids dropped by a master
                reset) the state returns to IDLE.
ACCEPT_READ     ``s_axi_arready`` high for one cycle. On the handshake the
                address is loaded and ``request`` rises, otherwise the state
                returns to IDLE.
REQUEST         Waits for the synchronized acknowledge, or ends the access
                with SLVERR when the synchronized modem reset is seen.
                ``request`` falls on leaving.
RESPONSE        ``s_axi_bvalid`` or ``s_axi_rvalid`` is held until the
                master takes it.
=============== ================================================================

The timing of one access with the master always ready is given in the next
table. Edges are rising ``aclk`` edges, counted from the edge of the address
handshake. The computed range allows one extra cycle at each synchronizer.
Its lower end allows for an ``aclk`` slightly slower than half of
``clk_core``, because the acknowledge can then rise before edge 1 and each
two-flop crossing can complete one edge earlier.
The measured figures come from the unit test (section 7), with ``aclk`` at
1.781 ns and ``clk_core`` at 0.888 ns, in a zero-delay simulation.

======================================== ====================== ==========
Step                                     Computed               Measured
======================================== ====================== ==========
B or R handshake                         edge 4 to 7            edge 5
next address handshake after it          3 edges or more        4 edges
======================================== ====================== ==========

4 Event counters
================

OVERFLOW counts ``overflow_pulse`` and PACKETS counts ``packet_pulse``,
and both stop at 0xFFFF (interface specification, section 5). Any write to
either offset clears that counter, whatever its data and strobes. A
clearing write loads the event of its own cycle, so an event that meets the
clear is counted and the counter reads 1 afterwards, also at 0xFFFF. A read
returns the count before any event of the access cycle.

5 Resets
========

5.1 Minimum lengths
-------------------

Both lengths assume that ``clk_core`` and ``aclk`` run at their nominal
frequencies for the whole reset. The minimum lengths are given in the next
table.

=========== ================= ===============================================================
Reset       Minimum length    Reason
=========== ================= ===============================================================
``rst_n``   16 clk_core       caught by the root and tree synchronizers, and seen on the AXI
            cycles            side (``core_reset`` on the fourth clk_core edge, then two or
                              three aclk edges) before ``rst_n`` rises, so that readies are
                              already low in the first cycle after the reset ends.
                              ``core_reset`` then lasts at least 26 clk_core cycles, which
                              covers the 4 aclk cycles that the AXI side needs to drop
                              ``request`` and the 3 clk_core cycles that ``config_regs``
                              needs to see it fall.
``aresetn`` 8 aclk cycles     ``request`` falls on the first edge of ``axi_reset``. A request
                              that the modem caught just before can raise ``acknowledge``
                              up to 1.5 aclk cycles later, and the AXI side can see it up to
                              4 aclk edges after ``request`` fell. ``axi_reset`` must last
                              until then, so ``aresetn`` needs 6 aclk cycles in the worst
                              case, and 8 leave two cycles of margin. An acknowledge that
                              is seen only after the next request has started would end
                              that request early.
=========== ================= ===============================================================

``rst_n`` and ``aresetn`` must both be asserted, for these lengths counted
after the functional clocks run again, at every ``scan_mode`` change. In
shift every flop of the register file holds shifted data, and the held
request registers and synchronizer stages have no reset, so only this rule
clears the handshake.

``scan_en`` must also be low for at least one clk_core cycle on each side of
a ``scan_mode`` change (``scan_mode`` rises before ``scan_en`` and falls
after it). With ``scan_en`` high the clock gates pass every clk_core pulse,
so a ``scan_mode`` change while clk_core is high cuts a pulse of clk_half and
clk_quarter short at the clock muxes. The divider-phase simulation shows
these runt pulses when both pins change together.

5.2 Access in flight
--------------------

The outcome of an AXI access in flight at each reset is given in the next
table. It matches section 8 of the interface specification.

================== ===========================================================================
Reset              Outcome
================== ===========================================================================
``rst_n`` alone    The AXI side sees the modem reset 2 to 3 aclk edges after ``core_reset``
                   rises. An access already acknowledged ends with OKAY, and a write of it is
                   then undone by the reset values. Any other access ends with SLVERR and read
                   data 0, and ``request`` falls. Accesses presented during the reset wait with
                   every ready low. No access is replayed after the reset.
``aresetn`` alone  ``axi_reset`` rises on the third aclk edge after ``aresetn`` falls, and a
                   response due before then is still given. From that edge the B and R
                   valids are masked, ``request`` falls and no response is given. The held
                   registers keep their values, so a write takes effect once and in full if
                   the modem caught the request, and otherwise not at all. A read has no
                   effect. The modem's configuration, counters and traffic are untouched.
both               No response is given, and every register takes its reset value.
================== ===========================================================================

5.3 Cycles until the AXI port accepts
-------------------------------------

The first handshake that the AXI port can complete after each reset is
given in the next table. The master holds its valid from the first cycle
after the reset ends. E0 is the common edge on which the three modem resets
fall (section 7.2 of the block specification). The divider-phase simulation
measures it on the 26th clk_core edge after ``rst_n`` rises, counting the
first edge that samples ``rst_n`` high as edge 1.

==================== ==================================== ===========
Reset released       Computed                             Measured
==================== ==================================== ===========
``aresetn``          edge 5 to 6 after ``aresetn`` rises   edge 5
``rst_n``            edge 4 to 5 after E0                  edge 4
==================== ==================================== ===========

The sample bus is ingest's and accepts its first sample on the first
clk_core edge after E0.

6 Flops without reset
=====================

The flops below have no reset. Every other flop of the unit has a
synchronous reset.

* The two stages of each ``sync_bit`` (modem reset and acknowledge in
  ``axi_regs``, request in ``config_regs``).
* ``request_write``, ``request_address``, ``request_data`` and
  ``request_strobe`` in ``axi_regs``, which must stay stable across an AXI
  reset.

7 Verification
==============

The tests below run in Icarus with the kit cell models for the clock cells.
The unit test drives ``clock_reset``, ``axi_regs`` and ``config_regs`` as
they are wired in the top, so every reset runs through the real sequence.
The two simulations of the whole block take the current RTL of every unit.
Each script exits non-zero on a failure and accepts a patched copy of an RTL
file as an argument. The tests are listed in the next table.

============================ ================================ =====================================================
Test                         Command                          Content
============================ ================================ =====================================================
register file unit test      ``tests/unit/register_file.sh``  reset values, every register, all 16 strobe patterns,
                                                              address bits 1:0, write and read of one register
                                                              pending together and back to back, slow master,
                                                              unmapped offsets, read-only registers, counters with
                                                              a clear on the event's edge, saturation of both
                                                              with further events at 0xFFFF, a clear of PACKETS
                                                              at 0xFFFF with and without a report, ID
                                                              0xB07E0D03 with writes ignored, each reset alone
                                                              and both at the minimum lengths at 14 points of an
                                                              access, with an access presented in the first
                                                              cycle after the reset
divider phase                ``scripts/divider_phase.sh``     37 releases: power-up, ``rst_n`` pulses of 4 to 31
                                                              cycles at four phases, ``rst_n`` again before E0,
                                                              and four returns from shift with clk_core running
                                                              or stopped. Checks the common edge of clk_half and
                                                              clk_quarter, the common release of the three modem
                                                              resets, the phase counters and every pulse width
reset four-state check       ``scripts/reset_xcheck.sh``      power-up and each reset at its minimum length with
                                                              AXI and sample traffic. ``sym_valid``, ``sym_last``,
                                                              ``report_valid`` and every AXI valid and ready must
                                                              be 0 or 1 after the first reset
============================ ================================ =====================================================

Each check was also run on a broken copy and failed, as the next table
shows.

===================================================== =====================================================
Broken copy                                           Failing check
===================================================== =====================================================
clearing write in ``config_regs`` drops the event     OVERFLOW reads 0, expected 1
``axi_regs`` without the modem reset abort            in-flight read replayed after ``rst_n``
clk_quarter gate enabled at divider count 2           clk_quarter rises without clk_half
clock gate replaced by an AND gate                    runt and short low phase on clk_half
release one clk_core edge early                       modem resets not released on one edge
``aresetn`` unknown during a write (``+bad_input``)   ``s_axi_awready`` and ``s_axi_wready`` unknown
``config_regs`` and ``demod_pkg`` of release 1.3      ID reads 0xB07E0D01, PACKETS wraps to 1
clear of PACKETS at 0xFFFF drops the report           PACKETS reads 0, expected 1
clear of PACKETS at 0xFFFF always loads 1             PACKETS reads 1, expected 0
bit 0 of ID inverted after a write to it              ID reads 0xB07E0D02, also after the writes of the
                                                      ID check
===================================================== =====================================================

The unit test starts from one state in mid-access (AXI side waiting with
``request`` high, random acknowledge, response valids and counter), not from
a set of random states. The tests are zero-delay, so the extra cycle that a
metastable synchronizer can add is not exercised.

8 Implementation
================

Yosys maps ``axi_regs`` to 387 cells and ``config_regs`` to 4,979 cells with
the ASAP7 RVT library at SS, 5,366 in all against 3,000 planned. The access
code words account for most of it: 1,024 flops with their load and reset
logic and a 32-to-1 read multiplexer of 32-bit words. The deepest
register-to-register path is 4 cells in ``axi_regs`` and 7 cells in
``config_regs``, well inside one clk_core period.

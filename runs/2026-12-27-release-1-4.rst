=============================================
Release 1.4: three repairs in one new layout
=============================================

Release 1.3 carried three faults, each found by a probe of the released
block. A record and its report could leave twice when ``rst_n`` fell just
after the record's launch edge. QAM content, and the silence after a
packet, could correlate into a header event. The clock-figures check
judged the clk_half insertion and skew over the registers alone and left
the 13 SRAM clock pins of clk_half unjudged. The RTL repairs, the wider
check and the function of revision 2 (PACKETS saturates, ID carries the
layout revision, now 0xB07E0D03) were merged into the RTL and laid out
once by the whole flow.

1 Records and reports repeated at a reset
=========================================

The divider stopped through its own synchronizer two edges after
``rst_n`` fell, while the modem resets reached the clk_core registers only
on the fourth edge. In between, the packer took ``core_phase`` 0 as a new
clk_quarter load and launched the record of edge k again on edge k+4, and
for the last record of a packet the report and ``packet_pulse`` too. The
history read of the correlator had the same window but was discarded by
the reset. The divider now runs until the edge that asserts the modem
resets (two more root flops, ``divider_delay``), so every clk_core reader
sees a fresh divided edge until it is held in reset. The restart, E0 and
the five clk_quarter edges in reset are unchanged.

The new own test (``scripts/reset_window.sh``) drops ``rst_n`` at offsets
-3 to +5 from a record's launch edge, once inside a packet of 40 symbols
and once on the last record of a packet of 7, and holds it 16 cycles.

============================ ==================================================
RTL                          Result
============================ ==================================================
release 1.3 ``clock_reset``  5 errors, all at offset 0: record 3 of the 40-symbol
                             packet leaves again 4 edges later, the 7-symbol
                             packet gives 8 records and two reports
repaired                     ``RESET WINDOW PASS: 18 resets, 146 records, 11 reports``
============================ ==================================================

The divider-phase bench now checks that no divided edge is lost before
``core_reset`` rises. It fails on the release 1.3 RTL with "edge out of
phase" and passes on the repaired RTL (37 releases, E0 on edge 26).

2 Packets found in QAM content
==============================

The discriminator saturated its soft value at -8 and +7, twice the weight
of a GFSK symbol at h = 0.5, and sync kept the fill count of a channel
through BUSY, so the window held the packet's own guard, training and
payload when the channel returned to SEARCH. The soft value is now limited
to -4..+4 and the fill count restarts when a channel leaves BUSY. The three
new unit tests run the sync unit RTL against the model.

========================= ============= ============ ============== ======
Test                      release 1.3   limit alone  restart alone  both
========================= ============= ============ ============== ======
``sync_silence_test``     FAIL          PASS         PASS           PASS
``sync_foreign_test``     FAIL          PASS         FAIL           PASS
``sync_refill_test``      FAIL          FAIL         PASS           PASS
========================= ============= ============ ============== ======

On the release 1.3 RTL the silence test gave the headers (40, 38) and
(1023, 63), and the foreign test a header (125, 12). The rates below are
from the model at SYNC 160 over 1,024 packets each.

=============================================================== ============== ==============
Figure                                                          release 1.3    release 1.4
=============================================================== ============== ==============
other device, 200 QAM symbols, clean: packets with a detection  10             0
the same with offset, echo and 18 to 36 dB SNR                  18             0
highest correlation in those QAM parts, clean and impaired      202, 207       117, 120
own packets, peak correlation, clean (min, median, max)         213, 221, 232  213, 221, 232
own packets, peak correlation, impaired (min, median, max)      207, 235, 275  194, 226, 254
=============================================================== ============== ==============

The case files were regenerated from the corrected model. The records
change through the timing estimate, and the length-0 case's threshold is
212 (was 214). On the merged RTL ``signoff run --only
lock,design,bench,mutants,coverage`` passed: bench 17 of 17, coverage 3 of
3, mutants 26 of 30 and 15 of 20, the same survivors as release 1.3.

3 SRAM clock pins in the clock figures
======================================

``make clock-figures`` now takes every SRAM clock pin as a sink of its
domain, the write clocks included (they launch nothing, so the latency list
of the sign-off SDC code leaves them out), and judges each pin's insertion,
its skew in the domain and its skew in each crossing where a register of
the other clock launches into its macro or captures from it. Only the
history SRAM takes part in a crossing (clk_core). ``make
clock-figures-fails`` puts the first SRAM pin of a copy of the SS part 1 ps
over its limit and must see the check fail on it::

    FAIL  u_buffer_bank[0].u_ram/u_macro/clk insertion at ss 421.0 ps over 420 ps
    CLOCK FIGURES FAIL AS EXPECTED: exit status 1, u_buffer_bank[0].u_ram/u_macro/clk reported

Each SRAM clock driver was hung three tree levels above the nearest leaf.
Two trial builds of the release 1.3 RTL at commit aa8949d were taken to
global route, one with three levels and one with two, and the check was
run on each with global-route parasitics.

=========================================== ============== ==============
clk_half at global route                    three levels   two levels
=========================================== ============== ==============
SRAM clock pins at SS                       277.1 to 316.7 294.5 to 311.6
registers at SS                             299.2 to 353.4 287.4 to 332.1
domain skew with the SRAM pins, SS and FF   76.3, 56.1     44.7, 28.7
setup, clk_half to clk_half, SS             +2.6 ps        +12.2 ps
setup, clk_core to clk_half, SS             +32.3 ps       +83.5 ps
hold buffers of the tree stage              849            861
=========================================== ============== ==============

Three levels passed the limit at global route by 3.7 ps, and the SRAM pins
set the low end of the domain. With two levels every SRAM pin lies inside
the register span at both corners, so ``SRAM_CLOCK_LEVELS`` is now 2.

4 Release build
===============

The build ran in a clean clone on an empty build folder, 8 threads. Its
checkout was commit f596057 when the tree stage started and was moved
forward during the run only by commits that change no stage input. The
stages took 1 h 29 min, as the next table gives.

============== ========= =============================================
Stage          Finished  Figures
============== ========= =============================================
synthesis      03:31     112,214 cells
placement      03:39     legal, 54.0% starting utilization
stitch         03:41     16 chains
tree           03:50     setup +0.1 ps, hold +5.7 ps, 921 hold buffers
global route   04:03     overflow 0, setup -1.5 ps, hold +10.2 ps
detailed route 04:32     0 violations, setup +0.8 ps, hold +5.1 ps
repair         04:55     setup +0.6 ps, hold +9.1 ps, 105 cells, one route
GDS            04:55
============== ========= =============================================

The first ``signoff run`` (commit 6a16a64) passed every check but one::

    FAIL  crossings    6 of 8 items passed, 232 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry:
        u_axi_regs.s_axi_rdata[3]_reg (aclk) to scan_out[15] (clk_core).

Chain 15 ends on the aclk register that the tree stage puts last, and in
the new layout that is ``s_axi_rdata[3]`` where release 1.3 had
``s_axi_rdata[20]``. The entry of signoff/demod.toml now names it, and
``--only crossings`` on the same build passed 8 of 8. The record check
passed 18 of 18 against the figures of release 1.3. ``signoff run
--record`` at 6376167 on the same build gave SIGNOFF PASS with 28 checks
and wrote runs/signoff.csv, and ``make signoff`` at 125bab7, which holds
that record, reran the command and every own check on the same databases.

5 Divider phase of the final netlist
====================================

The Icarus run of the divider-phase bench on the final netlist failed with
1,228 errors, every one of them from clk_quarter pulses at X. Synthesis
built the next state of ``divider_count[1]`` from the flop's own QN on two
paths that meet again (an OA21x2 fed by a NAND2x1). While the divider is
stopped it is 0 for either value of the flop but X for X, so the count
never leaves X in a simulation whose flops start at X. The RTL run and
the release 1.3 netlist resolve it. The same bench under Verilator, where
every flop starts from a random value, passed 37 releases with E0 on edge
26 for seeds 1 to 6 (``make divider-phase-final-random`` runs seed 1).
The Icarus run stays in ``make signoff`` as a listed miss in
signoff/pending.

6 Own checks and release runs
=============================

``make signoff`` at 125bab7 ran the command and the own checks on the
release build, and ``signoff run --release`` followed on the same build.
Their results are given in the next table.

=================================== ===========================================================
Check                               Result
=================================== ===========================================================
``signoff run``                     SIGNOFF PASS, 29 passed, record 18 of 18
``signoff run --release``           SIGNOFF PASS, 29 passed
own checks on the RTL               divider phase (37 releases), four-state reset, reset window
                                    (18 resets), scan exit (8 states), handoff latency (9 cycles)
``make unit``                       every unit test, the three sync tests among them
chains and scan shift               16 of 16 chains on the stitched and final databases
divider phase, final netlist        FAIL under Icarus (section 5), PASS under Verilator
SLVT share                          9.8% of 116,505 cells
slack pairs                         every pair met, setup +0.6 ps at SS, hold +10.7 ps at FF
clock figures                       PASS: insertion 314.5, 321.2, 303.9 ps at SS, skew at most
                                    43.3 ps; the failing case reports its SRAM pin
utilization                         54.0% starting, 60.8% final
hold buffers                        1,495, limit 3,750
worst paths                         crashed at FF (below), PASS after the mend on the same build
spare map and check                 148 clusters, 1,924 spares (1.64%); FAIL on the u_sync density;
                                    the failing case fails as it must
``make handoff``                    HANDOFF READBACK PASS
=================================== ===========================================================

The worst-path report stopped in both FF sessions::

    Error: worst_paths.tcl, 320 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

The worst hold paths now end at the inputs of a 1R1W SRAM, whose cell has
two clock pins, and the script passed both to ``sta_to_db_pin``. It now
takes the clock pin with a timing arc to the path's pin (commit f19549a).

The spare check failed on one rule::

    u_sync                 21             5050                      4.158
    CHECK FAIL: u_sync has 4.158 clusters per 1000 um2, fewer than the 4.689 of the other units

The second clusters of the dense units go to grid squares where at least
30% of the registers belong to one of them. In this placement u_sync gets
too few of those squares for its area. The miss stands in signoff/pending
with the divider-phase run. Neither was mended here, because each needs a
new layout.

Correction: the check's sum kept the area of a unit's first cell in each
bin only. With the sum corrected, this database passes the rule (u_sync
5.607 clusters per 1000 um2 against 3.692 elsewhere), as section 2 of the
run record "release 1.4, second layout: divider cleared from X, spare
check sum" gives.

7 CI and what was not run
=========================

CI (``.ci/run`` with an empty HOME) passed in a clean clone of 4e8a8cd on
an empty build folder in 1,296 s (21.6 min), with nothing else running.
Synthesis took 6.6 minutes and placement 9.6. The drc draws over rerouted
windows belong to a metal-only ECO and do not apply to a new layout, which
the drc check of the command judged as it judged release 1.3.

===================================================================
Release 1.4, second layout: divider cleared from X, spare check sum
===================================================================

The first layout of release 1.4 (the build of commit 125bab7, run record
"release 1.4: three repairs in one new layout") passed ``signoff run`` but
failed two own checks: the Icarus run of the divider-phase bench on the
final netlist, and the spare density of u_sync. It was not signed off. The
divider count was rewritten in the RTL, the spare check's area sum was
corrected, and release 1.4 was laid out again by the whole flow.

1 Divider count that clears from X
==================================

In the first layout synthesis built the next state of ``divider_count[1]``
from the flop's own QN on two paths that meet again (an OA21x2 fed by a
NAND2x1). While the divider is stopped it is 0 for either value of the
flop but X for X, so in a simulation whose flops start at X the count
stays X and the clk_quarter pulses are X (1,228 errors).

The count is now a two-bit Johnson counter (00, 01, 11, 10). Bit 0 takes
``divider_run & ~divider_count[1]`` and bit 1 ``divider_run &
divider_count[0]``, so each bit's next state has one literal of the other
bit and no path from a bit back to itself. The half gate passes in steps 1
and 3 (``count[1] ^ count[0]``) and the quarter gate in step 3
(``count[1] & ~count[0]``), the steps of the binary count, so the enables,
E0 and the five clk_quarter edges in reset are unchanged. The register
keeps ``(* fsm_encoding = "none" *)`` so that synthesis does not recode
it.

Synthesis of the release build mapped bit 0 to AND2x2 (QN of bit 1, run)
and bit 1 to AOI21x1 (the two inverted run terms, QN of bit 0). The bench
was run on that synthesized netlist before placement, under Icarus:

::

    DIVIDER PHASE NETLIST PASS: 37 releases, E0 on edge 26 in 37 timed releases,
    2850 clk_core, 1290 clk_half and 659 clk_quarter edges

On the RTL the divider-phase, reset and reset-window benches pass as
before, and ``signoff run --only lock,design,bench,mutants,coverage`` on
the RTL of 587d9bb passed: bench 17 of 17, mutants 26 of 30 and 15 of 20,
with the survivors of release 1.4.

2 The spare check's area sum
============================

The density rule of ``scripts/check_spares.tcl`` gives each 5 um bin to
the unit with the most cell area in it. Its sum was written as one
``expr`` whose ternary took in the addition, so a unit's area in a bin was
the area of its first cell there, and a bin went to the unit of the
largest first cell rather than to the unit with the most area. The sum and
the owner are now procs in ``scripts/unit_bins.tcl``.
``scripts/unit_bins_test.tcl`` runs them on a table with a known answer
before every spare check. With the old expression it fails::

    CHECK FAIL: area of u_a in bin 0 0 is 1.00, expected 3.50
    CHECK FAIL: owner of bin 0 0 is u_b, expected u_a
    UNIT BINS FAIL

The corrected check on the final database of the first layout, where the
old check had failed:

=============== ================================= =================================
unit            corrected sum                     old sum
                (clusters, area um2, per 1000)    (clusters, area um2, per 1000)
=============== ================================= =================================
elsewhere       30, 8,125, 3.692                  49, 10,450, 4.689
u_equalizer     55, 10,425, 5.276                 51, 9,425, 5.411
u_coherent      33, 6,100, 5.410                  27, 5,075, 5.320
u_sync          30, 5,350, 5.607                  21, 5,050, 4.158
=============== ================================= =================================

The rule of flow/spares.tcl (a second cluster in a square whose registers
are at least 30% in a dense unit) was therefore left as it was. The miss
of the first layout came from the check, not from the placement.

``make check-spares-density-fails`` takes out of a copy of the final
database every cluster at a centre of four grid points whose nearest
register is in u_sync, and must see the check fail on u_sync's density. On
the first layout it removed 13 clusters and gave::

    CHECK FAIL: u_sync has 3.178 clusters per 1000 um2, fewer than the 3.692 of the other units

3 Release build
===============

The build ran in a clean clone of 587d9bb on an empty build folder, 8
threads. Later commits changed no stage input, so ``make signoff`` at a
later commit found every stage up to date. The stages took 1 h 38 min.

============== ========= ================================================
Stage          Finished  Figures
============== ========= ================================================
synthesis      08:11     113,257 cells
placement      08:21     legal, 148 spare clusters, 1,924 spare cells
stitch         08:24     16 chains
tree           08:32     setup -0.3 ps, hold +9.0 ps
global route   08:47     overflow 0, setup -13.6 ps, hold +9.5 ps
detailed route 09:17     0 violations, setup +2.3 ps, hold +8.5 ps
repair         09:42     setup +2.3 ps, hold +9.3 ps, 101 cells, one route
GDS            09:43
============== ========= ================================================

The global-route miss was one u_sync path (``update_channel[0]`` to
``now_excursion[11]``), the path that also set setup in the first layout.
Detailed routing took it to +2.3 ps.

Chain 15 of the new layout ends on ``u_axi_regs.request_address[7]_reg``,
found by tracing ``scan_out[15]`` back through its port buffer in the
routed database. The crossing entry of signoff/demod.toml names it.

4 Sign-off runs
===============

``signoff run --record`` at 2abcbc5 on the release build gave SIGNOFF PASS
with 28 checks and wrote runs/signoff.csv (commit 0c7e62e).

=============================== ============================================
Figure                          Second layout
=============================== ============================================
setup, SS                       +2.3 ps
hold, func, SS, TT and FF       +31.6, +18.9, +10.0 ps
hold, shift, SS, TT and FF      +17.2, +15.4, +9.7 ps
power at the bench workload     77.19 mW
static IR drop                  1.88%
cells                           113,257 synthesized, 116,935 placed
slew, worst pin                 303 ps (limit 320)
clock pin slew at TT            26.2 ps
coverage                        96.8% lines, 94.0% branches
mutants                         26 of 30, 15 of 20
=============================== ============================================

``make signoff`` at 0c7e62e, which holds that record, then ran the
command again on the same build (SIGNOFF PASS, 29 checks, record 18 of 18)
and every own check of the target. ``signoff run --release`` followed on
the same build. Their results are given in the next table.

=================================== ===========================================================
Check                               Result
=================================== ===========================================================
``signoff run``                     SIGNOFF PASS, 29 passed, record 18 of 18
``signoff run --release``           SIGNOFF PASS, 29 passed
own checks on the RTL               divider phase (37 releases), four-state reset, reset window
                                    (18 resets), scan exit (8 states), handoff latency (9 cycles)
``make unit``                       every unit test, the three sync tests among them
chains and scan shift               16,555 scan flops on 16 of 16 chains on the stitched and
                                    final databases, every chain shifted
divider phase, final netlist        PASS under Icarus and under Verilator, 37 releases, E0 on
                                    edge 26
SLVT share                          9.6% of 116,056 cells
slack pairs                         every pair met, setup +2.3 ps at SS, hold +10.0 ps (func)
                                    and +9.7 ps (shift) at FF
clock figures                       PASS: insertion 317.6, 306.4, 312.3 ps at SS, skew at most
                                    55.7 ps in a domain and 66.9 ps at a crossing; the failing
                                    case reports its SRAM pin
utilization                         54.1% starting, 60.7% final
hold buffers                        1,470, limit 3,750
worst paths                         written for both modes
spare map and check                 148 clusters, 2,516 spare and tie cells, 1.65% spares;
                                    u_sync 5.498 clusters per 1000 um2 against 3.746 elsewhere;
                                    both failing cases fail as they must
``make handoff``                    HANDOFF READBACK PASS
=================================== ===========================================================

The worst setup path at SS is an aclk to clk_core path of the register
request (``request_address[2]`` to ``response_data[28]``) under its
maximum delay, at +2.3 ps, and the worst clk_core path in u_sync is at
+3.9 ps. The worst functional hold path at FF ends at a data input of the
delay-line SRAM (+10.0 ps).

5 CI and what was not run
=========================

CI (``.ci/run`` with an empty HOME) passed in a clean clone of 039e45d on
an empty build folder in 1,364 s (22.7 min), with nothing else running.
Synthesis took 7.0 minutes and placement 9.6, so CI still misses its aim
of 20 minutes.

The flat timing of the block inside a top level, which the sign-off goal
of 6 ps of hold at FF allows for, was not run on this build.

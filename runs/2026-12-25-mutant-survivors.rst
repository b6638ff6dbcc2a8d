==========================================================
Run record: mutant survivors and the scan-mode power-up
==========================================================

Runs
====

The runs checked the bench and the mutation test on the RTL of the
sign-off build, which this work leaves unchanged, with the draw of that
build (same seed and settings). Each was started as::

    signoff run signoff/demod.toml --only design,bench,mutants -j 2

=========================== ======================================= ===========================================
Run                         Bench                                   Result
=========================== ======================================= ===========================================
first                       macro pin checker bound to the SRAM     design FAIL, stopped by hand during the
                            models, scan-mode power-up              mutants
second                      scan-mode power-up only                 26 of 30 and 15 of 20 caught, mutants FAIL
                                                                    only on the pending row, since removed
third                       as the second, pending row removed      design, bench and mutants PASS (26 of 30,
                                                                    15 of 20), 959 s for the mutants
=========================== ======================================= ===========================================

Starting point
==============

The sign-off build caught 25 of 30 mutants of the all-modules draw, one
short of the bar. Four of the five survivors change only the pins of the
SRAM macros or their timing, and the fifth changes clk_core only while
``scan_mode`` is 1, which no run applied::

  survivor 19 (all): rtl/clock_mux.sv:19: u_clock_reset.u_axi_mux.select_scan
  stuck at 0 at pin B2 of u_clock_reset.u_core_mux.u_cell

First run
=========

A checker bound to the models of the buffer banks and the history SRAM
held the access schedule of the unit sections. In scratch builds of the
mutated RTL it caught all four SRAM survivors, from zeros and from ones.
The design check refused it::

  FAIL  design       13 of 14 items passed, 4 s
          fail bench/inside: 2 places where the bench reaches inside the design:
          tb/sram_schedule.sv:205 bind fakeram7_64x256, tb/sram_schedule.sv:212 bind fakeram_256x64

The checker was removed from the bench, and the bench stays at the ports.

Second run
==========

The reset_both run now powers up in scan mode with scan_clk alone
(verification section 5.6). Every flop then runs on scan_clk, and with
``rst_n`` held the outputs must clear and the AXI port must refuse a read.
The clock mux mutant leaves the clk_core flops at their start values::

  ERROR at 170.0 ns: scan_clk cycle 16 in scan mode: symbol outputs not 0

The results of the second run are given in the next table.

================== ================== ==================
Draw               Before             After
================== ================== ==================
all modules        25 of 30 (83.3%)   26 of 30 (86.7%)
control            15 of 20 (75.0%)   15 of 20 (75.0%)
================== ================== ==================

The mutation check failed on one item alone::

  FAIL  mutants      2 of 3 items passed, 1000 s
          fail pending/*: nothing fails under the pending row demod:mutants: remove the row

The row was removed from signoff/pending and the third run repeated the
check. The bench passed 17 of 17 items, with scan_clk applied at its 10 ns
period. The twelve runs took 8.0 s together and the workload run printed
``FIGURE msym_per_s 32.00``.

Not checked
===========

The gate-level check of sign-off was not run on this bench. The scan-mode
run alone was built once by hand on the final netlist of the sign-off build,
as that check builds it, and passed from two random starts and from ones.
The other eleven runs and the synthesized netlist were not simulated at
gate level, and they differ from before only in the start of the clocks,
which is unchanged in time. The four remaining survivors of the
all-modules draw have no equivalence proof (verification section 8.2).

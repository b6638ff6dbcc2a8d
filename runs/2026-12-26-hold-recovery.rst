=====================================================================
Run record: hold repair recovery at the tree stage and in the trial
=====================================================================

1 Runs
======

Release 1.1 spends 7,509 cells on hold repair and 14.6 mW on the clock
network (run record "power and hold buffers of release 1.1 by cause"). The
changes below were each judged at the tree stage on the placement of
release 1.1. The stages up to ``stitch`` are identical in both releases, so
every trial read ``stitch/stitched.odb`` or ``cts/balanced.odb`` of the
release 1.1 build and ran the tree stage's scripts with the settings of
``flow/config.mk``, in scratch folders at 3 threads. Hold buffers are
counted by ``scripts/hold_buffers.tcl`` on the tree stage's database, so the
count includes both the functional and the shift-mode repair of that stage
but not the later ones.

2 Causes and fixes
==================

2.1 Delay cells
---------------

Every hold buffer of release 1.1 is a BUFx2 (7,409 in RVT and 100 swapped
to SLVT), because the platform's ``*xp*`` pattern in ``DONT_USE`` also bars
the HB delay cells. At FF an HB4xp67 gives 34 ps against 13 ps for a BUFx2
at the same load, for 1.4 times the area. Each hold repair now frees
``HOLD_CELLS`` (HB2xp67 to HB4xp67 in RVT) for its own call and bars them
again after it, so that no setup or electrical repair picks a slow cell.
The resizer chose HB4xp67 for every buffer.

2.2 SRAM clock drivers
----------------------

The macros' views ask for 50 ps of hold at every input, and each SRAM clock
pin was driven from the parent net of the nearest leaf, which put it 40 to
56 ps after the registers that launch into it. The SRAM inputs have at
least 207 ps of setup slack at SS on release 1.1 (``u_history`` write
data), and the read paths at least 175 ps of hold slack at FF. Each SRAM
clock driver is now hung ``SRAM_CLOCK_LEVELS`` (three) tree levels above
the chosen leaf. The SRAM clock pins are not part of the specification's
skew figures, and ``make clock-figures`` lists them apart.

2.3 Scan order
--------------

Covered by the run record "scan order after the clock tree". The chains
are ordered after the roots are balanced, by leaf buffer and clock arrival
at FF.

2.4 Leaf buffers and clock power
--------------------------------

The clock network is the largest share of the power that the flow can
change (14.6 mW, of which 11.0 mW in the 1,039 BUFx12f leaf buffers). The
leaves hold at most 16 flops within 25 um, and reached 28.8 ps of clock
slew at TT against 60 ps allowed. A BUFx6f draws about half the internal
power of a BUFx12f and has half its input capacitance. The tree builder
takes it for the leaves alone (``-sink_clustering_buffer``, setting
``CTS_LEAF_BUFFER``), and the upper levels and the SRAM drivers stay
BUFx12f.

2.5 Crossings
-------------

The trees are balanced at SS, where setup binds, and the divided trees run
through a clock gate and one more level than clk_core's. On the tree stage
estimate clk_half's mean arrival equals clk_core's at SS but lies 19 ps
after it at FF. Of the 18 data-pin hold paths sampled on release 1.1, 14
were crossings, with the capture clock up to 60 ps after the launch. Balancing at FF instead would delay
clk_core by about 30 ps at SS, and clk_core's insertion at SS already
reaches 338 ps of the 350 ps allowed on the same estimate. The balance was
therefore left at SS. With the delay cells the data class holds 35 buffers
at the tree stage.

3 Results at the tree stage
===========================

The tree stage's hold buffers for each trial are given in the next table.
Functional and shift give what each repair inserted, and the classes are
those of ``make hold-buffers``.

===========================  ========  ==========  =====  ======  =====  ====  =====  ============  =========
Trial                        All       Functional  Shift  SRAM    Scan   Data  Other  Setup WNS ps  Hold WNS
===========================  ========  ==========  =====  ======  =====  ====  =====  ============  =========
Release 1.1 (BUFx2)          7,494     3,334       4,160  1,178   2,756  190   3,108  -18.2         +5.0
Delay cells                  4,147     1,304       2,843  390     2,450  34    1,242  -18.2         +5.0
Delay cells, SRAM drivers    3,461     1,054       2,407  289     2,445  34    685    -18.2         +5.0
Same, BUFx6f leaves          3,260     1,008       2,252  290     2,216  35    708    -14.9         +5.0
Scan order alone (BUFx2)     5,117     3,161       1,956  1,181   294    187   3,436  -16.3         +5.0
All four (trial build)       1,282     809         473    297     210    34    741    -15.2         +4.8
===========================  ========  ==========  =====  ======  =====  ====  =====  ============  =========

Setup and hold are the worst slack after the functional repair, on
placement parasitics, in ps. With the BUFx6f leaves the worst clock pin
slew at TT on placement parasitics was 27.7 ps (30.2 ps with BUFx12f on
the same estimate, 28.8 ps at sign-off in release 1.1), and clk_core's
insertion at SS 337.9 ps.

4 Trial build
=============

All four changes were then built from the tree stage to the GDS with
``make pnr reports`` at 8 threads in a clean clone of commit 7cad296, on a
folder that held copies of the release 1.1 stages up to ``stitch``. A fresh
build of the same commit gives byte-identical databases for those stages
(the synthesized netlist and the floorplan, power grid, tree and global
route databases of the release build were compared by checksum). The
stage figures are given in the next table, in ps.

=======  ========  ==========  ============  ============  ==================================
Stage    Cells     Area um2    Setup WNS     Hold WNS      Note
=======  ========  ==========  ============  ============  ==================================
cts      112,253   16,840      -15.2         +4.8          placement parasitics
grt      114,549   17,251      -34.8         +5.1          global route parasitics
drt      114,549   17,251      -18.9         -0.3          extracted, 0 router violations
eco      114,659   17,274      +3.3          +8.3          14 clock pins delayed, 110 cells
=======  ========  ==========  ============  ============  ==================================

The detailed route of the repair stage stopped twice with DRT-1231, on
``u_coherent/offset[15]_reg/SE`` and then on
``u_equalizer/product_tap[0][6]_reg/SE``, and ``flow/eco_run.sh`` routed it
clean at the third attempt with both nets unrouted up front. Shift-mode
hold on the extracted parasitics of the detailed route went from -5.8 ps to
+5.1 ps at FF with one buffer.

``signoff run --record`` of the layout checks on this build passed every
check it ran but two. Crossings failed because chain 15 now ends on
``u_axi_regs.s_axi_rdata[20]_reg`` and its listed crossing to
``scan_out[15]`` still named the register of the stitched order; with the
entry renamed the check passed on the same build. Goals failed only on the
throughput figure, which that partial run did not measure. Its figures
against release 1.1 are given in the next table.

==================================  ============  ============
Figure                              Release 1.1   Trial
==================================  ============  ============
Power at the bench workload, TT     80.5 mW       76.2 mW
Clock network power                 14.6 mW       10.5 mW
Final standard cells                120,868       114,659
Hold buffers in the final database  7,509         1,325
Setup, SS                           +1.7 ps       +3.3 ps
Hold, FF (worst of both modes)      +4.0 ps       +6.6 ps
Worst clock pin slew, TT            28.8 ps       27.5 ps
clk_core insertion, SS              330.4 ps      314.1 ps
Worst crossing skew                 72.1 ps       66.2 ps
Wire length                         604 mm        598 mm
==================================  ============  ============

The hold buffers of the trial feed SRAM inputs (300), scan inputs (219),
data pins (34) and other pins (772). ``make signoff-own`` on the trial
passed every own check but ``check-chains-final``, which traced only 751
scan flops because it looked through buffers and not through the HB delay
cells, while the shift simulation of the final netlist passed all 16
chains. With the delay cells looked through it traces all 16,555 flops
and equals the tree stage's chain report.

5 Not checked
=============

The tree-stage trials did not route, so their figures are not sign-off
figures. The trial's sign-off run left out the function checks (the RTL is
unchanged) and its DRC ran on the default draw of windows only.

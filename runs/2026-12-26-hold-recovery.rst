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

4 Not checked
=============

The tree-stage trials did not route, so none of their figures is a
sign-off figure. Hold buffers that later stages remove or add are not in
the table.

===============================
Run record: release 1.2 build
===============================

1 Runs
======

Release 1.2 was built by one ``make signoff`` of commit 40d3eca, started at
8 threads in a clean clone on an empty build folder and not touched while
it ran. The same build was then read by ``signoff run --release``, by
``make handoff``, by the layout pictures and by further draws of the drc
check, each with an output folder of its own.

The flow changes of the release are described in the run records "power
and hold buffers of release 1.1 by cause", "scan order after the clock
tree", "hold repair recovery at the tree stage and in the trial" and
"hand-off constraints by corner and shift-mode models". Two commits were
started as the release build before this one and stopped. The first
(5def607) held a runs/signoff.csv with the release 1.1 figures, so its
record check could not have passed, and it was stopped in detailed
routing. The second (587f330) held a chain check that did not look through
the HB delay cells, which the own checks of the trial had just shown, and
it was stopped in synthesis.

2 Sign-off
==========

``signoff run`` in ``make signoff`` ended as follows::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build took 1 h 47 min from synthesis to the GDS, including three
attempts of the repair stage's route. It stopped twice with DRT-1231, on
``u_coherent/offset[15]_reg/SE`` and on
``u_equalizer/product_tap[0][6]_reg/SE``, as in the trial, and
``flow/eco_run.sh`` routed it clean at the third attempt. The sign-off run
took 31 min beside other runs.

The databases of every stage equal those of the trial build ("hold repair
recovery at the tree stage and in the trial") byte for byte, from the
synthesized netlist through ``final/final.odb`` to ``eco/final.odb`` and
``eco/final.def``, and every figure of the sign-off report equals the
trial's. runs/signoff.csv, recorded on the trial before this build, is
therefore this build's record, and the record check passed on it.

The release's own targets are given in the next table.

====================================  ============  ============  ============
Target                                Release 1.1   Limit         Release 1.2
====================================  ============  ============  ============
Hold buffers in the final database    7,509         3,750         1,325
Final standard cells                  120,868       117,500       114,659
Power at the bench workload, TT       80.5 mW       79.0 mW       76.2 mW
Setup at SS                           +1.7 ps       +1.7 ps       +3.3 ps
Hold at FF, worst of both modes       +4.0 ps       +4.0 ps       +6.6 ps
====================================  ============  ============  ============

The power by group is given in the next table, in mW, beside release 1.1's
(run record "power and hold buffers of release 1.1 by cause").

=============================  ============  ============
Group                          Release 1.1   Release 1.2
=============================  ============  ============
Clock network                  14.60         10.47
Registers                      17.82         17.81
Combinational                  7.98          7.83
Macros                         40.12         40.12
Total                          80.51         76.23
=============================  ============  ============

3 Own checks
============

Every own check of ``make signoff`` passed, and the target ended with exit
status 0. The last lines of the checks::

  CHECK CHAINS PASS
  SCAN SHIFT PASS
  DIVIDER PHASE NETLIST PASS: 37 releases, E0 on edge 26 in 37 timed releases, 2850 clk_core, 1245 clk_half and 637 clk_quarter edges
  VT SHARE PASS: SLVT 9.6% of 114372 cells, limit 28%
  SLACK PAIRS PASS
  CLOCK FIGURES PASS
  UTILIZATION PASS
  HOLD BUFFERS PASS: 1325 within the limit of 3750

``check-chains`` passed on the stitched database and ``check-chains-final``
on the final one, which equals the tree stage's chain report. The hold
buffers feed SRAM inputs (300), scan inputs (219), data pins (34) and
other pins (772). Insertion at SS is 314.1 ps on clk_core, 322.1 ps on
clk_half and 288.2 ps on clk_quarter, and skew is at most 38.6 ps in a
domain and 66.2 ps at a crossing (clk_half to clk_quarter, SS). These
reports equal the trial's.

4 DRC windows
=============

The drc check of the sign-off run draws 87 of the die's 432 windows of
10 um, favouring those that hold more wires. It was run again on the
GDS of this build with other draws (``signoff run signoff/demod.toml
-D build=FOLDER --only drc --seed N``, each with an output folder of its
own, 7 cores each), and ``scripts/drc_windows.py`` counted the windows that
the draws covered together. It locates each window by the centre of the
shapes of its cut GDS that lie inside 20 um and counts windows of
different draws closer than 4 um as one. It was seen to fail on a folder
with no window and to count a draw given twice once.

The draws on this build are given in the next table. Every draw passed
with 0 violations beyond the rules that stock blocks break.

==========================  =======  ==============  ===============  ========
Draw                        Windows  Not drawn yet   Covered          Result
==========================  =======  ==============  ===============  ========
sign-off run (default)      87       87              87 (20.1%)       PASS
``--seed 1``                87       69              156 (36.1%)      PASS
``--seed 2``                87       43              199 (46.1%)      PASS
``--seed 3``                87       42              241 (55.8%)      PASS
``--seed 4``                87       26              267 (61.8%)      PASS
==========================  =======  ==============  ===============  ========

Seeds 1 to 4 gave exactly the same markers on this build as on the trial
build, whose GDS comes from the same final DEF. Seeds 5 to 9 were run on
the trial build only, and took the count to 285, 299, 304, 315 and 323 of
432 windows (74.8%), all passing. Each draw took about 8 minutes on 7
cores. The last draws added 5 to 14 windows each, because the draw
favours dense windows and seldom takes the sparse ones along the SRAMs.


5 Hand-off
==========

``make handoff`` on this build, from the same commit, wrote the views and
read them back in 12 minutes at 6 threads::

  Flat func ff demod.v linked, demod.spef read (188 of 115612 drivers bare), demod_func_ff.sdc read
             worst port slack ps: input setup 287.5, input hold 7.8, output setup 216.6, output hold 55.1
             worst slack of all endpoints ps: setup 216.6, hold 7.8
  HANDOFF READBACK PASS

The read-back times the flat netlist in both modes at SS and FF, each with
its own corner's SDC, and reads the shift-mode models, in which every one
of the 34 scan_in, scan_out, scan_en and scan_mode bits has its arcs on
scan_clk. Its report and its latency measurements equal those of the same
target on the trial build, from which the integration notes took their
figures. The failures of the read-back on the release 1.1 SDC and on a
functional model in place of a shift model are in the run record
"hand-off constraints by corner and shift-mode models".

``signoff run --release`` on this build, with an output folder of its own,
ended with ``SIGNOFF PASS demod: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``.


6 Not checked
=============

The SRAM views remain typical only, so every SRAM figure is an estimate.
The drc draws did not reach every window, and the windows over the SRAMs
hold only their LEF pins. CI was not timed on an otherwise idle machine in
this release. The trial of .ci/run on a clean clone of commit 40d3eca
passed in 25.7 minutes on 7 cores beside the release build.


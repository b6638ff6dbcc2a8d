==================================================
Run record: closure of the sign-off classes
==================================================

Runs
====

The build was started as ``make signoff`` in a clean clone of commit
0e3ea94, with build/ linked to an empty cache folder. It stopped in the
repair stage, where detailed route ended with DRT-1231 on a pin of a net
that the stage had not touched. The repair stage was changed three times
(commits 0264488, 174912f and c8eda4a), and ``make signoff`` was started
again in a clean clone of commit c8eda4a on the same cache folder. The
inputs of every stage up to detailed route are equal in both commits, so
the content stamps kept those stages, and the repair stage, the GDS, the
placed reports, ``signoff run`` and the own checks ran from c8eda4a. Every
stage ran at 8 threads. A second ``signoff run --record`` on the same build
ran from commit 7f075f3, which changes only the sign-off configuration.

Causes and fixes
================

Each class of the last sign-off (run record "detailed route, repair and
GDS") was traced to its cause before this build. The fixes are given in
the next table.

============================  =============================================  ==========================================
Class                         Cause                                          Fix
============================  =============================================  ==========================================
drc, routing, lvs             the repair stage wrote its views after         views written before extraction, swaps in
                              extraction, which drops 198,392 router         a second session (run record "layout
                              patches                                        misses of the repaired database")
rtl                           register arrays widened into rows, reset       arrays mapped before the memory passes,
                              flops merged into their copies                 reset flops kept (run record "register
                                                                             names for the RTL comparison")
electrical                    a 90-load net passed placement repair and      fanout limit of 40 and a 20% slew and
                              broke the slew limit once routed               capacitance margin in repair
clocks, tree                  the divider flops hung on the clk_core port    one buffer of their own on the port net
                              net
clocks, slew                  leaves of 20 flops over 40 um, and SRAM clock  leaves of 16 flops over 25 um, and a leaf
                              pins with their wires hung on leaf nets        buffer of its own for each SRAM pin
constrained                   no delay on the scan ports in the func SDC     zero budgets on clk_core
slack, shift hold             the repair stage's port buffer on scan_in      port buffers at placement, scan_in buffers
                              came after the last shift-mode hold repair     at stitching
mutants                       no run with only scan_clk running              scan-mode power-up in the reset_both run
============================  =============================================  ==========================================

The new synthesis left one carry chain in sync (``now_age_up`` to
``next_half``) at -39.1 ps after global-route repair, with every cell on it
already SLVT. The repair stage now delays the clock of such capture flops
by one BUFx2 a round, where the paths that they launch keep 10 ps and the
domain stays within 70 ps of skew, and hold repair follows. On the routed
database of this build 13 clock pins were delayed in one round.

In both repair runs the router stopped in pin access with the line below,
on the scan enable net of one flop, which the stage had not touched::

  [ERROR DRT-1231] Pin u_coherent\/frequency\[14\]\[12\]_reg/SE does not have access point

Unrouting the nets of every cell within 1 um of a changed cell did not
help. A second ``detailed_route`` in the same session after the error
passed pin access, but then reported 5,329 violations at 30% and made no
progress at 50% for a quarter of an hour, so it was stopped. The pin is now
listed in ``ECO_UNROUTE_PINS``, its net loses its wire before the
incremental global route, and the route passed pin access at once and
ended with 0 violations after three iterations.

Figures by stage
================

The flow's own reports give the figures in the next table (setup at SS,
hold at FF, both corners in one session, WNS in ps).

============================  ========  =============  ===========  ==========
Stage                         Cells     Utilization    Setup WNS    Hold WNS
============================  ========  =============  ===========  ==========
synthesis                     113,597   54.2% start    -            -
placement                     -         58%            -0.6         -
clock tree and repair         114,786   60%            -17.6        5.0
global route and repair       120,845   62%            -39.1        5.2
detailed route (extracted)    120,845   62%            -16.2        4.9
repair stage                  120,864   61.3% final    +3.0         +3.1
============================  ========  =============  ===========  ==========

Global route ended with no overflow (19.4% of the resources used on M2
to M7). Detailed route took 27 minutes and 18.7 GB and ended with 0
violations. The tree stage inserted 3,341 functional and 4,158 shift-mode
hold buffers, against 5,393 and 3,947 in the last sign-off build.

Results
=======

``signoff run`` of c8eda4a gave SIGNOFF FAIL with 25 checks passed. The
checks that changed from the last sign-off build are given in the next
table.

==============  =====================================  ===========================================
Check           Last sign-off build                    This build
==============  =====================================  ===========================================
drc             28,118 V1.M2.EN.2 and three more       0 beyond the stock list; 0 gds/wires
                classes; 16 gds/wires
lvs             16 gds/wires                           7 of 7 items
routing         34,106 rule misses                     0
rtl             2,789 registers, 134 macro inputs      7 of 7 items
electrical      13 pins at SS, 18 at FF over 320 ps    0 (worst 290.8 ps at SS)
clocks          4 divider flops without a tree; 24     19 of 19 items (worst clock pin 28.4 ps at
                clock pins over 60 ps at TT            TT)
constrained     no delay on the scan ports             19 of 19 items
slack           shift hold -26.7 ps at SS              shift hold -0.2 ps at FF; all else met
sdc             22 of 22 items                         20 of 22: the port entries lacked the
                                                       scan ports' new func budgets
crossings       7 of 7 items                           6 of 7: scan_out[15] in func mode
mutants         25 of 30                               26 of 30
==============  =====================================  ===========================================

Setup at SS is +3.0 ps, and hold in functional mode is +18.0, +8.3 and
+3.1 ps at SS, TT and FF. Power at the bench workload is 80.5 mW, the
static drop 1.89%, and the wire 604 mm with 1.22 million vias.

The own checks passed except the per-pair slack report, which shows the
same shift-mode hold miss (-0.2 ps at FF). Clock insertion at SS is 326.8
ps on clk_core, 308.8 ps on clk_half and 303.5 ps on clk_quarter, the
largest skew in a domain 45.6 ps (clk_quarter) and at a crossing 68.9 ps
(clk_core to clk_quarter). The SLVT share is 9.2% of 120,577 cells, and
utilization 54.2% at the start and 61.3% at the end. Scan shift passed on
16 of 16 chains of the final netlist, and the divider phase on the final
netlist passed with 37 releases, each on clk_core edge 26.

The hold buffers number 7,510 (6.2% of the cells) in 4,300 chains. Of
these, 2,755 feed scan inputs, 1,191 feed SRAM inputs and the rest data
paths. The densest 20 um tiles lie west of the history SRAM, where its
pins are.

Hand-off views
==============

``make handoff`` ran on this build at commit c8eda4a and ended with HANDOFF
READBACK PASS. Some lines of its read-back report::

  LEF        read_lef: macro demod, class BLOCK, 179.442 um by 231.930 um
  Netlist    read_verilog, link_design demod: 120864 cells, 10 macros, 16555 scan flops
  GDS        drawn extent 179.442 um by 231.930 um inside the LEF size 179.442 by 231.930 um
  Model ss   103 inputs and 103 outputs timed
  Flat func ss  worst port slack ps: input setup 217.2, input hold 24.9, output setup 200.9, output hold 110.6
  Flat func ff  worst port slack ps: input setup 247.4, input hold 108.4, output setup 446.2, output hold -43.4

The output hold at FF on the flat netlist (-43.4 ps) comes from the
hand-off SDC's single port delay, derived at SS, as the integration notes
(section 7) explain. It is not a miss of the block.

Not run or not met
==================

The shift-mode hold path at FF (-0.2 ps) runs from the reset copy
``core_copy[0]`` to the first stage of the AXI side's modem-reset
synchronizer. The copy became a plain flop off the chains in this build,
and the shift-mode hold repair after the tree judged the path with
placement parasitics. The repair stage repairs functional hold only, so no
later step saw it. It stands in signoff/pending. A shift-mode hold repair
in the repair stage would close it and was not run.

The sdc and crossings failures were in the sign-off configuration. Commit
7f075f3 adds the func budgets of the scan ports to their port entry and a
crossing entry for scan_out[15]. The record check failed because
runs/signoff.csv held the last build's figures. On the same build, ``signoff run --record`` of the configuration of commit
14b7e0d gave SIGNOFF OPEN with 26 checks passed (open slack and sdc, both
listed) and wrote runs/signoff.csv, and ``signoff run --release`` gave
SIGNOFF FAIL with 27 checks passed (failed slack and sdc).

The hold buffers were not reduced further. Ordering the chains along the
tree leaves, which could remove many of the scan-input buffers, was not
tried.

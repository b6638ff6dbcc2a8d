==========================================================
Run record: power and hold buffers of release 1.1 by cause
==========================================================

Runs
====

Every figure below is measured on the release 1.1 build of commit 135df45
(final database and per-corner SPEF of its sign-off run), read only. The
power is regrouped from the sign-off power run's per-instance table at TT
and the bench workload. The hold chains were timed by
``scripts/hold_causes.tcl`` in four OpenROAD sessions (functional and shift
mode, SS and FF), each with one corner loaded, the sign-off SPEF of that
corner and seed 2026. Every session ran on two cores.

Power by group
==============

Instances are grouped on the final database by ``scripts/power_classes.tcl``
and summed by ``scripts/power_groups.py``. A cell is in the clock network
when it is reached forward from ``clk_core``, ``aclk`` or ``scan_clk``
through combinational cells and clock gate CLK pins (1,425 cells, every
driver of a net the flow marked CLOCK among them). The switching power of a
net is charged to its driver, as in the per-instance table. The sign-off
adds a stated power per macro (power.macro_mw of the sign-off limits) to the
macro's Liberty power, and that term has no kind, so it has a column of its
own. The table is in mW.

======================================  ==========  ==========  ==========  ==========  ==========  ==========  ========
Group                                   Instances   Switching   Internal    Leakage     Stated      Total       Share
======================================  ==========  ==========  ==========  ==========  ==========  ==========  ========
Clock network                           1,425       6.54        8.00        0.06                    14.60       18.1%
Registers                               16,583      0.75        17.03       0.04                    17.82       22.1%
Combinational, without hold buffers     246,386     3.83        3.71        0.13                    7.67        9.5%
Hold buffers                            7,509       0.13        0.18        0.00                    0.31        0.4%
Macros                                  10          0.14        19.68       1.29        19.00       40.12       49.8%
Total                                   271,913     11.39       48.59       1.52        19.00       80.51       100.0%
======================================  ==========  ==========  ==========  ==========  ==========  ==========  ========

The total equals the sign-off's 80.51 mW, and the clock, register,
combinational and macro rows equal its own groups (14.60, 17.82, 7.98 and
40.12 mW). The instance count includes fillers, decaps and taps, which
carry leakage only. The hold buffers cost 0.31 mW, so removing them saves
area and cells rather than power.

Hold chains by cause
====================

A chain is a run of hold buffers from its head to the first non-hold load,
classed as in ``make hold-buffers``. The database holds 402 SRAM, 2,441
scan, 182 data and 1,278 other chains. Each class was sampled with 15
chains drawn at random and its 3 longest. Each row of the next table
gives the median chain delay, the clock skew as the hold check sees it
(capture minus launch clock arrival less the reconvergence credit), how
many paths would still pass hold with the chain delay taken off
(bare), and how many would pass with the chain taken off and the skew set
to zero (zero). Leaf counts the paths whose launch and capture flops hang on
different leaf buffers, tree those on different scan clock muxes, and
margin is the library hold time at the capture pin. Times are in ps.

=======================  =====  =====  =====  ============  =====  =====  =====  =====  ====  ======
Class, mode, corner      Paths  Chain  Skew   Skew range    Bare   Zero   Cross  Leaf   Tree  Margin
=======================  =====  =====  =====  ============  =====  =====  =====  =====  ====  ======
SRAM, func, SS           18     98.6   54.1   12.5 to 72.8  13     18     14     18     18    50.0
SRAM, func, FF           18     45.8   40.4   6.7 to 56.5   11     17     14     18     18    50.0
Scan input, shift, SS    18     35.0   9.6    0.7 to 40.6   18     18     0      17     0     9.3
Scan input, shift, FF    18     16.3   6.0    0.6 to 27.0   16     18     0      17     0     5.1
Data, func, SS           18     27.7   44.8   0.0 to 86.2   18     18     14     15     14    4.4
Data, func, FF           18     12.8   29.1   -0.1 to 59.6  18     18     14     15     14    4.9
Other, func, SS          18     29.2   29.6   5.0 to 72.4   18     18     6      18     16    50.0
Other, func, FF          18     14.2   20.3   3.2 to 55.8   16     18     6      18     16    50.0
=======================  =====  =====  =====  ============  =====  =====  =====  =====  ====  ======

The table is printed by ``scripts/hold_summary.py`` from the four session
outputs. Cross counts paths whose launch and capture clocks differ. In the
functional sample the pairs were clk_core to clk_half (25), clk_core to
clk_core (19), clk_half to clk_half (18), clk_quarter to clk_core (7),
clk_half to clk_quarter (2) and aclk to aclk (1).

SRAM inputs
-----------

Most sampled SRAM chains feed the history SRAM (``u_history``), whose clock
comes from an SRAM clock driver on the clk_half tree while its write data
is launched on clk_core leaves. The macro clock pin arrives at 229.2 ps at
FF, 40 to 56 ps after the launching flops' clocks (173 to 190 ps), and the
macro asks for 50 ps of hold on top. The SRAM views are typical only. The
constraints give them a 0.90 early and 1.10 late cell derate (functional
SDC, derates), but that derate applies to the macro's delays and not to its
hold check, so the 50 ps at FF is the Liberty value as it stands. The
chains of the delay and tap SRAMs on clk_half are short (23 to 35 ps) and
sit on paths with 20 to 28 ps of reconvergence credit. Clocking the SRAM
pins no later than their launching registers, for example by taking the
history write data from clk_half flops near the macro or by moving the
SRAM clock drivers earlier in their tree, would remove most of this class.
The 50 ps requirement itself stays as long as the typical views are used.

Scan inputs
-----------

In shift mode every scan hop is timed on scan_clk through one of the four
scan clock muxes. Every sampled hop stayed on one mux tree, and 17 of 18
hopped between two different leaf buffers. The skew per hop at FF was
0.6 to 27.0 ps with a median of 6.0 ps, and the SI hold time is about 5 ps.
At FF 16 of 18 hops would pass with their chain taken off, and all 18 at
zero skew. The chains of this class are short (one or two buffers). Ordering
each chain so that consecutive flops share a leaf buffer, which the
location-only stitching does not do, would remove most of them.

Data
----

The sampled data chains sit in ``u_handoff`` (clk_core to clk_half),
``u_packer`` (clk_quarter to clk_core), ``u_config_regs``,
``u_discriminator`` and ``u_slicer``, and 14 of 18 are crossings between
the modem clocks. Skew is the larger term (median 29 ps at FF, up to 60 ps),
so the divided clocks reach these capture flops later than clk_core reaches
the launching ones. Every sampled path would pass at FF without its chain.
Balancing the divided trees to the crossing endpoints rather than to the
mean register latency would remove this class.

Other
-----

The other chains feed a gate ahead of their endpoint. In the sample, 12 of
18 still end at SRAM write data (9 on the tap SRAMs, all on clk_half), and
the rest end at D pins of plain flops, 4 of them crossings out of clk_core.
Their skew is 20 ps at FF (median), and 16 of 18 paths would pass without
their chain. The SRAM and crossing fixes above would remove most of them.

Not measured
============

- The bare and zero columns subtract the chain delay from the present slack.
  They do not retime the path with the chain removed, so the load and wire
  of the chain are still counted.
- Every sampled path passes with its chain taken off at some corner, and
  that is not explained here. The buffers may have been sized on the
  parasitics of an earlier stage.
- The capture leaf of the delay and tap SRAMs was not traced, because the
  walk did not find their clock pin by name. Those rows have no capture
  branch.
- Scan hops were sampled only among hops that carry hold buffers, so the
  share of leaf crossings among all hops was not measured.
- Only 18 chains per class were timed. The longest chains are in the sample,
  but the medians are those of 15 random chains and 3 long ones.
- TT was not timed.
- No row was added to the run table, because its columns describe a build
  stage and this run built nothing.

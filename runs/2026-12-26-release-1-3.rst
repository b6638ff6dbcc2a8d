===============================
Run record: release 1.3 build
===============================

1 Runs
======

Release 1.3 adds spare cells to the layout and a metal-only ECO stage, and
closes the findings of the release 1.2 review. The RTL, the outline and
the limits are those of release 1.2. It was built by one ``make signoff``
of commit 254694d, started at 8 threads in a clean clone on an empty
build folder and not touched while it ran. A trial build of the same flow
(``trial13b`` below) ran beside it from the release 1.2 stages up to the
power grid, which the change leaves as they were, on 7 other cores.

The runs that led to this flow are given in the next table. Each trial
copied the release 1.2 stages up to the power grid and ran from the
placement.

==========================  =====================================================
Run                         Result
==========================  =====================================================
trial13, first start        ``check-placed``: 3,472 supply pins on no supply net,
                            all on dont_touch spares (``global_connect`` skips
                            dont_touch cells); stopped at the tree stage
trial13, second start       ``make early``: constrained fails, "248 register clock
                            pins have no clock" (spare flops with the clock pin
                            tied low); stopped at the tree stage
trial13, third start        to the GDS; ``signoff run``: 27 passed, goals fail
                            with hold 4.3 ps at FF in shift mode against 6.0;
                            spare check fails (u_coherent 2.727 clusters per
                            1000 um2 against the block's 3.798)
trial13, repair again       repair stage alone, reading the SDC after the SPEF:
                            hold at FF +12.9 ps in functional and +10.4 ps in
                            shift mode (one corner a session)
trial13b                    the release flow, byte for byte equal to the release
                            build (section 2)
==========================  =====================================================

2 Sign-off
==========

``signoff run`` in ``make signoff`` ended as follows::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` took 3 h 01 min, beside trial13b and the ECO runs, and
ended with exit status 0 after every own check had passed::

  HOLD BUFFERS PASS: 1457 within the limit of 3750
  SPARE MAP PASS
  SPARES PASS
  CHECK FAIL: grid point spare_x00y00 at (9.72, 5.96) um holds no cluster
  SPARE CHECK FAILS AS EXPECTED: exit status 1, grid point of spare_x00y00 reported
  MAKE_SIGNOFF_EXIT=0 SECONDS=10891

The record check compared with the runs/signoff.csv of the commit, which
trial13's third start had recorded, and passed within its 2% (setup +10.7
against +1.7 ps, which is 1% of the period). trial13b, the same commit
built beside the release build, gave every stage database byte for byte
equal to the release build's, from ``place/placed.odb`` to
``eco/final.odb`` and ``eco/final.def``, and its ``signoff run --record``
(SIGNOFF PASS, 28 passed) wrote the figures of this build, which are the
runs/signoff.csv committed after it.

The release's own targets are given in the next table.

=========================================  ============  ================  ============
Target                                     Release 1.2   Limit             Release 1.3
=========================================  ============  ================  ============
Spare cells, share of the standard cells   none          at least 1%       1.60%
Standard cells other than spare and tie    114,659       117,500           114,985
Power at the bench workload, TT            76.2 mW       79.0 mW           77.2 mW
Setup at SS                                +3.3 ps       0 ps              +1.7 ps
Hold at FF, worst of both modes            +6.6 ps       +6.0 ps           +7.7 ps
Hold buffers in the final database         1,325         3,750             1,457
Attempts of the repair-stage route         3             1                 1
=========================================  ============  ================  ============

3 Spare cells
=============

The spares are inserted in the place stage after global placement
(floorplan and clocking, section 8). Three faults of the first version
were found by the trials and fixed:

- ``global_connect`` skips dont_touch cells, so the supply pins of the
  logic spares stayed open. They are now connected before dont_touch is
  set.
- A spare flop with its clock pin tied low is a register clock pin with no
  clock, which the sign-off constrained check rejects (``make early`` on the
  placed database)::

    FAIL  constrained  16 of 19 items passed, 245 s
            fail clock/func: 248 register clock pins have no clock: spare_x00y00_flop0/CLK, ...

  The check has no entry that could list such pins, so the spare flops now
  hang on the clk_core and clk_half nets ahead of the tree, with D, SI and
  SE tied low. This departs from the plan of the release, which held their
  clock pins inactive. The tree builder balances them with their
  neighbours, and a fix that needs a flop of the other domain or of
  clk_quarter moves its clock pin to the nearest leaf of that tree.
- On a grid of 15 um from the core's south-west corner, the last 10 um of
  the core's east side had no grid column, and grid points in the bank
  channel and the pin strips were dropped, so u_coherent, which lies along
  the banks and the east edge, held 2.7 clusters per 1000 um2 of its area
  against 3.8 for the block. The grid now has 20 um pitch and is centred on
  the core, a point in a keep-out gives its cluster to the nearest clear
  point of its square, and the centres of squares whose registers are at
  least 30% in u_equalizer, u_coherent or u_sync get a second cluster.

On the release database ``make check-spares`` reports 145 clusters on a
20 um grid, every open grid point holding one, with 1,885 spare cells
(1.60% of the 117,450 standard cells) and 580 tie cells of at most 8 loads.
Every spare and tie cell is FIRM and every logic spare dont_touch. The
farthest register from a cluster lies 14.0 um away
(``u_ingest/buffer_write_data[14]_reg``). The cluster density by placed
area is given in the next table.

==============  ========  ==================  =====================
Area            Clusters  Placed area, um2    Clusters per 1000 um2
==============  ========  ==================  =====================
block           145       30,000              4.833
other units     49        11,025              4.444
u_equalizer     49        9,450               5.185
u_coherent      23        4,775               4.817
u_sync          24        4,750               5.053
==============  ========  ==================  =====================

With one cluster removed from a copy of the database the check fails and
names the empty grid point (``check-spares-fails``).

4 Repair-stage route
====================

In release 1.2 the repair stage's detailed route stopped twice with
DRT-1231, on ``u_coherent/offset[15]_reg/SE`` and
``u_equalizer/product_tap[0][6]_reg/SE``, and routed at its third attempt.
Nothing was placed or resized within 15 um of either flop, and neither
net was touched. The first detailed route cuts each wire at the edges of
its routing windows, which are gcell edges, and both scan-enable wires
were cut exactly on the M2 pin bar of the SE pin (at x 91.770 and 103.740
um), whose access points lay on the other side of the cut. The
incremental route takes the pin as reached at the cut and stops when the
window on that side holds none of the pin's access points.

The repair stage now unroutes, before its route, every routed net with a
wire point or via on a gcell edge that lies on a pin of the same net
(``flow/eco.tcl``). On the release 1.2 inputs these were 84 nets (22 SE,
27 SI, 22 SRAM pins and 13 others), the route finished at its first
attempt, and setup (+3.3 ps), hold (+8.3 ps) and the 1,325 hold buffers
were unchanged. ``flow/eco_run.sh`` keeps the retry as a guard and writes
the attempt that routed to ``attempts.txt``.

==========================  ==========  ==========
Build                       Nets cut    Attempts
==========================  ==========  ==========
release 1.2                 not looked  3
release 1.2 inputs, fixed   84          1
trial13, third start        100         1
release 1.3                 90          1
==========================  ==========  ==========

5 Worst paths and the delayed clock pins
========================================

``make worst-paths`` reports the ten worst setup paths at SS and the five
worst hold paths at FF in each mode, with the clock arrival at both ends
and any clock pin delayed by the repair stage's useful skew. In release
1.2 setup was -18.9 ps after the detailed route and closed through 14
delayed clock pins, all in u_sync and all clk_core to clk_core, in two
classes given in the next table (SS, before the delay).

====  ===============================  =======  ===========================================
Pins  Registers                        Slack    Cause
====  ===============================  =======  ===========================================
1     ``next_half[17]``                -18.9    age compare and the 18-bit half-sum carry
                                                chain, 25 logic cells, 749 ps of cell delay
13    ``half_table[1][*]``,            -1.6 to  channel-1 write enable of the channel
      ``phase_table[1][13:15]``        -7.9     records, 10 buffers and 135 to 153 um of
                                                wire from ``update_channel[3]``
====  ===============================  =======  ===========================================

The second class is long because of wire, so the registers of the channel
records and the logic of their data inputs were tried as placement
clusters ahead of global placement (``flow/place_bounds.tcl``, on 3 cores
beside trial13). The placer of this OpenROAD counts every fixed cell of the
core against a region's area and a 1,015 um2 fence did not converge, and it
ignores net weights, so clusters were used, set out again in their initial
order after global placement. The clusters took the write-enable class
from -1.6 to -7.9 ps to +14 to +280 ps, but pulled the half-sum adder
apart, as the next table shows, and were not adopted. ``PLACE_BOUNDS``
stays empty.

==============================  ============  ==================  =====================
Tree stage, setup at SS         No clusters   Records and adder   Records alone
==============================  ============  ==================  =====================
WNS / TNS, ps                   -7.6 / -7.6   -33.6 / -36.5       -42.9 / -57.9
``next_half[17]``, ps           -7.6          -33.6               -43.0
The 13 record pins, ps          +12 to +22    +27 to +206         +161 to +302
==============================  ============  ==================  =====================

On the release 1.3 build setup was -11.1 ps after the detailed route and
closed at +1.7 ps through 13 delayed clock pins of the same two classes:
twelve of the records of channel 1 and ``next_half[17]``. The ten worst
setup paths of the final database at SS are all in u_sync::

  rank    slack launch       arrival capture      arrival cells logic    cell    wire  length    span  delayed clock pin
     1      1.7 clk_core       330.2 clk_core       274.4    14     4   652.6    90.5   137.1    49.8  -
       from u_sync/update_channel[2]_reg/QN
       to   u_sync/half_table[1][5]_reg/D
     5     11.1 clk_core       327.1 clk_core       272.8    12     5   613.1    84.6   151.0    52.3  -
       from u_sync/now_state[2]_reg/QN
       to   u_sync/half_table[7][11]_reg/D
     6     11.4 clk_core       326.7 clk_core       302.9    27    25   747.7    10.8    85.0    35.3  skew_buffer_1_028362
       from u_sync/now_age_up[12]_reg/QN
       to   u_sync/next_half[17]_reg/D
    10     14.6 clk_core       331.6 clk_core       281.8    21    18   740.9     3.3    21.8     6.2  -
       from u_sync/history_write_data[181]_reg/QN
       to   u_sync/u_correlator/group_sum[11][5]_reg/D

Ranks 2 to 4, 8 and 9 are further bits of the same record writes. The
five worst hold paths at FF in each mode are led by a scan-input path into
a delayed clock pin, whose skew buffer moves its capture 46 ps later::

  4 Hold, functional mode, FF
     1      7.7 clk_core       183.2 clk_core       229.1     0     0     0.0     0.5     5.9     5.9  skew_buffer_1_928371
       from u_sync/half_table[15][4]_reg/QN
       to   u_sync/phase_table[1][13]_reg/SI
     2     10.9 aclk               - aclk           180.9     3     2    40.9     7.0    31.9    31.6  -
       from s_axi_wdata[20]
       to   u_axi_regs/request_data[20]_reg/D
     3     11.2 clk_core           - clk_core       206.7     2     1    28.3    15.9    93.1    92.9  -
       from sample_q[12]
       to   u_ingest/port_entry[12]_reg/D
  5 Hold, shift mode, FF
     1      7.7 scan_clk       207.6 scan_clk       255.9     0     0     0.0     0.5     5.9     5.9  skew_buffer_1_928371
       from u_sync/half_table[15][4]_reg/QN
       to   u_sync/phase_table[1][13]_reg/SI
     2     11.5 scan_clk       206.5 scan_clk       229.8     1     0     9.8     0.3     1.9     1.3  -
       from u_config_regs/acknowledge_reg/QN
       to   u_axi_regs/u_acknowledge_sync/first_stage_reg/D

The full report is ``build/demod/signoff_own/worst_paths.rpt`` of the
build.

6 Slack pairs and the read order
================================

The SDC of each mode sets the port budgets against the clock arrival at a
register that it picks while it is read (``at_mean_arrival``). The
sign-off timing check reads the SPEF, then the SDC, then the SPEF again.
``make slack-pairs`` read the SDC first, and so did the repair stage. The
slack-pair figures of release 1.2 in the new order are given in the next
table (ps; input setup, input hold, output setup, output hold), beside
sign-off's own figures.

==========  =========================================  =========================================
Mode        ``make slack-pairs``                       Sign-off timing check
==========  =========================================  =========================================
func SS     96.914, 25.215, 125.718, 112.578           96.914, 25.215, 125.718, 112.578
func FF     287.494, 7.748, 216.603, 55.164            287.494, 7.748, 216.603, 55.164
shift SS    7181.186, 16.749, 7316.608, 102.281        7181.185, 16.749, 7316.608, 102.281
shift FF    7432.188, 9.620, 7464.237, 46.055          7432.188, 9.620, 7464.237, 46.055
==========  =========================================  =========================================

The only difference, 1 fs, comes from sign-off printing in ns to six
decimals. In the old order the worst hold read 27.5, 9.3 and 22.9 ps
where sign-off reads 25.2, 7.7 and 16.7 ps.

7 Hold margin
=============

Every hold repair of the flow keeps 9 ps, shift mode in the repair stage
included (5 ps in release 1.2). On trial13 that alone gave hold at FF of
+5.6 ps in functional and +4.3 ps in shift mode at sign-off, on the input
path from ``sample_q[12]`` to ``u_ingest/port_entry[12]_reg``, which the
repair stage read as +9.9 ps: it read the SDC before the SPEF, and so timed
the port against another reference register than sign-off. With the
repair stage reading in sign-off's order, trial13 gave +12.9 ps and +10.4
ps in one-corner sessions.

On the release build the sign-off run gives hold at FF of +7.7 ps in both
modes, at TT +14.9 ps, and at SS +27.6 ps in functional and +20.9 ps in
shift mode. ``make slack-pairs`` of the same build gives the same worst
slacks, and its port figures equal those of sign-off's own reports, as the
next table shows (ps; input setup, input hold, output setup, output hold).

==========  =========================================  =========================================
Mode        ``make slack-pairs``                       Sign-off timing check
==========  =========================================  =========================================
func SS     42.358, 29.999, 132.219, 101.723           42.358, 29.999, 132.219, 101.723
func FF     265.208, 10.943, 223.152, 46.643           265.208, 10.943, 223.152, 46.643
shift SS    7181.983, 28.606, 7324.763, 98.057         7181.983, 28.606, 7324.763, 98.057
shift FF    7423.624, 11.601, 7464.603, 43.840         7423.624, 11.601, 7464.602, 43.840
==========  =========================================  =========================================

8 Hand-off
==========

``make handoff`` of commit 254694d on this build wrote every view and
failed in the flat read-back::

  handoff_check: flat: demod.spef leaves 2097 of 118403 drivers without parasitics
  HANDOFF READBACK FAIL

The read-back still counted every unannotated driver, 2,093 of them open
spare outputs, against its limit of 1%, where the other timing scripts
already left outputs without a load out. With the same rule
(``scripts/annotation.tcl``, commit f03f115), ``make handoff`` on the same
build redid only the read-back and passed::

  Flat func ff demod.v linked, demod.spef read (4 of 118403 drivers bare), demod_func_ff.sdc read
             worst port slack ps: input setup 265.2, input hold 11.0, output setup 223.1, output hold 46.6
             worst slack of all endpoints ps: setup 223.1, hold 7.7
  HANDOFF READBACK PASS

The read-back found the 2,465 rows of the spare map in ``demod.v`` with
their cells, and every spare of the netlist in the map.

9 Not checked
=============

The drc check ran on the default draw of the sign-off run only (87 of the
die's 432 windows); no further seeds were drawn on this build. The repair
stage still reads hold at FF with both corners loaded, and its report can
read up to 5 ps apart from the one-corner figures of sign-off.

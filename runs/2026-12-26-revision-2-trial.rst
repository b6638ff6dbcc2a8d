==============================================================
Run record: revision 2 on a trial of the release 1.3 base
==============================================================

1 Runs
======

Revision 2 makes PACKETS saturate at 0xFFFF and ID read 0xB07E0D02
(interface specification, sections 5 and 7), delivered by a metal-only
ECO on the spare cells of the release 1.3 layout. The base was taken as a
trial: a copy of the build folder of the release 1.3 build (commit
254694d), whose stage databases equal those of that build byte for byte
and are the databases that ``make`` rebuilds from this repository, since no
input of a base stage changed after 254694d. The commands ran on it with
this repository at commits 4dd0936, 3d82d35 and 31efd15 (the patches of
sections 3.2 and 3.3)::

  make revision revision-synth revision-cones
  make metal-eco
  signoff run signoff/demod_eco.toml --record --out build/signoff/demod_eco
  make -k signoff-own THREADS=6

The ECO stage ran at 8 threads beside CI trials. The clean-checkout
``make signoff`` of release 1.4, ``signoff run --release``, the hand-off
of that build and its drc draws were not run in this session.

2 Source patch and copy
=======================

``eco/revision2.patch`` changes the ID constant of ``demod_pkg``, the
PACKETS counter of ``config_regs``, the same two values in the case
generator, the register file unit test, the case folder of the testbench
and the file lists of the copy's ``design.json``. ``make revision`` applied
it to a copy in ``build/demod/revision2`` and regenerated the cases there
over copies of the locked ones. The bench of the copy differs from the
locked bench in one line::

  217c217
  <     folder = $sformatf("tests/cases/%s", case_name);
  ---
  >     folder = $sformatf("build/demod/revision2/tests/cases/%s", case_name);

The regenerated cases differ from the locked ones in the first word of the
six ``reads.mem`` files and nowhere else (``cases.diff``)::

  1c1
  < 000b07e0d01
  ---
  > 000b07e0d02

The copy's register file unit test passed on the copy's RTL, and failed on
the frozen register file with 26 errors (``make revision-unit-fails``):
every read of ID gave 0xB07E0D01, and PACKETS read 0x0001, 0x0029 and
0x0001 where 0xFFFF was expected. The regenerated cases were not run on
the release 1.3 final netlist in this session.

3 Gate change
=============

3.1 Cones
---------

``make revision-synth`` took 6.5 minutes. The netlists differ in mapping
throughout, since ABC maps the whole design again (113,577 cells against
113,597). ``make revision-cones`` cut both at every register, clock gate
and macro and compared the 2,526 input pins of the registers of the
register file and the AXI and report outputs. 2,508 were proved equal, and
the 18 that were not are the D inputs of ``packet_count[15:0]`` and
``response_data[1:0]``. A comparison of every pin of the design did not
finish: the prover stayed on the derotator's multipliers for over half an
hour, so the comparison is kept to the register file.

The patched netlist was compared with the resynthesized one in the same
way before routing (the patch sourced on the start database, no route):
2,526 of 2,526 pins proved equal, 34,563 ports of the final netlist only
(scan inputs, spares, lockup latch) not compared.

3.2 Setup of the counter
------------------------

The first patch gated the report pulse at the head of the counter's carry
chain, with a clearing write let through. After the route, the path
reports of the patched database at SS gave the next slacks.

=================================================== ==========
Path                                                Setup, ps
=================================================== ==========
``packet_count[5]`` through the count decode to     -103.9
``packet_count[15]``
``request_address[3]`` (aclk, maximum delay)        -374.4
through the clear to ``packet_count[15]``
``acknowledge_reg`` through the clear               -116.4
=================================================== ==========

The chain is a ripple of nine OR cells, about 560 ps at SS, and the pulse
reached its head with about 100 ps to spare. The count decode takes four
gates after a QN, and the clear comes from the address decode, so neither
can enter at the head. The second patch splits the chain at the carry into
bit 8 (eco/README.rst, section 6). Bits 0 to 7 take a pulse dropped at
0xFFFF, only the clear input of bit 0 takes the clear, and bits 8 to 15 take
a carry that the spares compute from the pulse, the low byte and the high
nibbles.

3.3 Clock-to-output of report_valid
-----------------------------------

The second patch took the report pulse off the QN of ``report_valid_reg``
with a spare inverter at the counter. ``make handoff-compare`` on its views
found every port arc within 0.12 ps of release 1.3 but one:
``report_valid`` from clk_core, 36.0 ps later at SS and 11.8 ps at FF. The
flat timing of the hand-off netlist shows the cause, as given in the next
table: the QN net, which drives the port's inverter, carried 17.0 fF
instead of 13.1 fF after the reroute.

=============================== =============== ===============
SS, func, to ``report_valid``   Release 1.3     Second patch
=============================== =============== ===============
QN load                         13.1 fF         17.0 fF
QN slew, delay                  171.9, 130.2 ps 222.5, 147.5 ps
port arrival                    583.8 ps        613.9 ps
port slack                      207.0 ps        176.9 ps
=============================== =============== ===============

The third patch, the one in the repository, moves that inverter to the
cluster next to the flop (``spare_x00y06_inv0``), so that the inverter
drives the run of about 80 um to the counter and the QN net only the
port's inverter, the scan input and the spare. The logic is the same. The
port then moved the other way: its QN net carries 3.3 fF, and the arc is
95.8 ps shorter at SS and 40.1 ps at FF than in release 1.3. The flat
timing of ``report_valid`` is given in the next table, in ps.

=============================== =============== =============== ===============
``report_valid``, func          Release 1.3     Second patch    Third patch
=============================== =============== =============== ===============
port arrival at SS              583.8           613.9           499.9
setup slack at SS               207.0           176.9           290.4
hold slack at FF                101.3           (not timed)     70.3
=============================== =============== =============== ===============

Both are within the port's budget with wide margins. Neither patch keeps
the arc of release 1.3, since the 80 um run that the QN drove in release
1.3 went to loads that the split moves. The third was kept because it
leaves the port with more setup margin and the QN net short, and its hold
at FF stays above the block's worst output hold of 46.9 ps.

4 ECO stage
===========

The third patch used 24 spares in six clusters and touched 61 nets, 24 of
them new. Every cell, filler and tap kept its master, place and
orientation (267,406 cells). The steps are given in the next table.

=========================== ==========
Step                        Seconds
=========================== ==========
read and snapshot           7.0
patch                       14.9
unroute                     0.4
global route                0.1
detailed route              894.9
views                       11.2
GDS                         11
timing, start SS and FF     132, 126
timing, final SS and FF     198, 151
=========================== ==========

The slack through the nets of the change, in functional mode, is given in
the next table in ps (``metal_eco.rpt``). Before is the start database.

=========================== ================ ================ ================ ================
Net                         Setup SS         Hold SS          Setup FF         Hold FF
                            before, after    before, after    before, after    before, after
=========================== ================ ================ ================ ================
report pulse ``_001473_``   97.3, 264.7      90.7, 50.0       333.4, 370.1     42.5, 21.3
carry into bit 8            97.3, 188.8      97.5, 103.0      472.7, 528.2     45.1, 46.9
``_083110_``
clear ``_033679_``          183.8, 126.2     234.5, 265.0     520.7, 493.3     109.2, 121.9
counter QN, worst of 16     155.9, 92.0      45.8, 55.6       509.9, 480.5     18.7, 24.1
ID bit 0 ``_021295_``       137.2, 73.1      102.7, 138.2     486.4, 457.5     45.1, 61.3
ID bit 1 ``_021294_``       75.4, 13.4       100.1, 134.0     457.5, 429.4     44.2, 59.6
access ``_108036_``         302.8, 281.3     165.0, 170.4     576.2, 565.0     71.3, 73.9
=========================== ================ ================ ================ ================

The worst setup through a touched net is +13.4 ps into ``response_data[1]``,
whose path now passes the access XOR and the bit XOR. Hold through the
report pulse fell to +21.3 ps at FF because the QN net is shorter.

5 Sign-off
==========

``signoff run signoff/demod_eco.toml --record`` on the patched database of
the third patch ended with SIGNOFF PASS, 29 checks passed (not applicable:
antenna, rebuilt, levels, faults, and record, whose figures this run
wrote). Bench, gatesim, equiv (with the resynthesized netlist) and rtl
(with the patched RTL) passed, so the new function holds from the RTL to
the layout. The frozen check passed 8 of 8 items. It counts 62 rerouted
nets against the 61 that the stage touched, and the extra net was not
identified. The second patch had also passed, with 61 rerouted nets and
the same figures. The main figures are given in the next table, beside
those of release 1.3.

=============================== ================ ================
Figure                          Release 1.3      Revision 2
=============================== ================ ================
setup at SS, functional         +1.7 ps          +1.7 ps
hold at SS and TT, functional   +27.6, +14.9 ps  +27.6, +14.9 ps
hold at FF, func and shift      +7.7, +7.7 ps    +7.7, +7.7 ps
power at the workload, TT       77.2 mW          77.2 mW
cells added, removed, resized,  (none)           0, 0, 0, 0
moved
nets rerouted                   (none)           62
synthesized cells               113,597          113,577
mutants, all and control        86.7%, 75%       86.7%, 75%
IR drop                         1.88%            1.88%
=============================== ================ ================

6 Hand-off
==========

``make handoff`` on the patched database of the third patch ended with
HANDOFF READBACK PASS, and ``make handoff-compare`` against the release
1.3 views of the same base with HANDOFF COMPARE PASS. Its failing case,
with the first pin rectangle of ``aclk`` moved by 0.048 um, failed and
named the pin. The comparison is summarized in the next table.

=============================== ===================================================================
View                            Comparison with release 1.3
=============================== ===================================================================
LEF                             SIZE 179.442 by 231.93, FOREIGN and CLASS equal; 247 pins, none
                                with other shapes; obstructions 167 added and 190 removed, on M3
                                (+1 -8), M4 (+84 -109), M5 (+77 -73) and M6 (+5 -0) only
Liberty, four models            311 or 344 arcs in each; ``report_valid`` 95.8 ps shorter at SS and
                                40.1 ps at FF; every other arc within 0.9 ps; pin capacitance
                                within 0.053 fF
SDC, four files                 9, 1, 5 and 1 lines differ: the register that the latency of a
                                corner is measured at, and its port delays, within 0.6 ps
pin list                        equal
=============================== ===================================================================

The flat read-back gave the worst port and endpoint slacks of release 1.3
within 0.5 ps in both modes at SS and FF (setup +1.7 ps, hold +7.7 ps at
FF).

7 DRC where the metal changed
=============================

``scripts/drc_eco_windows.py`` lists every window of 10 um that a wire or
via of a touched net crosses, from the stage's DEF and touched nets, and
locates each window that a drc draw cut by the centre of its shapes. It
was seen to fail (exit 1, "DRC ECO WINDOWS OPEN") on the neutral patch of
release 1.3, whose sign-off draw missed one of its three windows. The
draws on the patched GDS of the third patch, each ``signoff run
signoff/demod_eco.toml --only drc --seed N -j 4`` with an output folder of
its own, are given in the next table. Every draw passed with 0 violations
beyond the rules that stock blocks break.

=========================== =================== ================== ========
Draw                        Rerouted windows    Die windows        Result
                            drawn so far        drawn so far
=========================== =================== ================== ========
sign-off run (default)      8 of 26             87 of 432          PASS
``--seed 1``                12 of 26            152 of 432         PASS
``--seed 3``                15 of 26            200 of 432         PASS
``--seed 5``                19 of 26            233 of 432         PASS
``--seed 7``                20 of 26            248 of 432         PASS
``--seed 9``                21 of 26            268 of 432         PASS
``--seed 11``               23 of 26            281 of 432         PASS
``--seed 13``               25 of 26            293 of 432         PASS
``--seed 15``               25 of 26            304 of 432         PASS
``--seed 17``               25 of 26            310 of 432         PASS
``--seed 19``               25 of 26            315 of 432 (72.9%) PASS
=========================== =================== ================== ========

One window with a rerouted wire was not drawn in these eleven draws:
(5,17), at x 50 um and y 170 um, crossed by one net only. The draw favours
dense windows, and the windows that came last hold few shapes: (0,7) and
(0,10) on the west edge, crossed only by the run of the report pulse on
M5, came with seeds 11 and 9, (5,16) with seed 11, and (0,15) and (4,15)
with seed 13. Seeds 9 to 19 ran after the CI trial, and the draws stopped
at eleven of the 20 to land in time.

The second patch had been drawn by the sign-off run and seeds 1 to 6 and
9 before it was replaced: 22 of its 26 windows, 298 of 432 die windows, 0
violations in each.

8 CI time
=========

``make ci`` (flow/ci.mk) runs the function checks beside the layout
stages, and from the placed database three lanes side by side: the placed
checks with the SLVT share, ``signoff run --early``, and the stitch
followed by the chain check beside the shift simulation. Each lane takes
the placed database as built (``make -o``), so that no two lanes rewrite a
stage stamp. Every check of the earlier CI still runs. The trials on a
clean clone with .ci/run are given in the next table.

=============================== ============ ============ ============ ============
Trial                           Synthesis    Placement    After place  Total
=============================== ============ ============ ============ ============
bb52b4e, old CI, light load     440 s        568 s        594 s        28.1 min
d7ee17b, lanes, idle machine    426 s        573 s        355 s        23.7 min
=============================== ============ ============ ============ ============

The trial at d7ee17b passed (exit 0) with nothing else running. Two
earlier trials of the lanes, without the chain check beside the shift
simulation, took 27.5 and 26.9 minutes beside a metal-only ECO route and a
sign-off run. Synthesis and placement, the release 1.3 flow, take 16.6
minutes before the first layout check can start, so 20 minutes is out of
reach without changing them.

==================================================
Run record: metal-only ECO with a neutral patch
==================================================

1 Runs
======

The metal-only ECO stage (``flow/metal_eco.mk``) was proven with the
neutral patch ``eco/neutral_pairs.tcl`` on a copy of the final database of
the release 1.3 build (commit 254694d, 145 spare clusters). The copy was
taken from the trial build of the same commit, whose final database,
DEF and every stage database equal the release build's byte for byte
(md5 ``ee3aed0a16a3...`` for ``eco/final.odb``). It was copied with its
SPEF, netlist and GDS and the synthesized netlist into a build folder of
its own, with this repository at commit c5bf851, and the commands were::

  make neutral-pairs
  make metal-eco PATCH=eco/neutral_pairs.tcl
  signoff run signoff/demod_eco.toml --record --out build/signoff/eco_neutral

The stage ran at 8 threads on 7 cores beside two sign-off runs, and the
sign-off run on the same cores. The patch is a test of the stage and is
not released: the release database has no inverter pairs.

Before the trial build existed, the stage was developed on a database made
from the release 1.2 build, with three spare clusters placed in the place
of 54 fillers by a scratch script outside the repository, their 18 tie
nets routed and the fill put back.

2 Causes and fixes
==================

2.1 Register-to-register nets
-----------------------------

SDFHx1 has only QN, and every QN of the three units also drives a scan
input, so no net runs from a QN straight to a D pin. In the development
database 334 nets of ``u_equalizer`` and 83 of ``u_coherent`` run from the
inverter on a QN to a D pin of the same unit, and ``u_sync`` has none, so
the first rule found no net in ``u_sync``. ``eco/select_pairs.tcl`` now
takes a net whose only load is the D pin of a flop of the unit, and accepts
it when its worst setup path at SS starts at another flop of the same unit,
with at least 150 ps of setup slack at SS and 10 ps of hold slack at FF.
For each unit the net nearest to a cluster with two unused inverters is
taken. The nets chosen on the release database are given in the next
table, with slacks in ps from its SPEF in one session with both corners.

===============  ============  ==============================================  ============  ========  =========  ========
Unit             Net           Launch register and captured pin                Cluster       Distance  Setup SS   Hold FF
===============  ============  ==============================================  ============  ========  =========  ========
``u_equalizer``  ``_022337_``  ``stage_cycle[3][2]_reg``,                      x12y04        0.1 um    +1332.2    +39.5
                               ``g_write_staged.staging[1][30]_reg/D``
``u_coherent``   ``_029066_``  ``u_derotator/scaled_label[0]_reg``,            x12y20        0.2 um    +1248.5    +39.5
                               ``u_farrow/window[1][15]_reg/D``
``u_sync``       ``_029585_``  ``update_channel[1]_reg``,                      x01y13        0.3 um    +236.3     +28.9
                               ``parity_table[10]_reg/D``
===============  ============  ==============================================  ============  ========  =========  ========

2.2 Spare flop clocks
---------------------

A sign-off run of the development database
(``--only equiv,structure,crossings,constrained,routing,placement``) passed
equivalence, crossings, routing and placement, and failed two checks on the
six spare flops::

  fail undriven: 6 undriven nets and pins not listed under [[allow]] what = "undriven": spare_x02y08_flop0.CLK, ...
  fail registers: 6 registers are clocked in no mode: spare_x06y03_flop0/CLK, ...

The scratch script tied only pins of LEF use SIGNAL, and the CLK pin of
SDFHx1 has use CLOCK. The edit procedures count both uses as inputs. In the
flow every spare flop has its CLK on a leaf net of the clk_core or clk_half
tree, and both flops of a cluster share one tie cell for D, SE and SI. A
spare
flop therefore counts as unused when its clock pin is on any net and its
other inputs are tied, and ``spare_free`` frees only tied inputs.

2.3 Stored access points
------------------------

The routed database keeps every pin's access points, so the detailed route
of the stage was first run with ``-no_pin_access`` to save the pin access
of every cell. It stopped with an assertion in ``frPinAccess`` after
reading the guides, and the option was dropped.

2.4 Start database as a prerequisite
------------------------------------

With ``START`` as a make prerequisite, the copied trial build (which has no
stage stamps) started a new synthesis. The start database is now taken as
it stands, and only its checksum enters the stage's stamp.

3 Results
=========

The patch session touched 12 nets: the three chosen nets and the tie nets
``low0`` of the three clusters lost their wires, and six nets are new,
from each driver to the first inverter and from there to the second. No
cell was created, removed, moved or resized (267,406 cells, fill
included, on the start's master, place and orientation). The detailed route
finished at its first attempt with no violation. A comparison of the two
DEFs finds exactly these 12 nets rewired, on M1 to M3 with their vias V1
and V2, so the masks that changed are M1, M2, M3, V1 and V2. The steps of
the stage and their times, in seconds, are given in the next table.

=============================  ========
Step                           Time, s
=============================  ========
read and snapshot              10.6
patch                          21.1
unroute                        0.3
detailed route                 1,895.1
views (DEF, netlist)           12.6
GDS                            14
timing, start, SS and FF       158, 114
timing, patched, SS and FF     163, 136
=============================  ========

The slack through the three nets before and after the patch is given in
the next table, in ps, in functional mode, each corner in a session of its
own on its own extraction. Each pair of inverters adds about 17 ps at SS
and 11 ps at FF to its path, and hold gains 7 to 13 ps.

==============  =================  =============  =================  =============
Net             Setup SS           Hold SS        Setup FF           Hold FF
==============  =================  =============  =================  =============
``_022337_``    1332.2 / 1314.8    85.4 / 97.9    1516.9 / 1505.8    39.5 / 46.7
``_029066_``    1248.5 / 1230.4    85.2 / 97.6    1483.4 / 1472.1    39.5 / 46.7
``_029585_``    236.3 / 220.1      68.0 / 81.5    510.9 / 501.1      28.9 / 36.5
==============  =================  =============  =================  =============

``signoff run signoff/demod_eco.toml`` on the patched database took 33
minutes and ended as follows::

  PASS  frozen       8 of 8 items passed, 443 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in ports, base layers, pins, outline and
the layers V7, M8, V8 and M9, and gave cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 12. Setup at SS (+1.7 ps)
and hold at FF (+7.7 ps) are those of the release database, since the
patched paths have hundreds of ps to spare. The figures of this run are
the ``demod_eco`` rows of runs/signoff.csv, against which a later patch is
compared.

4 Not checked
=============

The stage's check of routing violations and its DRT-1231 retry have not
been seen to act on a real patch, since the route of the neutral patch
left no violation and needed one attempt. The placement check of the stage
was seen to fail on a patch that moves one register by a site, and the
frozen table of ``signoff/demod_eco.toml`` on the development database
taken against the release 1.2 database (167 changes in ``base_layers``).
The neutral patch changes no function, so the equivalence and simulation
checks of the ECO sign-off only show that the inverter pairs are neutral;
a functional fix also needs its patch in the RTL and tests.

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

@RESULTS@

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

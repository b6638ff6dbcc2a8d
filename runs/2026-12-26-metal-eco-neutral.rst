=====================================================================
Run record: metal-only ECO stage and the neutral inverter pairs
=====================================================================

1 Runs
======

The metal-only ECO stage (``flow/metal_eco.mk``) is proved with the
neutral patch ``eco/neutral_pairs.tcl`` on the final database of the trial
build with spare cells. That database holds 124 clusters (2,108 spare and
tie cells). It was copied with its SPEF and synthesized netlist into a
scratch build folder, and the commands were::

  taskset -c 14 make neutral-pairs THREADS=2 BUILD=TRIAL
  taskset -c 14 make metal-eco THREADS=2 BUILD=TRIAL PATCH=eco/neutral_pairs.tcl
  taskset -c 12-14 signoff run signoff/demod_eco.toml -j 3 -D build=TRIAL -D start=TRIAL/eco/final.odb --record --out build/signoff/eco_neutral

``TRIAL`` stands for the scratch copy of the build folder, and make was
given ``flow/metal_eco.mk`` beside the Makefile. The sign-off run records
its figures, because ``runs/signoff.csv`` holds no row of ``demod_eco``.

Before the trial build existed, the stage was developed on a database made
from the release 1.2 build. A scratch script outside the repository placed
one spare cluster by the spare convention at each of three grid points near
the register centres of ``u_equalizer``, ``u_coherent`` and ``u_sync``
(``spare_x06y03``, ``spare_x07y09`` and ``spare_x02y08``), routed the 18 tie
nets and refilled. The 57 spare and tie cells replaced 54 fillers. The
detailed route left 51 violations after its first pass and none after the
fourth. Pin access took 39 minutes of CPU and the routing passes 54, on one
core.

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
taken. The nets chosen on the trial build are given in the next table.

===============  ============  ==============================================  ============  ========  =========  ========
Unit             Net           Launch and capture registers                    Cluster       Distance  Setup SS   Hold FF
===============  ============  ==============================================  ============  ========  =========  ========
``u_equalizer``  ``_022898_``  ``lag_cycle[0][0]_reg``,                        x07y00        0.2 um    +1192.9    +45.1
                               ``g_cache.tap_cache[15][11]_reg``
``u_coherent``   ``_025514_``  ``u_farrow/midpoint_due_reg``,                  x07y12        0.4 um    +1174.6    +48.0
                               ``u_farrow/stage0_x0[1][7]_reg``
``u_sync``       ``_020909_``  ``read_channel[2]_reg``,                        x01y08        0.3 um    +190.3     +47.3
                               ``update_channel[2]_reg``
===============  ============  ==============================================  ============  ========  =========  ========

Slacks are in ps, from the trial build's SPEF in one session with both
corners.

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
trial build every one of the 248 spare flops has its CLK on a leaf net of
the clock tree (``spare_x03y07_flop0/CLK`` on ``clknet_leaf_121_core_clk``),
and both flops of a cluster share one tie cell for D, SE and SI. A spare
flop therefore counts as unused when its clock pin is on any net and its
other inputs are tied, and ``spare_free`` frees only tied inputs. Note that
``global_connect`` skips dont_touch cells (ODB-0383), so the supply pins of
a spare must be connected before the flag is set.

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

The patch session on the trial build touched 12 nets. The three
register-to-register nets and the three tie nets ``low0`` of the used
clusters lost their wires, and six nets are new. No cell was created,
removed, moved or resized. The patch steps took 23 s, and the detailed
route, the timing sessions and the sign-off run had not ended when this
record was written. Their results go in the stage's ``metal_eco.rpt`` and
in ``build/signoff/eco_neutral``.

4 Not checked
=============

The stage's check of routing violations has not been seen to fail. The
placement check was seen to fail on a patch that moves one register by a
site, and the frozen table of ``signoff/demod_eco.toml`` on the development
database taken against the release database (167 changes in
``base_layers``). The edit procedures were changed for spare flops after
the trial build's patch session had read them, which changes nothing for
inverters.

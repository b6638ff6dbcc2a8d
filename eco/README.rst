===================
Metal-only ECOs
===================

1 Stage
=======

A metal-only ECO changes the connections of spare cells and the wires of
the nets that it touches, and nothing else. Every standard cell, filler,
decap and tap keeps its master, place and orientation, so only metal and
via masks change. The stage is defined in ``flow/metal_eco.mk`` and is run
on a routed database with a patch from this folder::

    make metal-eco START=build/demod/eco/final.odb PATCH=eco/NAME.tcl

``START`` defaults to the release database ``build/demod/eco/final.odb``.
It is taken as it stands, and make never rebuilds it for the stage. The
stage copies it into ``build/demod/metal_eco/NAME/`` and runs these steps
in that folder:

1. The patch is sourced on the copy. The stage fails if a cell was created,
   removed, moved or resized, or if no connection changed.
2. Every net whose connections changed loses its wires
   (``odb::dbWire_destroy``) and is routed again by an incremental global
   route and a detailed route. Fill stays in place.
3. If the detailed router stops with DRT-1231 on a pin, the session is run
   again from the copy with that pin's net unrouted too, at most three
   times. ``METAL_ECO_UNROUTE_PINS`` can name such pins up front.
4. The stage fails on any routing violation left and on any cell that
   differs from the start after routing.
5. ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` are written.
6. The start copy and the patched database are each extracted, and the
   slack through every touched net is read at SS and at FF, one corner
   per session, in functional mode.

The files of the stage folder are listed in the next table.

=====================  ===================================================
File                   Contents
=====================  ===================================================
``metal_eco.rpt``      touched nets, slack before and after, step times
``touched_nets.txt``   each touched net, new or rerouted, and its loads
``final.odb``          patched database, with the router's patches
``final.def``          DEF of the patched database
``final.v``            netlist without fill
``final.gds``          GDS, written by ``flow/gds.py``
``start.spef``         extraction of the start copy
``final.spef``         extraction of the patched database
``metal_eco_N.log``    patch and route session of attempt N
=====================  ===================================================

2 Spare cells
=============

Every spare and every tie cell that feeds a spare has a name that starts
with ``SPARE_PREFIX`` (``spare_``). A cluster is named
``spare_x<column>y<row>`` after its place on the spare grid, and its cells
are ``<cluster>_<kind><index>`` (for example ``spare_x03y07_nand1``). The
kinds of a cluster are given in the next table.

==========  =========================  ======
Kind        Cell                       Count
==========  =========================  ======
``inv``     INVx2_ASAP7_75t_L          2
``nand``    NAND2x1_ASAP7_75t_L        2
``nor``     NOR2x1_ASAP7_75t_L         2
``aoi``     AOI22x1_ASAP7_75t_L        1
``oai``     OAI22x1_ASAP7_75t_L        1
``xor``     XOR2x1_ASAP7_75t_L         1
``buf``     BUFx2_ASAP7_75t_L          1
``delay``   HB4xp67_ASAP7_75t_R        1
``flop``    SDFHx1_ASAP7_75t_L         2
==========  =========================  ======

A spare is unused while every input is on a tie net of a spare tie cell
and its output is open. Note that SDFHx1 has only QN.

3 Writing a patch
=================

A patch is a Tcl file of calls to the procedures of
``flow/metal_eco_edit.tcl``, which the stage sources first. Pins are
written ``INSTANCE/PIN`` with the plain hierarchical name
(``u_sync/count[3]_reg/D``). The procedures are given in the next table.

===========================================  ==============================================
Procedure                                    Action
===========================================  ==============================================
``spare_nearest KIND WHERE``                 name of the nearest unused spare of a kind to
                                             an instance or a point ``{x y}`` in um
``spare_free SPARE``                         takes the spare's inputs off their tie nets
``net_create NAME``                          creates an empty net
``pin_connect PIN NET``                      connects a free pin to a net
``pin_disconnect PIN``                       disconnects a pin and returns its net's name
``spare_insert KIND DRIVER LOADS ?SPARE?``   puts a one-input spare (inv, buf, delay)
                                             between a driver pin and some of its loads,
                                             and returns the spare's name
===========================================  ==============================================

Logic spares, their tie cells and tie nets are dont_touch. ``spare_free``
clears the flag on the spare, which is logic from then on, and keeps it on
the tie nets. Raw ``odb`` calls are allowed in a patch. The stage finds the
touched nets by comparing every pin's net before and after the patch, so a
connection made without the procedures is still routed.

A functional fix is written against the resynthesized netlist of the
changed RTL. Its sign-off then names that netlist as ``files.synth``.

4 Neutral patch
===============

``neutral_pairs.tcl`` proves the stage without changing the function. In
each of ``u_equalizer``, ``u_coherent`` and ``u_sync`` one
register-to-register net gets a pair of spare inverters of the cluster
nearest to it. The patch is written by ``select_pairs.tcl`` from the start
database and its SPEF::

    make neutral-pairs START=build/demod/eco/final.odb START_SPEF=build/demod/eco/final.spef

Because SDFHx1 has only QN and every QN also carries a scan chain, no net
runs from a QN straight to a D pin. A net qualifies when it is driven by
the one inverter on a flop's QN and its only load is the D pin of another
flop of the same unit, with at least 150 ps of setup slack at SS and at
least 10 ps of hold slack at FF. For each unit the net that lies nearest
to a cluster with two unused inverters is taken, and each cluster serves
one net.

5 Sign-off
==========

``signoff/demod_eco.toml`` judges the patched database with the limits of
the specification and the [frozen] table against the start database::

    signoff run signoff/demod_eco.toml -D patch=NAME --out build/signoff/eco_NAME

``-D start=DATABASE`` names another start database. The frozen check
compares the cells and fill (``base_layers``), ports, pins and outline, and
every shape on the supply layers V7 to M9. The signal layers M1 to M7 and
the vias V1 to V6 may change.

===================
Metal-only ECOs
===================

1 Stage
=======

A metal-only ECO changes the connections of spare cells and the wires of
the nets that it touches, and nothing else. Every standard cell, filler,
decap and tap keeps its master, place and orientation, so only metal and
via masks change. The stage is defined in ``flow/metal_eco.mk``. It is kept
with revision 2 outside the build and CI, because the Makefile no longer
includes ``flow/metal_eco.mk`` or ``flow/revision.mk``. Both run at commit
aa8949d, where the Makefile included the two files and ``RELEASE_PATCH``
named ``eco/revision2.tcl``. There the stage is run on a routed database
with a patch from this folder::

    make metal-eco START=build/demod/eco/final.odb PATCH=eco/NAME.tcl

``START`` defaults to the base database ``build/demod/eco/final.odb`` and
``PATCH`` to ``RELEASE_PATCH``. The start database is taken as it stands,
and make never rebuilds it for the stage. The stage copies it into
``build/demod/metal_eco/NAME/`` and runs these steps in that folder:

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
``used_spares.txt``    each used spare, its cell and its new function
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
``spare_free SPARE FUNCTION``                takes the spare's inputs off their tie nets
                                             and records its new function
``spare_gate SPARE FUNCTION INPUTS``         frees a spare, connects its inputs (pin and
                                             net pairs) and returns its new output net
``net_create NAME``                          creates an empty net
``pin_connect PIN NET``                      connects a free pin to a net
``pin_disconnect PIN``                       disconnects a pin and returns its net's name
``pin_move PIN NET``                         moves a connected pin to another net
``spare_insert KIND DRIVER LOADS ?SPARE?``   puts a one-input spare (inv, buf, delay)
                                             between a driver pin and some of its loads,
                                             and returns the spare's name
===========================================  ==============================================

Logic spares, their tie cells and tie nets are dont_touch. ``spare_free``
clears the flag on the spare for its new connections and keeps it on the
tie nets, and the stage sets it again on every used spare once the patch
has run. The stage writes the used spares with their functions to
``used_spares.txt``, which the spare check and the spare map read when
``USED_SPARES`` names it. Raw ``odb`` calls are allowed in a patch. The
stage finds the touched nets by comparing every pin's net before and after
the patch, so a connection made without the procedures is still routed.

A functional change is written against the resynthesized netlist of the
changed RTL (section 6). Its sign-off then names that netlist as
``files.synth``.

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

``signoff/demod_eco.toml`` judges the patched database of revision 2 with
the limits of the specification and the [frozen] table against the start
database. Its design is the revision's source copy and its synthesized
netlist the copy's::

    signoff run signoff/demod_eco.toml --out build/signoff/demod_eco

``-D final=FOLDER`` judges another stage folder with the same design, and
``-D start=DATABASE`` names another start database. The neutral patch was
judged with the configuration of release 1.3, whose design was the release
1.3 RTL. The frozen check compares the cells and fill (``base_layers``),
ports, pins and outline, and every shape on the supply layers V7 to M9. The
signal layers M1 to M7 and the vias V1 to V6 may change.

6 Revision 2
============

Revision 2 is a metal-only change of the release 1.3 layout: PACKETS
saturates at 0xFFFF and ID reads 0xB07E0D02. It was built and signed off on
a trial of the release 1.3 base and was not released. Its function is now
in the RTL, with ID 0xB07E0D03, and release 1.4 is a new layout of that RTL
(integration notes, section 11).

The change of sources is the unified diff ``revision2.patch`` against the
release 1.3 RTL, model and testbench. It changes the ID constant of
``demod_pkg``, the PACKETS counter of ``config_regs``, the same two values
in the case generator, the register file unit test, the case folder of the
testbench (to the copy's cases, and nothing else in it) and the file lists
of the copy's ``design.json``. At commit aa8949d the targets of
``flow/revision.mk`` build on it in ``build/demod/revision2``, as the next
table gives.

==========================  ==========================================================
Target                      Action
==========================  ==========================================================
``revision``                copies the sources and locked cases, applies the patch,
                            runs the copy's case generator and writes ``cases.diff``
``revision-unit``           register file unit test of the copy on its own RTL
``revision-unit-fails``     the same test on the release 1.3 register file, must fail
``revision-synth``          the release's synthesis script and settings on the copy
``revision-cones``          registers whose next state differs between the release
                            and the revision netlists (``compare_cones.sh``)
``own-checks-revision``     divider phase, four-state reset, scan exit and hand-off
                            latency on the copy's RTL
==========================  ==========================================================

``compare_cones.sh`` cuts both synthesized netlists at every flip-flop,
clock gate and macro and proves the input function of each register of
``u_config_regs`` and ``u_axi_regs``, and of each AXI and report output,
equal in the two. The pins that it cannot prove equal are those that the
patch must reach: the D inputs of ``packet_count[15:0]`` and
``response_data[1:0]``. The gate change is then written by hand in
``revision2.tcl``, in the logic of the change and on the clusters nearest
to those registers, as the next table gives.

The counter is a ripple chain of inverted carries from the report pulse up
to bit 15, about 560 ps long at SS, and the pulse reaches its head with
about 100 ps to spare. A first patch that dropped the pulse at the head,
once the count was full, missed setup at SS by 104 ps, because the count
decode takes four gates. The patch therefore splits the chain at the carry
into bit 8: bits 0 to 7 take a pulse dropped at 0xFFFF, and bits 8 to 15 a
carry that the spares compute from the pulse, the low byte and the high
nibbles, which arrives earlier than the chain's own.

=======================================  ======================================================
Spares                                   Function
=======================================  ======================================================
eight NOR2 on pairs of counter QN nets   pairs of PACKETS bits both set
four NAND2                               nibbles not all set
``spare_x01y13_nor0``, ``_nor1``,        low byte set, high byte set, count below 0xFFFF
``_nand0``
``spare_x00y06_inv0``                    report pulse, from the QN of ``report_valid_reg``,
                                         next to the flop
``spare_x00y14_nand1``                   report pulse into bits 0 to 7, dropped at 0xFFFF
``spare_x00y14_oai0``                    report pulse into the clear of bit 0, dropped at
                                         0xFFFF except in the cycle of a clearing write
``spare_x01y13_nand1``, ``_inv0``,       carry into bit 8, dropped at 0xFFFF
``_oai0``
``spare_x00y14_xor0``                    access to ID (access XOR access to another word)
``spare_x01y13_xor0``, ``x00y12_xor0``   bits 0 and 1 of the response register inverted on
                                         an access to ID
=======================================  ======================================================

The report pulse net (``_001473_``, the QN of ``u_packer/report_valid_reg``)
also drives the ``report_valid`` port and a scan input. It is split: its
four loads in the counter's cone move to the two gated pulses, and the
others stay. The spare inverter that takes the pulse off the QN sits next
to the flop and drives the 80 um run to the counter. Taken at the counter
instead, the QN net rose from 13.1 to 17.0 fF and the clock-to-output of
``report_valid`` by 30 ps at SS. The pulse into the clear of bit 0 still carries the report in
the cycle of a clearing write, so a clear at 0xFFFF loads the report of its
own cycle. The chain node ``_083110_`` is split as well: bit 7 keeps it, and
the rest of the chain and bit 8 take the new carry.

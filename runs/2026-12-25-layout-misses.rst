=====================================================
Run record: layout misses of the repaired database
=====================================================

Runs
====

The sign-off build of the record "detailed route, repair and GDS" failed
four DRC classes, the database rule check and 16 shapes of the GDS, while
the detailed router ended each run with no violation. Its three routed
databases were judged one by one in scratch build folders, each with a DEF
written by ``write_def`` and a GDS streamed by ``flow/gds.py``, and each
given to ``signoff run --only routing`` and ``--only drc`` at 4 jobs. No
stage was routed again.

=====  ==========================================  ==============================
Case   Database                                    Origin
=====  ==========================================  ==============================
a      ``final/routed.odb``                        detailed route, before fill
b      ``final/final.odb``                         after fill
c      ``eco/final.odb``                           after the repair stage
s      ``final/final.odb`` through                 second repair session of
       ``flow/eco_swap.tcl``                       commit 1dc8f5e, on case b
=====  ==========================================  ==============================

Where the misses enter
======================

The results by case are given in the next table. The DRC deck ran on 87 of
the 432 windows each time, as at sign-off, and case c gave exactly the
figures and the markers of the sign-off build.

=============================  =======  =======  =======  =======
Item                           a        b        c        s
=============================  =======  =======  =======  =======
routing, rules                 0        0        34,106   0
drc, V1.M2.EN.2                0        0        28,118   0
drc, M3.S.6                    0        0        1,669    0
drc, M2.S.6                    0        0        230      0
drc, V1.S.3                    0        0        19       0
drc, gds/wires                 0        0        16       0
router patches in the DEF      198,392  198,392  0        198,392
=============================  =======  =======  =======  =======

Every class enters at the repair stage. Of the database misses in case c,
24,203 are Min_Area on M2, 6,788 Corner_Spacing on M3 and the rest
corner spacing, minimum area and end-of-line rules on M2 to M6.

Cause
=====

``flow/eco.tcl`` wrote ``final.odb`` and ``final.def`` twice, and the
second time after ``extract_parasitics`` and the SLVT swaps. The extraction
rewrites the wire of every net as ordered paths and drops the rectangles
that the router adds for minimum area and via end caps. Net _008814_ of
cases b and c shows the change::

  b:  NEW M2 ( 80433 126819 ) VIA23
      NEW M2 ( 80433 126819 ) RECT ( -23 -9 0 9 )
  c:  ... VIA23 ( * 126819 ) ( * 126747 ) VIA23 ( 80649 * ) VIA12
      NEW M3 ( 80433 126819 ) VIA23 VIA12

A session that only read case b, ran ``extract_parasitics`` and wrote a DEF
gave the same result: its nets section fell from 105 MB to 43 MB, with no
patch left. Without its patch, a VIA12 under a VIA23 has exactly 5 nm of M2
beyond the cut, which the deck's V1.M2.EN.2 reads as too little.

The markers were tied to the database of case c and the DEF of case a.
Of the DRC markers, 28,110 of 28,118 V1.M2.EN.2, 1,667 of 1,669 M3.S.6, all
230 M2.S.6 and all 19 V1.S.3 lie within 20 nm of a router patch of case a.
Of the 34,106 database misses, 34,068 lie within 60 nm of one, and the
other 38 are on nets that the repair stage added or routed again, whose
patches were lost in the same way. A sample of 30 V1.M2.EN.2 markers fell
on pin vias (VIA12 with VIA23 above) of ordinary cells (INVx1, XNOR2x2,
OAI21x1, SDFHx1, BUFx2 hold buffers and others), on nets that the router
and not the repair stage had made. No class points at the scan flops, the
clock gates, the lockup latch or the tie cells. The strip west of the
history SRAM holds the most markers because its hold buffers put many pin
vias in a small area.

Missing GDS shapes
==================

The 16 shapes are the M2 ends of wires whose last segment is shorter than
half the wire width. The extraction merged a 3 nm stub, which the router
had written as a wire of its own, into the path before it::

  b:  NEW M2 ( 118560 43857 ) ( 118629 * )
      NEW M2 ( 118557 43857 0 ) ( 118560 * )
  c:  NEW M3 ( 118629 43353 ) ( * 43857 ) VIA23 ( 118560 * ) ( 118557 * 0 )

The database still gives the inner point 118560 its end extension of 9 nm,
so its M2 reaches 118.551 um. KLayout joins such a short end segment into
one path with the stub's zero extension and stops the metal at 118.557 um,
with only a warning (18 of them in the stream of case c)::

  Warning: Joining path (or parts of it) because of short-edged begin or
  end segments (layer M2 (20/0), first point 474516,175428)

The DEFs of cases a, b and s, written before any extraction, gave no such
warning.

Fix
===

``flow/eco.tcl`` now writes ``eco/routed.odb`` after fill and before
extraction, and writes its SPEF as before. A second session,
``flow/eco_swap.tcl``, reads that database with the SPEF, makes the SLVT
swaps and writes ``final.odb``, ``final.v`` and ``final.def``. A swap keeps
the footprint, so the wires and the SPEF stay valid. ``flow/drt.tcl``
already wrote its views ahead of extraction.

``flow/gds.py`` now fails on every KLayout reader warning except the note
on DEF units, so a joined path or a via with unknown layers stops the
stream. It failed with 18 errors on the DEF of case c, and on the DEF of
case b after extraction, and passed on the DEFs of cases b and s.

Case s ran the new session on case b with the SPEF of the detailed route.
It made 222 swaps (worst setup at SS 8.9 ps), and its nets section is
identical to that of case b. Its hold at FF is -34.5 ps, as it was before
the swaps, on the path from scan_in[11] to
u_equalizer/window_word[2][149]_reg, because case b has neither the port
buffers nor the hold repair of the repair stage.

Not done or not checked
=======================

* The repair stage itself was not run again, since it holds a full detailed
  route of the block. The fix shows only after ``make eco`` on a rebuild.
* The DRC deck ran on 87 of the 432 windows in every case, as at sign-off.
* The lvs check was not run on the scratch cases. Its gds/wires item is the
  same comparison as that of drc, which passed in cases a, b and s.
* The pending rows of these items are removed on the strength of cases a,
  b and s. With them removed, the drc check of case s passed whole.

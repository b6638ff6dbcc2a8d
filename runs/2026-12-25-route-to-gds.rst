=====================================================
Run record: detailed route, repair and GDS
=====================================================

Runs
====

The runs were made on the RTL of commit 61d9dbe, which is unchanged since.
Every database named here was built by ``make`` from committed files at 8
threads, except where a row says otherwise. The sign-off run was made in a
clean clone of commit 8f18f15, brought to commit 0312c24 by ``git pull``
before its placement; the commits in between change only the stages after
stitching. A first clean clone of commit 0e82c93 (brought to 7d30887 before
its clock tree) gave the first detailed route, and its global-route database
was routed again in a scratch folder as a trial.

============================  ==========  ======================================================
Run                           Commit      Result
============================  ==========  ======================================================
first clone, detailed route   7d30887     0 router violations after 6 iterations (35 min), then
                                          DPL-0050 in fill, no database kept
trial route and repair        a4e7e7b,    routed and filled; the repair stage tried in three
                              93daf0b     versions, the first of them uncommitted
trial sign-off                93daf0b     first whole ``signoff run`` on a routed database
sign-off clone                0312c24     ``make signoff``: GDS, ``signoff run``, own checks
============================  ==========  ======================================================

Pins off their tracks
=====================

The first detailed route of the earlier record "first clock tree and
route" stopped on five M4 pins of the history SRAM (DRT-0255). The SRAM
signal pins stand on every M4 track of the west face, 12 nm above a multiple
of the 48 nm track pitch from the macro's origin, and the M4 tracks of the
core stand 12 nm above a multiple of 48 nm from the die's origin. The
macros were placed on the 0.27 um row grid, so the history SRAM sat 6 nm
off the track grid and the buffer banks 24 nm off, half a pitch. The new
check in the macro stage counted the pins::

  macros: 1972 horizontal macro pin shapes checked, 1072 off their tracks
  Error: macros.tcl, 138 macros: macro pins off the routing tracks

Macros now stand on a 2.16 um grid in y (eight rows, 45 tracks), and the
same check passes with 0 of 1,972 off. Pin access then found an access
point on every macro pin::

  #macroGenAp            = 1950
  #macroValidPlanarAp    = 1950
  #macroNoAp             = 0

and the detailed route of the first clean clone ended without a violation::

  [INFO DRT-0195] Start 6th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.

The fill step after it stopped, because the filler list held LVT cells only
and the placer fills a gap only with cells of the implant beside it::

  [ERROR DPL-0050] No fillers found for SLVTN.

Fillers and decaps are now offered in all three flavours, and the routed
database is written before fill.

Clock trees
===========

Three changes to the tree stage came from the trial databases. In shift
mode scan_clk clocks every register, and the short aclk tree (112 ps at FF
against about 220 ps on the modem trees) failed hold by 155 ps on 1,126 paths
into the configuration registers, so aclk is now balanced to the modem
trees at its root. With both corners loaded, OpenSTA gave clk_half and
clk_quarter about 15 ps less latency at SS than a session with SS alone, as
sign-off reads it, so the root balancing now runs in an SS-only session,
one delay buffer at a time. The two tree levels on the clk_core port net
took about 50 ps of every insertion and are no longer built. The mean
register latencies at SS before and after balancing are given in the next
table, in ps.

==============================  ========  ========  ===========  ======
Tree stage                      clk_core  clk_half  clk_quarter  aclk
==============================  ========  ========  ===========  ======
before, both corners loaded     319       316       283          388
SS alone, before balancing      312.3     315.6     228.4        177.9
SS alone, after balancing       312.3     315.6     310.8        317.0
==============================  ========  ========  ===========  ======

The last change left the four divider flops on the clk_core port net with
no tree buffer, which the sign-off clock check reports.

Repair on the routed database
=============================

Extraction after detailed routing read 34.5 ps less setup slack than the
global-route estimate (-34.5 ps, TNS -503.7 ps, and hold -0.6 ps). A first
repair stage ran ``repair_design`` and ``repair_timing`` on the routed
database, rerouted the touched nets and extracted again. Those repairs saw
estimated wires only for the nets they changed (EST-0027), and the trial's
worst setup went from -40.3 ps to -93.5 ps. The stage now puts repeaters on
the scan_mode wire, a buffer at every switching port without one, repairs
hold, routes the touched nets, extracts, and then swaps cells on failing
paths to SLVT, which keeps footprint, wires and parasitics. On the sign-off
clone one round of 225 swaps closed setup::

  before  setup at SS -34.5 -503.7 35288  hold at FF -0.6 -0.8 34119
  cells new, resized or moved 50, removed 0, nets rerouted 42
  routed  setup at SS -34.6 -509.3 35288  hold at FF 5.2 0.0 34119
  cells to SLVT for setup 225, for slew 0
  after   setup at SS 8.7 0.0 35288  hold at FF 5.2 0.0 34119

Sign-off
========

The figures of the sign-off clone by stage are given in the next table.
Setup is read at SS and hold at FF with the flow's own extraction.

=====================  ===========  ============  ============  ===========
Stage                  Cells        Setup WNS     Setup TNS     Hold WNS
=====================  ===========  ============  ============  ===========
clock tree             114,740      +0.3 ps       0.0 ps        +4.2 ps
global route           120,519      -0.4 ps       -0.4 ps       +5.0 ps
detailed route         120,519      -34.5 ps      -503.7 ps     -0.6 ps
repair                 120,569      +8.7 ps       0.0 ps        +5.2 ps
=====================  ===========  ============  ============  ===========

``signoff run`` on the repaired database ended with::

  SIGNOFF FAIL demod (not signed off): 19 passed; failed: rtl, routing, drc, lvs,
  slack, clocks, electrical, constrained, record; open: mutants

Setup and hold in functional mode pass at SS, TT and FF, as do IR drop,
power, crossings, structure, equivalence, gate-level simulation, the SDC
and port checks. The trial run had failed the structure, crossing, SDC
and port-buffer checks, which the configuration and the repair stage then
covered. The failed items and their causes stand in signoff/pending. A
second run on the same build with ``--record`` wrote runs/signoff.csv and
showed every other failed check as open under its pending row.

Not done or not checked
=======================

* The cause of the DRC classes V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 and of
  the database rule misses was not found. The router reported no violation
  in its last iteration in every run.
* 16 M2 shapes are missing from the GDS. The streaming was not examined.
* The shift-mode hold miss, the slew misses on one net of 90 loads, the
  clock pin slew at TT and the divider flops without a tree buffer were
  found by the sign-off run and not repaired.
* The trial sign-off ran on a database of the first clock tree; its figures
  are not those of the table above.

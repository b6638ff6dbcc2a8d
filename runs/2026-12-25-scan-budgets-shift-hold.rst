=====================================================================
Run record: scan port budgets and shift-mode hold in the repair stage
=====================================================================

Runs
====

The closure build (run record "closure of the sign-off classes") left two
classes open. This build fixes both at their cause.

* Commit 27fee37 gives the scan ports the budgets of the other clk_core
  ports in the functional SDC: 355 ps on ``scan_in``, 400 ps on
  ``scan_out``. Until then they had zero budgets, and the sdc check wants a
  maximum above zero. The SDC is an input of every stage, so all stages
  were rebuilt.
* Commit c14daba adds a shift-mode hold repair to the repair stage.

The build ran in clean clones on one empty cache folder, with every stage
at 8 threads:

1. ``make drt`` in a clone of 27fee37, from synthesis to detailed route.
2. ``make pnr reports`` in a clone of c14daba. Only the repair stage and
   the GDS are new there; the stages up to detailed route have equal inputs
   in both commits, so their content stamps kept them.
3. ``signoff run --record`` of c14daba. It wrote runs/signoff.csv.
4. ``make signoff`` and ``signoff run --release`` in a clone of 135df45.
   That commit adds runs/signoff.csv, the pictures and the emptied pending
   list.

The synthesized netlist is byte for byte that of the closure build.

Causes and fixes
================

Scan port budgets
-----------------

The sign-off line was::

  FAIL  sdc  ... input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
        [0, 0] ns against the mean clock arrival at SS (max above 0)

The ports carry no data in functional mode, so the plan gives them no
functional budget. The SDC now gives them the clk_core port budgets of the
specification, section 10. The sign-off entry of the ports in functional
mode was changed to match.

With the new budgets the placed design has paths from ``scan_in`` to the
first flop of the clk_half chains, and from the last flop of those chains
to ``scan_out``. After the tree their slack was +71.1 ps and +18.0 ps; the
old zero budgets had given +308.0 and +339.4 ps. The repairs of the flow
time these paths like any other port path.

Shift-mode hold on the routed database
--------------------------------------

In the closure build, the last shift-mode hold repair was the one after
the tree, and it worked on placement parasitics. The repair stage repaired
functional hold only. One path from a reset copy to a synchronizer's first
stage therefore ended at -0.2 ps at FF.

The repair stage now begins with a session of its own,
``flow/eco_shift.tcl``:

* It reads the routed database with the shift SDC and the extraction of
  the detailed route.
* It repairs shift-mode hold with a 5 ps margin.
* It writes the names of the cells that it added.

The functional session, ``flow/eco.tcl``, then counts those cells as new,
so they are legalized and routed with its own repairs. The shift session
comes first because it sees exact parasitics on an unchanged netlist.
Useful skew and functional hold come after it. Functional hold buffers
only add delay on data paths, which cannot break shift hold. A clock pin
delayed for useful skew is delayed in shift mode too, and no session of
the flow checks shift hold again after that. That is left to sign-off and
to ``make slack-pairs`` on the final database.

On the closure build's routed database, as a trial, this order took shift
hold at FF from -1.7 ps to +3.1 ps after the route (2 buffers).

The trial also showed that the SPEF of the detailed route does not fit the
nets that the shift session split. OpenSTA warns about each such pin
(STA-1651, 2 nets in the trial) and leaves it out. Those few nets are
timed without wire parasitics in the functional session, and the final
extraction times them in full.

DRT-1231 retry
--------------

The pin that stopped the closure build's route is still listed in
``ECO_UNROUTE_PINS``. Any new pin is now handled by ``flow/eco_run.sh``:

* When detailed route stops with DRT-1231, the script writes the pin to
  the stage folder.
* It then runs the session again, with that pin's net unrouted up front,
  at most three times.

In this build the first attempt routed with no error, so the retry did not
run on a real database. Its logic was run with a stand-in script in place
of openroad, and it behaved as intended in three cases:

* Two attempts that stopped with DRT-1231 on different pins: the third
  attempt ran with both pins listed, and the script exited 0.
* A failure without DRT-1231: the script stopped after the first attempt
  with exit status 1.
* Three attempts that all stopped with DRT-1231: the script ended with
  "three attempts stopped with DRT-1231" and exit status 1.

Figures by stage
================

The flow's own reports give the figures in the next table. Setup is at
SS and hold at FF, with both corners in one session, in the functional
mode. WNS is in ps.

============================  ========  =============  ===========  ==========
Stage                         Cells     Utilization    Setup WNS    Hold WNS
============================  ========  =============  ===========  ==========
synthesis                     113,607   54.2% start    -            -
placement                     -         58%            -            -
clock tree and repair         114,771   60%            -18.2        5.0
global route and repair       120,845   62%            -40.7        5.2
detailed route (extracted)    120,845   62%            -19.5        2.7
repair stage                  120,868   61.3% final    +1.7         +4.0
============================  ========  =============  ===========  ==========

Global route ended with no overflow; 19.41% of the resources were used on
M2 to M7. Detailed route took 23 minutes 52 seconds, with a peak of 18.7
GB, and ended with 0 violations. The tree stage inserted 3,334 functional
and 4,160 shift-mode hold buffers.

The repair stage's report (``build/demod/eco/eco.rpt``)::

  shift-mode hold repair (flow/eco_shift.tcl)
    before  hold at FF 0.7 0.0 34130  hold at SS 4.7 0.0 34130
    after   hold at FF 6.7 0.0 34130  hold at SS 20.8 0.0 34130  setup at SS 626.2 0.0 34133
    cells added or resized 3
  functional repair, extracted parasitics (WNS ps, TNS ps, endpoints)
  before  setup at SS -19.5 -61.6 35295  hold at FF 2.7 0.0 34125
  clock pins delayed for setup 13
  cells new, resized or moved 23, removed 0, nets rerouted 9
  routed  setup at SS 1.7 0.0 35295  hold at FF 4.0 0.0 34125

Results
=======

``signoff run`` of 135df45, run by ``make signoff``, gave::

  SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed, and the target ended with exit
status 0. ``signoff run --release`` on the same build gave the same
verdict.

The record run of c14daba had failed only on the three rows of
signoff/pending, in the items below, and those rows were then removed::

  FAIL  slack  ... pending/hold/shift/FF: nothing fails under the pending row demod:slack:hold/shift/FF: remove the row
  FAIL  sdc    ... pending/input_delay/func: nothing fails under the pending row ...: remove the row

The checks that changed from the closure build are given in the next
table.

==============  ==========================================  ==========================================
Check           Closure build                               This build
==============  ==========================================  ==========================================
slack           shift hold -0.2 ps at FF                    36 of 36; shift hold +4.0 ps at FF
sdc             22 of 24 (record run), scan ports [0, 0]    22 of 22
crossings       6 of 7 in the build's own run               8 of 8
record          failed on the last build's figures          18 of 18, within 2% of runs/signoff.csv
==============  ==========================================  ==========================================

Timing from ``signoff run``, with the same figures in both modes:

* Setup at SS is +1.7 ps, from ``u_sync/now_age_up[12]_reg`` to
  ``u_sync/next_half[17]_reg``.
* Hold is +19.0, +9.1 and +4.0 ps at SS, TT and FF, from
  ``u_sync/half_table[10][15]_reg`` to the SI pin of
  ``u_sync/phase_table[1][13]_reg``.
* The functional setup check at TT and FF now ends on a scan input,
  ``scan_in[15]``, with 235.2 and 280.7 ps.
* Functional output setup is +90.6 ps at SS, on ``scan_out[2]`` from
  ``u_config_regs/response_data[4]_reg``, the last flop of its chain.

The other figures of the run:

* The worst clock pin slew at TT is 28.8 ps.
* The worst data slew is 290.5 ps at SS.
* Static drop is 1.70% on VDD and 1.89% on VSS.
* Power at the bench workload is 80.5 mW.
* The wire is 604 mm long, with 1.22 million vias.
* The DRC deck ran 258 rules and found 0 violations beyond the stock list.

The own checks gave these figures:

* Clock insertion at SS is 330.4 ps on clk_core, 317.2 ps on clk_half and
  303.4 ps on clk_quarter.
* Skew is at most 45.1 ps in a domain (clk_quarter) and 72.1 ps at a
  crossing (clk_core to clk_quarter), both at SS.
* The SLVT share is 9.2% of 120,581 cells.
* Utilization is 54.2% at the start and 61.3% at the end.
* The hold buffers number 7,509 (6.2% of the cells).

``make handoff`` on the same build ended with HANDOFF READBACK PASS, and
the integration notes carry its figures.

Not run or not met
==================

* The hold buffers were not reduced further. Ordering the chains along the
  tree leaves was not tried.
* Shift-mode hold is not checked again in the flow after the useful-skew
  buffers. In this build sign-off found it met.
* CI took 27 minutes in a clean clone of b2f0340 with an empty HOME on 15
  cores and passed, against an aim of 20.

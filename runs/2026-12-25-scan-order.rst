===========================================
Run record: scan order after the clock tree
===========================================

1 Runs
======

The chains are stitched by location in the stitch stage, before the clock
tree exists. The tree then groups flops into leaves of up to 16 by location,
so a chain crosses from one leaf buffer to another at almost every hop. In
shift mode every hop whose capture flop is clocked later than its launch
flop needs hold delay, and release 1.1 has 2,756 hold buffers on scan
inputs.

``flow/scan_order.tcl`` orders the chains again after the roots are
balanced (floorplan and clocking, section 7). It was run on the balanced
trees of release 1.1 (``cts/balanced.odb`` of the sign-off build), followed
by ``flow/cts_repair.tcl`` and ``flow/shift_hold.tcl`` with the variables
and settings of the cts recipe, at 4 threads on 4 cores. The later stages
were not run.

2 Cause and fix
===============

In the stitched order, 1,021 of the 16,538 hops from flop to flop rise by
more than 3 ps in clock arrival at FF in shift mode, by up to 32.8 ps. The
step measures every scan flop's arrival, splits each domain's flops into
one region per chain by bisection over the leaf buffers and walks each
region one leaf at a time. A leaf may follow only if its arrival stays
within the tolerance (``SCAN_ORDER_TOLERANCE_PS``, 3 ps) of the current
one, and the nearest such leaf is taken.

The first trial walked each chain forward from its scan input. It met the
hold goal, but the chains then ended far from their ``scan_out`` pins, and
functional setup after the repair fell from -18.2 ps to -29.4 ps on the
output port paths::

  Endpoint: scan_out[6] (output port clocked by clk_core)
     1   65.90   31.53   83.16  543.86 v scan_out_buffer_6/Y (BUFx24_ASAP7_75t_SL)
                883.05  292.49  836.35 v scan_out[6] (out)
                                -29.43   slack (VIOLATED)

The step now walks each chain backwards from its ``scan_out`` pin, from the
earliest leaf to the latest, and moves each output buffer beside the new
last flop as the stitch stage places it. The step's report on the balanced
trees::

  order        SI wire um     hops  late hops  worst rise ps
  stitched        35005.3    16538       1021           32.8
  ordered         35330.8    16538         10            3.4

The ten hops left above 3 ps are inside one leaf. The lockup latch of
chain 15 was moved beside the new last clk_quarter flop and took its leaf.
Legalization moved cells by 6.5 um in total and at most 0.5 um. No cell was
added or removed, and no net was left without a load.

3 Results
=========

The figures of the tree stage are compared with release 1.1 in the next
table. Hold buffers are counted by ``scripts/hold_buffers.tcl`` on
``cts.odb``, where a buffer chain that ends on an SI pin counts as feeding
scan inputs. Setup is at SS and hold at FF, in ps.

===========================================  ===============  ================
Figure                                       Release 1.1      Scan order
===========================================  ===============  ================
Hold buffers feeding scan inputs             2,756            294
Hold buffers, all                            7,494            5,117
Hold buffers inserted by the functional      3,334            3,161
repair
Hold buffers inserted by the shift repair    4,160            1,956
Cells at the end of the stage                118,931          116,564
SI wire (Manhattan, centre to centre)        35,005 um        35,331 um
Shift hold before repair (WNS, TNS)          -47.8, -9,068.7  -50.1, -8,666.7
Shift hold after repair                      +14.0            +14.2
Functional setup before repair               -140.6           -30.8
Functional setup after repair                -18.2            -16.3
Functional hold after repair                 +5.0             +5.0
===========================================  ===============  ================

The shift-mode worst hold before repair stays near -50 ps because it is set
by paths that are not on the chains, such as the D pin of
``u_config_regs/u_request_sync/first_stage_reg``.

The run times are given in the next table. The scan order runs were
sharing their 4 cores with the checks below.

=========================================  ===================  ==================
Step                                       Release 1.1, 8       Scan order, 4
                                           threads              threads
=========================================  ===================  ==================
``flow/scan_order.tcl``                    -                    48 s
``flow/cts_repair.tcl``                    2 min 25 s           about 2 min 50 s
``flow/shift_hold.tcl``                    3 min 29 s           2 min 25 s
=========================================  ===================  ==================

4 Checks
========

``scripts/check_chains.tcl`` now looks through buffers ahead of scan
inputs. It passed on the re-ordered database before and after the repairs,
and its chain report matched the step's ``chains.rpt`` both times::

  chains: 16555 of 16555 scan flops on 16 chains
  CHECK CHAINS PASS

It also passed on release 1.1's final database (``eco/final.odb``), which
had failed at the scan ports before the change. A copy of the re-ordered
database with the SI of the first flop of chain 3 moved to the QN net of
the first flop of chain 5 failed as intended, with exit status 1::

  CHECK FAIL: chain 3: 0 scan loads on net scan_in_3
  CHECK FAIL: chain 5: 2 scan loads on net _000673_
  CHECK FAIL: 14338 of 16555 scan flops on the chains

The shift simulation (``scripts/scan_shift.sh``) takes only the length of
each chain from the chain report, so it does not depend on the order. It
passed on the re-ordered database with the step's report, all 16 chains at
their lengths (1,109, 1,012 and 696 flops).

5 Open points
=============

* Routing, the repair stage and sign-off were not run with the new order.
  Shift hold on routed parasitics and the final port slacks are therefore
  unmeasured.
* ``make check-chains-cts``, ``make check-chains-final`` and ``make
  scan-shift-final`` were not run through make, because their prerequisites
  would rebuild the flow from synthesis. Their scripts were run directly,
  and the shift simulation ran on ``ordered.odb``, not on a final netlist.
* The slack of the ``scan_in`` paths into the first clk_half flops dropped
  from +71.1 ps to +25.3 ps after the repair, because the chains now start
  at their latest leaf, which can lie far from the input buffer.
* Buffers feeding neither scan inputs, SRAM pins nor flop D pins rose from
  3,108 to 3,436. The direct loads of the hold buffers barely changed, so
  the rise is in the length of the buffer chains, and its cause was not
  traced.
* The arrivals are taken midway between early and late at FF, and each
  leaf is ranked by the mean arrival of its flops.

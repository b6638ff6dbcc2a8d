=====================================================
Run record: hand-off views
=====================================================

Run
===

``make handoff`` was run on the final database of the sign-off build of
commit 0312c24 (run record "detailed route, repair and GDS"), without
rebuilding it. A build folder held links to that build's ``eco/`` and
``signoff_own/`` folders, and the command was::

  make handoff -j2 THREADS=1 -o build/demod/eco/final.odb -o build/demod/eco/final.gds

The two ``-o`` options keep make from stamping or rebuilding the final
views and every stage before them. The hand-off SDCs were generated from the
constraints of the branch, which set delays on the scan ports in functional
mode, while the build was made with the earlier functional SDC that set
none. Every session loaded one corner.

Port delays
===========

The flow SDCs count each port budget from the clock arrival at one
register near the mean, chosen by ``at_mean_arrival``. A first version of
the generator used the mean register latency (midway between early and
late) instead. On the flat netlist at SS it moved every port check by
25.7 ps against the flow SDC, and it hid a hold miss on the scan inputs
that the flow SDC shows. The reference register's arrival turned out to
lie 25.6 ps either side of the mean, late in a ``-max`` delay and early in
a ``-min`` one::

  handoff_latency: clk_core at ss, mean 293.9 ps, at u_sync/engine_phase_sum[10]_reg/CLK early 268.3 ps and late 319.6 ps
  handoff_latency: aclk at ss, mean 282.1 ps, at u_axi_regs/write_response_valid_reg/CLK early 261.8 ps and late 302.4 ps
  handoff_latency: scan_clk at ss, mean 359.3 ps, at u_coherent/frequency[0][9]_reg/CLK early 332.2 ps and late 386.3 ps

The generator now adds that register's late arrival at SS to each ``-max``
input budget and its early arrival to each ``-min`` one, and subtracts them
from the output budgets. A second trial took the ``-min`` delays from the
FF mean latency, which suits hold at FF, but it read input hold at SS 101.6 ps
too early (-53.0 ps on ``s_axi_araddr[2]`` and -88.9 ps on
``scan_in[11]``), and was dropped. The worst port slack of each SDC on the
flat netlist with the hand-off SPEF is given in the next table, in ps.

=====================================  ===========  ==========  ============  ===========
SDC, corner                            Input setup  Input hold  Output setup  Output hold
=====================================  ===========  ==========  ============  ===========
flow SDC, SS                           221.0        -13.0       130.0         111.4
hand-off, mean latency, SS             246.7        12.7        104.3         85.8
hand-off, reference register, SS       221.0        -12.9       130.0         111.4
flow SDC, FF                           367.7        7.2         294.8         53.0
hand-off, mean latency, FF             282.0        124.6       380.5         -64.4
hand-off, reference register, FF       256.3        99.0        406.2         -39.7
=====================================  ===========  ==========  ============  ===========

Output setup and hold of the flow SDC at SS and FF equal the sign-off
figures (130.0 ps and 111.4 ps at SS, 294.8 ps and 53.0 ps at FF). In shift
mode at SS the hand-off SDC gives the sign-off figures as well: input hold
-26.7 ps on ``scan_in[11]``, output setup 7,282.6 ps and output hold
104.3 ps. One number per delay cannot follow the shorter FF arrivals, so
at FF the hand-off SDC places the outside registers 92 ps to 111 ps late,
and output hold reads -39.7 ps there on ``s_axi_rdata[29]`` and -38.8 ps
on ``sym_channel[2]`` (-12.0 ps on ``sym_valid`` with the FF model). The
datasheet gives the FF arrivals for a top-level hold check at FF.

The flow SDC of the branch misses input hold at SS by 12.9 ps in
functional mode, from ``scan_in[11]`` to
``u_equalizer/window_word[2][149]_reg/SI``, the endpoint of the listed
shift-mode miss. The build was signed off with the earlier SDC, whose hold
at SS was 24.2 ps, so the miss comes from the scan port delays added since
and will show in the next sign-off.

Views and read-back
===================

Every view was read back by the tool that consumes it, and any warning,
error or missing object fails the target. Lines of the read-back report
are shown below::

  Flat func ss demod.v linked, demod.spef read (144 of 121522 drivers bare), demod_func.sdc read
             paths among the related clocks: clk_core>clk_core 15617, clk_core>clk_half 431, clk_core>clk_quarter 9,
             clk_half>clk_core 260, clk_half>clk_half 16738, clk_half>clk_quarter 33, clk_quarter>clk_core 73,
             clk_quarter>clk_half 0, clk_quarter>clk_quarter 1212
             worst port slack ps: input setup 221.0, input hold -12.9, output setup 130.0, output hold 111.4
  ...
  HANDOFF READBACK PASS

The whole target took 9 min 25 s at one thread a session, two at a time.
clk_quarter to clk_half has no logic, as in the per-pair slack report.

What was read is given in the next table.

========================  ===================================  ============================================
View                      Read by                              Checked
========================  ===================================  ============================================
``demod.lef``             OpenROAD ``read_lef``                class BLOCK, size, every signal pin on its
                                                               edge and layer in the order of
                                                               ``demod.pins``, VDD and VSS on M9 alone
``demod.v``               OpenROAD ``read_verilog``,           link with the platform, no filler, decap or
                          ``link_design``                      tap cell, 10 macros, every scan port loaded,
                                                               ports equal to the LEF pins
``demod.gds``             KLayout                              one top cell ``demod``, extent equal to the
                                                               LEF size
``demod_ss.lib``,         OpenSTA ``read_liberty``, a          ``demod_func.sdc`` reads, ports timed,
``demod_ff.lib``          wrapper netlist, ``report_checks``   slack of sample, symbol and AXI ports
``demod_func.sdc``,       OpenSTA on ``demod.v`` with          no warning, paths among the related clocks,
``demod_shift.sdc``,      ``demod.spef``                       worst port slack
``demod.spef``
========================  ===================================  ============================================

The abstract obstructs the drawn shapes of every layer without bloat,
including the threshold-voltage implants. The grid of ``flow/pdn.tcl`` puts
1.6 um straps at a 21.6 um pitch on M8 (horizontal) and M9 (vertical), and
the layout has 10 VDD and 11 VSS straps on M8 and 8 of each on M9. The M9
straps are the 16 supply pin shapes of the abstract, which also lists them
as obstructions, and the M8 straps appear only as 21 obstructions::

  handoff_views: special wires on M8 by net: VDD 10 VSS 11
  handoff_views: special wires on M9 by net: VDD 8 VSS 8

The models time 103 inputs and 103 outputs. The clock ports, the unread
address bits, the constant outputs and the two mode ports have no arcs, and
neither have ``scan_in[15:7]`` and ``scan_out[14:7]``, whose chains run on
the generated clocks. ``write_timing_model`` makes arcs only to clocks with
a port. The arcs carry no derate, and the derates of the reading SDC apply
to them. On ``report_valid`` the SS model with the hand-off SDC gives
148.4 ps of setup slack, against 130.0 ps on the flat netlist::

                  41.98   41.98   clock network delay (propagated)
  18.46  274.81  591.08  633.06 ^ u_demod/report_valid (demod)
                         148.44   slack (MET)

Read with the models, the two ``create_generated_clock`` commands find no
pin and are left out, and the 12 messages about clk_half and
clk_quarter that follow are allowed. The flat step reads them.

Seen to fail
============

With ``demod.lef`` cut after 200,000 bytes, the read-back stopped at its
first step and ``make handoff`` failed::

  [ERROR ODB-0292] LEF data from build/demod/handoff/demod.lef is discarded due to errors
  Error: handoff_check.tcl, 183 ODB-0292
  make: *** [flow/handoff.mk:117: build/demod/handoff/readback.rpt] Error 1

The passing report of the run before was left in place, so the recipe now
removes it first. With ``record_*`` added to the output ports of
``demod_func.sdc``, the model step stopped on the names that match
nothing, and no report was left::

  Warning 366: demod_func_model_ss.sdc line 77, port 'record_*' not found.
  handoff_check: model: demod_func.sdc: 2 warnings or errors
  HANDOFF READBACK FAIL

Not done or not checked
=======================

* The shift SDC was read on the flat netlist at SS only and not with the
  models, which cover functional mode alone.
* The GDS was compared with the LEF by extent and top cell only. The
  sign-off DRC compares it with the database.
* The SPEF was read at SS and FF by OpenSTA with the netlist. It is the
  flow's one extraction, not one per corner.
* The per-pair slack report and the pin-order file are copies. The report
  is that of the sign-off build and was not run again.
* No top-level design was built, so the abstract and the models were not
  placed, routed or timed in a chip.
